--- a/tb/slice_tb_pkg.sv
+++ b/tb/slice_tb_pkg.sv
@@ -39,6 +39,10 @@
   localparam logic [15:0] ETHERTYPE_FCOE = 16'h8906;
   localparam logic [7:0] RCTL_VFT = 8'h50;
 
+  // Well-known fabric addresses, permitted whatever zoning finds
+  localparam logic [23:0] WELL_KNOWN_FIRST = 24'hFFFFF0;
+  localparam logic [23:0] WELL_KNOWN_LAST = 24'hFFFFFF;
+
   // Hash polynomials
   localparam logic [7:0] FORWARD0_POLYNOMIAL = fwd_pkg::FWD0_POLY;
   localparam logic [7:0] FORWARD1_POLYNOMIAL = fwd_pkg::FWD1_POLY;
@@ -224,6 +228,10 @@
     return frame;
   endfunction
 
+  function automatic bit well_known(logic [23:0] d_id);
+    return d_id >= WELL_KNOWN_FIRST && d_id <= WELL_KNOWN_LAST;
+  endfunction
+
   function automatic bit is_tpid(logic [15:0] value);
     return value == TPID_STAG || value == TPID_CTAG;
   endfunction
@@ -713,7 +721,8 @@
         result.queue = entry[48:46];
         result.queue_override = 1'b1;
       end
-      result.action = item.zone.hit && item.zone.permit ? ACTION_FORWARD : ACTION_ZONE_DENY;
+      result.action = item.zone.hit && item.zone.permit || well_known(item.header.d_id) ? ACTION_FORWARD
+                                                                                         : ACTION_ZONE_DENY;
       return result;
     endfunction
 
--- a/tb/slice_tb.sv
+++ b/tb/slice_tb.sv
@@ -669,6 +669,7 @@
       void'($value$plusargs("cases=%s", folder));
       replay({folder, "/slice_directed.vec"});
       replay({folder, "/slice_random.vec"});
+      replay({folder, "/slice_eco_directed.vec"});
       note($sformatf("%0d results and %0d read-backs expected by the vectors", model.results_checked, model.readbacks_checked));
     endtask
 
@@ -1527,6 +1528,369 @@
       report_mix();
     endtask
 
+    // ECO revision
+
+    localparam logic [11:0] ECO_VLAN = 12'd300;
+    localparam logic [11:0] ECO_UNMAPPED_VLAN = 12'd301;
+    localparam logic [11:0] ECO_MAC_VLAN = 12'd302;
+    localparam logic [11:0] ECO_MISS_VLAN = 12'd303;
+    localparam logic [6:0] ECO_FABRIC = 7'd20;
+    localparam logic [6:0] ECO_MAC_FABRIC = 7'd21;
+    localparam logic [6:0] ECO_MISS_FABRIC = 7'd22;
+    localparam logic [5:0] ECO_GROUP = 6'd2;
+    localparam logic [23:0] ECO_NEIGHBOUR = 24'hFFFFEF;
+    localparam int ECO_DENY = 0;
+    localparam int ECO_NONE = 1;
+    localparam int ECO_PERMIT = 2;
+    localparam int ECO_WRITE = 3;
+
+    // Intended outcomes, judged against the reference once the lookups have drained
+    typedef struct packed {
+      logic [31:0] e0;
+      logic [1:0] action;
+      logic [2:0] error;
+      logic forward_hit;
+      logic [3:0] zone_flags;
+      logic [6:0] fabric;
+    } eco_intent_t;
+
+    eco_intent_t eco_intents [$];
+    int eco_judged = 0;
+    logic [23:0] eco_ids [$];
+    bit eco_permitted [logic [23:0]];
+    logic [3:0] eco_zone_flags [logic [25:0]];
+    int eco_permit_location [logic [23:0]];
+
+    function logic [23:0] eco_s_id(int role);
+      return 24'h0A0001 + 24'(role);
+    endfunction
+
+    // Zone flags as hit, stash, bank 1, multiple
+    function logic [3:0] eco_flags(int location, bit multiple);
+      return {1'b1, location >= 2, location == 1, multiple};
+    endfunction
+
+    // Encapsulations: variant % 4 is the tag mode, and variants 4 to 7 add a VFT header
+    function logic [511:0] eco_frame(int variant, logic [23:0] s_id, logic [23:0] d_id);
+      logic vft = variant % 8 >= 4;
+      return flow_frame(variant % 4, vft ? 12'(random32()) : ECO_VLAN, 3'(random32()), vft, 12'(ECO_FABRIC), s_id, d_id,
+                        16'(random32()));
+    endfunction
+
+    function int eco_tag_count(int variant);
+      return variant % 4 == 0 ? 0 : variant % 4 == 3 ? 2 : 1;
+    endfunction
+
+    function void eco_expect(int e0, logic [1:0] action, logic [2:0] error, logic forward_hit, logic [3:0] zone_flags,
+                             logic [6:0] fabric);
+      eco_intents.push_back({32'(e0), action, error, forward_hit, zone_flags, fabric});
+    endfunction
+
+    // Expect a routed D_ID of the ECO fabric
+    function void eco_expect_route(int e0, logic [23:0] d_id, int role);
+      bit permitted = eco_permitted[d_id] || role == ECO_PERMIT;
+      eco_expect(e0, permitted ? ACTION_FORWARD : ACTION_ZONE_DENY, ERROR_NONE, 1'b1, eco_zone_flags[{2'(role), d_id}],
+                 ECO_FABRIC);
+    endfunction
+
+    task eco_judge(string what);
+      int judged = eco_intents.size();
+      drain();
+      foreach (eco_intents[i]) begin
+        eco_intent_t intent = eco_intents[i];
+        descriptor_t result = model.result_of(int'(intent.e0));
+        logic [3:0] zone_flags = {result.zone_hit, result.zone_stash, result.zone_bank1, result.zone_multiple};
+        if (result.action != intent.action || result.error != intent.error || result.forward_hit != intent.forward_hit ||
+            zone_flags != intent.zone_flags || result.fabric != intent.fabric)
+          fail($sformatf("bench intent for beat 1 in cycle %0d (%s): %s, zone flags %b, fabric %0d; reference %s",
+                         intent.e0, what, action_name(intent.action), intent.zone_flags, intent.fabric,
+                         describe(result)));
+      end
+      eco_intents.delete();
+      eco_judged += judged;
+      note($sformatf("%s: %0d intended outcomes judged", what, judged));
+    endtask
+
+    // Route every D_ID, deny it for one S_ID, permit it for another and leave a third unzoned
+    function void eco_tables();
+      logic [23:0] main_ids [4] = '{ECO_NEIGHBOUR, 24'hFFFFF0, 24'hFFFFF8, 24'hFFFFFF};
+      logic [3:0][5:0] ports = {6'd53, 6'd52, 6'd51, 6'd50};
+      set_map(12'd0, ECO_FABRIC, 1'b0);
+      set_map(ECO_VLAN, ECO_FABRIC, 1'b0);
+      set_map(ECO_MAC_VLAN, ECO_MAC_FABRIC, 1'b1);
+      set_map(ECO_MISS_VLAN, ECO_MISS_FABRIC, 1'b0);
+      set_trunk(ECO_GROUP, trunk_entry(3, ports, 2'(random32())));
+
+      // Deny in bank 0, bank 1, the stash, and in bank 0 over a permitting stash copy
+      eco_ids.delete();
+      foreach (main_ids[i]) begin
+        logic [23:0] d_id = main_ids[i];
+        int deny_location = i == 3 ? 0 : i;
+        logic [2:0] table_id;
+        int row;
+        eco_ids.push_back(d_id);
+        eco_permitted[d_id] = i != 0;
+        zone_slot(deny_location, ECO_FABRIC, pair_key(eco_s_id(ECO_DENY), d_id), table_id, row);
+        if (image[table_id][row][0]) fail($sformatf("bench deny entry for D_ID %06h meets another", d_id));
+        store_zone(deny_location, ECO_FABRIC, pair_key(eco_s_id(ECO_DENY), d_id),
+                   zone_entry(ECO_FABRIC, 1'b0, pair_key(eco_s_id(ECO_DENY), d_id), 1'b0, 22'(random32())));
+        if (i == 3)
+          store_zone(3, ECO_FABRIC, pair_key(eco_s_id(ECO_DENY), d_id),
+                     zone_entry(ECO_FABRIC, 1'b0, pair_key(eco_s_id(ECO_DENY), d_id), 1'b1, 22'(random32())));
+        eco_zone_flags[{2'(ECO_DENY), d_id}] = eco_flags(deny_location, i == 3);
+      end
+
+      // Every low nibble, and each of bits 23 to 4 cleared in turn
+      for (int low = 0; low < 16; low++) begin
+        if (low != 0 && low != 8 && low != 15) eco_ids.push_back({20'hFFFFF, 4'(low)});
+        eco_permitted[{20'hFFFFF, 4'(low)}] = 1'b1;
+      end
+      for (int bit_index = 4; bit_index < 24; bit_index++) begin
+        logic [23:0] d_id = {20'hFFFFF, 4'(7 * bit_index)} ^ (24'd1 << bit_index);
+        eco_ids.push_back(d_id);
+        eco_permitted[d_id] = 1'b0;
+      end
+
+      foreach (eco_ids[i]) begin
+        logic [23:0] d_id = eco_ids[i];
+        bit trunked = d_id == 24'hFFFFF8;
+        bit queue_override = d_id == 24'hFFFFFF;
+        if (place_forward(forward_entry(ECO_FABRIC, d_id, 6'(40 + i), trunked, trunked ? ECO_GROUP : 6'd0, queue_override,
+                                        3'd5, 15'(random32()))) < 0)
+          fail($sformatf("bench could not place a route for D_ID %06h", d_id));
+        if (i >= 4) begin
+          int location = place_zone(zone_entry(ECO_FABRIC, 1'b0, pair_key(eco_s_id(ECO_DENY), d_id), 1'b0,
+                                               22'(random32())));
+          eco_zone_flags[{2'(ECO_DENY), d_id}] = eco_flags(location, 1'b0);
+          if (location < 0) fail($sformatf("bench could not place a deny for D_ID %06h", d_id));
+        end
+        eco_permit_location[d_id] = place_zone(zone_entry(ECO_FABRIC, 1'b0, pair_key(eco_s_id(ECO_PERMIT), d_id), 1'b1,
+                                                          22'(random32())));
+        eco_zone_flags[{2'(ECO_PERMIT), d_id}] = eco_flags(eco_permit_location[d_id], 1'b0);
+        if (eco_permit_location[d_id] < 0) fail($sformatf("bench could not place a permit for D_ID %06h", d_id));
+        eco_zone_flags[{2'(ECO_NONE), d_id}] = 4'b0;
+      end
+    endfunction
+
+    // Land a zoning write at edges e3 to e8 of two lookups at full rate
+    task eco_zoning_write(logic [23:0] d_id, int role, int location, logic permit);
+      logic [95:0] key = pair_key(eco_s_id(role), d_id);
+      logic [2:0] table_id;
+      int row;
+      zone_slot(location, ECO_FABRIC, key, table_id, row);
+      for (int landing = 3; landing <= 8; landing++) begin
+        logic [127:0] saved = image[table_id][row];
+        int e0 = plan_header(quiet_cycle(), eco_frame(1, eco_s_id(role), d_id), 6'(landing), 0);
+        int second = plan_header(e0 + 1, eco_frame(3, eco_s_id(role), d_id), 6'(landing), 0);
+        int command_cycle = e0 + landing - 1;
+        int landed = command_cycle + 1;
+
+        // A bank read by either lookup at that edge defers the write by one edge
+        if (table_id != TABLE_ZONE_STASH && (landed == e0 + BANK_READ_EDGE || landed == second + BANK_READ_EDGE))
+          landed++;
+        void'(plan_request(command_cycle, OP_WRITE, table_id, 8'(row),
+                           zone_entry(ECO_FABRIC, 1'b0, key, permit, 22'(random32()))));
+        for (int i = 0; i < 2; i++) begin
+          int lookup = i == 0 ? e0 : second;
+          bit seen = landed <= lookup + 4;
+          bit hit = seen || role == ECO_PERMIT;
+          bit allowed = eco_permitted[d_id] || (seen ? permit : role == ECO_PERMIT);
+          eco_expect(lookup, allowed ? ACTION_FORWARD : ACTION_ZONE_DENY, ERROR_NONE, 1'b1,
+                     hit ? eco_flags(location, 1'b0) : 4'b0, ECO_FABRIC);
+        end
+        drain();
+
+        // Put the row back
+        image[table_id][row] = saved;
+        dirty[table_id][row] = 1'b1;
+        flush_dirty();
+        drain();
+      end
+    endtask
+
+    // Break a frame's header at the given error
+    function logic [511:0] eco_broken(int variant, logic [23:0] d_id, logic [2:0] error);
+      logic [511:0] frame = eco_frame(variant, eco_s_id(ECO_DENY), d_id);
+      int after_tags = 12 + 4 * eco_tag_count(variant);
+      case (error)
+        ERROR_ETHERTYPE: frame = put_bytes(frame, after_tags, 48'h0800, 2);
+        ERROR_VERSION: frame = put_bytes(frame, after_tags + 2, {40'b0, 4'(1 + random_below(15)), 4'(random32())}, 1);
+        ERROR_TAG_ORDER: frame = put_bytes(frame, after_tags, {32'b0, variant % 4 == 1 && random32() % 2 == 0 ? TPID_CTAG
+                                                                                                     : TPID_STAG}, 2);
+        default: frame = put_bytes(frame, after_tags, {32'b0, TPID_STAG}, 2);
+      endcase
+      return frame;
+    endfunction
+
+    task test_eco();
+      int e0;
+      int free_entry = -1;
+
+      // Look up well-known D_IDs while the first clear-all runs
+      note("well-known D_IDs before the slice is ready");
+      power_on(4);
+
+      // Clear every row but row 6, which leaves the slice not ready
+      for (int row = 0; row < 256; row++)
+        if (row != 6) void'(push_request(OP_CLEAR, 3'(random32()), 8'(row), random128()));
+      e0 = plan_header(last_request_cycle + 1, eco_frame(2, eco_s_id(ECO_DENY), 24'hFFFFF0), 6'd3, 0);
+      eco_expect(e0, ACTION_LOOKUP_MISS, ERROR_NOT_READY, 1'b0, 4'b0, 7'd0);
+      drain();
+      clear_all();
+      for (int index = 0; index < 8; index++) begin
+        e0 = plan_header(cycle + 30 + 61 * index, eco_frame(index, eco_s_id(ECO_DENY), {20'hFFFFF, 4'(random32())}),
+                         6'(random32()), 0);
+        eco_expect(e0, ACTION_LOOKUP_MISS, ERROR_NOT_READY, 1'b0, 4'b0, 7'd0);
+      end
+      e0 = plan_header(last_request_cycle - 1, eco_frame(5, eco_s_id(ECO_DENY), 24'hFFFFFF), 6'd1, 0);
+      eco_expect(e0, ACTION_LOOKUP_MISS, ERROR_NOT_READY, 1'b0, 4'b0, 7'd0);
+      e0 = plan_header(last_request_cycle + 1, eco_frame(1, eco_s_id(ECO_DENY), 24'hFFFFF0), 6'd2, 0);
+      eco_expect(e0, ACTION_LOOKUP_MISS, ERROR_NONE, 1'b0, 4'b0, 7'd0);
+      eco_judge("not ready");
+      eco_tables();
+      flush_dirty();
+      drain();
+
+      // Every D_ID in every encapsulation against deny, no entry and permit, back to back
+      note("deny, no entry and permit behind zero, one and two tags, with and without VFT");
+      for (int variant = 0; variant < 8; variant++) begin
+        for (int index = 0; index < 4; index++) begin
+          for (int role = ECO_DENY; role <= ECO_PERMIT; role++) begin
+            e0 = push_header(eco_frame(variant, eco_s_id(role), eco_ids[index]), 6'(random32()));
+            eco_expect_route(e0, eco_ids[index], role);
+          end
+        end
+      end
+      eco_judge("matrix");
+
+      note("every low nibble and each high bit cleared");
+      for (int index = 4; index < eco_ids.size(); index++) begin
+        for (int role = ECO_DENY; role <= ECO_NONE; role++) begin
+          e0 = push_header(eco_frame(index + role, eco_s_id(role), eco_ids[index]), 6'(random32()));
+          eco_expect_route(e0, eco_ids[index], role);
+        end
+      end
+      eco_judge("address sweep");
+
+      // Neighbours of the other kind, orphans, abandons and parse errors at full rate
+      note("permitted and denied neighbours in mid traffic");
+      for (int index = 0; index < 32; index++) begin
+        logic [23:0] d_id = index % 2 == 0 ? eco_ids[1 + random_below(3)] : ECO_NEIGHBOUR;
+        int role = random_below(2);
+        e0 = push_header(eco_frame(random_below(8), eco_s_id(role), d_id), 6'(random32()));
+        eco_expect_route(e0, d_id, role);
+      end
+      for (int index = 0; index < 8; index++) begin
+        logic [23:0] d_id = index % 2 == 0 ? 24'hFFFFF0 : ECO_NEIGHBOUR;
+        logic [511:0] orphan = eco_frame(index, eco_s_id(ECO_DENY), index % 2 == 0 ? ECO_NEIGHBOUR : 24'hFFFFF8);
+        e0 = push_header(eco_frame(index, eco_s_id(ECO_DENY), d_id), 6'(random32()));
+        eco_expect_route(e0, d_id, ECO_DENY);
+        plan_beat(e0 + 1, 1'b0, 6'(random32()), orphan[255:0]);
+        eco_expect(e0 + 1, ACTION_PARSE_ERROR, ERROR_ORPHAN, 1'b0, 4'b0, 7'd0);
+      end
+      for (int index = 0; index < 4; index++) begin
+        logic [23:0] first = index % 2 == 0 ? 24'hFFFFFF : ECO_NEIGHBOUR;
+        logic [23:0] second = index % 2 == 0 ? ECO_NEIGHBOUR : 24'hFFFFFF;
+        logic [511:0] opened = eco_frame(index + 1, eco_s_id(ECO_DENY), first);
+        int at = free_beat_cycle();
+        plan_beat(at, 1'b1, 6'(random32()), opened[511:256]);
+        e0 = plan_header(at + 1, eco_frame(index + 1, eco_s_id(ECO_DENY), second), 6'(random32()), index);
+        eco_expect(at + 1, ACTION_PARSE_ERROR, ERROR_ABANDONED, 1'b0, 4'b0, 7'd0);
+        eco_expect_route(e0, second, ECO_DENY);
+      end
+      for (int index = 0; index < 8; index++) begin
+        logic [23:0] outer = index % 2 == 0 ? ECO_NEIGHBOUR : 24'hFFFFF0;
+        logic [23:0] inner = index % 2 == 0 ? 24'hFFFFF0 : ECO_NEIGHBOUR;
+        logic [2:0] error = ERROR_ETHERTYPE + 3'(index / 2);
+        int variant = error == ERROR_THIRD_TAG ? 3 : error == ERROR_TAG_ORDER ? 1 + 4 * (index % 2) : index;
+        e0 = push_header(eco_frame(index, eco_s_id(ECO_DENY), outer), 6'(random32()));
+        eco_expect_route(e0, outer, ECO_DENY);
+        e0 = push_header(eco_broken(variant, inner, error), 6'(random32()));
+        eco_expect(e0, ACTION_PARSE_ERROR, error, 1'b0, 4'b0, 7'd0);
+        e0 = push_header(eco_frame(index + 1, eco_s_id(ECO_NONE), outer), 6'(random32()));
+        eco_expect_route(e0, outer, ECO_NONE);
+      end
+      eco_judge("mid traffic");
+
+      // Zoning writes meeting lookups, up to and past the zone decision
+      note("zoning writes landing at e3 to e8");
+      for (int entry = 3; entry >= 0 && free_entry < 0; entry--) if (!image[TABLE_ZONE_STASH][entry][0]) free_entry = entry;
+      for (int i = 0; i < 2; i++) begin
+        logic [23:0] d_id = i == 0 ? 24'hFFFFF8 : ECO_NEIGHBOUR;
+        bit permit = i == 1;
+        eco_zoning_write(d_id, ECO_WRITE, 0, permit);
+        eco_zoning_write(d_id, ECO_WRITE, 1, permit);
+        if (free_entry < 0) fail("bench found no free zoning stash entry");
+        else eco_zoning_write(d_id, ECO_WRITE, 2 + free_entry, permit);
+
+        // Withdraw a permit where it stands
+        eco_zoning_write(d_id, ECO_PERMIT, eco_permit_location[d_id], 1'b0);
+      end
+      eco_judge("zoning writes");
+
+      // Outcomes that come before the zone decision
+      note("forwarding miss, fabric 0, VF_ID 128 and above, parse errors, MAC-pair zoning");
+      begin
+        int location = place_zone(zone_entry(ECO_MISS_FABRIC, 1'b0, pair_key(eco_s_id(ECO_DENY), 24'hFFFFF0), 1'b0, '0));
+        logic [23:0] mac_ids [2] = '{24'hFFFFF0, ECO_NEIGHBOUR};
+        int mac_locations [2];
+        void'(place_forward(forward_entry(7'd0, 24'hFFFFF0, 6'd60, 1'b0, '0, 1'b0, '0, '0)));
+        void'(place_zone(zone_entry(7'd0, 1'b0, pair_key(eco_s_id(ECO_DENY), 24'hFFFFF0), 1'b1, '0)));
+        foreach (mac_ids[i]) begin
+          void'(place_forward(forward_entry(ECO_MAC_FABRIC, mac_ids[i], 6'(61 + i), 1'b0, '0, 1'b0, '0, '0)));
+          mac_locations[i] = place_zone(zone_entry(ECO_MAC_FABRIC, 1'b1,
+                                                   {24'h0EFC00, eco_s_id(ECO_DENY), 24'h0EFC00, mac_ids[i]}, 1'b0, '0));
+        end
+        flush_dirty();
+        drain();
+
+        for (int role = ECO_DENY; role <= ECO_NONE; role++) begin
+          e0 = push_header(flow_frame(1 + role, ECO_MISS_VLAN, 3'(random32()), 1'b0, '0, eco_s_id(role), 24'hFFFFF0,
+                                      16'(random32())), 6'(random32()));
+          eco_expect(e0, ACTION_LOOKUP_MISS, ERROR_NONE, 1'b0, role == ECO_DENY ? eco_flags(location, 1'b0) : 4'b0,
+                     ECO_MISS_FABRIC);
+        end
+        e0 = push_header(flow_frame(3, ECO_UNMAPPED_VLAN, 3'(random32()), 1'b0, '0, eco_s_id(ECO_DENY), 24'hFFFFF0,
+                                    16'(random32())), 6'(random32()));
+        eco_expect(e0, ACTION_LOOKUP_MISS, ERROR_NONE, 1'b0, 4'b0, 7'd0);
+        for (int i = 0; i < 3; i++) begin
+          logic [11:0] vf_id = i == 0 ? 12'd128 : i == 1 ? 12'd128 + 12'(ECO_FABRIC) : 12'd4095;
+          e0 = push_header(flow_frame(i, ECO_VLAN, 3'(random32()), 1'b1, vf_id, eco_s_id(ECO_DENY), 24'hFFFFF0,
+                                      16'(random32())), 6'(random32()));
+          eco_expect(e0, ACTION_LOOKUP_MISS, ERROR_NONE, 1'b0, 4'b0, 7'd0);
+        end
+        for (logic [2:0] error = ERROR_ETHERTYPE; error <= ERROR_VERSION; error++) begin
+          int variant = error == ERROR_THIRD_TAG ? 7 : error == ERROR_TAG_ORDER ? 2 : int'(error);
+          e0 = push_header(eco_broken(variant, 24'hFFFFF0 + 24'(error), error), 6'(random32()));
+          eco_expect(e0, ACTION_PARSE_ERROR, error, 1'b0, 4'b0, 7'd0);
+        end
+        foreach (mac_ids[i]) begin
+          for (int role = ECO_DENY; role <= ECO_NONE; role++) begin
+            e0 = push_header(flow_frame(1, ECO_MAC_VLAN, 3'(random32()), 1'b0, '0, eco_s_id(role), mac_ids[i],
+                                        16'(random32())), 6'(random32()));
+            eco_expect(e0, i == 0 ? ACTION_FORWARD : ACTION_ZONE_DENY, ERROR_NONE, 1'b1,
+                       role == ECO_DENY ? eco_flags(mac_locations[i], 1'b0) : 4'b0, ECO_MAC_FABRIC);
+          end
+        end
+      end
+      eco_judge("earlier rules");
+
+      // Random commands under full-rate well-known traffic
+      note("random commands under full-rate traffic");
+      for (int index = 0; index < 300; index++) begin
+        int role = random_below(3);
+        void'(push_header(eco_frame(random_below(8), eco_s_id(role), eco_ids[random_below(eco_ids.size())]),
+                          6'(random32())));
+      end
+      while (next_request_cycle < next_beat_cycle) begin
+        random_command();
+        next_request_cycle += random_below(4);
+      end
+      drain();
+      note($sformatf("%0d intended outcomes judged", eco_judged));
+      report_mix();
+    endtask
+
     function new(virtual slice_bus port_bus);
       bus = port_bus;
       image_clear();
@@ -1549,6 +1913,7 @@
         "reset": test_reset();
         "trunk": test_trunk();
         "load": test_load();
+        "eco": test_eco();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       drain();
