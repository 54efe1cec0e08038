// Update bus distribution

module update_pipeline #(
  parameter int SLICES = 8,
  localparam int GROUPS = (SLICES + 1) / 2
) (
  input  logic                  clk,
  input  logic [GROUPS-1:0]     reset,
  input  logic                  scan_en,

  input  logic [SLICES-1:0]     issue_mask,
  input  logic [1:0]            issue_op,
  input  logic [2:0]            issue_table,
  input  logic [7:0]            issue_row,
  input  logic [127:0]          issue_data,

  output logic [SLICES-1:0]     upd_valid,
  output logic [2*SLICES-1:0]   upd_op,
  output logic [3*SLICES-1:0]   upd_table,
  output logic [8*SLICES-1:0]   upd_row,
  output logic [128*SLICES-1:0] upd_data
);

  // One stage per group of two slices, from the top region westward. Stage g keeps the valid
  // bits of the slices in groups g and beyond, slices 0 to SLICES-1-2g.
  for (genvar g = 0; g < GROUPS; g++) begin : stage
    localparam int REACH = SLICES - 2 * g;

    logic [REACH-1:0] mask_in;
    logic [1:0]       op_in;
    logic [2:0]       table_in;
    logic [7:0]       row_in;
    logic [127:0]     data_in;
    logic [REACH-1:0] mask;
    logic [1:0]       op;
    logic [2:0]       table_select;
    logic [7:0]       row;
    logic [127:0]     data;
    logic             data_clock;

    // Take the broadcaster or the previous stage
    if (g == 0) begin : first
      assign mask_in = issue_mask;
      assign op_in = issue_op;
      assign table_in = issue_table;
      assign row_in = issue_row;
      assign data_in = issue_data;
    end else begin : next
      assign mask_in = stage[g-1].mask[REACH-1:0];
      assign op_in = stage[g-1].op;
      assign table_in = stage[g-1].table_select;
      assign row_in = stage[g-1].row;
      assign data_in = stage[g-1].data;
    end

    // Register the valid bits
    always_ff @(posedge clk) begin
      mask <= reset[g] ? '0 : mask_in;
    end

    // Register the command behind a gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (|mask_in || reset[g]),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      op <= op_in;
      table_select <= table_in;
      row <= row_in;
      data <= data_in;
    end
  end

  // Tap each slice from the stage of its group
  for (genvar i = 0; i < SLICES; i++) begin : slice
    localparam int G = (SLICES - 1 - i) / 2;

    assign upd_valid[i] = stage[G].mask[i];
    assign upd_op[2*i +: 2] = stage[G].op;
    assign upd_table[3*i +: 3] = stage[G].table_select;
    assign upd_row[8*i +: 8] = stage[G].row;
    assign upd_data[128*i +: 128] = stage[G].data;
  end

endmodule
