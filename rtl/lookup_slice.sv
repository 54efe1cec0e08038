// Lookup slice

module lookup_slice
  import fwd_pkg::*;
#(
  parameter int SCAN_CHAINS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   hdr_valid,
  input  logic                   hdr_start,
  input  logic [5:0]             hdr_port,
  input  logic [255:0]           hdr_data,

  output logic                   res_valid,
  output logic [47:0]            res_desc,

  input  logic                   upd_valid,
  input  logic [1:0]             upd_op,
  input  logic [2:0]             upd_table,
  input  logic [7:0]             upd_row,
  input  logic [127:0]           upd_data,

  output logic                   rbk_valid,
  output logic [127:0]           rbk_data,

  output logic                   evt_hit,
  output logic                   evt_miss,
  output logic                   evt_deny,
  output logic                   evt_parse_error
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Header fields
  logic event_valid;
  logic [2:0] event_error;
  logic [5:0] event_port;
  logic [1:0] event_tag_count;
  logic event_vft;
  logic [23:0] destination_id;
  logic [23:0] source_id;
  logic [15:0] exchange_id;
  logic [47:0] destination_mac;
  logic [47:0] source_mac;
  logic [11:0] vlan_id;
  logic [2:0] vlan_priority;
  logic [11:0] vf_id;

  header_aligner u_header_aligner (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_start       (hdr_start),
    .hdr_port        (hdr_port),
    .hdr_data        (hdr_data),
    .event_valid     (event_valid),
    .event_error     (event_error),
    .event_port      (event_port),
    .event_tag_count (event_tag_count),
    .event_vft       (event_vft),
    .destination_id  (destination_id),
    .source_id       (source_id),
    .exchange_id     (exchange_id),
    .destination_mac (destination_mac),
    .source_mac      (source_mac),
    .vlan_id         (vlan_id),
    .vlan_priority   (vlan_priority),
    .vf_id           (vf_id)
  );

  // Refuse lookups until the tables are cleared
  logic ready;
  logic [2:0] event_code;
  logic lookup_accept;

  assign event_code = (event_error != ERROR_NONE || ready) ? event_error : ERROR_NOT_READY;
  assign lookup_accept = event_valid && event_code == ERROR_NONE;

  // Track lookups through the SRAM stages
  logic [8:1] lookup_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[7:1], lookup_accept};
    end
  end

  // Table commands
  logic command_write;
  logic [7:0] command_row;
  logic [127:0] command_data;
  logic map_access;
  logic [1:0] forward_access;
  logic [1:0] zone_access;
  logic trunk_access;
  logic [STASH_ENTRIES-1:0] forward_stash_write;
  logic [STASH_ENTRIES-1:0] zone_stash_write;
  logic [127:0] map_read_data;
  logic [127:0] forward0_read_data;
  logic [127:0] forward1_read_data;
  logic [127:0] zone0_read_data;
  logic [127:0] zone1_read_data;
  logic [27:0] trunk_read_data;
  logic [FORWARD_ENTRY_BITS-1:0] forward_stash_read_data;
  logic [ZONE_ENTRY_BITS-1:0] zone_stash_read_data;

  table_port u_table_port (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .upd_valid               (upd_valid),
    .upd_op                  (upd_op),
    .upd_table               (upd_table),
    .upd_row                 (upd_row),
    .upd_data                (upd_data),
    .map_busy                (lookup_stage[1]),
    .bank_busy               (lookup_stage[4]),
    .trunk_busy              (lookup_stage[7]),
    .command_write           (command_write),
    .command_row             (command_row),
    .command_data            (command_data),
    .map_access              (map_access),
    .forward_access          (forward_access),
    .zone_access             (zone_access),
    .trunk_access            (trunk_access),
    .forward_stash_write     (forward_stash_write),
    .zone_stash_write        (zone_stash_write),
    .map_read_data           (map_read_data),
    .forward0_read_data      (forward0_read_data),
    .forward1_read_data      (forward1_read_data),
    .zone0_read_data         (zone0_read_data),
    .zone1_read_data         (zone1_read_data),
    .trunk_read_data         (trunk_read_data),
    .forward_stash_read_data (forward_stash_read_data),
    .zone_stash_read_data    (zone_stash_read_data),
    .rbk_valid               (rbk_valid),
    .rbk_data                (rbk_data),
    .ready                   (ready)
  );

  // Map
  logic [6:0] fabric;
  logic key_type;

  fabric_map u_fabric_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_accept  (lookup_accept),
    .lookup_stage1  (lookup_stage[1]),
    .lookup_stage2  (lookup_stage[2]),
    .vlan_id        (vlan_id),
    .vft            (event_vft),
    .vf_id          (vf_id),
    .command_access (map_access),
    .command_write  (command_write),
    .command_row    (command_row),
    .command_data   (command_data),
    .read_data      (map_read_data),
    .fabric         (fabric),
    .key_type       (key_type)
  );

  // Hashes and keys
  logic [7:0] forward0_row;
  logic [7:0] forward1_row;
  logic [7:0] zone0_row;
  logic [7:0] zone1_row;
  logic [6:0] key_fabric;
  logic key_zone_type;
  logic [23:0] key_destination_id;
  logic [95:0] key_zone;
  logic [1:0] trunk_hash_low;
  logic [1:0] trunk_hash_mod3;

  key_hash u_key_hash (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lookup_accept      (lookup_accept),
    .lookup_stage2      (lookup_stage[2]),
    .lookup_stage3      (lookup_stage[3]),
    .destination_id     (destination_id),
    .source_id          (source_id),
    .exchange_id        (exchange_id),
    .destination_mac    (destination_mac),
    .source_mac         (source_mac),
    .fabric             (fabric),
    .key_type           (key_type),
    .forward0_row       (forward0_row),
    .forward1_row       (forward1_row),
    .zone0_row          (zone0_row),
    .zone1_row          (zone1_row),
    .key_fabric         (key_fabric),
    .key_zone_type      (key_zone_type),
    .key_destination_id (key_destination_id),
    .key_zone           (key_zone),
    .trunk_hash_low     (trunk_hash_low),
    .trunk_hash_mod3    (trunk_hash_mod3)
  );

  // Forwarding
  logic forward_hit;
  logic forward_stash;
  logic forward_bank1;
  logic forward_multiple;
  forward_payload_t forward_payload;

  forwarding_table u_forwarding_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lookup_stage4      (lookup_stage[4]),
    .lookup_stage5      (lookup_stage[5]),
    .lookup_stage6      (lookup_stage[6]),
    .bank0_row          (forward0_row),
    .bank1_row          (forward1_row),
    .key_fabric         (key_fabric),
    .key_destination_id (key_destination_id),
    .command_access     (forward_access),
    .command_write      (command_write),
    .command_row        (command_row),
    .command_data       (command_data),
    .stash_write        (forward_stash_write),
    .bank0_read_data    (forward0_read_data),
    .bank1_read_data    (forward1_read_data),
    .stash_read_data    (forward_stash_read_data),
    .hit                (forward_hit),
    .hit_stash          (forward_stash),
    .hit_bank1          (forward_bank1),
    .hit_multiple       (forward_multiple),
    .payload            (forward_payload)
  );

  // Zoning
  logic zone_hit;
  logic zone_stash;
  logic zone_bank1;
  logic zone_multiple;
  logic zone_permit;

  zoning_table u_zoning_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_stage4   (lookup_stage[4]),
    .lookup_stage5   (lookup_stage[5]),
    .lookup_stage6   (lookup_stage[6]),
    .bank0_row       (zone0_row),
    .bank1_row       (zone1_row),
    .key_fabric      (key_fabric),
    .key_type        (key_zone_type),
    .key             (key_zone),
    .command_access  (zone_access),
    .command_write   (command_write),
    .command_row     (command_row),
    .command_data    (command_data),
    .stash_write     (zone_stash_write),
    .bank0_read_data (zone0_read_data),
    .bank1_read_data (zone1_read_data),
    .stash_read_data (zone_stash_read_data),
    .hit             (zone_hit),
    .hit_stash       (zone_stash),
    .hit_bank1       (zone_bank1),
    .hit_multiple    (zone_multiple),
    .permit          (zone_permit)
  );

  // Trunk
  logic [1:0] member_index;
  logic [5:0] member_port;

  trunk_select u_trunk_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_stage4   (lookup_stage[4]),
    .lookup_stage6   (lookup_stage[6]),
    .lookup_stage7   (lookup_stage[7]),
    .lookup_stage8   (lookup_stage[8]),
    .trunk_group     (forward_payload.trunk_group),
    .trunk_hash_low  (trunk_hash_low),
    .trunk_hash_mod3 (trunk_hash_mod3),
    .command_access  (trunk_access),
    .command_write   (command_write),
    .command_row     (command_row[5:0]),
    .command_data    (command_data[27:0]),
    .read_data       (trunk_read_data),
    .member_index    (member_index),
    .member_port     (member_port)
  );

  // Result
  result_builder u_result_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_valid      (event_valid),
    .event_error      (event_code),
    .event_port       (event_port),
    .event_tag_count  (event_tag_count),
    .event_vft        (event_vft),
    .vlan_priority    (vlan_priority),
    .lookup_accept    (lookup_accept),
    .lookup_stage2    (lookup_stage[2]),
    .lookup_stage4    (lookup_stage[4]),
    .lookup_stage5    (lookup_stage[5]),
    .lookup_stage6    (lookup_stage[6]),
    .lookup_stage7    (lookup_stage[7]),
    .key_fabric       (key_fabric),
    .forward_hit      (forward_hit),
    .forward_stash    (forward_stash),
    .forward_bank1    (forward_bank1),
    .forward_multiple (forward_multiple),
    .forward_payload  (forward_payload),
    .zone_hit         (zone_hit),
    .zone_stash       (zone_stash),
    .zone_bank1       (zone_bank1),
    .zone_multiple    (zone_multiple),
    .zone_permit      (zone_permit),
    .member_index     (member_index),
    .member_port      (member_port),
    .res_valid        (res_valid),
    .res_desc         (res_desc),
    .evt_hit          (evt_hit),
    .evt_miss         (evt_miss),
    .evt_deny         (evt_deny),
    .evt_parse_error  (evt_parse_error)
  );

endmodule
