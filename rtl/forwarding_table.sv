// Forwarding table

module forwarding_table
  import fwd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          lookup_stage4,
  input  logic                          lookup_stage5,
  input  logic                          lookup_stage6,

  input  logic [7:0]                    bank0_row,
  input  logic [7:0]                    bank1_row,
  input  logic [6:0]                    key_fabric,
  input  logic [23:0]                   key_destination_id,

  input  logic [1:0]                    command_access,
  input  logic                          command_write,
  input  logic [7:0]                    command_row,
  input  logic [127:0]                  command_data,
  input  logic [STASH_ENTRIES-1:0]      stash_write,
  output logic [127:0]                  bank0_read_data,
  output logic [127:0]                  bank1_read_data,
  output logic [FORWARD_ENTRY_BITS-1:0] stash_read_data,

  output logic                          hit,
  output logic                          hit_stash,
  output logic                          hit_bank1,
  output logic                          hit_multiple,
  output forward_payload_t              payload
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
  forward_entry_t stash [STASH_ENTRIES];

  for (genvar i = 0; i < STASH_ENTRIES; i++) begin : g_stash
    logic entry_clk;
    logic entry_valid;
    logic [FORWARD_ENTRY_BITS-1:1] entry_data;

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
      entry_data <= command_data[FORWARD_ENTRY_BITS-1:1];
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
      stash_match[i] = stash[i].valid && stash[i].fabric == key_fabric && stash[i].destination_id == key_destination_id;
    end
  end

  assign stash_first = stash_match & ~(stash_match - 1'b1);

  // Take the payload of the first match
  forward_payload_t stash_payload;

  always_comb begin
    stash_payload = '0;
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      if (stash_first[i]) begin
        stash_payload = stash_payload | stash[i].payload;
      end
    end
  end

  // Register the stash result with the key
  // The matched payload is taken in the same edge as the match, so a later stash write cannot change it.
  logic stage5_clk;
  logic stage5_stash_hit;
  logic stage5_stash_multiple;
  forward_payload_t stage5_stash_payload;
  logic [6:0] stage5_fabric;
  logic [23:0] stage5_destination_id;

  clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (lookup_stage4 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_stash_hit <= stash_match != '0;
    stage5_stash_multiple <= stash_first != stash_match;
    stage5_stash_payload <= stash_payload;
    stage5_fabric <= key_fabric;
    stage5_destination_id <= key_destination_id;
  end

  // Register the buckets
  // Only the entry bits of each 64-bit slot are kept.
  logic stage6_clk;
  forward_entry_t [3:0] slot;

  clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (lookup_stage5 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    slot[0] <= bank0_read_data[FORWARD_ENTRY_BITS-1:0];
    slot[1] <= bank0_read_data[64 +: FORWARD_ENTRY_BITS];
    slot[2] <= bank1_read_data[FORWARD_ENTRY_BITS-1:0];
    slot[3] <= bank1_read_data[64 +: FORWARD_ENTRY_BITS];
  end

  // Compare the four bucket slots
  logic [3:0] slot_match;
  logic [3:0] slot_first;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_match[i] = slot[i].valid && slot[i].fabric == stage5_fabric && slot[i].destination_id == stage5_destination_id;
    end
  end

  assign slot_first = slot_match & ~(slot_match - 1'b1);

  // Select the winner, banks ahead of the stash
  forward_payload_t slot_payload;
  forward_payload_t winner_payload;
  logic any_slot;

  always_comb begin
    slot_payload = '0;
    for (int i = 0; i < 4; i++) begin
      if (slot_first[i]) begin
        slot_payload = slot_payload | slot[i].payload;
      end
    end
  end

  assign any_slot = slot_match != 4'd0;
  assign winner_payload = any_slot ? slot_payload : stage5_stash_payload;

  // Register the forwarding result
  logic stage7_clk;

  clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (lookup_stage6 || reset),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    hit <= any_slot || stage5_stash_hit;
    hit_stash <= !any_slot && stage5_stash_hit;
    hit_bank1 <= slot_first[3:2] != 2'd0;
    hit_multiple <= (slot_first != slot_match) || (any_slot && stage5_stash_hit) || stage5_stash_multiple;
    payload <= winner_payload;
  end

endmodule
