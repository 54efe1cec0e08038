--- a/rtl/engine_registers.sv
+++ b/rtl/engine_registers.sv
@@ -182,7 +182,7 @@
   logic [15:0] revision;
 
   revision_ties #(
-    .VALUE (16'h0001)
+    .VALUE (16'h0002)
   ) u_revision (
     .value (revision)
   );
--- a/rtl/header_aligner.sv
+++ b/rtl/header_aligner.sv
@@ -19,6 +19,7 @@
   output logic         event_vft,
 
   output logic [23:0]  destination_id,
+  output logic         well_known_destination,
   output logic [23:0]  source_id,
   output logic [15:0]  exchange_id,
   output logic [47:0]  destination_mac,
@@ -306,6 +307,9 @@
     end
   end
 
+  // Flag a well-known fabric address
+  assign well_known_destination = destination_id[23:4] == 20'hFFFFF;
+
   // Pass the Ethernet fields of beat 0
   assign destination_mac = beat0_destination_mac;
   assign source_mac = beat0_source_mac;
--- a/rtl/lookup_slice.sv
+++ b/rtl/lookup_slice.sv
@@ -44,6 +44,7 @@
   logic [1:0] event_tag_count;
   logic event_vft;
   logic [23:0] destination_id;
+  logic well_known_destination;
   logic [23:0] source_id;
   logic [15:0] exchange_id;
   logic [47:0] destination_mac;
@@ -66,6 +67,7 @@
     .event_tag_count (event_tag_count),
     .event_vft       (event_vft),
     .destination_id  (destination_id),
+    .well_known_destination (well_known_destination),
     .source_id       (source_id),
     .exchange_id     (exchange_id),
     .destination_mac (destination_mac),
@@ -310,6 +312,7 @@
     .event_tag_count  (event_tag_count),
     .event_vft        (event_vft),
     .vlan_priority    (vlan_priority),
+    .well_known_destination (well_known_destination),
     .lookup_accept    (lookup_accept),
     .lookup_stage2    (lookup_stage[2]),
     .lookup_stage4    (lookup_stage[4]),
--- a/rtl/result_builder.sv
+++ b/rtl/result_builder.sv
@@ -13,6 +13,7 @@
   input  logic [1:0]       event_tag_count,
   input  logic             event_vft,
   input  logic [2:0]       vlan_priority,
+  input  logic             well_known_destination,
 
   input  logic             lookup_accept,
   input  logic             lookup_stage2,
@@ -108,7 +109,7 @@
     assign stage_summary[s] = summary_register;
   end
 
-  // Carry the priority and the fabric of a lookup
+  // Carry the priority, the well-known flag and the fabric of a lookup
   // Lookups are at least two cycles apart, so each copy is held for two cycles.
   logic priority1_clk;
   logic priority3_clk;
@@ -119,6 +120,10 @@
   logic [2:0] stage3_priority;
   logic [2:0] stage5_priority;
   logic [2:0] stage7_priority;
+  logic stage1_well_known;
+  logic stage3_well_known;
+  logic stage5_well_known;
+  logic stage7_well_known;
   logic [6:0] stage6_fabric;
 
   clock_gate u_priority1_gate (
@@ -130,6 +135,7 @@
 
   always_ff @(posedge priority1_clk) begin
     stage1_priority <= vlan_priority;
+    stage1_well_known <= well_known_destination;
   end
 
   clock_gate u_priority3_gate (
@@ -141,6 +147,7 @@
 
   always_ff @(posedge priority3_clk) begin
     stage3_priority <= stage1_priority;
+    stage3_well_known <= stage1_well_known;
   end
 
   clock_gate u_priority5_gate (
@@ -152,6 +159,7 @@
 
   always_ff @(posedge priority5_clk) begin
     stage5_priority <= stage3_priority;
+    stage5_well_known <= stage3_well_known;
   end
 
   clock_gate u_fabric6_gate (
@@ -174,10 +182,12 @@
 
   always_ff @(posedge priority7_clk) begin
     stage7_priority <= stage5_priority;
+    stage7_well_known <= stage5_well_known;
   end
 
   // Apply the lookup outcome rules
-  // Fabric 0 means unmapped, and such a lookup misses whatever the tables hold.
+  // Fabric 0 means unmapped, and such a lookup misses whatever the tables hold. A well-known
+  // destination is permitted whatever the zoning table holds.
   logic unmapped;
   logic forwarded;
   outcome_t outcome;
@@ -196,7 +206,7 @@
       outcome.zone_multiple = zone_multiple;
     end
     if (forwarded) begin
-      outcome.zone_deny = !(zone_hit && zone_permit);
+      outcome.zone_deny = !(zone_hit && zone_permit) && !stage7_well_known;
       outcome.egress_port = forward_payload.trunked ? 6'd0 : forward_payload.egress_port;
       outcome.trunked = forward_payload.trunked;
       outcome.trunk_group = forward_payload.trunked ? forward_payload.trunk_group : 6'd0;
