// VLAN to fabric map

module fabric_map
  import fwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lookup_accept,
  input  logic         lookup_stage1,
  input  logic         lookup_stage2,

  input  logic [11:0]  vlan_id,
  input  logic         vft,
  input  logic [11:0]  vf_id,

  input  logic         command_access,
  input  logic         command_write,
  input  logic [7:0]   command_row,
  input  logic [127:0] command_data,
  output logic [127:0] read_data,

  output logic [6:0]   fabric,
  output logic         key_type
);

  logic reset;
  assign reset = !rst_n;

  // Register the map address and the VFT fabric
  // A VF_ID of 128 or more has no fabric, so it is turned into the unmapped fabric 0.
  logic stage1_clk;
  logic [7:0] stage1_row;
  logic [3:0] stage1_entry;
  logic stage1_vft;
  logic [6:0] stage1_vf_fabric;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (lookup_accept || reset),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_row <= vlan_id[11:4];
    stage1_entry <= vlan_id[3:0];
    stage1_vft <= vft;
    stage1_vf_fabric <= (vf_id[11:7] == 5'd0) ? vf_id[6:0] : 7'd0;
  end

  // Read the map row
  sram_256x128 u_map (
    .clk          (clk),
    .chip_enable  (lookup_stage1 || command_access),
    .write_enable (command_write && command_access),
    .address      (lookup_stage1 ? stage1_row : command_row),
    .write_data   (command_data),
    .read_data    (read_data)
  );

  // Register the map row
  logic stage3_clk;
  logic [127:0] stage3_data;
  logic [3:0] stage3_entry;
  logic stage3_vft;
  logic [6:0] stage3_vf_fabric;

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (lookup_stage2 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_data <= read_data;
    stage3_entry <= stage1_entry;
    stage3_vft <= stage1_vft;
    stage3_vf_fabric <= stage1_vf_fabric;
  end

  // Select the entry and the fabric
  logic [7:0] map_entry;

  assign map_entry = stage3_data[8 * stage3_entry +: 8];
  assign fabric = stage3_vft ? stage3_vf_fabric : map_entry[6:0];
  assign key_type = stage3_vft ? 1'b0 : map_entry[7];

endmodule
