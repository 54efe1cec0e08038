// Key hashes

module key_hash
  import fwd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_accept,
  input  logic        lookup_stage2,
  input  logic        lookup_stage3,

  input  logic [23:0] destination_id,
  input  logic [23:0] source_id,
  input  logic [15:0] exchange_id,
  input  logic [47:0] destination_mac,
  input  logic [47:0] source_mac,

  input  logic [6:0]  fabric,
  input  logic        key_type,

  output logic [7:0]  forward0_row,
  output logic [7:0]  forward1_row,
  output logic [7:0]  zone0_row,
  output logic [7:0]  zone1_row,
  output logic [6:0]  key_fabric,
  output logic        key_zone_type,
  output logic [23:0] key_destination_id,
  output logic [95:0] key_zone,

  output logic [1:0]  trunk_hash_low,
  output logic [1:0]  trunk_hash_mod3
);

  logic reset;
  assign reset = !rst_n;

  // Hash the fields without the fabric
  logic [7:0] forward0_partial;
  logic [7:0] forward1_partial;
  logic [7:0] zone0_id_partial;
  logic [7:0] zone1_id_partial;
  logic [7:0] zone0_mac_partial;
  logic [7:0] zone1_mac_partial;
  logic [7:0] trunk_hash;

  assign forward0_partial = hash_bits(FWD0_POLY, 104'(destination_id), 24, 0);
  assign forward1_partial = hash_bits(FWD1_POLY, 104'(destination_id), 24, 0);
  assign zone0_id_partial = hash_bits(ZONE0_POLY, 104'({source_id, destination_id}), 48, 0);
  assign zone1_id_partial = hash_bits(ZONE1_POLY, 104'({source_id, destination_id}), 48, 0);
  assign zone0_mac_partial = hash_bits(ZONE0_POLY, 104'({source_mac, destination_mac}), 96, 0);
  assign zone1_mac_partial = hash_bits(ZONE1_POLY, 104'({source_mac, destination_mac}), 96, 0);
  assign trunk_hash = hash_bits(TRUNK_POLY, 104'({source_id, destination_id, exchange_id}), 64, 0);

  // Register the fields and partial hashes
  logic stage1_clk;
  logic [23:0] stage1_destination_id;
  logic [23:0] stage1_source_id;
  logic [47:0] stage1_destination_mac;
  logic [47:0] stage1_source_mac;
  logic [7:0] stage1_forward0;
  logic [7:0] stage1_forward1;
  logic [7:0] stage1_zone0_id;
  logic [7:0] stage1_zone1_id;
  logic [7:0] stage1_zone0_mac;
  logic [7:0] stage1_zone1_mac;
  logic [7:0] stage1_trunk_hash;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (lookup_accept || reset),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_destination_id <= destination_id;
    stage1_source_id <= source_id;
    stage1_destination_mac <= destination_mac;
    stage1_source_mac <= source_mac;
    stage1_forward0 <= forward0_partial;
    stage1_forward1 <= forward1_partial;
    stage1_zone0_id <= zone0_id_partial;
    stage1_zone1_id <= zone1_id_partial;
    stage1_zone0_mac <= zone0_mac_partial;
    stage1_zone1_mac <= zone1_mac_partial;
    stage1_trunk_hash <= trunk_hash;
  end

  // Carry them over the map read
  // Lookups are at least two cycles apart, so stage 1 still holds this lookup at edge 3.
  logic stage3_clk;
  logic [23:0] stage3_destination_id;
  logic [23:0] stage3_source_id;
  logic [47:0] stage3_destination_mac;
  logic [47:0] stage3_source_mac;
  logic [7:0] stage3_forward0;
  logic [7:0] stage3_forward1;
  logic [7:0] stage3_zone0_id;
  logic [7:0] stage3_zone1_id;
  logic [7:0] stage3_zone0_mac;
  logic [7:0] stage3_zone1_mac;

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (lookup_stage2 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_destination_id <= stage1_destination_id;
    stage3_source_id <= stage1_source_id;
    stage3_destination_mac <= stage1_destination_mac;
    stage3_source_mac <= stage1_source_mac;
    stage3_forward0 <= stage1_forward0;
    stage3_forward1 <= stage1_forward1;
    stage3_zone0_id <= stage1_zone0_id;
    stage3_zone1_id <= stage1_zone1_id;
    stage3_zone0_mac <= stage1_zone0_mac;
    stage3_zone1_mac <= stage1_zone1_mac;
    trunk_hash_low <= stage1_trunk_hash[1:0];
    trunk_hash_mod3 <= 2'(stage1_trunk_hash % 8'd3);
  end

  // Add the fabric to the forwarding hashes
  logic [7:0] forward0_hash;
  logic [7:0] forward1_hash;

  assign forward0_hash = stage3_forward0 ^ hash_bits(FWD0_POLY, 104'(fabric), 7, 24);
  assign forward1_hash = stage3_forward1 ^ hash_bits(FWD1_POLY, 104'(fabric), 7, 24);

  // Pick the zoning key by type and add the fabric
  logic [95:0] zone_key;
  logic [7:0] zone0_hash;
  logic [7:0] zone1_hash;

  assign zone_key = key_type ? {stage3_source_mac, stage3_destination_mac} : {48'd0, stage3_source_id, stage3_destination_id};
  assign zone0_hash = (key_type ? stage3_zone0_mac : stage3_zone0_id) ^ hash_bits(ZONE0_POLY, 104'(fabric), 7, 96);
  assign zone1_hash = (key_type ? stage3_zone1_mac : stage3_zone1_id) ^ hash_bits(ZONE1_POLY, 104'(fabric), 7, 96);

  // Register bank rows and keys
  logic stage4_clk;

  clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (lookup_stage3 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    forward0_row <= forward0_hash;
    forward1_row <= forward1_hash;
    zone0_row <= zone0_hash;
    zone1_row <= zone1_hash;
    key_fabric <= fabric;
    key_zone_type <= key_type;
    key_destination_id <= stage3_destination_id;
    key_zone <= zone_key;
  end

endmodule
