// Zoning table

module zoning_table
  import fwd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       lookup_stage4,
  input  logic                       lookup_stage5,
  input  logic                       lookup_stage6,

  input  logic [7:0]                 bank0_row,
  input  logic [7:0]                 bank1_row,
  input  logic [6:0]                 key_fabric,
  input  logic                       key_type,
  input  logic [95:0]                key,

  input  logic [1:0]                 command_access,
  input  logic                       command_write,
  input  logic [7:0]                 command_row,
  input  logic [127:0]               command_data,
  input  logic [STASH_ENTRIES-1:0]   stash_write,
  output logic [127:0]               bank0_read_data,
  output logic [127:0]               bank1_read_data,
  output logic [ZONE_ENTRY_BITS-1:0] stash_read_data,

  output logic                       hit,
  output logic                       hit_stash,
  output logic                       hit_bank1,
  output logic                       hit_multiple,
  output logic                       permit
);

  logic reset;
  assign reset = !rst_n;

  // Read both buckets
  sram_256x128 u_bank0 (
    .clk          (clk),
    .chip_enable  (lookup_stage4 || command_access[0]),
    .write_enable (command_write && command_access[0]),
    .address      (lookup_stage4 ? bank0_row : command_row),
    .write_data   (command_data),
    .read_data    (bank0_read_data)
  );

  sram_256x128 u_bank1 (
    .clk          (clk),
    .chip_enable  (lookup_stage4 || command_access[1]),
    .write_enable (command_write && command_access[1]),
    .address      (lookup_stage4 ? bank1_row : command_row),
    .write_data   (command_data),
    .read_data    (bank1_read_data)
  );

  // Write the stash entries
  zone_entry_t stash [STASH_ENTRIES];

  for (genvar i = 0; i < STASH_ENTRIES; i++) begin : g_stash
    logic entry_clk;
    logic entry_valid;
    logic [ZONE_ENTRY_BITS-1:1] entry_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid <= 1'b0;
      end else if (stash_write[i]) begin
        entry_valid <= command_data[0];
      end
    end

    // This gate stays shut in reset, unlike the pipeline gates, so that reset writes nothing into the entry.
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (stash_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= command_data[ZONE_ENTRY_BITS-1:1];
    end

    assign stash[i] = {entry_data, entry_valid};
  end

  // Read back one stash entry
  assign stash_read_data = stash[command_row[1:0]];

  // Compare the stash entries
  logic [STASH_ENTRIES-1:0] stash_match;
  logic [STASH_ENTRIES-1:0] stash_first;

  always_comb begin
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      stash_match[i] = stash[i].valid && stash[i].key_type == key_type && stash[i].fabric == key_fabric && stash[i].key == key;
    end
  end

  assign stash_first = stash_match & ~(stash_match - 1'b1);

  // Take the permit of the first match
  logic stash_permit;

  always_comb begin
    stash_permit = 1'b0;
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      stash_permit = stash_permit || (stash_first[i] && stash[i].permit);
    end
  end

  // Register the stash result with the key
  // The matched permit is taken in the same edge as the match, so a later stash write cannot change it.
  logic stage5_clk;
  logic stage5_stash_hit;
  logic stage5_stash_multiple;
  logic stage5_stash_permit;
  logic stage5_key_type;
  logic [6:0] stage5_fabric;
  logic [95:0] stage5_key;

  clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (lookup_stage4 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_stash_hit <= stash_match != '0;
    stage5_stash_multiple <= stash_first != stash_match;
    stage5_stash_permit <= stash_permit;
    stage5_key_type <= key_type;
    stage5_fabric <= key_fabric;
    stage5_key <= key;
  end

  // Register the buckets
  // Only the entry bits of each row are kept.
  logic stage6_clk;
  zone_entry_t stage6_bank0;
  zone_entry_t stage6_bank1;

  clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (lookup_stage5 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_bank0 <= bank0_read_data[ZONE_ENTRY_BITS-1:0];
    stage6_bank1 <= bank1_read_data[ZONE_ENTRY_BITS-1:0];
  end

  // Compare both buckets
  logic bank0_match;
  logic bank1_match;

  assign bank0_match = stage6_bank0.valid && stage6_bank0.key_type == stage5_key_type && stage6_bank0.fabric == stage5_fabric && stage6_bank0.key == stage5_key;
  assign bank1_match = stage6_bank1.valid && stage6_bank1.key_type == stage5_key_type && stage6_bank1.fabric == stage5_fabric && stage6_bank1.key == stage5_key;

  // Decide the zone, banks ahead of the stash
  logic winner_permit;

  always_comb begin
    if (bank0_match) begin
      winner_permit = stage6_bank0.permit;
    end else if (bank1_match) begin
      winner_permit = stage6_bank1.permit;
    end else begin
      winner_permit = stage5_stash_permit;
    end
  end

  // Register the zoning result
  logic stage7_clk;

  clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (lookup_stage6 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    hit <= bank0_match || bank1_match || stage5_stash_hit;
    hit_stash <= !bank0_match && !bank1_match && stage5_stash_hit;
    hit_bank1 <= !bank0_match && bank1_match;
    hit_multiple <= (bank0_match && bank1_match) || ((bank0_match || bank1_match) && stage5_stash_hit) || stage5_stash_multiple;
    permit <= winner_permit;
  end

endmodule
