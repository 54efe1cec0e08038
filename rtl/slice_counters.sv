// Per-slice event counters

module slice_counters #(
  parameter int SLICES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic [4*SLICES-1:0] events,
  input  logic                clear,
  input  logic [3:0]          clear_slice,
  input  logic [1:0]          clear_kind,

  input  logic [3:0]          read_slice,
  input  logic [1:0]          read_kind,
  output logic [31:0]         read_value
);

  logic [31:0] count [4*SLICES];

  for (genvar c = 0; c < 4 * SLICES; c++) begin : counter
    logic        event_seen;
    logic        cleared;
    logic        count_clock;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    assign event_seen = events[c];
    assign cleared = reset || (clear && clear_slice == 4'(c / 4) && clear_kind == 2'(c % 4));

    // Clock the counter only when it changes
    clock_gate u_gate (
      .clk       (clk),
      .enable    (event_seen || cleared),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    // Count the event even in the cycle of a clear. The carry into the upper half comes from a
    // register that flags a full lower half, so no 32-bit carry chain fits in one cycle.
    always_ff @(posedge count_clock) begin
      if (cleared) begin
        low <= {15'b0, event_seen && !reset};
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 1'b1;
        high <= high + 16'(low_full);
        low_full <= low == 16'hFFFE;
      end
    end

    assign count[c] = {high, low};
  end

  // Select the counter for a register read
  always_comb begin
    read_value = '0;
    for (int c = 0; c < 4 * SLICES; c++) begin
      read_value |= count[c] & {32{read_slice == 4'(c / 4) && read_kind == 2'(c % 4)}};
    end
  end

endmodule
