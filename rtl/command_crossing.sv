// Command crossing between control and core

module command_crossing (
  input  logic ctrl_clk,
  input  logic ctrl_reset,
  input  logic core_reset,
  input  logic phase,

  input  logic command_write,
  input  logic counter_clear,
  output logic command_start,
  output logic counter_clear_core,

  input  logic core_busy,
  input  logic core_done,
  output logic engine_busy,
  output logic command_cut,
  output logic command_ended,
  output logic core_left_reset
);

  // Act on control strobes at the control edge only. The strobes are held for a whole control
  // cycle, and the cycle with the phase high is the one that ends at the control edge.
  assign command_start = command_write && phase;
  assign counter_clear_core = counter_clear && phase;

  // Report the core as busy while it runs a command or is in reset
  assign engine_busy = core_busy || core_reset;

  // Track the command started from this side
  logic outstanding;

  // Let a core reset cut the command before a done in the same cycle counts
  assign command_cut = outstanding && core_reset;
  assign command_ended = command_cut || (outstanding && core_done);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      outstanding <= 1'b0;
    end else if (command_write) begin
      outstanding <= 1'b1;
    end else if (command_ended) begin
      outstanding <= 1'b0;
    end
  end

  // Detect the end of a core reset
  logic core_reset_seen;

  always_ff @(posedge ctrl_clk) begin
    core_reset_seen <= !ctrl_reset && core_reset;
  end

  assign core_left_reset = core_reset_seen && !core_reset;

endmodule
