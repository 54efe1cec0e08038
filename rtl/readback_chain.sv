// Read-back chain

module readback_chain #(
  parameter int SLICES = 8,
  localparam int GROUPS = (SLICES + 1) / 2
) (
  input  logic                  clk,
  input  logic [GROUPS-1:0]     reset,
  input  logic                  scan_en,

  input  logic [SLICES-1:0]     rbk_valid,
  input  logic [128*SLICES-1:0] rbk_data,

  output logic                  chain_valid,
  output logic [127:0]          chain_data
);

  // One register per group of two slices, merged from the west end toward the top region.
  // Only one slice answers at a time and an idle slice drives zeros, so the merge is an OR.
  for (genvar g = GROUPS - 1; g >= 0; g--) begin : link
    localparam int EAST = SLICES - 1 - 2 * g;
    localparam int WEST = EAST - 1;

    logic         merged_valid;
    logic [127:0] merged_data;
    logic         valid;
    logic [127:0] data;
    logic         data_clock;

    // Merge the group's slices into the chain
    if (g == GROUPS - 1 && WEST < 0) begin : single
      assign merged_valid = rbk_valid[EAST];
      assign merged_data = rbk_data[128*EAST +: 128];
    end else if (g == GROUPS - 1) begin : pair
      assign merged_valid = rbk_valid[EAST] || rbk_valid[WEST];
      assign merged_data = rbk_data[128*EAST +: 128] | rbk_data[128*WEST +: 128];
    end else begin : through
      assign merged_valid = link[g+1].valid || rbk_valid[EAST] || rbk_valid[WEST];
      assign merged_data = link[g+1].data | rbk_data[128*EAST +: 128] | rbk_data[128*WEST +: 128];
    end

    always_ff @(posedge clk) begin
      valid <= !reset[g] && merged_valid;
    end

    // Keep the gate open for one cycle after a reply so the register returns to zero. During
    // reset the open gate flushes stale data out, which sets the minimum core reset length.
    clock_gate u_gate (
      .clk       (clk),
      .enable    (merged_valid || valid || reset[g]),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= merged_data;
    end
  end

  assign chain_valid = link[0].valid;
  assign chain_data = link[0].data;

endmodule
