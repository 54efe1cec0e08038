// Lookup slice testbench reference
package slice_tb_pkg;

  // Table selects
  localparam logic [2:0] TABLE_MAP = 3'd0;
  localparam logic [2:0] TABLE_FORWARD0 = 3'd1;
  localparam logic [2:0] TABLE_FORWARD1 = 3'd2;
  localparam logic [2:0] TABLE_ZONE0 = 3'd3;
  localparam logic [2:0] TABLE_ZONE1 = 3'd4;
  localparam logic [2:0] TABLE_TRUNK = 3'd5;
  localparam logic [2:0] TABLE_FORWARD_STASH = 3'd6;
  localparam logic [2:0] TABLE_ZONE_STASH = 3'd7;

  // Command codes
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_NOP = 2'd3;

  // Actions
  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_ZONE_DENY = 2'd1;
  localparam logic [1:0] ACTION_LOOKUP_MISS = 2'd2;
  localparam logic [1:0] ACTION_PARSE_ERROR = 2'd3;

  // Error codes
  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_ORPHAN = 3'd1;
  localparam logic [2:0] ERROR_ABANDONED = 3'd2;
  localparam logic [2:0] ERROR_ETHERTYPE = 3'd3;
  localparam logic [2:0] ERROR_TAG_ORDER = 3'd4;
  localparam logic [2:0] ERROR_THIRD_TAG = 3'd5;
  localparam logic [2:0] ERROR_VERSION = 3'd6;
  localparam logic [2:0] ERROR_NOT_READY = 3'd7;

  // Frame types
  localparam logic [15:0] TPID_STAG = 16'h88A8;
  localparam logic [15:0] TPID_CTAG = 16'h8100;
  localparam logic [15:0] ETHERTYPE_FCOE = 16'h8906;
  localparam logic [7:0] RCTL_VFT = 8'h50;

  // Hash polynomials
  localparam logic [7:0] FORWARD0_POLYNOMIAL = fwd_pkg::FWD0_POLY;
  localparam logic [7:0] FORWARD1_POLYNOMIAL = fwd_pkg::FWD1_POLY;
  localparam logic [7:0] ZONE0_POLYNOMIAL = fwd_pkg::ZONE0_POLY;
  localparam logic [7:0] ZONE1_POLYNOMIAL = fwd_pkg::ZONE1_POLY;
  localparam logic [7:0] TRUNK_POLYNOMIAL = fwd_pkg::TRUNK_POLY;

  // Pipeline timing
  localparam int LATENCY = 11;
  localparam int ERROR_PRINT_LIMIT = 25;
  localparam int MAP_READ_EDGE = 2;
  localparam int BANK_READ_EDGE = 5;
  localparam int TRUNK_READ_EDGE = 8;

  // Result kinds
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_ORPHAN = 2'd1;
  localparam logic [1:0] KIND_ABANDONED = 2'd2;

  typedef struct packed {
    logic forward_hit;
    logic zone_hit;
    logic [2:0] error;
    logic queue_override;
    logic [5:0] trunk_group;
    logic [1:0] member;
    logic trunked;
    logic zone_multiple;
    logic zone_bank1;
    logic zone_stash;
    logic forward_multiple;
    logic forward_bank1;
    logic forward_stash;
    logic vft;
    logic [1:0] tag_count;
    logic [5:0] source_port;
    logic [6:0] fabric;
    logic [2:0] queue;
    logic [5:0] egress;
    logic [1:0] action;
  } descriptor_t;

  typedef struct packed {
    logic [2:0] error;
    logic [1:0] tag_count;
    logic vft;
    logic [11:0] vf_id;
    logic [11:0] vlan;
    logic [2:0] pcp;
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [15:0] ox_id;
  } header_t;

  typedef struct packed {
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    logic [1:0] tag_count;
    logic [2:0][15:0] tpid;
    logic [2:0][15:0] tci;
    logic [15:0] ethertype;
    logic [3:0] version;
    logic vft;
    logic [11:0] vf_id;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [15:0] ox_id;
  } frame_spec_t;

  typedef struct packed {
    logic hit;
    logic stash;
    logic bank1;
    logic multiple;
    logic [63:0] entry;
  } forward_match_t;

  typedef struct packed {
    logic hit;
    logic stash;
    logic bank1;
    logic multiple;
    logic permit;
  } zone_match_t;

  // CRC of message times x^8
  function automatic logic [7:0] crc8(logic [7:0] polynomial, logic [127:0] message, int width);
    logic [7:0] remainder = '0;
    for (int i = width - 1; i >= 0; i--) begin
      logic feedback = remainder[7] ^ message[i];
      remainder = {remainder[6:0], 1'b0};
      if (feedback) remainder = remainder ^ polynomial;
    end
    return remainder;
  endfunction

  function automatic logic [7:0] forward_index(int bank, logic [6:0] fabric, logic [23:0] d_id);
    return crc8(bank == 0 ? FORWARD0_POLYNOMIAL : FORWARD1_POLYNOMIAL, {97'b0, fabric, d_id}, 31);
  endfunction

  function automatic logic [7:0] zone_index(int bank, logic [6:0] fabric, logic [95:0] key);
    return crc8(bank == 0 ? ZONE0_POLYNOMIAL : ZONE1_POLYNOMIAL, {25'b0, fabric, key}, 103);
  endfunction

  function automatic logic [7:0] trunk_hash(logic [23:0] s_id, logic [23:0] d_id, logic [15:0] ox_id);
    return crc8(TRUNK_POLYNOMIAL, {64'b0, s_id, d_id, ox_id}, 64);
  endfunction

  function automatic logic [95:0] zone_key(logic key_type, header_t header);
    if (key_type) return {header.source_mac, header.destination_mac};
    return {48'b0, header.s_id, header.d_id};
  endfunction

  function automatic int read_edge_of(logic [2:0] table_id);
    case (table_id)
      TABLE_MAP: return MAP_READ_EDGE;
      TABLE_TRUNK: return TRUNK_READ_EDGE;
      default: return BANK_READ_EDGE;
    endcase
  endfunction

  // Table geometry
  function automatic logic [127:0] table_width_mask(logic [2:0] table_id);
    case (table_id)
      TABLE_TRUNK: return {100'b0, {28{1'b1}}};
      TABLE_FORWARD_STASH: return {79'b0, {49{1'b1}}};
      TABLE_ZONE_STASH: return {22'b0, {106{1'b1}}};
      default: return '1;
    endcase
  endfunction

  function automatic int table_row(logic [2:0] table_id, logic [7:0] row);
    case (table_id)
      TABLE_TRUNK: return int'(row[5:0]);
      TABLE_FORWARD_STASH, TABLE_ZONE_STASH: return int'(row[1:0]);
      default: return int'(row);
    endcase
  endfunction

  function automatic int table_rows(logic [2:0] table_id);
    case (table_id)
      TABLE_TRUNK: return 64;
      TABLE_FORWARD_STASH, TABLE_ZONE_STASH: return 4;
      default: return 256;
    endcase
  endfunction

  // Entry encoders
  function automatic logic [63:0] forward_entry(logic [6:0] fabric, logic [23:0] d_id, logic [5:0] port,
                                                logic trunked, logic [5:0] group, logic queue_override,
                                                logic [2:0] queue, logic [14:0] reserved);
    return {reserved, queue, queue_override, group, trunked, port, d_id, fabric, 1'b1};
  endfunction

  function automatic logic [127:0] zone_entry(logic [6:0] fabric, logic key_type, logic [95:0] key,
                                              logic permit, logic [21:0] reserved);
    return {reserved, permit, key, fabric, key_type, 1'b1};
  endfunction

  function automatic logic [27:0] trunk_entry(int members, logic [3:0][5:0] ports, logic [1:0] reserved);
    logic [1:0] count_field = 2'(members - 1);
    return {reserved, ports[3], ports[2], ports[1], ports[0], count_field};
  endfunction

  // Frame bytes
  function automatic logic [7:0] frame_byte(logic [511:0] frame, int offset);
    return frame[511 - 8 * offset -: 8];
  endfunction

  function automatic logic [31:0] frame_bytes(logic [511:0] frame, int offset, int count);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++) value = {value[23:0], frame_byte(frame, offset + i)};
    return value;
  endfunction

  function automatic logic [511:0] put_bytes(logic [511:0] frame, int offset, logic [47:0] value, int count);
    for (int i = 0; i < count; i++) begin
      int position = offset + i;
      if (position < 64) frame[511 - 8 * position -: 8] = value[8 * (count - 1 - i) +: 8];
    end
    return frame;
  endfunction

  function automatic bit is_tpid(logic [15:0] value);
    return value == TPID_STAG || value == TPID_CTAG;
  endfunction

  // Parse one header
  function automatic header_t parse_frame(logic [511:0] frame);
    header_t header = '0;
    logic [15:0] outer_type = 16'(frame_bytes(frame, 12, 2));
    logic [15:0] tci;
    int ethertype_offset;
    int vft_offset;
    int fc_offset;
    logic [31:0] vft_word;

    // Walk the tags
    if (is_tpid(outer_type)) begin
      logic [15:0] second_type = 16'(frame_bytes(frame, 16, 2));
      header.tag_count = 2'd1;
      tci = 16'(frame_bytes(frame, 14, 2));
      header.pcp = tci[15:13];
      header.vlan = tci[11:0];
      if (is_tpid(second_type)) begin
        if (outer_type == TPID_STAG && second_type == TPID_CTAG) begin
          header.tag_count = 2'd2;
          tci = 16'(frame_bytes(frame, 18, 2));
          header.vlan = tci[11:0];
          if (is_tpid(16'(frame_bytes(frame, 20, 2)))) header.error = ERROR_THIRD_TAG;
        end else begin
          header.error = ERROR_TAG_ORDER;
        end
      end
    end

    // Check ethertype and version
    ethertype_offset = 12 + 4 * int'(header.tag_count);
    if (header.error == ERROR_NONE && 16'(frame_bytes(frame, ethertype_offset, 2)) != ETHERTYPE_FCOE)
      header.error = ERROR_ETHERTYPE;
    if (header.error == ERROR_NONE && frame_byte(frame, ethertype_offset + 2) >= 8'h10)
      header.error = ERROR_VERSION;

    // Find the FC header
    vft_offset = ethertype_offset + 16;
    header.vft = frame_byte(frame, vft_offset) == RCTL_VFT;
    vft_word = frame_bytes(frame, vft_offset, 4);
    header.vf_id = vft_word[12:1];
    fc_offset = header.vft ? vft_offset + 8 : vft_offset;

    // Extract fields
    header.destination_mac = {16'(frame_bytes(frame, 0, 2)), frame_bytes(frame, 2, 4)};
    header.source_mac = {16'(frame_bytes(frame, 6, 2)), frame_bytes(frame, 8, 4)};
    header.d_id = 24'(frame_bytes(frame, fc_offset + 1, 3));
    header.s_id = 24'(frame_bytes(frame, fc_offset + 5, 3));
    header.ox_id = 16'(frame_bytes(frame, fc_offset + 16, 2));
    return header;
  endfunction

  // Build one frame over random filler
  function automatic logic [511:0] build_frame(frame_spec_t spec, logic [511:0] filler);
    logic [511:0] frame = filler;
    int position = 12;
    int vft_offset;
    int fc_offset;
    logic [7:0] version_byte;

    frame = put_bytes(frame, 0, spec.destination_mac, 6);
    frame = put_bytes(frame, 6, spec.source_mac, 6);

    // Place tags and types
    for (int i = 0; i < int'(spec.tag_count); i++) begin
      frame = put_bytes(frame, position, {16'b0, spec.tpid[i], spec.tci[i]}, 4);
      position += 4;
    end
    frame = put_bytes(frame, position, {32'b0, spec.ethertype}, 2);
    version_byte = frame_byte(filler, position + 2);
    version_byte[7:4] = spec.version;
    frame = put_bytes(frame, position + 2, {40'b0, version_byte}, 1);

    // Place VFT header or R_CTL
    vft_offset = position + 16;
    fc_offset = vft_offset;
    if (spec.vft) begin
      logic [31:0] word = frame_bytes(filler, vft_offset, 4);
      word[31:24] = RCTL_VFT;
      word[12:1] = spec.vf_id;
      frame = put_bytes(frame, vft_offset, {16'b0, word}, 4);
      fc_offset = vft_offset + 8;
    end else if (vft_offset < 64 && frame_byte(frame, vft_offset) == RCTL_VFT) begin
      frame = put_bytes(frame, vft_offset, 48'h06, 1);
    end

    // Place FC header fields
    frame = put_bytes(frame, fc_offset + 1, {24'b0, spec.d_id}, 3);
    frame = put_bytes(frame, fc_offset + 5, {24'b0, spec.s_id}, 3);
    frame = put_bytes(frame, fc_offset + 16, {32'b0, spec.ox_id}, 2);
    return frame;
  endfunction

  // Forwarding candidates in priority order
  function automatic forward_match_t forward_search(logic [6:0] fabric, logic [23:0] d_id,
                                                    logic [1:0][127:0] bank_rows, logic [3:0][48:0] stash);
    forward_match_t match = '0;
    int match_count = 0;
    for (int i = 0; i < 8; i++) begin
      logic [63:0] entry = i < 4 ? bank_rows[i / 2][64 * (i % 2) +: 64] : {15'b0, stash[i - 4]};
      if (entry[0] && entry[7:1] == fabric && entry[31:8] == d_id) begin
        if (match_count == 0) begin
          match.hit = 1'b1;
          match.stash = i >= 4;
          match.bank1 = i == 2 || i == 3;
          match.entry = entry;
        end
        match_count++;
      end
    end
    match.multiple = match_count > 1;
    return match;
  endfunction

  // Zoning candidates in priority order
  function automatic zone_match_t zone_search(logic [6:0] fabric, logic key_type, logic [95:0] key,
                                              logic [1:0][127:0] bank_rows, logic [3:0][105:0] stash);
    zone_match_t match = '0;
    int match_count = 0;
    for (int i = 0; i < 6; i++) begin
      logic [127:0] entry = i < 2 ? bank_rows[i] : {22'b0, stash[i - 2]};
      if (entry[0] && entry[1] == key_type && entry[8:2] == fabric && entry[104:9] == key) begin
        if (match_count == 0) begin
          match.hit = 1'b1;
          match.stash = i >= 2;
          match.bank1 = i == 1;
          match.permit = entry[105];
        end
        match_count++;
      end
    end
    match.multiple = match_count > 1;
    return match;
  endfunction

  // Parse error descriptor
  function automatic descriptor_t error_descriptor(logic [5:0] port, logic [1:0] tag_count, logic vft,
                                                   logic [2:0] error);
    descriptor_t result = '0;
    result.action = ACTION_PARSE_ERROR;
    result.source_port = port;
    result.tag_count = tag_count;
    result.vft = vft;
    result.error = error;
    return result;
  endfunction

  function automatic logic [3:0] action_events(logic [1:0] action);
    case (action)
      ACTION_FORWARD: return 4'b1000;
      ACTION_LOOKUP_MISS: return 4'b0100;
      ACTION_ZONE_DENY: return 4'b0010;
      default: return 4'b0001;
    endcase
  endfunction

  function automatic string action_name(logic [1:0] action);
    case (action)
      ACTION_FORWARD: return "forward";
      ACTION_ZONE_DENY: return "deny";
      ACTION_LOOKUP_MISS: return "miss";
      default: return "parse error";
    endcase
  endfunction

  function automatic string describe(descriptor_t value);
    return $sformatf("%012h (%s egress %0d queue %0d fabric %0d port %0d tags %0d vft %0d fwd %0d/%0d%0d%0d zone %0d/%0d%0d%0d trunk %0d/%0d/%0d override %0d error %0d)",
                     value, action_name(value.action), value.egress, value.queue, value.fabric, value.source_port,
                     value.tag_count, value.vft, value.forward_hit, value.forward_stash, value.forward_bank1,
                     value.forward_multiple, value.zone_hit, value.zone_stash, value.zone_bank1, value.zone_multiple,
                     value.trunked, value.member, value.trunk_group, value.queue_override, value.error);
  endfunction

  // Stimulus records
  typedef struct packed {
    logic valid;
    logic start;
    logic [5:0] port;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic valid;
    logic [1:0] op;
    logic [2:0] table_id;
    logic [7:0] row;
    logic [127:0] data;
  } request_t;

  // Model records
  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] port;
    header_t header;
    logic served;
    logic fabric_valid;
    logic [6:0] fabric;
    logic key_type;
    forward_match_t forward;
    zone_match_t zone;
    logic [27:0] trunk_row;
  } lookup_t;

  typedef struct packed {
    int registered;
    logic [1:0] op;
    logic [2:0] table_id;
    logic [7:0] row;
    logic [127:0] data;
    logic [7:0] involved;
    logic [7:0] late;
  } command_t;

  typedef struct packed {
    int due;
    logic [127:0] data;
    logic [127:0] known;
  } readback_t;

  // Slice reference model
  class slice_model;
    string test_name;
    int cycle = 0;
    bit judging = 1'b0;
    int errors = 0;

    // Tables, lookups and commands in flight
    logic [127:0] memory [8][256];
    logic [127:0] known [8][256];
    lookup_t inflight [int];
    command_t pending [$];
    readback_t readbacks [$];
    bit open_valid = 1'b0;
    logic [255:0] open_beat;
    logic [5:0] open_port;
    bit ready = 1'b0;
    int clear_counter = 0;

    // Measurements
    int event_cycles [$];
    int max_latency = 0;
    int window_first = -1;
    int window_last = -1;
    int window_results = 0;
    int results_checked = 0;
    int readbacks_checked = 0;
    int action_count [4];
    int not_ready_count = 0;
    descriptor_t expected_results [int];

    // Start with every row unknown
    function new(string name);
      test_name = name;
      for (int table_id = 0; table_id < 8; table_id++) begin
        for (int row = 0; row < 256; row++) begin
          memory[table_id][row] = '0;
          known[table_id][row] = ~table_width_mask(3'(table_id));
        end
      end
      open_beat = '0;
      open_port = '0;
    endfunction

    function void note(string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERROR_PRINT_LIMIT) $display("[%0d] %s: ERROR %s", cycle, test_name, message);
    endfunction

    // Tell whether a lookup reads an SRAM
    function bit sram_read_at(logic [2:0] table_id, int edge_index);
      int e0 = edge_index - read_edge_of(table_id);
      lookup_t item;
      if (!inflight.exists(e0)) return 1'b0;
      item = inflight[e0];
      return item.kind == KIND_HEADER && item.header.error == ERROR_NONE && item.served;
    endfunction

    // Select the fabric
    function void read_map(int e0);
      lookup_t item = inflight[e0];
      logic [127:0] row = memory[TABLE_MAP][item.header.vlan[11:4]];
      logic [7:0] entry = row[8 * item.header.vlan[3:0] +: 8];
      if (item.header.vft) begin
        item.key_type = 1'b0;
        item.fabric = item.header.vf_id < 12'd128 ? item.header.vf_id[6:0] : 7'd0;
      end else begin
        item.key_type = entry[7];
        item.fabric = entry[6:0];
      end
      item.fabric_valid = item.fabric != 7'd0;
      inflight[e0] = item;
    endfunction

    // Search banks and stashes
    function void read_banks(int e0);
      lookup_t item = inflight[e0];
      logic [95:0] key = zone_key(item.key_type, item.header);
      logic [1:0][127:0] forward_rows;
      logic [1:0][127:0] zone_rows;
      logic [3:0][48:0] forward_stash;
      logic [3:0][105:0] zone_stash;
      for (int bank = 0; bank < 2; bank++) begin
        forward_rows[bank] = memory[TABLE_FORWARD0 + 3'(bank)][forward_index(bank, item.fabric, item.header.d_id)];
        zone_rows[bank] = memory[TABLE_ZONE0 + 3'(bank)][zone_index(bank, item.fabric, key)];
      end
      for (int entry = 0; entry < 4; entry++) begin
        forward_stash[entry] = memory[TABLE_FORWARD_STASH][entry][48:0];
        zone_stash[entry] = memory[TABLE_ZONE_STASH][entry][105:0];
      end
      item.forward = forward_search(item.fabric, item.header.d_id, forward_rows, forward_stash);
      item.zone = zone_search(item.fabric, item.key_type, key, zone_rows, zone_stash);
      inflight[e0] = item;
    endfunction

    function void read_trunk(int e0);
      lookup_t item = inflight[e0];
      item.trunk_row = memory[TABLE_TRUNK][8'(item.forward.entry[44:39])][27:0];
      inflight[e0] = item;
    endfunction

    // Read before this edge's commands land
    function void lookup_reads();
      foreach (inflight[e0]) begin
        if (inflight[e0].kind != KIND_HEADER || inflight[e0].header.error != ERROR_NONE || !inflight[e0].served) continue;
        if (cycle == e0 + MAP_READ_EDGE) read_map(e0);
        if (cycle == e0 + BANK_READ_EDGE) read_banks(e0);
        if (cycle == e0 + TRUNK_READ_EDGE) read_trunk(e0);
      end
    endfunction

    // Apply one command to one table
    function void apply_command(command_t command, logic [2:0] table_id);
      int row = table_row(table_id, command.row);
      case (command.op)
        OP_WRITE: begin
          memory[table_id][row] = command.data & table_width_mask(table_id);
          known[table_id][row] = '1;
        end
        OP_CLEAR: begin
          memory[table_id][row] = '0;
          known[table_id][row] = '1;
        end

        // Expect the row two cycles after landing, as it is registered at the next edge
        OP_READ: begin
          readback_t expected;
          expected.due = cycle + 2;
          expected.data = memory[table_id][row];
          expected.known = known[table_id][row];
          readbacks.push_back(expected);
        end
        default: ;
      endcase
    endfunction

    function void land_commands();
      foreach (pending[i]) begin
        command_t command = pending[i];
        for (int table_id = 0; table_id < 8; table_id++) begin
          bit due = command.late[table_id] ? cycle == command.registered + 2 : cycle == command.registered + 1;
          if (command.involved[table_id] && due) apply_command(command, 3'(table_id));
        end

        // Count clears in row order
        if (command.op == OP_CLEAR && cycle == command.registered + 1 && int'(command.row) == clear_counter) begin
          if (clear_counter == 255) ready = 1'b1;
          else clear_counter++;
        end
      end
      while (pending.size() > 0 && pending[0].registered + 2 <= cycle) void'(pending.pop_front());
    endfunction

    // Defer past a lookup's read
    function void involve(ref command_t command, input logic [2:0] table_id);
      command.involved[table_id] = 1'b1;
      command.late[table_id] = table_id < TABLE_FORWARD_STASH && sram_read_at(table_id, cycle + 1);
    endfunction

    function void register_command(request_t request);
      command_t command = '0;
      command.registered = cycle;
      command.op = request.op;
      command.table_id = request.table_id;
      command.row = request.row;
      command.data = request.data;
      case (request.op)
        OP_WRITE, OP_READ: involve(command, request.table_id);
        OP_CLEAR: begin
          for (int table_id = 0; table_id < 5; table_id++) involve(command, 3'(table_id));
          if (request.row < 8'd64) involve(command, TABLE_TRUNK);
          if (request.row < 8'd4) begin
            involve(command, TABLE_FORWARD_STASH);
            involve(command, TABLE_ZONE_STASH);
          end
        end
        default: ;
      endcase
      pending.push_back(command);
    endfunction

    function void add_lookup(logic [1:0] kind, logic [5:0] port, header_t header);
      lookup_t item = '0;
      item.kind = kind;
      item.port = port;
      item.header = header;
      item.served = ready;
      inflight[cycle] = item;
      event_cycles.push_back(cycle);
    endfunction

    function void take_beat(beat_t beat);
      if (beat.start) begin
        if (open_valid) add_lookup(KIND_ABANDONED, open_port, parse_frame({open_beat, 256'b0}));
        open_valid = 1'b1;
        open_beat = beat.data;
        open_port = beat.port;
      end else if (open_valid) begin
        add_lookup(KIND_HEADER, open_port, parse_frame({open_beat, beat.data}));
        open_valid = 1'b0;
      end else begin
        add_lookup(KIND_ORPHAN, beat.port, '0);
      end
    endfunction

    // Drop everything in flight
    function void model_reset();
      int dropped [$];
      judging = 1'b1;
      foreach (inflight[e0]) if (e0 + LATENCY > cycle) dropped.push_back(e0);
      foreach (dropped[i]) inflight.delete(dropped[i]);
      event_cycles.delete();
      pending.delete();
      readbacks.delete();
      open_valid = 1'b0;
      ready = 1'b0;
      clear_counter = 0;

      // Clear only the valid bits, as the data registers are not reset
      for (int entry = 0; entry < 4; entry++) begin
        for (int table_id = TABLE_FORWARD_STASH; table_id <= TABLE_ZONE_STASH; table_id++) begin
          memory[table_id][entry][0] = 1'b0;
          known[table_id][entry][0] = 1'b1;
        end
      end
    endfunction

    function descriptor_t lookup_descriptor(lookup_t item);
      descriptor_t result = '0;
      logic [63:0] entry = item.forward.entry;
      result.action = ACTION_LOOKUP_MISS;
      result.source_port = item.port;
      result.tag_count = item.header.tag_count;
      result.vft = item.header.vft;
      result.queue = item.header.pcp;
      if (!item.fabric_valid) return result;

      result.fabric = item.fabric;
      result.zone_hit = item.zone.hit;
      result.zone_stash = item.zone.stash;
      result.zone_bank1 = item.zone.bank1;
      result.zone_multiple = item.zone.multiple;
      if (!item.forward.hit) return result;

      result.forward_hit = 1'b1;
      result.forward_stash = item.forward.stash;
      result.forward_bank1 = item.forward.bank1;
      result.forward_multiple = item.forward.multiple;
      if (entry[38]) begin
        int members = int'(item.trunk_row[1:0]) + 1;
        int member = int'(trunk_hash(item.header.s_id, item.header.d_id, item.header.ox_id)) % members;
        result.egress = item.trunk_row[2 + 6 * member +: 6];
        result.trunked = 1'b1;
        result.member = 2'(member);
        result.trunk_group = entry[44:39];
      end else begin
        result.egress = entry[37:32];
      end
      if (entry[45]) begin
        result.queue = entry[48:46];
        result.queue_override = 1'b1;
      end
      result.action = item.zone.hit && item.zone.permit ? ACTION_FORWARD : ACTION_ZONE_DENY;
      return result;
    endfunction

    function descriptor_t expected_result(lookup_t item);
      descriptor_t refused = '0;
      case (item.kind)
        KIND_ORPHAN: return error_descriptor(item.port, 2'd0, 1'b0, ERROR_ORPHAN);
        KIND_ABANDONED: return error_descriptor(item.port, item.header.tag_count, 1'b0, ERROR_ABANDONED);
        default: ;
      endcase
      if (item.header.error != ERROR_NONE)
        return error_descriptor(item.port, item.header.tag_count, item.header.vft, item.header.error);
      if (item.served) return lookup_descriptor(item);
      refused.action = ACTION_LOOKUP_MISS;
      refused.error = ERROR_NOT_READY;
      refused.source_port = item.port;
      refused.tag_count = item.header.tag_count;
      refused.vft = item.header.vft;
      return refused;
    endfunction

    // Outputs of one cycle
    function void check_result(logic res_valid, descriptor_t got, logic [3:0] events);
      int e0 = cycle - LATENCY;

      // Measure latency and rate from the outputs alone
      if (res_valid) begin
        if (event_cycles.size() == 0) begin
          fail("result with no header in flight");
        end else begin
          int latency = cycle - event_cycles.pop_front();
          if (latency > max_latency) max_latency = latency;
        end
        if (cycle >= window_first && cycle < window_last) window_results++;
      end

      if (inflight.exists(e0)) begin
        descriptor_t expected = expected_result(inflight[e0]);
        inflight.delete(e0);
        expected_results[e0] = expected;
        results_checked++;
        if (expected.error == ERROR_NOT_READY) not_ready_count++;
        else action_count[expected.action]++;
        if (!res_valid) fail($sformatf("no result for beat 1 in cycle %0d, expected %s", e0, describe(expected)));
        else if (got != expected)
          fail($sformatf("result for beat 1 in cycle %0d\n    expected %s\n    got      %s", e0, describe(expected),
                         describe(got)));
        else if (events != action_events(got.action))
          fail($sformatf("events %b with action %s", events, action_name(got.action)));
      end else if (res_valid || got != '0 || events != '0) begin
        fail($sformatf("unexpected output: res_valid %b res_desc %012h events %b", res_valid, got, events));
      end
    endfunction

    function void check_readback(logic rbk_valid, logic [127:0] rbk_data);
      bit due = readbacks.size() > 0 && readbacks[0].due == cycle;
      if (rbk_valid && !due) begin
        fail($sformatf("unexpected read-back %032h", rbk_data));
      end else if (!rbk_valid && due) begin
        fail("missing read-back");
      end else if (!rbk_valid && rbk_data != '0) begin
        fail($sformatf("rbk_data %032h without rbk_valid", rbk_data));
      end else if (due && (rbk_data & readbacks[0].known) != (readbacks[0].data & readbacks[0].known)) begin
        fail($sformatf("read-back\n    expected %032h (known bits %032h)\n    got      %032h", readbacks[0].data,
                       readbacks[0].known, rbk_data));
      end
      if (due) begin
        void'(readbacks.pop_front());
        readbacks_checked++;
      end
    endfunction

    function void check_outputs(int at, logic res_valid, logic [47:0] res_desc, logic [3:0] events, logic rbk_valid,
                                logic [127:0] rbk_data);
      cycle = at;
      if (!judging) return;
      check_result(res_valid, res_desc, events);
      check_readback(rbk_valid, rbk_data);
    endfunction

    // Inputs of one edge
    function void clock_edge(int at, beat_t beat, request_t request, bit reset_now);
      cycle = at;
      if (reset_now) begin
        model_reset();
        return;
      end
      lookup_reads();
      land_commands();
      if (request.valid) register_command(request);
      if (beat.valid) take_beat(beat);
    endfunction

    function void finish();
      if (inflight.size() != 0 || readbacks.size() != 0) fail("results or read-backs still due at the end");
    endfunction

    function descriptor_t result_of(int e0);
      if (!expected_results.exists(e0)) begin
        fail($sformatf("bench has no result for beat 1 in cycle %0d", e0));
        return '0;
      end
      return expected_results[e0];
    endfunction
  endclass

endpackage
