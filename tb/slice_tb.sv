// Lookup slice testbench
`timescale 1ns/1ps

interface slice_bus (input logic clk);
  logic rst_n;
  logic hdr_valid;
  logic hdr_start;
  logic [5:0] hdr_port;
  logic [255:0] hdr_data;
  logic upd_valid;
  logic [1:0] upd_op;
  logic [2:0] upd_table;
  logic [7:0] upd_row;
  logic [127:0] upd_data;
  logic res_valid;
  logic [47:0] res_desc;
  logic rbk_valid;
  logic [127:0] rbk_data;
  logic evt_hit;
  logic evt_miss;
  logic evt_deny;
  logic evt_parse_error;
endinterface

module slice_tb;
  import slice_tb_pkg::*;

  logic clk = 1'b0;
  real period_ns = 1.0;
  slice_bus bus (.clk(clk));

  // Slice inputs
  logic rst_n = 1'b1;
  logic hdr_valid = 1'b0;
  logic hdr_start = 1'b0;
  logic [5:0] hdr_port = '0;
  logic [255:0] hdr_data = '0;
  logic upd_valid = 1'b0;
  logic [1:0] upd_op = '0;
  logic [2:0] upd_table = '0;
  logic [7:0] upd_row = '0;
  logic [127:0] upd_data = '0;

  // Copy the bench's inputs onto the ports a quarter period after it sets them.
  // Writes through a virtual interface do not wake the slice's clock gate latches in Verilator.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    rst_n = bus.rst_n;
    hdr_valid = bus.hdr_valid;
    hdr_start = bus.hdr_start;
    hdr_port = bus.hdr_port;
    hdr_data = bus.hdr_data;
    upd_valid = bus.upd_valid;
    upd_op = bus.upd_op;
    upd_table = bus.upd_table;
    upd_row = bus.upd_row;
    upd_data = bus.upd_data;
  end

  lookup_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .hdr_valid(hdr_valid),
    .hdr_start(hdr_start),
    .hdr_port(hdr_port),
    .hdr_data(hdr_data),
    .res_valid(bus.res_valid),
    .res_desc(bus.res_desc),
    .upd_valid(upd_valid),
    .upd_op(upd_op),
    .upd_table(upd_table),
    .upd_row(upd_row),
    .upd_data(upd_data),
    .rbk_valid(bus.rbk_valid),
    .rbk_data(bus.rbk_data),
    .evt_hit(bus.evt_hit),
    .evt_miss(bus.evt_miss),
    .evt_deny(bus.evt_deny),
    .evt_parse_error(bus.evt_parse_error)
  );

  // Hold the bench in a class.
  // Module tasks are inlined at every call by Verilator, which made the build too large.
  class slice_bench;
    virtual slice_bus bus;
    string test_name = "workload";
    int seed = 1;
    localparam int WATCHDOG_CYCLES = 60000;

    // Cycle state
    slice_model model;
    int cycle = 0;
    int errors = 0;
    logic [63:0] random_state;
    bit junk_idle = 1'b1;

    // Stimulus plans
    beat_t beat_plan [int];
    request_t request_plan [int];
    bit reset_plan [int];
    int next_request_cycle = 0;
    int last_request_cycle = 0;
    int next_beat_cycle = 0;
    int plan_end = 0;

    // Driver copy of the tables
    logic [127:0] image [8][256];
    bit dirty [8][256];

    // Report
    function void note(string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERROR_PRINT_LIMIT) $display("[%0d] %s: ERROR %s", cycle, test_name, message);
    endfunction

    // Random numbers
    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function logic [127:0] random128();
      return {random32(), random32(), random32(), random32()};
    endfunction

    function logic [511:0] random512();
      return {random128(), random128(), random128(), random128()};
    endfunction

    // Fill idle inputs with junk
    function beat_t idle_beat();
      beat_t beat = '0;
      if (junk_idle) begin
        beat.start = random32() % 2 == 0;
        beat.port = 6'(random32());
        beat.data = {random128(), random128()};
      end
      return beat;
    endfunction

    function request_t idle_request();
      request_t request = '0;
      if (junk_idle) begin
        request.op = 2'(random32());
        request.table_id = 3'(random32());
        request.row = 8'(random32());
        request.data = random128();
      end
      return request;
    endfunction

    // Cycle loop and plans

    task step();
      beat_t beat = idle_beat();
      request_t request = idle_request();
      bit reset_now = reset_plan.exists(cycle);

      @(negedge bus.clk);
      model.check_outputs(cycle, bus.res_valid, bus.res_desc, {bus.evt_hit, bus.evt_miss, bus.evt_deny, bus.evt_parse_error},
                          bus.rbk_valid, bus.rbk_data);

      // Drive this cycle
      if (beat_plan.exists(cycle)) begin
        beat = beat_plan[cycle];
        beat_plan.delete(cycle);
      end
      if (request_plan.exists(cycle)) begin
        request = request_plan[cycle];
        request_plan.delete(cycle);
      end
      if (reset_now) reset_plan.delete(cycle);
      bus.rst_n = !reset_now;
      bus.hdr_valid = beat.valid;
      bus.hdr_start = beat.start;
      bus.hdr_port = beat.port;
      bus.hdr_data = beat.data;
      bus.upd_valid = request.valid;
      bus.upd_op = request.op;
      bus.upd_table = request.table_id;
      bus.upd_row = request.row;
      bus.upd_data = request.data;

      model.clock_edge(cycle, beat, request, reset_now);
      cycle++;
    endtask

    task run_until(int target);
      while (cycle < target) step();
    endtask

    task run_cycles(int count);
      run_until(cycle + count);
    endtask

    task drain();
      run_until(plan_end + LATENCY + 4);
    endtask

    function void extend_plan(int at);
      if (at < cycle) fail($sformatf("bench planned cycle %0d in the past", at));
      if (at > plan_end) plan_end = at;
    endfunction

    function int plan_request(int at, logic [1:0] op, logic [2:0] table_id, logic [7:0] row,
                              logic [127:0] data);
      if (at < next_request_cycle) fail($sformatf("bench planned commands closer than two cycles at %0d", at));
      extend_plan(at);
      request_plan[at] = {1'b1, op, table_id, row, data};
      next_request_cycle = at + 2;
      last_request_cycle = at;
      return at;
    endfunction

    function int push_request(logic [1:0] op, logic [2:0] table_id, logic [7:0] row, logic [127:0] data);
      return plan_request(next_request_cycle > cycle ? next_request_cycle : cycle, op, table_id, row, data);
    endfunction

    function void plan_beat(int at, logic start, logic [5:0] port, logic [255:0] data);
      if (beat_plan.exists(at)) fail($sformatf("bench planned two beats in cycle %0d", at));
      extend_plan(at);
      beat_plan[at] = {1'b1, start, port, data};
      if (at + 1 > next_beat_cycle) next_beat_cycle = at + 1;
    endfunction

    // Plan both beats of a header
    function int plan_header(int at, logic [511:0] frame, logic [5:0] port, int gap);
      plan_beat(at, 1'b1, port, frame[511:256]);
      plan_beat(at + 1 + gap, 1'b0, 6'(random32()), frame[255:0]);
      return at + 1 + gap;
    endfunction

    // First quiet cycle
    function int quiet_cycle();
      int at = free_beat_cycle();
      return next_request_cycle > at ? next_request_cycle : at;
    endfunction

    function int free_beat_cycle();
      return next_beat_cycle > cycle ? next_beat_cycle : cycle;
    endfunction

    function int push_header(logic [511:0] frame, logic [5:0] port);
      return plan_header(free_beat_cycle(), frame, port, 0);
    endfunction

    function void plan_reset(int at, int length);
      for (int i = 0; i < length; i++) begin
        extend_plan(at + i);
        reset_plan[at + i] = 1'b1;
      end
      if (next_request_cycle < at + length) next_request_cycle = at + length;
      if (next_beat_cycle < at + length) next_beat_cycle = at + length;
    endfunction

    // Driver copy of the tables

    function void image_clear();
      for (int table_id = 0; table_id < 8; table_id++) begin
        for (int row = 0; row < 256; row++) begin
          image[table_id][row] = '0;
          dirty[table_id][row] = 1'b0;
        end
      end
    endfunction

    // Clear every row in order
    function void clear_all();
      for (int row = 0; row < 256; row++) void'(push_request(OP_CLEAR, 3'(random32()), 8'(row), random128()));
      image_clear();
    endfunction

    function void flush_dirty();
      for (int table_id = 0; table_id < 8; table_id++) begin
        for (int row = 0; row < table_rows(3'(table_id)); row++) begin
          if (dirty[table_id][row]) begin
            void'(push_request(OP_WRITE, 3'(table_id), 8'(row), image[table_id][row]));
            dirty[table_id][row] = 1'b0;
          end
        end
      end
    endfunction

    function void set_map(logic [11:0] vlan, logic [6:0] fabric, logic key_type);
      image[TABLE_MAP][vlan[11:4]][8 * vlan[3:0] +: 8] = {key_type, fabric};
      dirty[TABLE_MAP][vlan[11:4]] = 1'b1;
    endfunction

    function void set_trunk(logic [5:0] group, logic [27:0] value);
      image[TABLE_TRUNK][group] = {100'b0, value};
      dirty[TABLE_TRUNK][group] = 1'b1;
    endfunction

    // Forwarding locations: 0..3 bank slots in priority order, 4..7 stash
    function void forward_slot(int location, logic [6:0] fabric, logic [23:0] d_id,
                               output logic [2:0] table_id, output int row, output int offset);
      if (location < 4) begin
        table_id = TABLE_FORWARD0 + 3'(location / 2);
        row = int'(forward_index(location / 2, fabric, d_id));
        offset = 64 * (location % 2);
      end else begin
        table_id = TABLE_FORWARD_STASH;
        row = location - 4;
        offset = 0;
      end
    endfunction

    function void store_forward(int location, logic [6:0] fabric, logic [23:0] d_id, logic [63:0] value);
      logic [2:0] table_id;
      int row;
      int offset;
      forward_slot(location, fabric, d_id, table_id, row, offset);
      image[table_id][row][offset +: 64] = value;
      dirty[table_id][row] = 1'b1;
    endfunction

    function bit forward_used(int location, logic [6:0] fabric, logic [23:0] d_id);
      logic [2:0] table_id;
      int row;
      int offset;
      forward_slot(location, fabric, d_id, table_id, row, offset);
      return image[table_id][row][offset];
    endfunction

    // Place as software does
    function int place_forward(logic [63:0] entry);
      int free [2] = '{0, 0};
      int first_location;
      for (int location = 0; location < 4; location++)
        if (!forward_used(location, entry[7:1], entry[31:8])) free[location / 2]++;
      first_location = free[1] > free[0] ? 2 : free[0] > 0 ? 0 : 4;
      for (int location = first_location; location < 8; location++) begin
        if (!forward_used(location, entry[7:1], entry[31:8])) begin
          store_forward(location, entry[7:1], entry[31:8], entry);
          return location;
        end
      end
      return -1;
    endfunction

    // Zoning locations: 0 bank 0, 1 bank 1, 2..5 stash
    function void zone_slot(int location, logic [6:0] fabric, logic [95:0] key,
                            output logic [2:0] table_id, output int row);
      if (location < 2) begin
        table_id = TABLE_ZONE0 + 3'(location);
        row = int'(zone_index(location, fabric, key));
      end else begin
        table_id = TABLE_ZONE_STASH;
        row = location - 2;
      end
    endfunction

    function void store_zone(int location, logic [6:0] fabric, logic [95:0] key, logic [127:0] value);
      logic [2:0] table_id;
      int row;
      zone_slot(location, fabric, key, table_id, row);
      image[table_id][row] = value;
      dirty[table_id][row] = 1'b1;
    endfunction

    function int place_zone(logic [127:0] entry);
      for (int location = 0; location < 6; location++) begin
        logic [2:0] table_id;
        int row;
        zone_slot(location, entry[8:2], entry[104:9], table_id, row);
        if (!image[table_id][row][0]) begin
          store_zone(location, entry[8:2], entry[104:9], entry);
          return location;
        end
      end
      return -1;
    endfunction

    // Frames

    // Tag modes: 0 untagged, 1 C-tag, 2 S-tag, 3 S-tag and C-tag
    function logic [511:0] flow_frame(int tag_mode, logic [11:0] vlan, logic [2:0] pcp, logic vft,
                                      logic [11:0] vf_id, logic [23:0] s_id, logic [23:0] d_id,
                                      logic [15:0] ox_id);
      frame_spec_t spec = '0;
      logic [31:0] noise = random32();
      spec.destination_mac = {24'h0EFC00, d_id};
      spec.source_mac = {24'h0EFC00, s_id};
      case (tag_mode)
        1: begin
          spec.tag_count = 2'd1;
          spec.tpid[0] = TPID_CTAG;
          spec.tci[0] = {pcp, noise[0], vlan};
        end
        2: begin
          spec.tag_count = 2'd1;
          spec.tpid[0] = TPID_STAG;
          spec.tci[0] = {pcp, noise[0], vlan};
        end
        3: begin
          spec.tag_count = 2'd2;
          spec.tpid[0] = TPID_STAG;
          spec.tci[0] = {pcp, noise[0], noise[12:1]};
          spec.tpid[1] = TPID_CTAG;
          spec.tci[1] = {noise[15:13], noise[16], vlan};
        end
        default: ;
      endcase
      spec.ethertype = ETHERTYPE_FCOE;
      spec.vft = vft;
      spec.vf_id = vf_id;
      spec.s_id = s_id;
      spec.d_id = d_id;
      spec.ox_id = ox_id;
      return build_frame(spec, random512());
    endfunction

    // Common sequences

    task power_on(int low_cycles);
      plan_reset(cycle, low_cycles);
      run_cycles(low_cycles);
    endtask

    task start_slice();
      power_on(4);
      note("clearing every table");
      clear_all();
      drain();
    endtask

    function void report_mix();
      note($sformatf("checked %0d results (forward %0d, deny %0d, miss %0d, parse error %0d, not ready %0d), %0d read-backs",
                     model.results_checked, model.action_count[ACTION_FORWARD], model.action_count[ACTION_ZONE_DENY],
                     model.action_count[ACTION_LOOKUP_MISS], model.action_count[ACTION_PARSE_ERROR], model.not_ready_count,
                     model.readbacks_checked));
    endfunction

    // Workload

    localparam int WORKLOAD_FABRICS = 6;
    localparam int WORKLOAD_TARGETS = 24;
    localparam int WORKLOAD_INITIATORS = 16;
    localparam int WORKLOAD_ZONED_INITIATORS = 5;
    localparam int WORKLOAD_HEADERS = 1650;
    localparam int WORKLOAD_WINDOW = 3000;

    function logic [23:0] workload_target(int fabric, int index);
      return {8'(8'h10 + fabric), 8'h01, 8'(index)};
    endfunction

    function logic [23:0] workload_initiator(int fabric, int index);
      return {8'(8'h10 + fabric), 8'h02, 8'(index)};
    endfunction

    function bit workload_mac_keys(int fabric);
      return fabric == 3 || fabric == 6;
    endfunction

    // Zoned targets of an initiator
    function int workload_zoned_target(int initiator, int choice);
      return (initiator * 3 + choice * 7) % WORKLOAD_TARGETS;
    endfunction

    function logic [95:0] workload_zone_key(int fabric, logic [23:0] s_id, logic [23:0] d_id);
      if (workload_mac_keys(fabric)) return {24'h0EFC00, s_id, 24'h0EFC00, d_id};
      return {48'b0, s_id, d_id};
    endfunction

    function void workload_tables();
      int blocked = 0;
      int stashed = 0;

      // Map VLAN 0 and 101 to 106
      set_map(12'd0, 7'd1, 1'b0);
      for (int fabric = 1; fabric <= WORKLOAD_FABRICS; fabric++) set_map(12'(100 + fabric), 7'(fabric),
                                                                          workload_mac_keys(fabric));

      // Fill trunk groups 0 to 7
      for (int group = 0; group < 8; group++) begin
        logic [3:0][5:0] ports;
        for (int member = 0; member < 4; member++) ports[member] = 6'(40 + group * 3 + member);
        set_trunk(6'(group), trunk_entry(1 + group % 4, ports, 2'b0));
      end

      // Route every N_Port
      for (int fabric = 1; fabric <= WORKLOAD_FABRICS; fabric++) begin
        for (int index = 0; index < WORKLOAD_TARGETS + WORKLOAD_INITIATORS; index++) begin
          logic [23:0] d_id = index < WORKLOAD_TARGETS ? workload_target(fabric, index)
                                                       : workload_initiator(fabric, index - WORKLOAD_TARGETS);
          logic [31:0] choice = random32();
          int location = place_forward(forward_entry(7'(fabric), d_id, 6'(choice), choice[9:8] == 0, 6'(choice[12:10]),
                                                     choice[14:13] == 0, choice[17:15], '0));
          if (location < 0) blocked++;
          if (location >= 4) stashed++;
        end
      end

      // Zone two targets, deny one
      for (int fabric = 1; fabric <= WORKLOAD_FABRICS; fabric++) begin
        for (int initiator = 0; initiator < WORKLOAD_ZONED_INITIATORS; initiator++) begin
          for (int choice = 0; choice < 3; choice++) begin
            logic [23:0] s_id = workload_initiator(fabric, initiator);
            logic [23:0] d_id = workload_target(fabric, workload_zoned_target(initiator, choice));
            int location = place_zone(zone_entry(7'(fabric), workload_mac_keys(fabric),
                                                 workload_zone_key(fabric, s_id, d_id), choice < 2, '0));
            if (location < 0) blocked++;
            if (location >= 2) stashed++;
          end
        end
      end
      note($sformatf("tables built: %0d entries in a stash, %0d blocked", stashed, blocked));
    endfunction

    function logic [511:0] workload_frame(output logic [5:0] port);
      int roll = random_below(100);
      int fabric = roll >= 96 && roll < 98 ? 1 : 1 + random_below(WORKLOAD_FABRICS);
      int initiator = random_below(WORKLOAD_INITIATORS);
      int tag_mode = 1 + random_below(3);
      logic [11:0] vlan = 12'(100 + fabric);
      logic vft = 1'b0;
      logic [23:0] s_id = workload_initiator(fabric, initiator);
      logic [23:0] d_id = workload_target(fabric, random_below(WORKLOAD_TARGETS));
      logic [511:0] frame;
      port = 6'(random32());

      // Pick the kind of traffic
      if (roll < 55) begin
        initiator = random_below(WORKLOAD_ZONED_INITIATORS);
        s_id = workload_initiator(fabric, initiator);
        d_id = workload_target(fabric, workload_zoned_target(initiator, random_below(2)));
      end else if (roll < 80) begin
        d_id = workload_target(fabric, random_below(WORKLOAD_TARGETS));
      end else if (roll < 88) begin
        d_id = {8'(8'h10 + fabric), 8'h07, 8'(random32())};
      end else if (roll < 92) begin
        vlan = 12'd300;
      end else if (roll < 96) begin
        vft = 1'b1;
      end else if (roll < 98) begin
        tag_mode = 0;
      end
      frame = flow_frame(tag_mode, vlan, 3'(random32()), vft, 12'(fabric), s_id, d_id, 16'(random32()));
      if (roll >= 98) frame = put_bytes(frame, 12 + 4 * (tag_mode == 3 ? 2 : 1), 48'h0800, 2);
      return frame;
    endfunction

    task test_workload();
      int start;
      junk_idle = 1'b0;
      start_slice();
      workload_tables();
      flush_dirty();
      note("loading tables");
      drain();

      // Send traffic at full rate
      start = cycle + 2;
      model.window_first = start + 100;
      model.window_last = model.window_first + WORKLOAD_WINDOW;
      note($sformatf("full-rate traffic, counting results in cycles %0d to %0d", model.window_first, model.window_last - 1));
      for (int index = 0; index < WORKLOAD_HEADERS; index++) begin
        logic [5:0] port;
        logic [511:0] frame = workload_frame(port);
        void'(plan_header(start + 2 * index, frame, port, 0));
      end
      for (int at = start + 5; at < start + 2 * WORKLOAD_HEADERS; at += 40) begin
        logic [2:0] table_id = 3'(random_below(6));
        logic [7:0] row = 8'(random32());
        if (random32() % 2 == 0) void'(plan_request(at, OP_READ, table_id, row, '0));
        else void'(plan_request(at, OP_WRITE, table_id, row, image[table_id][table_row(table_id, row)]));
      end
      while (cycle < start + 2 * WORKLOAD_HEADERS) begin
        run_cycles(500);
        note($sformatf("%0d results checked", model.results_checked));
      end
      drain();
      report_mix();
      if (model.action_count[ACTION_FORWARD] == 0 || model.action_count[ACTION_ZONE_DENY] == 0 ||
          model.action_count[ACTION_LOOKUP_MISS] == 0)
        fail("workload mix lacks an action");
      $display("FIGURE headers_per_kcycle %0d", model.window_results * 1000 / WORKLOAD_WINDOW);
    endtask

    // Cases

    task replay(string path);
      int file = $fopen(path, "r");
      string line;
      int lines = 0;
      bit file_judging = 1'b0;
      int mismatches = 0;

      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      note($sformatf("replaying %s", path));
      while ($fgets(line, file) > 0) begin
        logic [3:0] reset_in;
        logic [3:0] valid_in;
        logic [3:0] start_in;
        logic [7:0] port_in;
        logic [255:0] data_in;
        logic [3:0] update_in;
        logic [3:0] op_in;
        logic [3:0] table_in;
        logic [7:0] row_in;
        logic [127:0] update_data_in;
        logic [3:0] result_valid_out;
        logic [47:0] result_out;
        logic [3:0] readback_valid_out;
        logic [127:0] readback_out;
        logic [3:0] events_out;
        logic [3:0] events;

        if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") continue;
        if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", reset_in, valid_in, start_in, port_in,
                    data_in, update_in, op_in, table_in, row_in, update_data_in, result_valid_out, result_out,
                    readback_valid_out, readback_out, events_out) != 15) begin
          fail($sformatf("%s: cannot read line %0d", path, lines + 1));
          break;
        end

        // Compare every output of this cycle
        @(negedge bus.clk);
        events = {bus.evt_hit, bus.evt_miss, bus.evt_deny, bus.evt_parse_error};
        if (file_judging && (bus.res_valid != result_valid_out[0] || bus.res_desc != result_out || bus.rbk_valid != readback_valid_out[0] ||
                             bus.rbk_data != readback_out || events != events_out)) begin
          mismatches++;
          fail($sformatf("%s line %0d\n    expected res %0d %012h rbk %0d %032h events %b\n    got      res %0d %012h rbk %0d %032h events %b",
                         path, lines + 1, result_valid_out[0], result_out, readback_valid_out[0], readback_out,
                         events_out, bus.res_valid, bus.res_desc, bus.rbk_valid, bus.rbk_data, events));
        end

        // Apply this cycle's inputs
        bus.rst_n = reset_in[0];
        bus.hdr_valid = valid_in[0];
        bus.hdr_start = start_in[0];
        bus.hdr_port = port_in[5:0];
        bus.hdr_data = data_in;
        bus.upd_valid = update_in[0];
        bus.upd_op = op_in[1:0];
        bus.upd_table = table_in[2:0];
        bus.upd_row = row_in;
        bus.upd_data = update_data_in;
        if (!reset_in[0]) file_judging = 1'b1;
        if (result_valid_out[0]) model.results_checked++;
        if (readback_valid_out[0]) model.readbacks_checked++;
        lines++;
        cycle++;
        if (lines % 2000 == 0) note($sformatf("%0d cycles replayed", lines));
      end
      $fclose(file);
      note($sformatf("%s: %0d cycles, %0d mismatching", path, lines, mismatches));
      if (lines == 0) fail($sformatf("%s holds no cycles", path));
    endtask

    task test_cases();
      string folder = "tests/cases";
      void'($value$plusargs("cases=%s", folder));
      replay({folder, "/slice_directed.vec"});
      replay({folder, "/slice_random.vec"});
      note($sformatf("%0d results and %0d read-backs expected by the vectors", model.results_checked, model.readbacks_checked));
    endtask

    // Parse

    // Install entries for a header
    function void install_for(header_t header);
      logic [7:0] map_entry = image[TABLE_MAP][header.vlan[11:4]][8 * header.vlan[3:0] +: 8];
      logic [6:0] fabric = header.vft ? header.vf_id[6:0] : map_entry[6:0];
      logic key_type = header.vft ? 1'b0 : map_entry[7];
      logic [31:0] choice = random32();
      if (header.error != ERROR_NONE || fabric == 7'd0 || (header.vft && header.vf_id >= 12'd128)) return;
      if (choice[1:0] != 0)
        void'(place_forward(forward_entry(fabric, header.d_id, 6'(choice[7:2]), choice[9:8] == 0, 6'(choice[11:10]),
                                          choice[12], choice[15:13], 15'(choice[30:16]))));
      if (choice[17:16] != 0)
        void'(place_zone(zone_entry(fabric, key_type, zone_key(key_type, header), choice[19:18] != 0, 22'(random32()))));
    endfunction

    function logic [511:0] error_frame(int tag_count, logic [15:0] tpid0, logic [15:0] tpid1,
                                       logic [15:0] tpid2, logic [15:0] ethertype, logic [3:0] version,
                                       logic vft);
      frame_spec_t spec = '0;
      spec.destination_mac = {random32(), 16'(random32())};
      spec.source_mac = {random32(), 16'(random32())};
      spec.tag_count = 2'(tag_count);
      spec.tpid[0] = tpid0;
      spec.tpid[1] = tpid1;
      spec.tpid[2] = tpid2;
      spec.tci[0] = 16'(random32());
      spec.tci[1] = 16'(random32());
      spec.tci[2] = 16'(random32());
      spec.ethertype = ethertype;
      spec.version = version;
      spec.vft = vft;
      spec.vf_id = 12'(random32());
      spec.d_id = 24'(random32());
      spec.s_id = 24'(random32());
      spec.ox_id = 16'(random32());
      return build_frame(spec, random512());
    endfunction

    function logic [15:0] other_ethertype();
      logic [15:0] value;
      do value = 16'(random32()); while (is_tpid(value) || value == ETHERTYPE_FCOE);
      return value;
    endfunction

    task test_parse();
      logic [511:0] frames [$];
      int error_counts [8];
      int e0;

      start_slice();

      // Map every VLAN
      for (int row = 0; row < 256; row++) begin
        for (int lane = 0; lane < 16; lane++) begin
          logic [31:0] choice = random32();
          set_map({8'(row), 4'(lane)}, choice[2:0] == 0 ? 7'd0 : 7'(1 + choice[5:3]), choice[6]);
        end
      end
      for (int group = 0; group < 4; group++) begin
        logic [3:0][5:0] ports;
        for (int member = 0; member < 4; member++) ports[member] = 6'(random32());
        set_trunk(6'(group), trunk_entry(1 + random_below(4), ports, 2'(random32())));
      end

      // Combine tag modes and VFT headers
      for (int tag_mode = 0; tag_mode < 4; tag_mode++) begin
        for (int vft_mode = 0; vft_mode < 4; vft_mode++) begin
          for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
            logic [11:0] vf_id = vft_mode == 1 ? (repeat_index == 0 ? 12'd127 : 12'(1 + random_below(127))) :
                                 vft_mode == 2 ? (repeat_index == 0 ? 12'd128 : 12'(128 + random_below(3968))) : 12'd0;
            logic [511:0] frame = flow_frame(tag_mode, 12'(random32()), 3'(random32()), vft_mode != 0, vf_id,
                                             24'(random32()), 24'(random32()), 16'(random32()));
            if (repeat_index % 2 == 1) begin
              frame = put_bytes(frame, 0, {random32(), 16'(random32())}, 6);
              frame = put_bytes(frame, 6, {random32(), 16'(random32())}, 6);
            end
            install_for(parse_frame(frame));
            frames.push_back(frame);
          end
        end
      end

      // Add tag order and third tag errors
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        logic vft = repeat_index[0];
        frames.push_back(error_frame(2, TPID_CTAG, TPID_CTAG, 16'h0, ETHERTYPE_FCOE, 4'd0, vft));
        frames.push_back(error_frame(2, TPID_CTAG, TPID_STAG, 16'h0, ETHERTYPE_FCOE, 4'd0, vft));
        frames.push_back(error_frame(2, TPID_STAG, TPID_STAG, 16'h0, other_ethertype(), 4'd3, vft));
        frames.push_back(error_frame(3, TPID_STAG, TPID_CTAG, TPID_CTAG, ETHERTYPE_FCOE, 4'd0, vft));
        frames.push_back(error_frame(3, TPID_STAG, TPID_CTAG, TPID_STAG, other_ethertype(), 4'd9, vft));
        frames.push_back(error_frame(3, TPID_CTAG, TPID_CTAG, TPID_CTAG, ETHERTYPE_FCOE, 4'd0, vft));
      end

      // Add ethertype and version errors
      for (int tags = 0; tags < 3; tags++) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          logic [15:0] outer = repeat_index[0] ? TPID_CTAG : TPID_STAG;
          logic vft = repeat_index[1];
          frames.push_back(error_frame(tags, tags == 2 ? TPID_STAG : outer, TPID_CTAG, 16'h0, other_ethertype(), 4'd0, vft));
          frames.push_back(error_frame(tags, tags == 2 ? TPID_STAG : outer, TPID_CTAG, 16'h0, 16'h0800, 4'(1 + repeat_index), vft));
          frames.push_back(error_frame(tags, tags == 2 ? TPID_STAG : outer, TPID_CTAG, 16'h0, ETHERTYPE_FCOE, 4'(1 + random_below(15)), vft));
          frames.push_back(error_frame(tags, tags == 2 ? TPID_STAG : outer, TPID_CTAG, 16'h0, 16'h8914, 4'd0, vft));
        end
      end

      note($sformatf("loading map and entries for %0d frames", frames.size()));
      flush_dirty();
      drain();

      // Send the frames back to back
      foreach (frames[i]) begin
        header_t header = parse_frame(frames[i]);
        error_counts[header.error]++;
        void'(push_header(frames[i], 6'(random32())));
      end

      // Read rows between lookups and parse errors
      while (next_request_cycle < next_beat_cycle) begin
        void'(push_request(OP_READ, 3'(random_below(6)), 8'(random32()), '0));
        next_request_cycle += random_below(2);
      end
      note($sformatf("sending %0d frames: %0d clean, %0d ethertype, %0d tag order, %0d third tag, %0d version",
                     frames.size(), error_counts[0], error_counts[ERROR_ETHERTYPE], error_counts[ERROR_TAG_ORDER],
                     error_counts[ERROR_THIRD_TAG], error_counts[ERROR_VERSION]));
      drain();
      report_mix();

      // Leave gaps between beats
      note("beat sequences: gaps between beats");
      for (int gap = 1; gap <= 5; gap++) begin
        logic [511:0] frame = frames[random_below(128)];
        void'(plan_header(free_beat_cycle() + gap % 2, frame, 6'(random32()), gap == 5 ? 24 : gap));
      end
      drain();

      // Send orphan beats
      note("beat sequences: orphans");
      plan_beat(cycle + 2, 1'b0, 6'd17, {random128(), random128()});
      e0 = plan_header(cycle + 5, frames[3], 6'd18, 0);
      plan_beat(e0 + 1, 1'b0, 6'd19, {random128(), random128()});
      plan_beat(e0 + 2, 1'b0, 6'd20, {random128(), random128()});
      drain();

      // Abandon open headers
      note("beat sequences: abandoned headers");
      for (int variant = 0; variant < 6; variant++) begin
        int at = cycle + 2;
        logic [511:0] first = variant < 3 ? frames[random_below(128)] : frames[128 + random_below(frames.size() - 128)];
        logic [511:0] second = frames[random_below(128)];
        plan_beat(at, 1'b1, 6'(variant), first[511:256]);
        case (variant % 3)
          0: void'(plan_header(at + 1, second, 6'(40 + variant), 0));
          1: begin
            plan_beat(at + 1, 1'b1, 6'(50 + variant), {random128(), random128()});
            void'(plan_header(at + 2, second, 6'(40 + variant), 1));
          end
          default: void'(plan_header(at + 4, second, 6'(40 + variant), 2));
        endcase
        drain();
      end

      // Send an orphan after an abandon
      e0 = plan_header(cycle + 3, frames[7], 6'd33, 0);
      plan_beat(e0 - 2, 1'b1, 6'd34, frames[9][511:256]);
      plan_beat(e0 + 1, 1'b0, 6'd35, frames[9][255:0]);
      drain();
      report_mix();
    endtask

    // Stash

    localparam logic [11:0] STASH_VLAN = 12'd100;
    localparam logic [6:0] STASH_FABRIC = 7'd5;

    function logic [511:0] stash_frame(logic [23:0] s_id, logic [23:0] d_id);
      return flow_frame(1, STASH_VLAN, 3'd2, 1'b0, '0, s_id, d_id, 16'(random32()));
    endfunction

    function logic [95:0] pair_key(logic [23:0] s_id, logic [23:0] d_id);
      return {48'b0, s_id, d_id};
    endfunction

    // Look up once commands have landed
    task probe(logic [511:0] frame, output int e0);
      e0 = plan_header(quiet_cycle(), frame, 6'd9, 0);
      drain();
    endtask

    task test_stash();
      int e0;
      int pair = 0;
      descriptor_t result;

      start_slice();
      set_map(STASH_VLAN, STASH_FABRIC, 1'b0);
      flush_dirty();

      // Hit every stash entry
      note("stash entries");
      for (int entry = 0; entry < 4; entry++) begin
        logic [23:0] d_id = 24'h200100 + 24'(entry);
        logic [23:0] s_id = 24'h300100 + 24'(entry);
        store_forward(4 + entry, STASH_FABRIC, d_id, forward_entry(STASH_FABRIC, d_id, 6'(10 + entry), 1'b0, '0, 1'b0, '0, '1));
        store_zone(2 + entry, STASH_FABRIC, pair_key(s_id, d_id), zone_entry(STASH_FABRIC, 1'b0, pair_key(s_id, d_id), 1'b1, '1));
      end
      flush_dirty();
      for (int entry = 0; entry < 4; entry++) begin
        probe(stash_frame(24'h300100 + 24'(entry), 24'h200100 + 24'(entry)), e0);
        result = model.result_of(e0);
        if (!result.forward_stash || !result.zone_stash || result.action != ACTION_FORWARD) fail("bench did not hit its stash entry");
      end

      // Match in any two locations
      note("double matches across banks, slots and stash");
      for (int first = 0; first < 8; first++) begin
        for (int second = first + 1; second < 8; second++) begin
          logic [23:0] d_id = 24'h210000 + 24'(pair);
          logic [23:0] s_id = 24'h310000 + 24'(pair);
          int zone_first = pair % 6;
          int zone_second = (zone_first + 1 + pair / 6 % 5) % 6;
          int zone_winner = zone_first < zone_second ? zone_first : zone_second;
          store_forward(first, STASH_FABRIC, d_id, forward_entry(STASH_FABRIC, d_id, 6'(first + 1), 1'b0, '0, 1'b0, '0, '0));
          store_forward(second, STASH_FABRIC, d_id, forward_entry(STASH_FABRIC, d_id, 6'(second + 1), 1'b0, '0, 1'b1, 3'd7, '0));
          store_zone(zone_first, STASH_FABRIC, pair_key(s_id, d_id),
                     zone_entry(STASH_FABRIC, 1'b0, pair_key(s_id, d_id), zone_first % 2 == 0, '0));
          store_zone(zone_second, STASH_FABRIC, pair_key(s_id, d_id),
                     zone_entry(STASH_FABRIC, 1'b0, pair_key(s_id, d_id), zone_second % 2 == 0, '0));
          flush_dirty();
          probe(stash_frame(s_id, d_id), e0);
          result = model.result_of(e0);
          if (result.egress != 6'(first + 1) || !result.forward_multiple || result.zone_stash != (zone_winner >= 2) ||
              (result.action == ACTION_FORWARD) != (zone_winner % 2 == 0))
            fail($sformatf("bench winner wrong for locations %0d and %0d", first, second));

          // Remove both copies
          store_forward(first, STASH_FABRIC, d_id, '0);
          store_forward(second, STASH_FABRIC, d_id, '0);
          store_zone(zone_first, STASH_FABRIC, pair_key(s_id, d_id), '0);
          store_zone(zone_second, STASH_FABRIC, pair_key(s_id, d_id), '0);
          flush_dirty();
          pair++;
        end
      end

      // Place near misses everywhere
      note("near misses in every location");
      begin
        logic [23:0] d_id = 24'h240000;
        logic [23:0] s_id = 24'h340000;
        logic [95:0] key = pair_key(s_id, d_id);
        logic [63:0] route = forward_entry(STASH_FABRIC, d_id, 6'd7, 1'b0, '0, 1'b0, '0, '0);
        logic [127:0] zone = zone_entry(STASH_FABRIC, 1'b0, key, 1'b1, '0);
        store_forward(0, STASH_FABRIC, d_id, forward_entry(STASH_FABRIC + 7'd1, d_id, 6'd1, 1'b0, '0, 1'b0, '0, '0));
        store_forward(1, STASH_FABRIC, d_id, forward_entry(STASH_FABRIC, d_id ^ 24'h1, 6'd2, 1'b0, '0, 1'b0, '0, '0));
        store_forward(2, STASH_FABRIC, d_id, route & ~64'd1);
        store_forward(3, STASH_FABRIC, d_id, forward_entry(STASH_FABRIC, d_id ^ 24'h800000, 6'd4, 1'b0, '0, 1'b0, '0, '0));
        store_forward(4, STASH_FABRIC, d_id, forward_entry(STASH_FABRIC ^ 7'h40, d_id, 6'd5, 1'b0, '0, 1'b0, '0, '0));
        store_forward(5, STASH_FABRIC, d_id, route & ~64'd1);
        store_zone(0, STASH_FABRIC, key, zone_entry(STASH_FABRIC, 1'b1, key, 1'b1, '0));
        store_zone(1, STASH_FABRIC, key, zone_entry(STASH_FABRIC, 1'b0, key ^ {1'b1, 95'b0}, 1'b1, '0));
        store_zone(2, STASH_FABRIC, key, zone_entry(STASH_FABRIC + 7'd1, 1'b0, key, 1'b1, '0));
        store_zone(3, STASH_FABRIC, key, zone & ~128'd1);
        store_zone(4, STASH_FABRIC, key, zone_entry(STASH_FABRIC, 1'b0, key ^ 96'd1, 1'b1, '0));
        flush_dirty();
        probe(stash_frame(s_id, d_id), e0);
        result = model.result_of(e0);
        if (result.forward_hit || result.zone_hit) fail("bench matched a near miss");

        // Add one true match
        store_forward(7, STASH_FABRIC, d_id, route);
        store_zone(5, STASH_FABRIC, key, zone);
        flush_dirty();
        probe(stash_frame(s_id, d_id), e0);
        result = model.result_of(e0);
        if (!result.forward_stash || result.forward_multiple || !result.zone_stash || result.zone_multiple)
          fail("bench missed the true match among near misses");
        for (int location = 0; location < 8; location++) store_forward(location, STASH_FABRIC, d_id, '0);
        for (int location = 0; location < 6; location++) store_zone(location, STASH_FABRIC, key, '0);
        flush_dirty();
      end

      // Match in every location
      begin
        logic [23:0] d_id = 24'h220000;
        logic [23:0] s_id = 24'h320000;
        for (int location = 7; location >= 0; location--)
          store_forward(location, STASH_FABRIC, d_id, forward_entry(STASH_FABRIC, d_id, 6'(20 + location), 1'b0, '0, 1'b0, '0, '0));
        for (int location = 5; location >= 0; location--)
          store_zone(location, STASH_FABRIC, pair_key(s_id, d_id),
                     zone_entry(STASH_FABRIC, 1'b0, pair_key(s_id, d_id), location == 0, '0));
        flush_dirty();
        for (int location = 0; location < 7; location++) begin
          probe(stash_frame(s_id, d_id), e0);
          store_forward(location, STASH_FABRIC, d_id, '0);
          if (location < 5) store_zone(location, STASH_FABRIC, pair_key(s_id, d_id), '0);
          flush_dirty();
        end
        drain();
        for (int entry = 0; entry < 4; entry++) begin
          store_forward(4 + entry, STASH_FABRIC, d_id, '0);
          store_zone(2 + entry, STASH_FABRIC, pair_key(s_id, d_id), '0);
        end
        flush_dirty();
      end
      report_mix();

      // Replace a stash entry at e3 to e7
      note("stash overwrite at each edge of a lookup");
      for (int table_index = 0; table_index < 2; table_index++) begin
        bit zone_table = table_index == 1;
        for (int variant = 0; variant < 3; variant++) begin
          for (int landing = 3; landing <= 7; landing++) begin
            logic [23:0] d_id = 24'h230000 + 24'(landing);
            logic [23:0] s_id = 24'h330000 + 24'(variant);
            logic [63:0] old_forward = forward_entry(STASH_FABRIC, d_id, 6'd11, 1'b0, '0, 1'b0, '0, '0);
            logic [127:0] old_zone = zone_entry(STASH_FABRIC, 1'b0, pair_key(s_id, d_id), 1'b1, '0);
            logic [127:0] new_row;
            int command_cycle;
            bit seen = landing <= 4;
          string stash_name;
          string change_name;
          string outcome_name;

            // Store the old entries
            store_forward(zone_table ? 2 : 6, STASH_FABRIC, d_id, old_forward);
            store_zone(zone_table ? 4 : 0, STASH_FABRIC, pair_key(s_id, d_id), old_zone);
            flush_dirty();
            case (variant)
              0: new_row = zone_table ? zone_entry(STASH_FABRIC, 1'b0, pair_key(s_id + 24'd1, d_id), 1'b0, '0)
                                      : {64'b0, forward_entry(STASH_FABRIC, d_id + 24'h100, 6'd44, 1'b0, '0, 1'b0, '0, '0)};
              1: new_row = zone_table ? zone_entry(STASH_FABRIC, 1'b0, pair_key(s_id, d_id), 1'b0, '0)
                                      : {64'b0, forward_entry(STASH_FABRIC, d_id, 6'd44, 1'b0, '0, 1'b1, 3'd5, '0)};
              default: new_row = '0;
            endcase

            // Plan the lookup and the command
            e0 = plan_header(quiet_cycle(), stash_frame(s_id, d_id), 6'd12, 0);
            command_cycle = e0 + landing - 1;
            if (variant == 2) void'(plan_request(command_cycle, OP_CLEAR, 3'(random32()), 8'd2, random128()));
            else void'(plan_request(command_cycle, OP_WRITE, zone_table ? TABLE_ZONE_STASH : TABLE_FORWARD_STASH,
                                    8'hFE, new_row));
            drain();

            // Update the driver copy
            if (variant == 2) begin
              for (int table_id = 0; table_id < 8; table_id++) image[table_id][table_row(3'(table_id), 8'd2)] = '0;
            end else if (zone_table) image[TABLE_ZONE_STASH][2] = new_row;
            else image[TABLE_FORWARD_STASH][2] = new_row;

            result = model.result_of(e0);
            if (zone_table) begin
              if (seen && variant != 1 && result.zone_hit) fail("bench saw the replaced zoning key");
              if (!seen && (result.action != ACTION_FORWARD || !result.zone_stash)) fail("bench missed the old zoning entry");
            end else begin
              if (seen && variant != 1 && result.forward_stash) fail("bench saw the replaced forwarding key");
              if (!seen && result.egress != 6'd11) fail("bench missed the old forwarding entry");
              if (seen && variant == 1 && result.egress != 6'd44) fail("bench missed the new forwarding entry");
            end
            if (zone_table) stash_name = "zoning";
            else stash_name = "forwarding";
            if (variant == 0) change_name = "a new key";
            else if (variant == 1) change_name = "a new payload";
            else change_name = "a clear";
            if (seen) outcome_name = "new entry seen";
            else outcome_name = "old entry seen";
            note($sformatf("%s stash, %s landing at e%0d: %s", stash_name, change_name, landing, outcome_name));

            // Remove both entries
            store_forward(6, STASH_FABRIC, d_id, '0);
            store_zone(0, STASH_FABRIC, pair_key(s_id, d_id), '0);
            store_forward(2, STASH_FABRIC, d_id, '0);
            store_zone(4, STASH_FABRIC, pair_key(s_id, d_id), '0);
            flush_dirty();
            drain();
          end
        end
      end
      report_mix();
    endtask

    // Update

    localparam logic [11:0] UPDATE_VLAN = 12'd20;
    localparam logic [6:0] UPDATE_FABRIC = 7'd7;
    localparam logic [6:0] UPDATE_OTHER_FABRIC = 7'd8;
    localparam logic [23:0] UPDATE_D_ID = 24'h0A0B0C;
    localparam logic [23:0] UPDATE_S_ID = 24'h0D0E0F;
    localparam logic [5:0] UPDATE_GROUP = 6'd5;

    // Baseline tables for one target
    function void update_baseline(int target);
      logic [95:0] key = pair_key(UPDATE_S_ID, UPDATE_D_ID);
      logic [3:0][5:0] ports = {6'd33, 6'd32, 6'd31, 6'd30};
      set_map(UPDATE_VLAN, UPDATE_FABRIC, 1'b0);
      for (int location = 0; location < 4; location++) store_forward(location, UPDATE_FABRIC, UPDATE_D_ID, '0);
      store_forward(target == TABLE_FORWARD1 ? 3 : 0, UPDATE_FABRIC, UPDATE_D_ID,
                    forward_entry(UPDATE_FABRIC, UPDATE_D_ID, 6'd10, target == TABLE_TRUNK, UPDATE_GROUP, 1'b0, '0, '0));
      store_forward(1, UPDATE_OTHER_FABRIC, UPDATE_D_ID,
                    forward_entry(UPDATE_OTHER_FABRIC, UPDATE_D_ID, 6'd20, 1'b0, '0, 1'b0, '0, '0));
      for (int location = 0; location < 2; location++) store_zone(location, UPDATE_FABRIC, key, '0);
      store_zone(target == TABLE_ZONE1 ? 1 : 0, UPDATE_FABRIC, key, zone_entry(UPDATE_FABRIC, 1'b0, key, 1'b1, '0));
      store_zone(0, UPDATE_OTHER_FABRIC, key, zone_entry(UPDATE_OTHER_FABRIC, 1'b0, key, 1'b1, '0));
      set_trunk(UPDATE_GROUP, trunk_entry(4, ports, 2'b0));
    endfunction

    // Change one target's row
    function void update_change(int target, output logic [2:0] table_id, output int row);
      logic [95:0] key = pair_key(UPDATE_S_ID, UPDATE_D_ID);
      logic [3:0][5:0] ports = {6'd43, 6'd42, 6'd41, 6'd40};
      int offset;
      case (target)
        TABLE_MAP: begin
          set_map(UPDATE_VLAN, UPDATE_OTHER_FABRIC, 1'b0);
          table_id = TABLE_MAP;
          row = int'(UPDATE_VLAN[11:4]);
        end
        TABLE_FORWARD0, TABLE_FORWARD1: begin
          int location = target == TABLE_FORWARD1 ? 3 : 0;
          store_forward(location, UPDATE_FABRIC, UPDATE_D_ID,
                        forward_entry(UPDATE_FABRIC, UPDATE_D_ID, 6'd11, 1'b0, '0, 1'b1, 3'd6, '0));
          forward_slot(location, UPDATE_FABRIC, UPDATE_D_ID, table_id, row, offset);
        end
        TABLE_ZONE0, TABLE_ZONE1: begin
          int location = target == TABLE_ZONE1 ? 1 : 0;
          store_zone(location, UPDATE_FABRIC, key, zone_entry(UPDATE_FABRIC, 1'b0, key, 1'b0, '0));
          zone_slot(location, UPDATE_FABRIC, key, table_id, row);
        end
        default: begin
          set_trunk(UPDATE_GROUP, trunk_entry(4, ports, 2'b11));
          table_id = TABLE_TRUNK;
          row = int'(UPDATE_GROUP);
        end
      endcase
      for (int table_index = 0; table_index < 8; table_index++)
        for (int row_index = 0; row_index < 256; row_index++) dirty[table_index][row_index] = 1'b0;
    endfunction

    function string table_name(int table_id);
      case (table_id)
        TABLE_MAP: return "map";
        TABLE_FORWARD0: return "forwarding bank 0";
        TABLE_FORWARD1: return "forwarding bank 1";
        TABLE_ZONE0: return "zoning bank 0";
        TABLE_ZONE1: return "zoning bank 1";
        TABLE_TRUNK: return "trunk";
        TABLE_FORWARD_STASH: return "forwarding stash";
        default: return "zoning stash";
      endcase
    endfunction

    // Issue a random command
    function void random_command();
      int roll = random_below(10);
      logic [2:0] table_id = 3'(random_below(8));
      logic [7:0] row = 8'(random32());
      if (roll < 4) begin
        void'(push_request(OP_READ, table_id, row, '0));
      end else if (roll < 8) begin
        int index = table_row(table_id, row);
        logic [127:0] value = image[table_id][index];
        if (table_id == TABLE_MAP) value = value ^ (128'h01 << (8 * random_below(16)));
        else if (table_id == TABLE_TRUNK) value = {100'b0, 28'(random32())};
        else if (table_id == TABLE_ZONE0 || table_id == TABLE_ZONE1 || table_id == TABLE_ZONE_STASH) value[105] = ~value[105];
        else value[37:32] = 6'(random32());
        image[table_id][index] = value;
        void'(push_request(OP_WRITE, table_id, row, value));
      end else if (roll < 9) begin
        void'(push_request(OP_NOP, table_id, row, random128()));
      end else begin
        logic [7:0] high_row = 8'(200 + random_below(56));
        for (int table_index = 0; table_index < 5; table_index++) image[table_index][high_row] = '0;
        void'(push_request(OP_CLEAR, table_id, high_row, random128()));
      end
    endfunction

    task test_update();
      int e0;
      int offsets [$] = '{-3, -2, -1, 0, 1, 2};

      start_slice();

      // Read back every table
      note("read-back of every table");
      for (int table_id = 0; table_id < 8; table_id++) begin
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
          logic [7:0] row = 8'(random32());
          logic [127:0] value = random128();
          void'(push_request(OP_WRITE, 3'(table_id), row, value));
          void'(push_request(OP_READ, 3'(table_id), row ^ (table_id >= TABLE_TRUNK ? 8'hC0 : 8'h00), '0));
          void'(push_request(OP_CLEAR, 3'(random32()), row, '0));
          void'(push_request(OP_READ, 3'(table_id), row, '0));
        end
      end
      drain();

      // Write rows around each read edge
      for (int target = TABLE_MAP; target <= TABLE_TRUNK; target++) begin
        foreach (offsets[i]) begin
          logic [2:0] table_id;
          int row;
          int read_edge = read_edge_of(3'(target));
          descriptor_t result;
          bit seen = offsets[i] < 0;
          bit changed;
          string outcome_name;

          update_baseline(target);
          flush_dirty();
          e0 = plan_header(quiet_cycle() + 1, flow_frame(3, UPDATE_VLAN, 3'd4, 1'b0, '0, UPDATE_S_ID, UPDATE_D_ID,
                                                               16'(random32())), 6'd21, 0);
          update_change(target, table_id, row);
          void'(plan_request(e0 + read_edge + offsets[i] - 1, OP_WRITE, table_id, 8'(row), image[table_id][row]));
          void'(plan_request(e0 + read_edge + offsets[i] + 1, OP_READ, table_id, 8'(row), '0));
          drain();
          result = model.result_of(e0);
          case (target)
            TABLE_MAP: changed = result.egress == 6'd20;
            TABLE_FORWARD0, TABLE_FORWARD1: changed = result.egress == 6'd11;
            TABLE_ZONE0, TABLE_ZONE1: changed = result.action == ACTION_ZONE_DENY;
            default: changed = result.egress >= 6'd40;
          endcase
          if (changed != seen) fail($sformatf("bench seen-by wrong for %s", table_name(target)));
          if (changed) outcome_name = "seen";
          else outcome_name = "not seen";
          note($sformatf("%s written for edge e%0d of a lookup reading at e%0d: %s", table_name(target),
                         read_edge + offsets[i], read_edge, outcome_name));
        end
      end
      report_mix();

      // Read rows around each read edge
      note("read-backs around each read edge");
      update_baseline(TABLE_TRUNK);
      flush_dirty();
      for (int target = TABLE_MAP; target <= TABLE_TRUNK; target++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          e0 = plan_header(quiet_cycle() + 1, flow_frame(1, UPDATE_VLAN, 3'd1, 1'b0, '0, UPDATE_S_ID, UPDATE_D_ID,
                                                               16'(random32())), 6'd22, 0);
          void'(plan_request(e0 + read_edge_of(3'(target)) + offset - 1, OP_READ, 3'(target), 8'(random32()), '0));
          drain();
        end
      end

      // Mix commands into full-rate traffic
      note("random commands under full-rate traffic");
      image_clear();
      workload_tables();
      flush_dirty();
      drain();
      for (int index = 0; index < 800; index++) begin
        logic [5:0] port;
        logic [511:0] frame = workload_frame(port);
        void'(push_header(frame, port));
      end
      while (next_request_cycle < next_beat_cycle) begin
        random_command();
        next_request_cycle += random_below(4);
      end
      drain();
      report_mix();
    endtask

    // Reset

    localparam logic [11:0] RESET_VLAN = 12'd60;
    localparam logic [6:0] RESET_FABRIC = 7'd30;

    function void reset_tables();
      set_map(RESET_VLAN, RESET_FABRIC, 1'b0);
      for (int group = 0; group < 4; group++) set_trunk(6'(group), 28'(random32()));
      for (int index = 0; index < 40; index++) begin
        logic [23:0] d_id = 24'h400000 + 24'(index);
        void'(place_forward(forward_entry(RESET_FABRIC, d_id, 6'(index), index % 5 == 0, 6'(index % 4), 1'b0, '0, '0)));
        void'(place_zone(zone_entry(RESET_FABRIC, 1'b0, pair_key(24'h500000, d_id), index % 3 != 0, '0)));
      end
      store_forward(5, RESET_FABRIC, 24'h4000FF, forward_entry(RESET_FABRIC, 24'h4000FF, 6'd63, 1'b0, '0, 1'b0, '0, '0));
      store_zone(3, RESET_FABRIC, pair_key(24'h500000, 24'h4000FF),
                 zone_entry(RESET_FABRIC, 1'b0, pair_key(24'h500000, 24'h4000FF), 1'b1, '0));
    endfunction

    function logic [511:0] reset_frame();
      logic [23:0] d_id = random32() % 8 == 0 ? 24'h4000FF : 24'h400000 + 24'(random_below(48));
      return flow_frame(1 + random_below(3), RESET_VLAN, 3'(random32()), 1'b0, '0, 24'h500000, d_id, 16'(random32()));
    endfunction

    // Plan traffic and commands
    function void reset_traffic(int cycles);
      int stop = cycle + cycles;
      while (next_beat_cycle < stop) void'(push_header(reset_frame(), 6'(random32())));
      while (next_request_cycle < stop) begin
        if (random32() % 2 == 0) void'(push_request(OP_READ, 3'(random32()), 8'(random32()), '0));
        else random_command();
        next_request_cycle += random_below(3);
      end
    endfunction

    // Drop plans after a reset
    function void drop_plans();
      for (int at = cycle; at <= plan_end; at++) begin
        beat_plan.delete(at);
        request_plan.delete(at);
      end
      plan_end = cycle;
      next_beat_cycle = cycle;
      next_request_cycle = cycle;
    endfunction

    // Access right after release
    task after_release(int release_cycle);
      int e0 = plan_header(release_cycle, reset_frame(), 6'd1, 0);
      logic [2:0] table_id = 3'(random32());
      void'(plan_request(release_cycle, OP_READ, table_id, 8'(random32()), '0));
      drain();
      if (model.result_of(e0).error != ERROR_NOT_READY) fail("bench lookup after reset was not refused");
    endtask

    task test_reset();
      int e0;
      int ready_e0;
      int release_cycle;
      int skipped_row;

      // Reset for one cycle
      note("one-cycle reset at start");
      power_on(1);
      after_release(cycle);

      // Cut a clear-all
      note("clear-all cut by a reset");
      clear_all();
      for (int index = 0; index < 100; index++) void'(push_header(reset_frame(), 6'(random32())));
      release_cycle = cycle + 150 + random_below(100);
      plan_reset(release_cycle - 1, 1);
      run_until(release_cycle);
      drop_plans();
      after_release(release_cycle);

      // Clear rows out of order
      note("clears out of order");
      for (int row = 0; row < 255; row++) void'(push_request(OP_CLEAR, 3'(random32()), 8'(row), '0));
      void'(push_request(OP_CLEAR, 3'(random32()), 8'd7, '0));
      void'(push_request(OP_CLEAR, 3'(random32()), 8'd0, '0));
      drain();
      e0 = push_header(reset_frame(), 6'd2);
      drain();
      if (model.result_of(e0).error != ERROR_NOT_READY) fail("bench lookup after an incomplete clear-all was not refused");
      void'(push_request(OP_CLEAR, 3'(random32()), 8'd255, '0));
      drain();
      e0 = push_header(reset_frame(), 6'd3);
      drain();
      if (model.result_of(e0).error != ERROR_NONE) fail("bench lookup after clear-all was refused");
      image_clear();

      // Skip one even row of a clear-all
      skipped_row = 2 * random_below(128);
      note($sformatf("clear-all that skips row %0d", skipped_row));
      power_on(1);
      after_release(cycle);
      for (int row = 0; row < 256; row++)
        if (row != skipped_row) void'(push_request(OP_CLEAR, 3'(random32()), 8'(row), random128()));
      drain();
      e0 = push_header(reset_frame(), 6'd4);
      drain();
      if (model.result_of(e0).error != ERROR_NOT_READY) fail("bench lookup after a clear-all that skipped a row was not refused");

      // Clear the skipped row alone
      void'(push_request(OP_CLEAR, 3'(random32()), 8'(skipped_row), random128()));
      drain();
      e0 = push_header(reset_frame(), 6'd5);
      drain();
      if (model.result_of(e0).error != ERROR_NOT_READY) fail("bench lookup after the skipped row alone was not refused");

      // Clear the rows above it again
      if (next_request_cycle < cycle + 2) next_request_cycle = cycle + 2;
      for (int row = skipped_row + 1; row < 256; row++)
        void'(push_request(OP_CLEAR, 3'(random32()), 8'(row), random128()));
      e0 = plan_header(last_request_cycle - 1, reset_frame(), 6'd6, 0);
      ready_e0 = plan_header(last_request_cycle + 1, reset_frame(), 6'd7, 0);
      drain();
      if (model.result_of(e0).error != ERROR_NOT_READY) fail("bench lookup in the cycle of the last clear was not refused");
      if (model.result_of(ready_e0).error != ERROR_NONE) fail("bench lookup after the skipped row and those above it was refused");

      // Cut commands around their landing
      for (int round = 0; round < 8; round++) begin
        logic [1:0] cut_ops [7] = '{OP_WRITE, OP_WRITE, OP_READ, OP_READ, OP_CLEAR, OP_CLEAR, OP_WRITE};
        logic [2:0] cut_tables [7] = '{TABLE_MAP, TABLE_ZONE_STASH, TABLE_TRUNK, TABLE_ZONE1, TABLE_MAP, TABLE_MAP,
                                       TABLE_FORWARD0};
        int cut_offsets [7] = '{1, 1, 2, 3, 1, 2, 2};
        int length = round == 6 ? 3 : 1;
        logic [7:0] row = 8'(random_below(4));
        int cut;
        reset_tables();
        flush_dirty();
        for (int table_id = 0; table_id < 8; table_id++) void'(push_request(OP_WRITE, 3'(table_id), row, random128()));
        drain();
        reset_traffic(60 + random_below(200));
        if (round < 7) cut = plan_request(next_request_cycle, cut_ops[round], cut_tables[round], row, random128()) + cut_offsets[round];
        else cut = cycle + 20 + random_below(next_beat_cycle - cycle - 20);
        note($sformatf("reset in cycles %0d to %0d", cut, cut + length - 1));
        plan_reset(cut, length);
        run_until(cut + length);
        drop_plans();
        after_release(cycle);

        // Read back the filled row
        for (int table_id = 0; table_id < 8; table_id++) void'(push_request(OP_READ, 3'(table_id), row, '0));
        drain();

        // Look up across the ready edge
        clear_all();
        for (int at = last_request_cycle - 20; at < last_request_cycle + 20; at += 2)
          void'(plan_header(at, reset_frame(), 6'(random32()), 0));
        drain();
      end
      report_mix();
    endtask

    // Trunk

    localparam logic [11:0] TRUNK_VLAN = 12'd77;
    localparam logic [6:0] TRUNK_FABRIC = 7'd12;
    localparam logic [23:0] TRUNK_S_ID = 24'h610000;

    task test_trunk();
      int seen [4][4];
      start_slice();
      set_map(TRUNK_VLAN, TRUNK_FABRIC, 1'b0);

      // Fill every trunk row
      for (int group = 0; group < 64; group++) begin
        logic [3:0][5:0] ports;
        for (int member = 0; member < 4; member++) ports[member] = 6'(group + 16 * member);
        set_trunk(6'(group), trunk_entry(1 + group % 4, ports, 2'(random32())));
      end

      // Route to each group
      for (int index = 0; index < 80; index++) begin
        logic [23:0] d_id = 24'h620000 + 24'(index);
        logic [31:0] choice = random32();
        void'(place_forward(forward_entry(TRUNK_FABRIC, d_id, 6'(choice), index < 64, 6'(index < 64 ? index : choice[13:8]),
                                          choice[14], choice[17:15], 15'(choice[31:18]))));
        void'(place_zone(zone_entry(TRUNK_FABRIC, 1'b0, pair_key(TRUNK_S_ID, d_id), 1'b1, '0)));
      end
      note("loading trunk rows and routes");
      flush_dirty();
      drain();

      for (int index = 0; index < 900; index++) begin
        logic [23:0] s_id = random32() % 4 == 0 ? 24'(random32()) : TRUNK_S_ID;
        logic [23:0] d_id = 24'h620000 + 24'(random_below(80));
        void'(push_header(flow_frame(random_below(4), TRUNK_VLAN, 3'(random32()), 1'b0, '0, s_id, d_id, 16'(random32())),
                          6'(random32())));
      end
      drain();

      // Check every member was picked
      foreach (model.expected_results[e0]) begin
        descriptor_t result = model.expected_results[e0];
        if (result.trunked) seen[result.trunk_group % 4][result.member]++;
      end
      for (int count = 0; count < 4; count++) begin
        for (int member = 0; member <= count; member++) if (seen[count][member] == 0)
          fail($sformatf("bench never picked member %0d of %0d", member, count + 1));
        note($sformatf("%0d members: picks %0d %0d %0d %0d", count + 1, seen[count][0], seen[count][1], seen[count][2],
                       seen[count][3]));
      end
      report_mix();
    endtask

    // Load

    // Rated loads: 384 of 1,024 forwarding slots, 90 of 512 zoning slots
    localparam int LOAD_FORWARD_ENTRIES = 384;
    localparam int LOAD_TARGETS = 10;
    localparam int LOAD_ZONE_ENTRIES = 90;
    localparam logic [11:0] LOAD_VLAN = 12'd90;
    localparam logic [6:0] LOAD_FABRIC = 7'd33;

    // Structured forwarding keys
    function logic [6:0] load_fabric(int index);
      return LOAD_FABRIC + 7'(index % 2);
    endfunction

    function logic [23:0] load_d_id(int index);
      return 24'h0A0000 + 24'(index / 2);
    endfunction

    // Structured zoning pairs
    function logic [23:0] load_s_id(int index);
      return 24'h0B0100 + 24'(index / LOAD_TARGETS);
    endfunction

    function logic [23:0] load_target(int index);
      return 24'h0A0000 + 24'(index % LOAD_TARGETS);
    endfunction

    task test_load();
      int forward_place [LOAD_FORWARD_ENTRIES];
      int zone_place [LOAD_ZONE_ENTRIES];
      int forward_e0 [LOAD_FORWARD_ENTRIES];
      int zone_e0 [LOAD_ZONE_ENTRIES];
      int forward_placed = 0;
      int forward_stashed = 0;
      int zone_placed = 0;
      int zone_stashed = 0;

      start_slice();
      set_map(LOAD_VLAN, LOAD_FABRIC, 1'b0);
      set_map(LOAD_VLAN + 12'd1, LOAD_FABRIC + 7'd1, 1'b0);

      // Fill both tables to their rated load
      for (int index = 0; index < LOAD_FORWARD_ENTRIES; index++) begin
        forward_place[index] = place_forward(forward_entry(load_fabric(index), load_d_id(index), 6'(index), 1'b0, '0,
                                                           1'b0, '0, '0));
        if (forward_place[index] >= 0) forward_placed++;
        if (forward_place[index] >= 4) forward_stashed++;
      end
      for (int index = 0; index < LOAD_ZONE_ENTRIES; index++) begin
        logic [95:0] key = pair_key(load_s_id(index), load_target(index));
        zone_place[index] = place_zone(zone_entry(LOAD_FABRIC, 1'b0, key, 1'b1, '0));
        if (zone_place[index] >= 0) zone_placed++;
        if (zone_place[index] >= 2) zone_stashed++;
      end
      note($sformatf("forwarding: %0d of %0d placed, %0d in the stash; zoning: %0d of %0d placed, %0d in the stash",
                     forward_placed, LOAD_FORWARD_ENTRIES, forward_stashed, zone_placed, LOAD_ZONE_ENTRIES, zone_stashed));
      flush_dirty();
      drain();

      // Look up every key
      for (int index = 0; index < LOAD_FORWARD_ENTRIES; index++)
        forward_e0[index] = push_header(flow_frame(1, LOAD_VLAN + 12'(index % 2), 3'd0, 1'b0, '0, load_s_id(0),
                                                   load_d_id(index), 16'(random32())), 6'd5);
      for (int index = 0; index < LOAD_ZONE_ENTRIES; index++)
        zone_e0[index] = push_header(flow_frame(1, LOAD_VLAN, 3'd0, 1'b0, '0, load_s_id(index), load_target(index),
                                                16'(random32())), 6'd6);
      drain();

      // Check every placed key
      for (int index = 0; index < LOAD_FORWARD_ENTRIES; index++) begin
        descriptor_t result = model.result_of(forward_e0[index]);
        if (forward_place[index] >= 0 && (!result.forward_hit || result.egress != 6'(index) ||
                                          result.forward_stash != (forward_place[index] >= 4) ||
                                          result.forward_bank1 != (forward_place[index] == 2 || forward_place[index] == 3)))
          fail($sformatf("bench lost forwarding key %0d", index));
      end
      for (int index = 0; index < LOAD_ZONE_ENTRIES; index++) begin
        descriptor_t result = model.result_of(zone_e0[index]);
        if (zone_place[index] >= 0 && (!result.zone_hit || result.zone_stash != (zone_place[index] >= 2) ||
                                       result.zone_bank1 != (zone_place[index] == 1)))
          fail($sformatf("bench lost zoning key %0d", index));
      end
      report_mix();
    endtask

    function new(virtual slice_bus port_bus);
      bus = port_bus;
      image_clear();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      model = new(test_name);
      bus.rst_n = 1'b1;
      bus.hdr_valid = 1'b0;
      bus.upd_valid = 1'b0;
    endfunction

    task run();
      case (test_name)
        "workload": test_workload();
        "cases": test_cases();
        "parse": test_parse();
        "stash": test_stash();
        "update": test_update();
        "reset": test_reset();
        "trunk": test_trunk();
        "load": test_load();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      model.finish();
      errors += model.errors;
      if (test_name != "cases") $display("FIGURE latency_cycles %0d", model.max_latency);
      note($sformatf("%0d cycles, %0d errors", cycle, errors));
    endtask
  endclass

  slice_bench bench;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #(period_ns * slice_bench::WATCHDOG_CYCLES);
    $display("[%0d] %s: ERROR watchdog expired", bench.cycle, bench.test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Run one test
  initial begin
    bench = new(bus);
    bench.note($sformatf("seed %0d, clock period %0.3f ns", bench.seed, period_ns));
    @(posedge clk);
    bench.run();
    if (bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
