// Event pipelines

module event_pipeline #(
  parameter int SLICES = 8,
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic [4*SLICES-1:0] events,
  output logic [4*SLICES-1:0] delayed
);

  // Give every slice the same depth, so a count never depends on the slice position. The
  // registers carry no reset. A core reset holds the slices' event outputs low for longer than
  // DEPTH cycles, which flushes them.
  logic [4*SLICES-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= events;
    for (int s = 1; s < DEPTH; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign delayed = stage[DEPTH-1];

endmodule
