--- a/tb/engine_tb.sv
+++ b/tb/engine_tb.sv
@@ -338,6 +338,11 @@
       descriptor[31], descriptor[32], descriptor[33], descriptor[35:34], descriptor[41:36], descriptor[42], descriptor[45:43]);
   endfunction
 
+  // Well-known fabric addresses, permitted whatever zoning finds
+  function automatic bit well_known(logic [23:0] destination_id);
+    return destination_id >= 24'hFFFFF0 && destination_id <= 24'hFFFFFF;
+  endfunction
+
   // Look a header up
   function automatic logic [47:0] expected_result(logic [511:0] frame, logic [5:0] port, bit ready);
     fields_t fields;
@@ -477,7 +482,8 @@
       result.queue = forward_entry[48:46];
       result.queue_override = 1'b1;
     end
-    result.action = (zone_matches > 0 && zone_entry[105]) ? ACTION_FORWARD : ACTION_ZONE_DENY;
+    result.action = (zone_matches > 0 && zone_entry[105]) || well_known(fields.destination_id) ? ACTION_FORWARD
+                                                                                              : ACTION_ZONE_DENY;
     return pack_result(result);
   endfunction
 
@@ -1969,7 +1975,7 @@
     end
     slices = int'(info[3:0]);
     last_slice = slices - 1;
-    if (info !== {16'h0001, 8'd11, 4'd4, info[3:0]}) begin
+    if (info !== {16'h0002, 8'd11, 4'd4, info[3:0]}) begin
       fail($sformatf("INFO reads %h", info));
     end
     note($sformatf("%s: %0d slices", test_name, slices));
@@ -3599,6 +3605,131 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // ECO revision
+
+  localparam logic [23:0] NEIGHBOUR_ID = 24'hFFFFEF;
+
+  logic [31:0] eco_counts [PORT_SLICES][4];
+  int eco_sent [PORT_SLICES][4] = '{default: '{default: 0}};
+
+  task automatic read_eco_counts();
+    for (int s = 0; s < slices; s++) begin
+      for (int k = 0; k < 4; k++) begin
+        read_register(counter_address(s, k), eco_counts[s][k]);
+      end
+    end
+  endtask
+
+  // Compare each counter's growth with the results sent of its kind
+  task automatic check_eco_counts(string what);
+    logic [31:0] value;
+    for (int s = 0; s < slices; s++) begin
+      for (int k = 0; k < 4; k++) begin
+        read_register(counter_address(s, k), value);
+        if (value - eco_counts[s][k] != 32'(eco_sent[s][k])) begin
+          fail($sformatf("%s: COUNT[%0d][%0d] grew by %0d, but %0d results of its kind were sent", what, s, k,
+                         value - eco_counts[s][k], eco_sent[s][k]));
+        end
+        eco_counts[s][k] = value;
+        eco_sent[s][k] = 0;
+      end
+    end
+  endtask
+
+  task automatic test_eco();
+    logic [23:0] well_known_ids [3];
+    logic [95:0] key;
+    logic [31:0] value;
+    recipe_t recipe;
+    logic [511:0] frame;
+    int kinds [$];
+    int first_flow;
+    int flow;
+    int at;
+
+    note("eco: clear-all and table load");
+    load_tables();
+
+    // Route well-known D_IDs and their neighbour in fabric 1, with deny entries
+    well_known_ids = '{24'hFFFFF0, 24'hFFFFF8, 24'hFFFFFF};
+    foreach (well_known_ids[i]) begin
+      place_forward(7'd1, well_known_ids[i], i, 6'(20 + i), i == 1, 6'd3, i == 2, 3'd6);
+      place_zone(7'd1, 1'b0, {48'h0, 24'h0E0001, well_known_ids[i]}, 1'b0, i % 2);
+    end
+    place_forward(7'd1, NEIGHBOUR_ID, 3, 6'd23, 1'b0, 6'd0, 1'b0, 3'd0);
+    place_zone(7'd1, 1'b0, {48'h0, 24'h0E0001, NEIGHBOUR_ID}, 1'b0, 0);
+    place_zone(7'd1, 1'b0, {48'h0, 24'h0E0001, 24'hFFFFF4}, 1'b0, 1);
+    write_rows();
+
+    // Flows and the counter each must reach
+    first_flow = flows.size();
+    flows.push_back(plain_recipe(1, 12'h064, 24'h0E0001, 24'hFFFFF0));
+    kinds.push_back(HIT);
+    flows.push_back(plain_recipe(2, 12'h064, 24'h0E0002, 24'hFFFFF8));
+    kinds.push_back(HIT);
+    flows.push_back(fabric_recipe(12'd1, 24'h0E0001, 24'hFFFFFF));
+    kinds.push_back(HIT);
+    flows.push_back(plain_recipe(2, 12'h064, 24'h0E0001, NEIGHBOUR_ID));
+    kinds.push_back(DENY);
+    flows.push_back(plain_recipe(1, 12'h064, 24'h0E0002, NEIGHBOUR_ID));
+    kinds.push_back(DENY);
+    flows.push_back(plain_recipe(1, 12'h064, 24'h0E0001, 24'hFFFFF4));
+    kinds.push_back(MISS);
+    flows.push_back(plain_recipe(1, 12'h7D0, 24'h0E0001, 24'hFFFFF0));
+    kinds.push_back(MISS);
+    recipe = plain_recipe(2, 12'h064, 24'h0E0001, 24'hFFFFF8);
+    recipe.defect = ERROR_ETHERTYPE;
+    flows.push_back(recipe);
+    kinds.push_back(PARSE);
+
+    note("eco: well-known traffic at full rate on every slice");
+    flow_pool.delete();
+    for (int f = first_flow; f < flows.size(); f++) begin
+      flow_pool.push_back(f);
+    end
+    start_traffic(0, cycle + 1);
+    step(400);
+    stop_traffic();
+    step(COUNTER_DELAY + 2);
+    check_counters("counters after well-known traffic");
+
+    // Send each flow a known number of times, back to back
+    note("eco: counting well-known results by kind");
+    read_eco_counts();
+    at = cycle + 10;
+    for (int s = 0; s < slices; s++) begin
+      for (int i = 0; i < 3 * kinds.size(); i++) begin
+        flow = (i + s) % kinds.size();
+        frame = build_frame(flows[first_flow + flow]);
+        script_beat(s, at + 2 * i, 1'b1, 6'($urandom), frame[511:256]);
+        script_beat(s, at + 2 * i + 1, 1'b0, 6'($urandom), frame[255:0]);
+        eco_sent[s][kinds[flow]]++;
+      end
+    end
+    stop_traffic();
+    step(COUNTER_DELAY + 2);
+    check_eco_counts("well-known results");
+
+    // Write a deny entry for a permitted flow while it runs on every slice
+    note("eco: a deny entry written under well-known traffic");
+    key = {48'h0, 24'h0E0002, 24'hFFFFF8};
+    live_write(first_flow + 1, TABLE_ZONE0, crc(104'({7'd1, key}), 103, ZONE0_POLY),
+               {22'h0, 1'b0, key, 7'd1, 1'b0, 1'b1});
+    step(COUNTER_DELAY + 2);
+    for (int s = 0; s < slices; s++) begin
+      read_register(counter_address(s, HIT), value);
+      if (value == eco_counts[s][HIT]) begin
+        fail($sformatf("slice %0d counted no hit under the deny entry write", s));
+      end
+      read_register(counter_address(s, DENY), value);
+      if (value != eco_counts[s][DENY]) begin
+        fail($sformatf("slice %0d counted %0d zone denies for a well-known D_ID", s, value - eco_counts[s][DENY]));
+      end
+    end
+    check_counters("counters after the deny entry write");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Run
 
   int selected = -1;
@@ -3618,6 +3749,7 @@
       "reset_ctrl": selected = 6;
       "reset_both": selected = 7;
       "counter_carry": selected = 8;
+      "eco": selected = 9;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -3681,4 +3813,10 @@
     finish_run();
   end
 
+  initial begin
+    wait (selected == 9);
+    test_eco();
+    finish_run();
+  end
+
 endmodule
