// Trunk member select

module trunk_select
  import fwd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_stage4,
  input  logic        lookup_stage6,
  input  logic        lookup_stage7,
  input  logic        lookup_stage8,

  input  logic [5:0]  trunk_group,
  input  logic [1:0]  trunk_hash_low,
  input  logic [1:0]  trunk_hash_mod3,

  input  logic        command_access,
  input  logic        command_write,
  input  logic [5:0]  command_row,
  input  logic [27:0] command_data,
  output logic [27:0] read_data,

  output logic [1:0]  member_index,
  output logic [5:0]  member_port
);

  logic reset;
  assign reset = !rst_n;

  // Carry the hash residues
  // Each copy is held for two cycles, which is the closest lookup spacing.
  logic stage5_clk;
  logic stage7_clk;
  logic stage9_clk;
  logic [1:0] stage5_low;
  logic [1:0] stage5_mod3;
  logic [1:0] stage7_low;
  logic [1:0] stage7_mod3;
  logic [1:0] stage9_low;
  logic [1:0] stage9_mod3;

  clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (lookup_stage4 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_low <= trunk_hash_low;
    stage5_mod3 <= trunk_hash_mod3;
  end

  clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (lookup_stage6 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_low <= stage5_low;
    stage7_mod3 <= stage5_mod3;
  end

  // Read the trunk row
  sram_64x28 u_trunk (
    .clk          (clk),
    .chip_enable  (lookup_stage7 || command_access),
    .write_enable (command_write && command_access),
    .address      (lookup_stage7 ? trunk_group : command_row),
    .write_data   (command_data),
    .read_data    (read_data)
  );

  // Register the trunk row
  // The two reserved bits are not kept.
  trunk_row_t stage9_row;

  clock_gate u_stage9_gate (
    .clk       (clk),
    .enable    (lookup_stage8 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    stage9_row <= read_data[TRUNK_ROW_BITS-1:0];
    stage9_low <= stage7_low;
    stage9_mod3 <= stage7_mod3;
  end

  // Reduce the hash modulo the member count
  always_comb begin
    case (stage9_row.count_minus_one)
      2'd0: member_index = 2'd0;
      2'd1: member_index = {1'b0, stage9_low[0]};
      2'd2: member_index = stage9_mod3;
      default: member_index = stage9_low;
    endcase
  end

  // Pick the member port
  assign member_port = stage9_row.member_port[member_index];

endmodule
