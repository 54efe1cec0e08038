// Control clock divider

module control_clock (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_starting,
  output logic ctrl_clk,
  output logic ctrl_phase,
  output logic phase
);

  // Divide by two
  logic divider;
  logic divider_next;

  // The divider runs through both resets. A control reset closes the gate for exactly one cycle
  // when it reaches the top, so the control phase is defined from then on.
  assign divider_next = reset_starting ? 1'b0 : !divider;

  always_ff @(posedge clk) begin
    divider <= divider_next;
  end

  // Copy the phase for the port and the core logic
  always_ff @(posedge clk) begin
    ctrl_phase <= divider_next;
    phase <= divider_next;
  end

  // Gate the core clock
  clock_gate u_gate (
    .clk       (clk),
    .enable    (divider),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

endmodule
