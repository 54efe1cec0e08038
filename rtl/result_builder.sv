// Result builder

module result_builder
  import fwd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             event_valid,
  input  logic [2:0]       event_error,
  input  logic [5:0]       event_port,
  input  logic [1:0]       event_tag_count,
  input  logic             event_vft,
  input  logic [2:0]       vlan_priority,

  input  logic             lookup_accept,
  input  logic             lookup_stage2,
  input  logic             lookup_stage4,
  input  logic             lookup_stage5,
  input  logic             lookup_stage6,
  input  logic             lookup_stage7,

  input  logic [6:0]       key_fabric,

  input  logic             forward_hit,
  input  logic             forward_stash,
  input  logic             forward_bank1,
  input  logic             forward_multiple,
  input  forward_payload_t forward_payload,
  input  logic             zone_hit,
  input  logic             zone_stash,
  input  logic             zone_bank1,
  input  logic             zone_multiple,
  input  logic             zone_permit,

  input  logic [1:0]       member_index,
  input  logic [5:0]       member_port,

  output logic             res_valid,
  output logic [47:0]      res_desc,
  output logic             evt_hit,
  output logic             evt_miss,
  output logic             evt_deny,
  output logic             evt_parse_error
);

  logic reset;
  assign reset = !rst_n;

  // Fields every result carries
  typedef struct packed {
    logic [2:0] error;
    logic [5:0] port;
    logic [1:0] tag_count;
    logic       vft;
  } summary_t;

  // Fields only a lookup fills
  typedef struct packed {
    logic       zone_deny;
    logic [5:0] egress_port;
    logic [2:0] egress_queue;
    logic [6:0] fabric;
    logic       trunked;
    logic [5:0] trunk_group;
    logic       queue_override;
    logic       forward_hit;
    logic       forward_stash;
    logic       forward_bank1;
    logic       forward_multiple;
    logic       zone_hit;
    logic       zone_stash;
    logic       zone_bank1;
    logic       zone_multiple;
  } outcome_t;

  // Carry every result from edge 1 to edge 9
  logic [9:0] stage_valid;
  summary_t stage_summary [10];

  assign stage_valid[0] = event_valid;
  assign stage_summary[0] = '{error: event_error, port: event_port, tag_count: event_tag_count, vft: event_vft};

  for (genvar s = 1; s <= 9; s++) begin : g_stage
    logic stage_clk;
    summary_t summary_register;

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_valid[s-1] || reset),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      summary_register <= stage_summary[s-1];
    end

    assign stage_summary[s] = summary_register;
  end

  // Carry the priority and the fabric of a lookup
  // Lookups are at least two cycles apart, so each copy is held for two cycles.
  logic priority1_clk;
  logic priority3_clk;
  logic priority5_clk;
  logic priority7_clk;
  logic fabric6_clk;
  logic [2:0] stage1_priority;
  logic [2:0] stage3_priority;
  logic [2:0] stage5_priority;
  logic [2:0] stage7_priority;
  logic [6:0] stage6_fabric;

  clock_gate u_priority1_gate (
    .clk       (clk),
    .enable    (lookup_accept || reset),
    .scan_en   (scan_en),
    .gated_clk (priority1_clk)
  );

  always_ff @(posedge priority1_clk) begin
    stage1_priority <= vlan_priority;
  end

  clock_gate u_priority3_gate (
    .clk       (clk),
    .enable    (lookup_stage2 || reset),
    .scan_en   (scan_en),
    .gated_clk (priority3_clk)
  );

  always_ff @(posedge priority3_clk) begin
    stage3_priority <= stage1_priority;
  end

  clock_gate u_priority5_gate (
    .clk       (clk),
    .enable    (lookup_stage4 || reset),
    .scan_en   (scan_en),
    .gated_clk (priority5_clk)
  );

  always_ff @(posedge priority5_clk) begin
    stage5_priority <= stage3_priority;
  end

  clock_gate u_fabric6_gate (
    .clk       (clk),
    .enable    (lookup_stage5 || reset),
    .scan_en   (scan_en),
    .gated_clk (fabric6_clk)
  );

  always_ff @(posedge fabric6_clk) begin
    stage6_fabric <= key_fabric;
  end

  clock_gate u_priority7_gate (
    .clk       (clk),
    .enable    (lookup_stage6 || reset),
    .scan_en   (scan_en),
    .gated_clk (priority7_clk)
  );

  always_ff @(posedge priority7_clk) begin
    stage7_priority <= stage5_priority;
  end

  // Apply the lookup outcome rules
  // Fabric 0 means unmapped, and such a lookup misses whatever the tables hold.
  logic unmapped;
  logic forwarded;
  outcome_t outcome;

  assign unmapped = stage6_fabric == 7'd0;
  assign forwarded = forward_hit && !unmapped;

  always_comb begin
    outcome = '0;
    outcome.egress_queue = stage7_priority;
    outcome.fabric = stage6_fabric;
    if (!unmapped) begin
      outcome.zone_hit = zone_hit;
      outcome.zone_stash = zone_stash;
      outcome.zone_bank1 = zone_bank1;
      outcome.zone_multiple = zone_multiple;
    end
    if (forwarded) begin
      outcome.zone_deny = !(zone_hit && zone_permit);
      outcome.egress_port = forward_payload.trunked ? 6'd0 : forward_payload.egress_port;
      outcome.trunked = forward_payload.trunked;
      outcome.trunk_group = forward_payload.trunked ? forward_payload.trunk_group : 6'd0;
      outcome.queue_override = forward_payload.queue_override;
      outcome.forward_hit = 1'b1;
      outcome.forward_stash = forward_stash;
      outcome.forward_bank1 = forward_bank1;
      outcome.forward_multiple = forward_multiple;
      if (forward_payload.queue_override) begin
        outcome.egress_queue = forward_payload.egress_queue;
      end
    end
  end

  // Register the outcome
  // The output stage reads it two edges later, which the lookup spacing allows.
  logic outcome_clk;
  outcome_t stage8_outcome;

  clock_gate u_outcome_gate (
    .clk       (clk),
    .enable    (lookup_stage7 || reset),
    .scan_en   (scan_en),
    .gated_clk (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    stage8_outcome <= outcome;
  end

  // Pick the action
  summary_t summary;
  logic [1:0] action;

  assign summary = stage_summary[9];

  always_comb begin
    if (summary.error == ERROR_NOT_READY) begin
      action = ACTION_LOOKUP_MISS;
    end else if (summary.error != ERROR_NONE) begin
      action = ACTION_PARSE_ERROR;
    end else if (!stage8_outcome.forward_hit) begin
      action = ACTION_LOOKUP_MISS;
    end else if (stage8_outcome.zone_deny) begin
      action = ACTION_ZONE_DENY;
    end else begin
      action = ACTION_FORWARD;
    end
  end

  // Build the descriptor
  descriptor_t descriptor;

  always_comb begin
    descriptor = '0;
    descriptor.action = action;
    descriptor.error = summary.error;
    descriptor.source_port = summary.port;
    descriptor.tag_count = summary.tag_count;
    descriptor.vft = summary.vft;
    if (summary.error == ERROR_NONE) begin
      descriptor.egress_port = stage8_outcome.trunked ? member_port : stage8_outcome.egress_port;
      descriptor.egress_queue = stage8_outcome.egress_queue;
      descriptor.fabric = stage8_outcome.fabric;
      descriptor.forward_stash = stage8_outcome.forward_stash;
      descriptor.forward_bank1 = stage8_outcome.forward_bank1;
      descriptor.forward_multiple = stage8_outcome.forward_multiple;
      descriptor.zone_stash = stage8_outcome.zone_stash;
      descriptor.zone_bank1 = stage8_outcome.zone_bank1;
      descriptor.zone_multiple = stage8_outcome.zone_multiple;
      descriptor.trunked = stage8_outcome.trunked;
      descriptor.member_index = stage8_outcome.trunked ? member_index : 2'd0;
      descriptor.trunk_group = stage8_outcome.trunk_group;
      descriptor.queue_override = stage8_outcome.queue_override;
      descriptor.zone_hit = stage8_outcome.zone_hit;
      descriptor.forward_hit = stage8_outcome.forward_hit;
    end
  end

  // Register the result and its event
  logic result_next;

  assign result_next = stage_valid[9] && rst_n;

  always_ff @(posedge clk) begin
    res_valid <= result_next;
    evt_hit <= result_next && action == ACTION_FORWARD;
    evt_miss <= result_next && action == ACTION_LOOKUP_MISS;
    evt_deny <= result_next && action == ACTION_ZONE_DENY;
    evt_parse_error <= result_next && action == ACTION_PARSE_ERROR;
  end

  // Clear the descriptor between results
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage_valid[9] || res_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_desc <= result_next ? descriptor : 48'd0;
  end

endmodule
