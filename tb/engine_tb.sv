// Forwarding engine testbench

`timescale 1ns/1ps

module engine_tb;

  import fwd_pkg::*;

  // Engine constants
  localparam int PORT_SLICES = 8;
  localparam int RESET_DEPTH = 4;
  localparam int LATENCY = 11;
  localparam int CORE_RESET_CYCLES = 5;
  localparam int CONTROL_RESET_CYCLES = 2;
  localparam int COMMAND_CYCLES = 6;
  localparam int CLEAR_ALL_CYCLES = 516;
  localparam int COUNTER_DELAY = 5;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int CARRY_WATCHDOG_CYCLES = 150000;

  // Register map
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] CMD_DATA = 12'h010;
  localparam logic [11:0] CMD = 12'h020;
  localparam logic [11:0] RBK_DATA = 12'h030;
  localparam logic [11:0] COUNT = 12'h100;

  // Register fields
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_RELOAD = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h4;
  localparam logic [31:0] STATUS_READBACK = 32'h8;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_RELOAD = 32'h2;
  localparam logic [1:0] OP_CLEAR_ALL = 2'd3;

  // Responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DROPPED = 2'b11;

  // Counter kinds
  localparam int HIT = 0;
  localparam int MISS = 1;
  localparam int DENY = 2;
  localparam int PARSE = 3;

  // Engine ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b1;
  logic [PORT_SLICES-1:0] hdr_valid = '0;
  logic [PORT_SLICES-1:0] hdr_start = '0;
  logic [6*PORT_SLICES-1:0] hdr_port = '0;
  logic [256*PORT_SLICES-1:0] hdr_data = '0;
  logic [PORT_SLICES-1:0] res_valid;
  logic [48*PORT_SLICES-1:0] res_desc;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic ctrl_phase;

  forwarding_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .hdr_valid   (hdr_valid),
    .hdr_start   (hdr_start),
    .hdr_port    (hdr_port),
    .hdr_data    (hdr_data),
    .res_valid   (res_valid),
    .res_desc    (res_desc),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .ctrl_phase  (ctrl_phase)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int slices = PORT_SLICES;
  int last_slice = PORT_SLICES - 1;
  int cycle = 0;
  int watchdog_cycles = WATCHDOG_CYCLES;
  event cycle_done;

  // Clock
  real period_ns = 1.0;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // End the run
  function automatic void finish_run();
    $display("[%0d] %s: %0d errors", cycle, test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Wait for the next cycle
  task automatic step(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // Print progress
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  //--------------------------------------------------------------------------
  // Reference model

  typedef struct {
    logic [2:0]  error;
    logic [1:0]  tags;
    logic        vft;
    logic [11:0] vf_id;
    logic [11:0] vlan;
    logic [2:0]  pcp;
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    logic [23:0] destination_id;
    logic [23:0] source_id;
    logic [15:0] exchange_id;
  } fields_t;

  typedef struct {
    logic [1:0] action;
    logic [5:0] egress;
    logic [2:0] queue;
    logic [6:0] fabric;
    logic [5:0] source_port;
    logic [1:0] tags;
    logic       vft;
    logic       forward_stash;
    logic       forward_bank1;
    logic       forward_multiple;
    logic       zone_stash;
    logic       zone_bank1;
    logic       zone_multiple;
    logic       trunked;
    logic [1:0] member;
    logic [5:0] group;
    logic       queue_override;
    logic [2:0] error;
    logic       zone_hit;
    logic       forward_hit;
  } result_t;

  // Table copies
  logic [127:0] map_rows [256];
  logic [127:0] forward_rows [2][256];
  logic [127:0] zone_rows [2][256];
  logic [27:0] trunk_rows [64];
  logic [63:0] forward_stash [4];
  logic [127:0] zone_stash [4];

  // Hash a message, MSB first
  function automatic logic [7:0] crc(logic [103:0] message, int width, logic [7:0] polynomial);
    logic [7:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = 103; i >= 0; i--) begin
      if (i < width) begin
        feedback = remainder[7] ^ message[i];
        remainder = {remainder[6:0], 1'b0} ^ (feedback ? polynomial : 8'h00);
      end
    end
    return remainder;
  endfunction

  function automatic logic [7:0] frame_byte(logic [511:0] frame, int n);
    return frame[511 - 8 * n -: 8];
  endfunction

  function automatic logic [15:0] frame_half(logic [511:0] frame, int n);
    return frame[511 - 8 * n -: 16];
  endfunction

  function automatic logic [23:0] frame_triple(logic [511:0] frame, int n);
    return frame[511 - 8 * n -: 24];
  endfunction

  function automatic logic [31:0] frame_word(logic [511:0] frame, int n);
    return frame[511 - 8 * n -: 32];
  endfunction

  function automatic bit is_tpid(logic [15:0] value);
    return value == TPID_SERVICE || value == TPID_CUSTOMER;
  endfunction

  // Parse the header bytes
  function automatic fields_t parse_frame(logic [511:0] frame);
    fields_t fields;
    logic [15:0] outer_tci;
    logic [15:0] inner_tci;
    logic [7:0] version;
    logic [31:0] vft_word;
    int ethertype_at;
    int fc;

    fields = '{default: '0};
    outer_tci = frame_half(frame, 14);
    inner_tci = frame_half(frame, 18);

    // Tags
    if (is_tpid(frame_half(frame, 12))) begin
      fields.tags = 2'd1;
      fields.pcp = outer_tci[15:13];
      fields.vlan = outer_tci[11:0];
      if (frame_half(frame, 12) == TPID_SERVICE && frame_half(frame, 16) == TPID_CUSTOMER) begin
        fields.tags = 2'd2;
        fields.vlan = inner_tci[11:0];
        if (is_tpid(frame_half(frame, 20))) begin
          fields.error = ERROR_THIRD_TAG;
        end
      end else if (is_tpid(frame_half(frame, 16))) begin
        fields.error = ERROR_TAG_ORDER;
      end
    end

    // Ethertype and version
    ethertype_at = 12 + 4 * int'(fields.tags);
    version = frame_byte(frame, ethertype_at + 2);
    if (fields.error == ERROR_NONE && frame_half(frame, ethertype_at) != ETHERTYPE_FCOE) begin
      fields.error = ERROR_ETHERTYPE;
    end
    if (fields.error == ERROR_NONE && version[7:4] != 4'h0) begin
      fields.error = ERROR_VERSION;
    end

    // VFT and FC headers
    fc = ethertype_at + 16;
    fields.vft = frame_byte(frame, fc) == R_CTL_VFT;
    if (fields.vft) begin
      vft_word = frame_word(frame, fc);
      fields.vf_id = vft_word[12:1];
      fc = fc + 8;
    end
    fields.destination_mac = frame[511 -: 48];
    fields.source_mac = frame[463 -: 48];
    fields.destination_id = frame_triple(frame, fc + 1);
    fields.source_id = frame_triple(frame, fc + 5);
    fields.exchange_id = frame_half(frame, fc + 16);
    return fields;
  endfunction

  // Pack a descriptor
  function automatic logic [47:0] pack_result(result_t result);
    logic [47:0] descriptor;
    descriptor = '0;
    descriptor[1:0] = result.action;
    descriptor[7:2] = result.egress;
    descriptor[10:8] = result.queue;
    descriptor[17:11] = result.fabric;
    descriptor[23:18] = result.source_port;
    descriptor[25:24] = result.tags;
    descriptor[26] = result.vft;
    descriptor[27] = result.forward_stash;
    descriptor[28] = result.forward_bank1;
    descriptor[29] = result.forward_multiple;
    descriptor[30] = result.zone_stash;
    descriptor[31] = result.zone_bank1;
    descriptor[32] = result.zone_multiple;
    descriptor[33] = result.trunked;
    descriptor[35:34] = result.member;
    descriptor[41:36] = result.group;
    descriptor[42] = result.queue_override;
    descriptor[45:43] = result.error;
    descriptor[46] = result.zone_hit;
    descriptor[47] = result.forward_hit;
    return descriptor;
  endfunction

  // Show a descriptor by field
  function automatic string describe(logic [47:0] descriptor);
    return $sformatf("act%0d egr%0d q%0d fab%0d src%0d tag%0d vft%0d fwd[hit%0d st%0d b1%0d mul%0d] zone[hit%0d st%0d b1%0d mul%0d] trk%0d m%0d g%0d ovr%0d err%0d",
      descriptor[1:0], descriptor[7:2], descriptor[10:8], descriptor[17:11], descriptor[23:18], descriptor[25:24],
      descriptor[26], descriptor[47], descriptor[27], descriptor[28], descriptor[29], descriptor[46], descriptor[30],
      descriptor[31], descriptor[32], descriptor[33], descriptor[35:34], descriptor[41:36], descriptor[42], descriptor[45:43]);
  endfunction

  // Look a header up
  function automatic logic [47:0] expected_result(logic [511:0] frame, logic [5:0] port, bit ready);
    fields_t fields;
    result_t result;
    logic [6:0] fabric;
    logic key_type;
    logic [7:0] map_entry;
    logic [30:0] forward_key;
    logic [102:0] zone_key;
    logic [7:0] forward_bucket [2];
    logic [7:0] zone_bucket [2];
    logic [63:0] candidate;
    logic [127:0] zone_candidate;
    logic [63:0] forward_entry;
    logic [127:0] zone_entry;
    logic [27:0] trunk;
    logic [7:0] trunk_hash;
    int forward_first;
    int forward_matches;
    int zone_first;
    int zone_matches;
    int members;
    int member;

    fields = parse_frame(frame);
    result = '{default: '0};
    result.source_port = port;
    result.tags = fields.tags;
    result.vft = fields.vft;

    // Parse errors
    if (fields.error != ERROR_NONE) begin
      result.action = ACTION_PARSE_ERROR;
      result.error = fields.error;
      return pack_result(result);
    end

    // Tables not loaded since reset
    if (!ready) begin
      result.action = ACTION_LOOKUP_MISS;
      result.error = ERROR_NOT_READY;
      return pack_result(result);
    end

    // Select the fabric
    result.queue = fields.pcp;
    if (fields.vft) begin
      fabric = fields.vf_id < 12'd128 ? fields.vf_id[6:0] : 7'd0;
      key_type = 1'b0;
    end else begin
      map_entry = map_rows[fields.vlan[11:4]][8 * fields.vlan[3:0] +: 8];
      fabric = map_entry[6:0];
      key_type = map_entry[7];
    end
    if (fabric == 7'd0) begin
      result.action = ACTION_LOOKUP_MISS;
      return pack_result(result);
    end
    result.fabric = fabric;

    // Search the forwarding table
    forward_key = {fabric, fields.destination_id};
    forward_bucket[0] = crc(103'(forward_key), 31, FWD0_POLY);
    forward_bucket[1] = crc(103'(forward_key), 31, FWD1_POLY);
    forward_first = -1;
    forward_matches = 0;
    forward_entry = '0;
    for (int c = 0; c < 8; c++) begin
      if (c < 4) begin
        candidate = forward_rows[c / 2][forward_bucket[c / 2]][64 * (c % 2) +: 64];
      end else begin
        candidate = forward_stash[c - 4];
      end
      if (candidate[0] && candidate[7:1] == fabric && candidate[31:8] == fields.destination_id) begin
        if (forward_first < 0) begin
          forward_first = c;
          forward_entry = candidate;
        end
        forward_matches++;
      end
    end

    // Search the zoning table
    if (key_type) begin
      zone_key = {fabric, fields.source_mac, fields.destination_mac};
    end else begin
      zone_key = {fabric, 48'h0, fields.source_id, fields.destination_id};
    end
    zone_bucket[0] = crc(104'(zone_key), 103, ZONE0_POLY);
    zone_bucket[1] = crc(104'(zone_key), 103, ZONE1_POLY);
    zone_first = -1;
    zone_matches = 0;
    zone_entry = '0;
    for (int c = 0; c < 6; c++) begin
      if (c < 2) begin
        zone_candidate = zone_rows[c][zone_bucket[c]];
      end else begin
        zone_candidate = zone_stash[c - 2];
      end
      if (zone_candidate[0] && zone_candidate[1] == key_type && zone_candidate[8:2] == fabric &&
          zone_candidate[104:9] == zone_key[95:0]) begin
        if (zone_first < 0) begin
          zone_first = c;
          zone_entry = zone_candidate;
        end
        zone_matches++;
      end
    end
    result.zone_hit = zone_matches > 0;
    result.zone_stash = zone_first >= 2;
    result.zone_bank1 = zone_first == 1;
    result.zone_multiple = zone_matches > 1;

    // Forwarding miss
    if (forward_first < 0) begin
      result.action = ACTION_LOOKUP_MISS;
      return pack_result(result);
    end

    // Forwarding hit
    result.forward_hit = 1'b1;
    result.forward_stash = forward_first >= 4;
    result.forward_bank1 = forward_first == 2 || forward_first == 3;
    result.forward_multiple = forward_matches > 1;
    result.egress = forward_entry[37:32];
    if (forward_entry[38]) begin
      trunk = trunk_rows[forward_entry[44:39]];
      members = int'(trunk[1:0]) + 1;
      trunk_hash = crc(104'({fields.source_id, fields.destination_id, fields.exchange_id}), 64, TRUNK_POLY);
      member = int'(trunk_hash) % members;
      result.egress = trunk[2 + 6 * member +: 6];
      result.trunked = 1'b1;
      result.member = 2'(member);
      result.group = forward_entry[44:39];
    end
    if (forward_entry[45]) begin
      result.queue = forward_entry[48:46];
      result.queue_override = 1'b1;
    end
    result.action = (zone_matches > 0 && zone_entry[105]) ? ACTION_FORWARD : ACTION_ZONE_DENY;
    return pack_result(result);
  endfunction

  // Orphan beat result
  function automatic logic [47:0] orphan_result(logic [5:0] port);
    result_t result;
    result = '{default: '0};
    result.action = ACTION_PARSE_ERROR;
    result.error = ERROR_ORPHAN;
    result.source_port = port;
    return pack_result(result);
  endfunction

  // Abandoned header result
  function automatic logic [47:0] abandoned_result(logic [255:0] beat, logic [5:0] port);
    fields_t fields;
    result_t result;
    fields = parse_frame({beat, 256'h0});
    result = '{default: '0};
    result.action = ACTION_PARSE_ERROR;
    result.error = ERROR_ABANDONED;
    result.source_port = port;
    result.tags = fields.tags;
    return pack_result(result);
  endfunction

  //--------------------------------------------------------------------------
  // Table contents

  typedef struct {
    logic [2:0]   table_code;
    logic [7:0]   row;
    logic [127:0] data;
  } row_write_t;

  row_write_t dirty_rows [$];

  // Row as READ returns it
  function automatic logic [127:0] stored_row(logic [2:0] table_code, logic [7:0] row);
    case (table_code)
      TABLE_MAP: return map_rows[row];
      TABLE_FORWARD0: return forward_rows[0][row];
      TABLE_FORWARD1: return forward_rows[1][row];
      TABLE_ZONE0: return zone_rows[0][row];
      TABLE_ZONE1: return zone_rows[1][row];
      TABLE_TRUNK: return 128'(trunk_rows[row[5:0]]);
      TABLE_FORWARD_STASH: return 128'(forward_stash[row[1:0]]);
      default: return zone_stash[row[1:0]];
    endcase
  endfunction

  // Apply a row write
  function automatic void store_row(logic [2:0] table_code, logic [7:0] row, logic [127:0] data);
    case (table_code)
      TABLE_MAP: map_rows[row] = data;
      TABLE_FORWARD0: forward_rows[0][row] = data;
      TABLE_FORWARD1: forward_rows[1][row] = data;
      TABLE_ZONE0: zone_rows[0][row] = data;
      TABLE_ZONE1: zone_rows[1][row] = data;
      TABLE_TRUNK: trunk_rows[row[5:0]] = data[27:0];
      TABLE_FORWARD_STASH: forward_stash[row[1:0]] = {15'h0, data[48:0]};
      default: zone_stash[row[1:0]] = {22'h0, data[105:0]};
    endcase
  endfunction

  // Apply a row clear
  function automatic void clear_row(logic [7:0] row);
    map_rows[row] = '0;
    forward_rows[0][row] = '0;
    forward_rows[1][row] = '0;
    zone_rows[0][row] = '0;
    zone_rows[1][row] = '0;
    if (row < 8'd64) begin
      trunk_rows[row[5:0]] = '0;
    end
    if (row < 8'd4) begin
      forward_stash[row[1:0]] = '0;
      zone_stash[row[1:0]] = '0;
    end
  endfunction

  function automatic void clear_tables();
    for (int row = 0; row < 256; row++) begin
      clear_row(8'(row));
    end
  endfunction

  // Queue a row write
  function automatic void queue_row(logic [2:0] table_code, logic [7:0] row, logic [127:0] data);
    store_row(table_code, row, data);
    foreach (dirty_rows[i]) begin
      if (dirty_rows[i].table_code == table_code && dirty_rows[i].row == row) begin
        dirty_rows[i].data = data;
        return;
      end
    end
    dirty_rows.push_back('{table_code: table_code, row: row, data: data});
  endfunction

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Map a VLAN to a fabric
  function automatic void place_map(logic [11:0] vlan, logic [6:0] fabric, logic key_type);
    logic [127:0] data;
    data = map_rows[vlan[11:4]];
    data[8 * vlan[3:0] +: 8] = {key_type, fabric};
    queue_row(TABLE_MAP, vlan[11:4], data);
  endfunction

  // Place a forwarding entry (place 0..3 bank and slot, 4..7 stash)
  function automatic void place_forward(logic [6:0] fabric, logic [23:0] destination_id, int place, logic [5:0] egress,
                                        logic trunked, logic [5:0] group, logic queue_override, logic [2:0] queue);
    logic [63:0] entry;
    logic [127:0] data;
    logic [7:0] bucket;
    entry = {15'($urandom), queue, queue_override, group, trunked, egress, destination_id, fabric, 1'b1};
    if (place >= 4) begin
      queue_row(TABLE_FORWARD_STASH, 8'(place - 4), {64'({$urandom, $urandom}), entry});
    end else begin
      bucket = crc(103'({fabric, destination_id}), 31, place >= 2 ? FWD1_POLY : FWD0_POLY);
      data = forward_rows[place / 2][bucket];
      data[64 * (place % 2) +: 64] = entry;
      queue_row(place >= 2 ? TABLE_FORWARD1 : TABLE_FORWARD0, bucket, data);
    end
  endfunction

  // Place a zoning entry (place 0..1 bank, 2..5 stash)
  function automatic void place_zone(logic [6:0] fabric, logic key_type, logic [95:0] key, logic permit, int place);
    logic [127:0] entry;
    logic [7:0] bucket;
    entry = {22'($urandom), permit, key, fabric, key_type, 1'b1};
    if (place >= 2) begin
      queue_row(TABLE_ZONE_STASH, 8'(place - 2), entry);
    end else begin
      bucket = crc(104'({fabric, key}), 103, place == 1 ? ZONE1_POLY : ZONE0_POLY);
      queue_row(place == 1 ? TABLE_ZONE1 : TABLE_ZONE0, bucket, entry);
    end
  endfunction

  // Place a trunk group
  function automatic void place_trunk(logic [5:0] group, int members, logic [23:0] ports);
    logic [127:0] data;
    data = random_row();
    data[27:0] = {2'($urandom), ports, 2'(members - 1)};
    queue_row(TABLE_TRUNK, 8'(group), data);
  endfunction

  //--------------------------------------------------------------------------
  // Header recipes

  typedef struct {
    int          tags;
    logic [15:0] single_tpid;
    logic [2:0]  outer_pcp;
    logic [11:0] outer_vid;
    logic [11:0] inner_vid;
    bit          vft;
    logic [11:0] vf_id;
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    logic [23:0] destination_id;
    logic [23:0] source_id;
    logic [2:0]  defect;
  } recipe_t;

  recipe_t flows [$];
  int flow_pool [$];

  // Build a frame
  function automatic logic [511:0] build_frame(recipe_t recipe);
    logic [7:0] bytes [64];
    logic [511:0] frame;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] ethertype;
    logic [31:0] vft_word;
    int at;
    int fc;

    foreach (bytes[i]) begin
      bytes[i] = 8'($urandom);
    end
    for (int i = 0; i < 6; i++) begin
      bytes[i] = recipe.destination_mac[47 - 8 * i -: 8];
      bytes[6 + i] = recipe.source_mac[47 - 8 * i -: 8];
    end

    case (recipe.defect)
      ERROR_TAG_ORDER: begin
        first = $urandom_range(0, 1) ? TPID_SERVICE : TPID_CUSTOMER;
        second = (first == TPID_SERVICE || $urandom_range(0, 1)) ? first : TPID_SERVICE;
        {bytes[12], bytes[13]} = first;
        {bytes[16], bytes[17]} = second;
      end
      ERROR_THIRD_TAG: begin
        {bytes[12], bytes[13]} = TPID_SERVICE;
        {bytes[16], bytes[17]} = TPID_CUSTOMER;
        {bytes[20], bytes[21]} = $urandom_range(0, 1) ? TPID_SERVICE : TPID_CUSTOMER;
      end
      default: begin
        // Tags
        if (recipe.tags == 1) begin
          {bytes[12], bytes[13]} = recipe.single_tpid;
          {bytes[14], bytes[15]} = {recipe.outer_pcp, 1'($urandom), recipe.outer_vid};
        end else if (recipe.tags == 2) begin
          {bytes[12], bytes[13]} = TPID_SERVICE;
          {bytes[14], bytes[15]} = {recipe.outer_pcp, 1'($urandom), recipe.outer_vid};
          {bytes[16], bytes[17]} = TPID_CUSTOMER;
          {bytes[18], bytes[19]} = {3'($urandom), 1'($urandom), recipe.inner_vid};
        end
        at = 12 + 4 * recipe.tags;

        // Ethertype and FCoE header
        ethertype = ETHERTYPE_FCOE;
        if (recipe.defect == ERROR_ETHERTYPE) begin
          do begin
            ethertype = 16'($urandom);
          end while (ethertype == ETHERTYPE_FCOE || is_tpid(ethertype));
        end
        {bytes[at], bytes[at + 1]} = ethertype;
        bytes[at + 2] = {recipe.defect == ERROR_VERSION ? 4'($urandom_range(1, 15)) : 4'h0, 4'($urandom)};
        bytes[at + 15] = 8'h2E;

        // VFT and FC headers
        fc = at + 16;
        if (recipe.vft) begin
          vft_word = {R_CTL_VFT, 11'($urandom), recipe.vf_id, 1'($urandom)};
          {bytes[fc], bytes[fc + 1], bytes[fc + 2], bytes[fc + 3]} = vft_word;
          fc = fc + 8;
        end
        bytes[fc] = 8'h06;
        {bytes[fc + 1], bytes[fc + 2], bytes[fc + 3]} = recipe.destination_id;
        {bytes[fc + 5], bytes[fc + 6], bytes[fc + 7]} = recipe.source_id;
      end
    endcase

    // Keep malformed headers free of the VFT marker
    // Their VFT flag is not defined.
    if (recipe.defect != ERROR_NONE) begin
      for (int p = 28; p <= 44; p += 4) begin
        if (bytes[p] == R_CTL_VFT) begin
          bytes[p] = 8'h51;
        end
      end
    end

    foreach (bytes[i]) begin
      frame[511 - 8 * i -: 8] = bytes[i];
    end
    return frame;
  endfunction

  function automatic recipe_t plain_recipe(int tags, logic [11:0] vlan, logic [23:0] source_id, logic [23:0] destination_id);
    recipe_t recipe;
    recipe = '{default: '0};
    recipe.tags = tags;
    recipe.single_tpid = TPID_CUSTOMER;
    recipe.outer_pcp = 3'($urandom);
    recipe.outer_vid = tags == 2 ? 12'($urandom) : vlan;
    recipe.inner_vid = vlan;
    recipe.destination_mac = {$urandom, 16'($urandom)};
    recipe.source_mac = {$urandom, 16'($urandom)};
    recipe.destination_id = destination_id;
    recipe.source_id = source_id;
    return recipe;
  endfunction

  function automatic logic [511:0] random_frame();
    return build_frame(flows[flow_pool[$urandom_range(0, flow_pool.size() - 1)]]);
  endfunction

  // MAC pairs of fabric 2
  localparam logic [47:0] MAC_A_SOURCE = 48'h02_11_22_33_44_55;
  localparam logic [47:0] MAC_A_DESTINATION = 48'h02_66_77_88_99_AA;
  localparam logic [47:0] MAC_B_SOURCE = 48'h02_0B_0B_0B_0B_01;
  localparam logic [47:0] MAC_B_DESTINATION = 48'h02_0B_0B_0B_0B_02;

  bit row_in_use [8][256] = '{default: '{default: '0}};

  // Standard tables and flows
  function automatic void build_scenario();
    recipe_t recipe;
    fields_t fields;
    logic [7:0] map_entry;
    logic [6:0] fabric;
    logic [95:0] key;

    flows.delete();
    flow_pool.delete();

    // Fabric map
    place_map(12'h000, 7'd5, 1'b0);
    place_map(12'h064, 7'd1, 1'b0);
    place_map(12'h0C8, 7'd2, 1'b1);
    place_map(12'h3E9, 7'd3, 1'b0);

    // Forwarding entries
    place_forward(7'd5, 24'h010203, 0, 6'd3, 1'b0, 6'd0, 1'b0, 3'd0);
    place_forward(7'd1, 24'h0A0B0C, 1, 6'd7, 1'b0, 6'd0, 1'b1, 3'd5);
    place_forward(7'd1, 24'h112233, 2, 6'd12, 1'b0, 6'd0, 1'b0, 3'd0);
    place_forward(7'd2, 24'h445566, 3, 6'd20, 1'b0, 6'd0, 1'b0, 3'd0);
    place_forward(7'd3, 24'h778899, 4, 6'd33, 1'b0, 6'd0, 1'b0, 3'd0);
    place_forward(7'd9, 24'hABCDEF, 0, 6'd0, 1'b1, 6'd3, 1'b0, 3'd0);
    place_forward(7'd5, 24'h010203, 5, 6'd44, 1'b0, 6'd0, 1'b0, 3'd0);
    place_forward(7'd2, 24'h0F0F0F, 6, 6'd0, 1'b1, 6'd5, 1'b1, 3'd7);
    place_trunk(6'd3, 3, {6'd43, 6'd42, 6'd41, 6'd40});
    place_trunk(6'd5, 4, {6'd53, 6'd52, 6'd51, 6'd50});

    // Zoning entries
    place_zone(7'd5, 1'b0, {48'h0, 24'h0101AA, 24'h010203}, 1'b1, 0);
    place_zone(7'd1, 1'b0, {48'h0, 24'h0202BB, 24'h0A0B0C}, 1'b1, 1);
    place_zone(7'd1, 1'b0, {48'h0, 24'h0303CC, 24'h112233}, 1'b0, 0);
    place_zone(7'd2, 1'b1, {MAC_A_SOURCE, MAC_A_DESTINATION}, 1'b1, 2);
    place_zone(7'd9, 1'b0, {48'h0, 24'h0909DD, 24'hABCDEF}, 1'b1, 1);
    place_zone(7'd9, 1'b0, {48'h0, 24'h0909DD, 24'hABCDEF}, 1'b0, 3);
    place_zone(7'd2, 1'b1, {MAC_B_SOURCE, MAC_B_DESTINATION}, 1'b1, 0);

    // Forwarded flows
    flows.push_back(plain_recipe(0, 12'h000, 24'h0101AA, 24'h010203));
    flows.push_back(plain_recipe(1, 12'h064, 24'h0202BB, 24'h0A0B0C));
    flows.push_back(plain_recipe(2, 12'h064, 24'h0303CC, 24'h112233));
    recipe = plain_recipe(1, 12'h0C8, 24'h123456, 24'h445566);
    recipe.single_tpid = TPID_SERVICE;
    recipe.source_mac = MAC_A_SOURCE;
    recipe.destination_mac = MAC_A_DESTINATION;
    flows.push_back(recipe);
    flows.push_back(plain_recipe(1, 12'h3E9, 24'h0404EE, 24'h778899));
    recipe = plain_recipe(0, 12'h000, 24'h0909DD, 24'hABCDEF);
    recipe.vft = 1'b1;
    recipe.vf_id = 12'd9;
    flows.push_back(recipe);
    recipe.tags = 1;
    recipe.outer_vid = 12'h7D0;
    flows.push_back(recipe);
    recipe.tags = 2;
    flows.push_back(recipe);
    recipe = plain_recipe(1, 12'h0C8, 24'h0B0B0B, 24'h0F0F0F);
    recipe.source_mac = MAC_B_SOURCE;
    recipe.destination_mac = MAC_B_DESTINATION;
    flows.push_back(recipe);

    // Missed flows
    flows.push_back(plain_recipe(1, 12'h064, 24'h0202BB, 24'h999999));
    flows.push_back(plain_recipe(1, 12'h7D0, 24'h0101AA, 24'h010203));
    recipe = plain_recipe(0, 12'h000, 24'h0909DD, 24'hABCDEF);
    recipe.vft = 1'b1;
    recipe.vf_id = 12'd300;
    flows.push_back(recipe);

    // Malformed headers
    recipe = plain_recipe(1, 12'h064, 24'h0202BB, 24'h0A0B0C);
    recipe.defect = ERROR_ETHERTYPE;
    flows.push_back(recipe);
    recipe.defect = ERROR_VERSION;
    recipe.tags = 2;
    flows.push_back(recipe);
    recipe.defect = ERROR_TAG_ORDER;
    flows.push_back(recipe);
    recipe.defect = ERROR_THIRD_TAG;
    flows.push_back(recipe);

    foreach (flows[i]) begin
      flow_pool.push_back(i);
    end

    // Rows that flows read
    foreach (row_in_use[t, r]) begin
      row_in_use[t][r] = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      row_in_use[TABLE_FORWARD_STASH][r] = 1'b1;
      row_in_use[TABLE_ZONE_STASH][r] = 1'b1;
    end
    row_in_use[TABLE_TRUNK][3] = 1'b1;
    row_in_use[TABLE_TRUNK][5] = 1'b1;
    foreach (flows[i]) begin
      fields = parse_frame(build_frame(flows[i]));
      fabric = 7'd0;
      if (fields.error == ERROR_NONE && fields.vft) begin
        fabric = fields.vf_id < 12'd128 ? fields.vf_id[6:0] : 7'd0;
      end else if (fields.error == ERROR_NONE) begin
        row_in_use[TABLE_MAP][fields.vlan[11:4]] = 1'b1;
        map_entry = map_rows[fields.vlan[11:4]][8 * fields.vlan[3:0] +: 8];
        fabric = map_entry[6:0];
      end
      if (fabric != 7'd0) begin
        key = (!fields.vft && map_entry[7]) ? {fields.source_mac, fields.destination_mac} :
                                             {48'h0, fields.source_id, fields.destination_id};
        row_in_use[TABLE_FORWARD0][crc(103'({fabric, fields.destination_id}), 31, FWD0_POLY)] = 1'b1;
        row_in_use[TABLE_FORWARD1][crc(103'({fabric, fields.destination_id}), 31, FWD1_POLY)] = 1'b1;
        row_in_use[TABLE_ZONE0][crc(104'({fabric, key}), 103, ZONE0_POLY)] = 1'b1;
        row_in_use[TABLE_ZONE1][crc(104'({fabric, key}), 103, ZONE1_POLY)] = 1'b1;
      end
    end
  endfunction

  // Check a clear against flow rows
  function automatic bit clear_touches_flows(logic [7:0] row);
    for (int t = 0; t < 8; t++) begin
      if (row_in_use[t][row]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // Resets

  // Pins are low in cycles [from, until)
  int core_reset_from = 0;
  int core_reset_until = 14;
  int control_reset_from = 3;
  int control_reset_until = 9;
  // Treat the pins as high before time 0, so that outputs are judged only after the first reset
  logic [15:0] core_pins = '1;
  logic [15:0] control_pins = '1;
  int core_resets = 0;
  int control_resets = 0;

  // Counter bookkeeping
  int event_cycles [PORT_SLICES][4][$];
  int count_base [PORT_SLICES][4] = '{default: '{default: '0}};

  // Drive the reset pins
  function automatic void apply_resets();
    rst_n = !(cycle >= core_reset_from && cycle < core_reset_until);
    ctrl_rst_n = !(cycle >= control_reset_from && cycle < control_reset_until);
    core_pins = {core_pins[14:0], rst_n};
    control_pins = {control_pins[14:0], ctrl_rst_n};

    // Count resets seen by the top
    if (!core_pins[RESET_DEPTH] && core_pins[RESET_DEPTH + 1]) begin
      core_resets++;
      foreach (count_base[s, k]) begin
        count_base[s][k] = cycle + 1;
      end
    end
    if (!control_pins[RESET_DEPTH] && control_pins[RESET_DEPTH + 1]) begin
      control_resets++;
    end
  endfunction

  function automatic bit core_in_reset();
    return !core_pins[RESET_DEPTH];
  endfunction

  function automatic bit control_in_reset();
    return !control_pins[RESET_DEPTH];
  endfunction

  // Schedule a reset pulse
  function automatic void schedule_core_reset(int from, int length);
    if (from <= cycle) begin
      fail($sformatf("core reset scheduled in the past (%0d)", from));
    end
    core_reset_from = from;
    core_reset_until = from + length;
  endfunction

  function automatic void schedule_control_reset(int from, int length);
    if (from <= cycle) begin
      fail($sformatf("control reset scheduled in the past (%0d)", from));
    end
    control_reset_from = from;
    control_reset_until = from + length;
  endfunction

  //--------------------------------------------------------------------------
  // Control clock and AXI output checks

  bit phase_checked = 1'b0;
  logic previous_phase = 1'b0;
  logic [41:0] control_snapshot;
  bit control_snapshot_valid = 1'b0;
  bit phase_log [CARRY_WATCHDOG_CYCLES + 64] = '{default: '0};
  logic previous_irq = 1'b0;
  int irq_rise = -1;
  int irq_fall = -1;

  // Check the control domain
  function automatic void check_control();
    logic [41:0] outputs;
    bit forced;

    // Check the divider
    forced = !control_pins[RESET_DEPTH] && control_pins[RESET_DEPTH + 1];
    if ($isunknown(ctrl_phase)) begin
      fail("ctrl_phase unknown");
    end
    if (forced) begin
      if (ctrl_phase !== 1'b0) begin
        fail("ctrl_phase not 0 in the first cycle that the top sees a control reset");
      end
      phase_checked = 1'b1;
    end else if (phase_checked && ctrl_phase === previous_phase) begin
      fail($sformatf("ctrl_phase stayed %0d for two cycles", ctrl_phase));
    end
    phase_log[cycle] = ctrl_phase === 1'b1;

    // Hold outputs between control edges
    outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata, irq};
    if (phase_checked && previous_phase === 1'b1) begin
      control_snapshot = outputs;
      control_snapshot_valid = 1'b1;
    end else if (control_snapshot_valid && outputs !== control_snapshot) begin
      fail($sformatf("AXI outputs or irq changed between control edges (%h to %h)", control_snapshot, outputs));
    end

    // Note irq changes
    if (phase_checked && irq !== previous_irq) begin
      if (irq === 1'b1) begin
        irq_rise = cycle;
      end else begin
        irq_fall = cycle;
      end
    end
    previous_irq = irq;
    previous_phase = ctrl_phase;
  endfunction

  // Next control edge
  function automatic int control_edge_after(int n);
    for (int c = n + 1; c < n + 8; c++) begin
      if (phase_log[c]) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Next cycle after a control edge
  function automatic int drive_slot_from(int n);
    int last_edge;
    last_edge = cycle;
    while (!phase_log[last_edge]) begin
      last_edge--;
    end
    return ((n - last_edge) % 2 == 1) ? n : n + 1;
  endfunction

  //--------------------------------------------------------------------------
  // AXI master on the control clock

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          start;
    int          address_delay;
    int          data_delay;
    int          address_cycle;
    int          data_cycle;
    int          response_cycle;
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          finished;
  } transfer_t;

  transfer_t transfers [$];
  int write_waiting [$];
  int read_waiting [$];
  int write_active = -1;
  int read_active = -1;
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  bit read_taken = 1'b0;
  int address_wait = 0;
  int data_wait = 0;
  int read_wait = 0;
  int bready_hold = 0;
  int rready_hold = 0;
  bit drive_due = 1'b0;
  int control_edges_in_reset = 0;
  bit response_held = 1'b0;
  logic [1:0] held_bresp;
  bit read_held = 1'b0;
  logic [33:0] held_read;

  // Drop cut transfers
  function automatic void drop_unanswered();
    if (write_active >= 0 && (address_taken || data_taken)) begin
      transfers[write_active].response = DROPPED;
      transfers[write_active].finished = 1'b1;
      write_active = -1;
    end
    if (read_active >= 0 && read_taken) begin
      transfers[read_active].response = DROPPED;
      transfers[read_active].finished = 1'b1;
      read_active = -1;
    end
  endfunction

  // Sample at a control edge
  function automatic void sample_channels();
    bit in_reset;
    in_reset = control_in_reset();
    control_edges_in_reset = in_reset ? control_edges_in_reset + 1 : 0;

    // Check held responses
    if (response_held && !in_reset && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp)) begin
      fail("B response withdrawn before bready");
    end
    if (read_held && !in_reset && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== held_read)) begin
      fail("R response withdrawn or changed before rready");
    end
    response_held = axi_bvalid === 1'b1 && !axi_bready;
    held_bresp = axi_bresp;
    read_held = axi_rvalid === 1'b1 && !axi_rready;
    held_read = {axi_rresp, axi_rdata};

    // Responses
    if (axi_bvalid === 1'b1 && axi_bready) begin
      if (in_reset) begin
        fail("B response during a control reset");
      end
      if (write_active >= 0 && address_taken && data_taken) begin
        transfers[write_active].response = axi_bresp;
        transfers[write_active].response_cycle = cycle;
        transfers[write_active].finished = 1'b1;
        write_active = -1;
      end else begin
        fail("B response with no write outstanding");
      end
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      if (in_reset) begin
        fail("R response during a control reset");
      end
      if (read_active >= 0 && read_taken) begin
        transfers[read_active].response = axi_rresp;
        transfers[read_active].read_data = axi_rdata;
        transfers[read_active].response_cycle = cycle;
        transfers[read_active].finished = 1'b1;
        read_active = -1;
      end else begin
        fail("R response with no read outstanding");
      end
    end

    // Requests
    if (axi_awvalid && axi_awready === 1'b1) begin
      if (in_reset) begin
        fail("AW handshake while the top is in control reset");
      end
      transfers[write_active].address_cycle = cycle;
      address_taken = 1'b1;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      if (in_reset) begin
        fail("W handshake while the top is in control reset");
      end
      transfers[write_active].data_cycle = cycle;
      data_taken = 1'b1;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      if (in_reset) begin
        fail("AR handshake while the top is in control reset");
      end
      transfers[read_active].address_cycle = cycle;
      read_taken = 1'b1;
    end
  endfunction

  // Drive after a control edge
  function automatic void drive_channels();
    // Start the next write
    if (write_active < 0 && write_waiting.size() > 0 && transfers[write_waiting[0]].start <= cycle) begin
      write_active = write_waiting.pop_front();
      address_taken = 1'b0;
      data_taken = 1'b0;
      address_wait = transfers[write_active].address_delay;
      data_wait = transfers[write_active].data_delay;
    end

    // Write address and data
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    if (write_active >= 0) begin
      if (!address_taken && address_wait > 0) begin
        address_wait--;
      end else if (!address_taken) begin
        axi_awvalid = 1'b1;
        axi_awaddr = transfers[write_active].address;
      end
      if (!data_taken && data_wait > 0) begin
        data_wait--;
      end else if (!data_taken) begin
        axi_wvalid = 1'b1;
        axi_wdata = transfers[write_active].data;
        axi_wstrb = transfers[write_active].strobe;
      end
    end
    axi_bready = bready_hold == 0;
    if (bready_hold > 0) begin
      bready_hold--;
    end

    // Start the next read
    if (read_active < 0 && read_waiting.size() > 0 && transfers[read_waiting[0]].start <= cycle) begin
      read_active = read_waiting.pop_front();
      read_taken = 1'b0;
      read_wait = transfers[read_active].address_delay;
    end

    // Read address
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    if (read_active >= 0 && !read_taken) begin
      if (read_wait > 0) begin
        read_wait--;
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = transfers[read_active].address;
      end
    end
    axi_rready = rready_hold == 0;
    if (rready_hold > 0) begin
      rready_hold--;
    end
  endfunction

  function automatic void run_master();
    if (!control_pins[RESET_DEPTH] && control_pins[RESET_DEPTH + 1]) begin
      drop_unanswered();
    end
    if (ctrl_phase === 1'b1) begin
      if (phase_checked) begin
        sample_channels();
      end
      drive_due = 1'b1;
    end else if (drive_due) begin
      drive_channels();
      drive_due = 1'b0;
    end
  endfunction

  // Queue a write
  function automatic int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                    int start = 0, int address_delay = 0, int data_delay = 0);
    transfer_t transfer;
    transfer = '{default: '0};
    transfer.write = 1'b1;
    transfer.address = address;
    transfer.data = data;
    transfer.strobe = strobe;
    transfer.start = start;
    transfer.address_delay = address_delay;
    transfer.data_delay = data_delay;
    transfer.address_cycle = -1;
    transfer.data_cycle = -1;
    transfers.push_back(transfer);
    write_waiting.push_back(transfers.size() - 1);
    return transfers.size() - 1;
  endfunction

  // Queue a read
  function automatic int post_read(logic [11:0] address, int start = 0, int address_delay = 0);
    transfer_t transfer;
    transfer = '{default: '0};
    transfer.address = address;
    transfer.start = start;
    transfer.address_delay = address_delay;
    transfer.address_cycle = -1;
    transfers.push_back(transfer);
    read_waiting.push_back(transfers.size() - 1);
    return transfers.size() - 1;
  endfunction

  task automatic wait_transfer(int id);
    int limit;
    limit = cycle + 2000;
    while (!transfers[id].finished && cycle < limit) begin
      step();
    end
    if (!transfers[id].finished) begin
      fail($sformatf("AXI transfer to %h never answered", transfers[id].address));
      finish_run();
    end
  endtask

  // Write effect edge
  function automatic int write_effect(int id);
    int later;
    later = transfers[id].address_cycle > transfers[id].data_cycle ? transfers[id].address_cycle : transfers[id].data_cycle;
    return control_edge_after(later);
  endfunction

  // Read sample edge
  function automatic int read_sample(int id);
    return control_edge_after(transfers[id].address_cycle);
  endfunction

  function automatic void check_response(int id, logic [1:0] response, string what);
    if (transfers[id].response !== response) begin
      fail($sformatf("%s %h: response %0d, expected %0d", transfers[id].write ? "write" : "read",
        transfers[id].address, transfers[id].response, response));
    end
  endfunction

  task automatic perform_write(logic [11:0] address, logic [31:0] data, logic [1:0] response = OKAY,
                                logic [3:0] strobe = 4'hF);
    int id;
    id = post_write(address, data, strobe);
    wait_transfer(id);
    check_response(id, response, "");
  endtask

  task automatic perform_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = post_read(address);
    wait_transfer(id);
    check_response(id, OKAY, "");
    data = transfers[id].read_data;
  endtask

  // Read and compare a register
  task automatic perform_expect(logic [11:0] address, logic [31:0] value, string what, logic [1:0] response = OKAY,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    int id;
    id = post_read(address);
    wait_transfer(id);
    check_response(id, response, what);
    if ((transfers[id].read_data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, transfers[id].read_data, value, mask));
    end
  endtask

  //--------------------------------------------------------------------------
  // Slices

  typedef struct {
    bit           valid;
    bit           start;
    logic [5:0]   port;
    logic [255:0] data;
    int           at;
  } beat_t;

  typedef struct {
    int          due;
    int          origin;
    logic [47:0] result;
    logic [47:0] other;
    bit          either;
  } expectation_t;

  expectation_t expected [PORT_SLICES][$];
  beat_t beat_script [PORT_SLICES][$];
  bit traffic_on [PORT_SLICES] = '{default: '0};
  int traffic_from [PORT_SLICES] = '{default: '0};
  int traffic_gap [PORT_SLICES] = '{default: '0};
  bit second_due [PORT_SLICES] = '{default: '0};
  logic [255:0] second_half [PORT_SLICES];
  bit header_open [PORT_SLICES] = '{default: '0};
  logic [255:0] open_beat [PORT_SLICES];
  logic [5:0] open_port [PORT_SLICES];
  bit slice_ready [PORT_SLICES] = '{default: '0};
  bit switched [PORT_SLICES] = '{default: '0};
  bit results_checked = 1'b0;
  int max_latency = 0;
  int window_start = -1;
  int window_end = -1;
  int window_results = 0;

  // Write in flight
  bit pending_write = 1'b0;
  logic [2:0] pending_table;
  logic [7:0] pending_row;
  logic [127:0] pending_data;

  // Write landing at a planned edge
  bit timed_write = 1'b0;
  int timed_landing [PORT_SLICES];

  // Check a timed write against the lookup whose beat 1 is in this cycle
  function automatic bit write_seen(int s);
    case (pending_table)
      TABLE_MAP: return timed_landing[s] < cycle + 2;
      TABLE_TRUNK: return timed_landing[s] < cycle + 8;
      TABLE_FORWARD_STASH, TABLE_ZONE_STASH: return timed_landing[s] <= cycle + 4;
      default: return timed_landing[s] < cycle + 5;
    endcase
  endfunction

  function automatic int event_kind(logic [1:0] action);
    case (action)
      ACTION_FORWARD: return HIT;
      ACTION_ZONE_DENY: return DENY;
      ACTION_LOOKUP_MISS: return MISS;
      default: return PARSE;
    endcase
  endfunction

  // Check results
  function automatic void check_results();
    expectation_t expectation;
    logic [47:0] descriptor;

    if (!results_checked) begin
      return;
    end
    for (int s = 0; s < slices; s++) begin
      descriptor = res_desc[48 * s +: 48];
      while (expected[s].size() > 0 && expected[s][0].due < cycle) begin
        expectation = expected[s].pop_front();
        fail($sformatf("slice %0d: result due in cycle %0d missing", s, expectation.due));
      end
      if (res_valid[s] === 1'b1) begin
        if (expected[s].size() == 0 || expected[s][0].due != cycle) begin
          fail($sformatf("slice %0d: unexpected result %s", s, describe(descriptor)));
        end else begin
          expectation = expected[s].pop_front();
          if (expectation.either && expectation.other !== expectation.result && descriptor === expectation.other) begin
            switched[s] = 1'b1;
          end else if (descriptor !== expectation.result) begin
            fail($sformatf("slice %0d: result %s, expected %s", s, describe(descriptor), describe(expectation.result)));
          end else if (expectation.either && expectation.other !== expectation.result && switched[s]) begin
            fail($sformatf("slice %0d: result went back to the table contents before a write", s));
          end
          if (cycle - expectation.origin > max_latency) begin
            max_latency = cycle - expectation.origin;
          end
        end
        event_cycles[s][event_kind(descriptor[1:0])].push_back(cycle);
        if (cycle >= window_start && cycle < window_end) begin
          window_results++;
        end
      end else begin
        if (res_valid[s] !== 1'b0) begin
          fail($sformatf("slice %0d: res_valid unknown", s));
        end
        if (descriptor !== '0) begin
          fail($sformatf("slice %0d: res_desc %h without res_valid", s, descriptor));
        end
        if (expected[s].size() > 0 && expected[s][0].due == cycle) begin
          expectation = expected[s].pop_front();
          fail($sformatf("slice %0d: missing result, expected %s", s, describe(expectation.result)));
        end
      end
    end
  endfunction

  function automatic void expect_result(int s, logic [47:0] result, logic [47:0] other, bit either);
    expectation_t expectation;
    expectation.due = cycle + LATENCY;
    expectation.origin = cycle;
    expectation.result = result;
    expectation.other = other;
    expectation.either = either;
    expected[s].push_back(expectation);
  endfunction

  // Follow a taken beat
  function automatic void accept_beat(int s, beat_t beat);
    logic [511:0] frame;
    logic [47:0] result;
    logic [47:0] other;
    logic [127:0] saved;

    if (beat.start) begin
      if (header_open[s]) begin
        result = abandoned_result(open_beat[s], open_port[s]);
        expect_result(s, result, result, 1'b0);
      end
      header_open[s] = 1'b1;
      open_beat[s] = beat.data;
      open_port[s] = beat.port;
    end else if (header_open[s]) begin
      frame = {open_beat[s], beat.data};
      if (timed_write && write_seen(s)) begin
        saved = stored_row(pending_table, pending_row);
        store_row(pending_table, pending_row, pending_data);
        result = expected_result(frame, open_port[s], slice_ready[s]);
        store_row(pending_table, pending_row, saved);
      end else begin
        result = expected_result(frame, open_port[s], slice_ready[s]);
      end
      other = result;
      if (pending_write) begin
        saved = stored_row(pending_table, pending_row);
        store_row(pending_table, pending_row, pending_data);
        other = expected_result(frame, open_port[s], slice_ready[s]);
        store_row(pending_table, pending_row, saved);
      end
      expect_result(s, result, other, pending_write);
      header_open[s] = 1'b0;
    end else begin
      result = orphan_result(beat.port);
      expect_result(s, result, result, 1'b0);
    end
  endfunction

  // Pick a beat
  function automatic beat_t next_beat(int s);
    beat_t beat;
    logic [511:0] frame;
    beat = '{default: '0};
    if (beat_script[s].size() > 0 && beat_script[s][0].at <= cycle) begin
      if (beat_script[s][0].at < cycle) begin
        fail($sformatf("slice %0d: scripted beat for cycle %0d late", s, beat_script[s][0].at));
      end
      return beat_script[s].pop_front();
    end
    if (second_due[s]) begin
      second_due[s] = 1'b0;
      beat.valid = 1'b1;
      beat.port = 6'($urandom);
      beat.data = second_half[s];
      return beat;
    end
    if (traffic_on[s] && cycle >= traffic_from[s] && $urandom_range(0, 99) >= traffic_gap[s]) begin
      frame = random_frame();
      beat.valid = 1'b1;
      beat.start = 1'b1;
      beat.port = 6'($urandom);
      beat.data = frame[511:256];
      second_half[s] = frame[255:0];
      second_due[s] = 1'b1;
    end
    return beat;
  endfunction

  // Drive headers
  function automatic void run_slices();
    beat_t beat;
    bit in_reset;
    in_reset = core_in_reset();

    // The stash clears with the slices
    if (in_reset) begin
      for (int e = 0; e < 4; e++) begin
        forward_stash[e] = '0;
        zone_stash[e] = '0;
      end
    end

    for (int s = 0; s < PORT_SLICES; s++) begin
      beat = '{default: '0};
      if (s < slices) begin
        beat = next_beat(s);
      end
      hdr_valid[s] = beat.valid;
      hdr_start[s] = beat.valid ? beat.start : 1'($urandom);
      hdr_port[6 * s +: 6] = beat.valid ? beat.port : 6'($urandom);
      if (beat.valid) begin
        hdr_data[256 * s +: 256] = beat.data;
      end
      if (s < slices && in_reset) begin
        header_open[s] = 1'b0;
        slice_ready[s] = 1'b0;
        while (expected[s].size() > 0 && expected[s][$].due > cycle) begin
          void'(expected[s].pop_back());
        end
      end else if (s < slices && beat.valid) begin
        accept_beat(s, beat);
      end
    end

    // Check outputs after the first reset edge
    if (in_reset) begin
      results_checked = 1'b1;
    end
  endfunction

  // Run every cycle at the falling edge
  always @(negedge clk) begin
    apply_resets();
    check_control();
    check_results();
    run_master();
    run_slices();
    if (cycle > watchdog_cycles) begin
      fail("watchdog");
      finish_run();
    end
    -> cycle_done;
  end

  //--------------------------------------------------------------------------
  // Traffic

  function automatic void start_traffic(int gap, int first = 0);
    for (int s = 0; s < slices; s++) begin
      traffic_on[s] = 1'b1;
      traffic_gap[s] = gap;
      traffic_from[s] = first;
    end
  endfunction

  // Stop and drain traffic
  task automatic stop_traffic();
    bit busy;
    for (int s = 0; s < slices; s++) begin
      traffic_on[s] = 1'b0;
    end
    do begin
      busy = 1'b0;
      for (int s = 0; s < slices; s++) begin
        if (second_due[s] || beat_script[s].size() > 0 || expected[s].size() > 0) begin
          busy = 1'b1;
        end
      end
      if (busy) begin
        step();
      end
    end while (busy);
  endtask

  function automatic void script_beat(int s, int at, bit start, logic [5:0] port, logic [255:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.start = start;
    beat.port = port;
    beat.data = data;
    beat.at = at;
    beat_script[s].push_back(beat);
  endfunction

  // Find the latest control edge
  function automatic int last_control_edge();
    int edge_cycle;
    edge_cycle = cycle;
    while (edge_cycle > 0 && !phase_log[edge_cycle]) begin
      edge_cycle--;
    end
    return edge_cycle;
  endfunction

  //--------------------------------------------------------------------------
  // Commands

  logic [31:0] command_data [4];
  bit command_data_known = 1'b0;
  logic [31:0] info_value;

  function automatic logic [31:0] command_word(logic [1:0] op, logic [2:0] table_code, logic [7:0] row, int slice);
    return {12'h0, 4'(slice), row, 1'b0, table_code, 2'b00, op};
  endfunction

  // Write changed data words
  task automatic perform_set_data(logic [127:0] data);
    for (int w = 0; w < 4; w++) begin
      if (!command_data_known || command_data[w] !== data[32 * w +: 32]) begin
        perform_write(CMD_DATA + 12'(4 * w), data[32 * w +: 32]);
        command_data[w] = data[32 * w +: 32];
      end
    end
    command_data_known = 1'b1;
  endtask

  // Poll STATUS.busy
  task automatic perform_wait_idle();
    logic [31:0] status;
    int limit;
    limit = cycle + 3000;
    do begin
      perform_read(STATUS, status);
    end while (status[0] && cycle < limit);
    if (status[0]) begin
      fail("STATUS.busy never fell");
    end
  endtask

  // Run a command
  task automatic perform_command(logic [1:0] op, logic [2:0] table_code, logic [7:0] row, int slice, logic [127:0] data);
    int resets;
    if (op == OP_WRITE) begin
      perform_set_data(data);
    end
    resets = core_resets;
    perform_write(CMD, command_word(op, table_code, row, slice));
    perform_wait_idle();
    if (core_resets == resets) begin
      case (op)
        OP_WRITE: store_row(table_code, row, data);
        OP_CLEAR: clear_row(row);
        default: ;
      endcase
    end
  endtask

  row_write_t written_rows [$];

  // Write the queued rows
  task automatic perform_write_rows();
    row_write_t entry;
    while (dirty_rows.size() > 0) begin
      entry = dirty_rows.pop_front();
      perform_command(OP_WRITE, entry.table_code, entry.row, 0, entry.data);
      written_rows.push_back(entry);
    end
  endtask

  // Clear every table
  task automatic perform_clear_all();
    int id;
    int resets;
    bit ready;
    bit restart [PORT_SLICES];

    ready = 1'b0;
    for (int s = 0; s < slices; s++) begin
      ready = ready || slice_ready[s];
      restart[s] = traffic_on[s];
    end
    if (ready) begin
      stop_traffic();
    end

    // Stop lookups before readiness changes
    resets = core_resets;
    id = post_write(CMD, command_word(OP_CLEAR_ALL, 3'd0, 8'd0, 0));
    wait_transfer(id);
    check_response(id, OKAY, "CLEAR_ALL");
    while (cycle < write_effect(id) + 400) begin
      step();
    end
    stop_traffic();
    perform_wait_idle();
    if (core_resets == resets) begin
      clear_tables();
      for (int s = 0; s < slices; s++) begin
        slice_ready[s] = 1'b1;
      end
    end
    for (int s = 0; s < slices; s++) begin
      traffic_on[s] = restart[s];
    end
  endtask

  // Read a row back
  task automatic perform_read_row(int slice, logic [2:0] table_code, logic [7:0] row, output logic [127:0] data);
    logic [31:0] word;
    perform_write(CMD, command_word(OP_READ, table_code, row, slice));
    perform_wait_idle();
    perform_expect(STATUS, STATUS_READBACK, "STATUS.rbk_valid after READ", OKAY, STATUS_READBACK);
    for (int w = 0; w < 4; w++) begin
      perform_read(RBK_DATA + 12'(4 * w), word);
      data[32 * w +: 32] = word;
    end
  endtask

  task automatic perform_check_row(int slice, logic [2:0] table_code, logic [7:0] row, string what);
    logic [127:0] data;
    perform_read_row(slice, table_code, row, data);
    if (data !== stored_row(table_code, row)) begin
      fail($sformatf("%s: slice %0d table %0d row %0d reads %h, expected %h", what, slice, table_code, row, data,
        stored_row(table_code, row)));
    end
  endtask

  //--------------------------------------------------------------------------
  // Counters

  function automatic logic [11:0] counter_address(int s, int k);
    return COUNT + 12'(16 * s + 4 * k);
  endfunction

  // Count seen by a read
  function automatic int expected_count(int s, int k, int sample);
    int total;
    total = 0;
    foreach (event_cycles[s][k][i]) begin
      if (event_cycles[s][k][i] >= count_base[s][k] && event_cycles[s][k][i] <= sample - COUNTER_DELAY) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic void check_count(int id, int s, int k, string what);
    int count;
    count = expected_count(s, k, read_sample(id));
    check_response(id, OKAY, what);
    if (transfers[id].read_data !== 32'(count)) begin
      fail($sformatf("%s: COUNT[%0d][%0d] reads %0d, expected %0d", what, s, k, transfers[id].read_data, count));
    end
  endfunction

  // Check every counter
  task automatic perform_check_counters(string what);
    int ids [$];
    for (int s = 0; s < slices; s++) begin
      for (int k = 0; k < 4; k++) begin
        ids.push_back(post_read(counter_address(s, k)));
      end
    end
    wait_transfer(ids[$]);
    for (int s = 0; s < slices; s++) begin
      for (int k = 0; k < 4; k++) begin
        check_count(ids[4 * s + k], s, k, what);
      end
    end
  endtask

  // Clear a counter
  task automatic clear_counter(int s, int k, output int effect);
    int id;
    id = post_write(counter_address(s, k), $urandom);
    wait_transfer(id);
    check_response(id, OKAY, "counter clear");
    effect = write_effect(id);
    count_base[s][k] = effect - 4;
  endtask


  //--------------------------------------------------------------------------
  // Operations

  // Run register and table operations in one worker process. The simulator copies a task
  // into every caller, so each operation is built once here and tests call small requests.
  typedef enum int {
    WRITE_REGISTER,
    READ_REGISTER,
    EXPECT_REGISTER,
    SET_DATA,
    WAIT_IDLE,
    RUN_COMMAND,
    WRITE_ROWS,
    CLEAR_ALL,
    LOAD_TABLES,
    SCENARIO,
    READ_ROW,
    CHECK_ROW,
    CHECK_COUNTERS
  } operation_t;

  operation_t operation;
  int operations_requested = 0;
  int operations_done = 0;
  logic [11:0] operation_address;
  logic [31:0] operation_value;
  logic [31:0] operation_mask;
  logic [3:0] operation_strobe;
  logic [1:0] operation_response;
  logic [1:0] operation_op;
  logic [2:0] operation_table;
  logic [7:0] operation_row;
  int operation_slice;
  logic [127:0] operation_data;
  string operation_text;

  task automatic request(operation_t kind);
    operation = kind;
    operations_requested++;
    wait (operations_done == operations_requested);
  endtask

  initial begin
    bit restart [PORT_SLICES];
    forever begin
      wait (operations_done != operations_requested);
      case (operation)
        WRITE_REGISTER: perform_write(operation_address, operation_value, operation_response, operation_strobe);
        READ_REGISTER: perform_read(operation_address, operation_value);
        EXPECT_REGISTER: perform_expect(operation_address, operation_value, operation_text, operation_response,
                                        operation_mask);
        SET_DATA: perform_set_data(operation_data);
        WAIT_IDLE: perform_wait_idle();
        RUN_COMMAND: perform_command(operation_op, operation_table, operation_row, operation_slice, operation_data);
        WRITE_ROWS: perform_write_rows();
        CLEAR_ALL: perform_clear_all();
        LOAD_TABLES, SCENARIO: begin
          for (int s = 0; s < slices; s++) begin
            restart[s] = traffic_on[s];
          end
          if (operation == LOAD_TABLES) begin
            stop_traffic();
            perform_clear_all();
          end
          dirty_rows.delete();
          build_scenario();
          if (operation == LOAD_TABLES) begin
            perform_write_rows();
            for (int s = 0; s < slices; s++) begin
              traffic_on[s] = restart[s];
            end
          end
        end
        READ_ROW: perform_read_row(operation_slice, operation_table, operation_row, operation_data);
        CHECK_ROW: perform_check_row(operation_slice, operation_table, operation_row, operation_text);
        default: perform_check_counters(operation_text);
      endcase
      operations_done++;
    end
  end

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] response = OKAY,
                                logic [3:0] strobe = 4'hF);
    operation_address = address;
    operation_value = data;
    operation_response = response;
    operation_strobe = strobe;
    request(WRITE_REGISTER);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    operation_address = address;
    request(READ_REGISTER);
    data = operation_value;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what, logic [1:0] response = OKAY,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    operation_address = address;
    operation_value = value;
    operation_text = what;
    operation_response = response;
    operation_mask = mask;
    request(EXPECT_REGISTER);
  endtask

  task automatic set_command_data(logic [127:0] data);
    operation_data = data;
    request(SET_DATA);
  endtask

  task automatic wait_idle();
    request(WAIT_IDLE);
  endtask

  task automatic run_command(logic [1:0] op, logic [2:0] table_code, logic [7:0] row, int slice, logic [127:0] data);
    operation_op = op;
    operation_table = table_code;
    operation_row = row;
    operation_slice = slice;
    operation_data = data;
    request(RUN_COMMAND);
  endtask

  task automatic write_rows();
    request(WRITE_ROWS);
  endtask

  task automatic clear_all();
    request(CLEAR_ALL);
  endtask

  task automatic load_tables();
    request(LOAD_TABLES);
  endtask

  task automatic prepare_scenario();
    request(SCENARIO);
  endtask

  task automatic read_row(int slice, logic [2:0] table_code, logic [7:0] row, output logic [127:0] data);
    operation_slice = slice;
    operation_table = table_code;
    operation_row = row;
    request(READ_ROW);
    data = operation_data;
  endtask

  task automatic check_row(int slice, logic [2:0] table_code, logic [7:0] row, string what);
    operation_slice = slice;
    operation_table = table_code;
    operation_row = row;
    operation_text = what;
    request(CHECK_ROW);
  endtask

  task automatic check_counters(string what);
    operation_text = what;
    request(CHECK_COUNTERS);
  endtask

  //--------------------------------------------------------------------------
  // Power-on

  task automatic power_on();
    logic [31:0] info;
    note($sformatf("%s: power-on resets", test_name));
    while (cycle < core_reset_until + RESET_DEPTH + 2) begin
      step();
    end
    read_register(INFO, info);
    info_value = info;
    if (info[3:0] < 4'd1 || info[3:0] > 4'(PORT_SLICES)) begin
      fail($sformatf("INFO %h gives an unusable slice count", info));
      finish_run();
    end
    slices = int'(info[3:0]);
    last_slice = slices - 1;
    if (info !== {16'h0001, 8'd11, 4'd4, info[3:0]}) begin
      fail($sformatf("INFO reads %h", info));
    end
    note($sformatf("%s: %0d slices", test_name, slices));
  endtask

  //--------------------------------------------------------------------------
  // Workload

  task automatic test_workload();
    int window_cycles;
    int rate;

    note("workload: clear-all and table load");
    load_tables();

    // Run every slice at one header per two cycles
    note($sformatf("workload: %0d flows at full rate on every slice", flows.size()));
    window_cycles = 2000;
    start_traffic(0, cycle + 1);
    window_start = cycle + 4 * LATENCY;
    window_end = window_start + window_cycles;
    while (cycle < window_end) begin
      step(500);
      note($sformatf("workload: %0d results in the window", window_results));
    end
    stop_traffic();

    // Check the rate and the counters
    rate = window_results * 1000 / window_cycles;
    if (rate != 500 * slices) begin
      fail($sformatf("%0d results per thousand cycles, expected %0d", rate, 500 * slices));
    end
    step(COUNTER_DELAY + 2);
    check_counters("counters after the workload");
    $display("FIGURE headers_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE slices %0d", slices);
  endtask

  //--------------------------------------------------------------------------
  // AXI slave

  // Overlap CMD writes and STATUS reads
  // The second CMD write takes effect at the first command's done edge.
  task automatic check_busy(int shift);
    int commands [$];
    int reads [$];
    int accepted [$];
    int effect;
    int sample;
    bit busy;
    logic [7:0] row;

    row = 8'(41 + shift);
    for (int i = 0; i < 3; i++) begin
      commands.push_back(post_write(CMD, command_word(OP_WRITE, TABLE_TRUNK, row, 0)));
      reads.push_back(post_read(STATUS, 0, i == 0 ? shift : 0));
    end
    wait_transfer(commands[2]);
    wait_transfer(reads[2]);

    for (int i = 1; i < 3; i++) begin
      if (transfers[commands[i]].address_cycle != transfers[commands[i - 1]].address_cycle + 6) begin
        fail("back-to-back writes are not 6 cycles apart");
      end
    end

    // Check CMD refusals
    foreach (commands[i]) begin
      effect = write_effect(commands[i]);
      busy = 1'b0;
      foreach (accepted[j]) begin
        busy = busy || (effect > accepted[j] && effect <= accepted[j] + COMMAND_CYCLES);
      end
      check_response(commands[i], busy ? SLVERR : OKAY, "CMD");
      if (!busy) begin
        accepted.push_back(effect);
      end
    end

    // Check STATUS.busy
    foreach (reads[i]) begin
      sample = read_sample(reads[i]);
      busy = 1'b0;
      foreach (accepted[j]) begin
        busy = busy || (sample > accepted[j] && sample <= accepted[j] + COMMAND_CYCLES);
      end
      check_response(reads[i], OKAY, "STATUS");
      if (transfers[reads[i]].read_data[0] !== busy) begin
        fail($sformatf("STATUS.busy %0d sampled %0d cycles after a command start, expected %0d",
          transfers[reads[i]].read_data[0], sample - accepted[0], busy));
      end
    end
    wait_idle();
    store_row(TABLE_TRUNK, row, {command_data[3], command_data[2], command_data[1], command_data[0]});
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [127:0] data;
    logic [3:0] strobes [$];
    logic [11:0] unmapped [$];
    logic [11:0] quiet [$];
    int writes [$];
    int reads [$];
    int id;
    int read_id;

    note("axi: values after power-on");
    expect_register(STATUS, STATUS_RELOAD, "STATUS after power-on");
    expect_register(IRQ_STATUS, IRQ_RELOAD, "IRQ_STATUS after power-on");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after power-on");
    expect_register(CMD, 32'h0, "CMD after power-on");

    note("axi: read-write registers");
    for (int w = 0; w < 4; w++) begin
      command_data[w] = $urandom;
      write_register(CMD_DATA + 12'(4 * w), command_data[w]);
    end
    command_data_known = 1'b1;
    for (int w = 0; w < 4; w++) begin
      expect_register(CMD_DATA + 12'(4 * w), command_data[w], "CMD_DATA");
    end
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h3, "IRQ_ENABLE keeps bits 1:0");
    write_register(IRQ_ENABLE, 32'h0);
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");

    note("axi: byte address bits");
    expect_register(INFO + 12'h3, info_value, "INFO read at byte 3");
    command_data[1] = $urandom;
    write_register(CMD_DATA + 12'h6, command_data[1]);
    expect_register(CMD_DATA + 12'h4, command_data[1], "CMD_DATA1 written at byte 2");

    note("axi: partial strobes");
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hC, 4'hE};
    foreach (strobes[i]) begin
      write_register(CMD_DATA, $urandom, SLVERR, strobes[i]);
    end
    expect_register(CMD_DATA, command_data[0], "CMD_DATA0 after partial writes");
    write_register(IRQ_STATUS, 32'h3, SLVERR, 4'h1);
    expect_register(IRQ_STATUS, IRQ_RELOAD, "IRQ_STATUS after a partial clear");
    write_register(IRQ_ENABLE, 32'h3, SLVERR, 4'hE);
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a partial write");
    write_register(CMD, command_word(OP_CLEAR_ALL, 3'd0, 8'd0, 0), SLVERR, 4'h7);
    expect_register(STATUS, STATUS_RELOAD, "STATUS after a partial CMD write");
    expect_register(CMD, 32'h0, "CMD after a partial write");

    note("axi: read-only registers and unmapped addresses");
    write_register(INFO, $urandom);
    expect_register(INFO, info_value, "INFO after a write");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, STATUS_RELOAD, "STATUS after a write");
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};
    for (int s = slices; s <= PORT_SLICES; s++) begin
      unmapped.push_back(counter_address(s, 0));
      unmapped.push_back(counter_address(s, 3));
    end
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped read", SLVERR);
      write_register(unmapped[i], $urandom, SLVERR);
    end
    for (int w = 0; w < 4; w++) begin
      expect_register(CMD_DATA + 12'(4 * w), command_data[w], "CMD_DATA after unmapped writes");
    end
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    expect_register(IRQ_STATUS, IRQ_RELOAD, "IRQ_STATUS after unmapped writes");
    expect_register(CMD, 32'h0, "CMD after unmapped writes");

    note("axi: counters");
    expect_register(counter_address(last_slice, 3), 32'h0, "COUNT before any header");
    write_register(counter_address(last_slice, 3), 32'hFFFF_FFFF);
    expect_register(counter_address(last_slice, 3), 32'h0, "COUNT after a clear");

    note("axi: commands and read-back");
    clear_all();
    expect_register(STATUS, 32'h0, "STATUS after clear-all");
    expect_register(CMD, command_word(OP_CLEAR_ALL, 3'd0, 8'd0, 0), "CMD after clear-all");
    data = random_row();
    run_command(OP_WRITE, TABLE_MAP, 8'h21, 0, data);
    expect_register(CMD, command_word(OP_WRITE, TABLE_MAP, 8'h21, 0), "CMD after WRITE");
    check_row(0, TABLE_MAP, 8'h21, "map row from slice 0");
    check_row(last_slice, TABLE_MAP, 8'h21, "map row from the last slice");
    expect_register(CMD, command_word(OP_READ, TABLE_MAP, 8'h21, last_slice), "CMD after READ");
    write_register(RBK_DATA, ~data[31:0]);
    expect_register(RBK_DATA, data[31:0], "RBK_DATA0 after a write");
    write_register(CMD, command_word(OP_READ, TABLE_MAP, 8'h21, 15), SLVERR);
    write_register(CMD, command_word(OP_READ, TABLE_MAP, 8'h21, slices), SLVERR);
    expect_register(CMD, command_word(OP_READ, TABLE_MAP, 8'h21, last_slice), "CMD after refused READs");
    expect_register(STATUS, STATUS_READBACK, "STATUS after refused READs");
    run_command(OP_WRITE, TABLE_TRUNK, 8'd40, 0, random_row());
    expect_register(STATUS, STATUS_READBACK, "STATUS.rbk_valid after a later WRITE");
    check_row(slices / 2, TABLE_TRUNK, 8'd40, "trunk row from a middle slice");

    note("axi: busy and CMD refused while busy");
    check_busy(0);
    check_busy(1);
    check_row(0, TABLE_TRUNK, 8'd41, "trunk row 41");
    check_row(last_slice, TABLE_TRUNK, 8'd42, "trunk row 42");

    note("axi: read and write of one register in one cycle");
    value = $urandom;
    id = post_write(CMD_DATA + 12'h8, value);
    read_id = post_read(CMD_DATA + 12'h8);
    wait_transfer(id);
    wait_transfer(read_id);
    if (transfers[read_id].address_cycle != transfers[id].address_cycle ||
        transfers[read_id].address_cycle != transfers[id].data_cycle) begin
      fail("read and write presented together were not taken in one cycle");
    end
    if (transfers[read_id].read_data !== command_data[2]) begin
      fail($sformatf("read in the cycle of a write returned %h, expected the earlier %h", transfers[read_id].read_data,
        command_data[2]));
    end
    command_data[2] = value;
    expect_register(CMD_DATA + 12'h8, value, "CMD_DATA2 after the write");
    id = post_write(IRQ_ENABLE, 32'h2);
    read_id = post_read(IRQ_ENABLE);
    wait_transfer(id);
    wait_transfer(read_id);
    if (transfers[read_id].read_data !== 32'h0) begin
      fail("IRQ_ENABLE read in the cycle of its write returned the new value");
    end
    write_register(IRQ_ENABLE, 32'h0);

    note("axi: back-to-back transfers");
    quiet = '{INFO, IRQ_ENABLE, CMD, STATUS, CMD_DATA + 12'h4};
    for (int w = 0; w < 4; w++) begin
      command_data[w] = $urandom;
      writes.push_back(post_write(CMD_DATA + 12'(4 * w), command_data[w]));
    end
    foreach (quiet[i]) begin
      reads.push_back(post_read(quiet[i]));
    end
    wait_transfer(writes[$]);
    wait_transfer(reads[$]);
    for (int i = 1; i < writes.size(); i++) begin
      if (transfers[writes[i]].address_cycle != transfers[writes[i - 1]].address_cycle + 6) begin
        fail("back-to-back writes are not 6 cycles apart");
      end
      check_response(writes[i], OKAY, "back-to-back write");
    end
    for (int i = 1; i < reads.size(); i++) begin
      if (transfers[reads[i]].address_cycle != transfers[reads[i - 1]].address_cycle + 6) begin
        fail("back-to-back reads are not 6 cycles apart");
      end
    end
    if (transfers[reads[0]].read_data !== info_value || transfers[reads[1]].read_data !== 32'h0) begin
      fail("back-to-back reads returned wrong values");
    end
    for (int w = 0; w < 4; w++) begin
      expect_register(CMD_DATA + 12'(4 * w), command_data[w], "CMD_DATA after back-to-back writes");
    end

    note("axi: address and data in different cycles");
    command_data[0] = $urandom;
    id = post_write(CMD_DATA, command_data[0], 4'hF, 0, 0, 2);
    wait_transfer(id);
    if (transfers[id].data_cycle <= transfers[id].address_cycle ||
        transfers[id].response_cycle != transfers[id].data_cycle + 4) begin
      fail("write with late data: B not one control cycle after the data");
    end
    command_data[1] = $urandom;
    id = post_write(CMD_DATA + 12'h4, command_data[1], 4'hF, 0, 2, 0);
    wait_transfer(id);
    if (transfers[id].address_cycle <= transfers[id].data_cycle ||
        transfers[id].response_cycle != transfers[id].address_cycle + 4) begin
      fail("write with late address: B not one control cycle after the address");
    end
    expect_register(CMD_DATA, command_data[0], "CMD_DATA0 written with late data");
    expect_register(CMD_DATA + 12'h4, command_data[1], "CMD_DATA1 written with late address");

    note("axi: responses held until ready");
    bready_hold = 5;
    command_data[3] = $urandom;
    write_register(CMD_DATA + 12'hC, command_data[3]);
    rready_hold = 5;
    expect_register(CMD_DATA + 12'hC, command_data[3], "CMD_DATA3 read with a stalled R channel");
  endtask

  //--------------------------------------------------------------------------
  // Broadcast

  // D_ID for a bucket
  function automatic logic [23:0] id_for_bucket(logic [6:0] fabric, logic [7:0] row, logic [7:0] polynomial);
    logic [23:0] candidate;
    do begin
      candidate = 24'($urandom);
    end while (crc(103'({fabric, candidate}), 31, polynomial) != row);
    return candidate;
  endfunction

  // S_ID for a zoning bucket
  function automatic logic [23:0] source_for_bucket(logic [6:0] fabric, logic [23:0] destination_id, logic [7:0] row,
                                                    logic [7:0] polynomial);
    logic [23:0] candidate;
    do begin
      candidate = 24'($urandom);
    end while (crc(104'({fabric, 48'h0, candidate, destination_id}), 103, polynomial) != row);
    return candidate;
  endfunction

  function automatic recipe_t fabric_recipe(logic [11:0] vf_id, logic [23:0] source_id, logic [23:0] destination_id);
    recipe_t recipe;
    recipe = plain_recipe(0, 12'h000, source_id, destination_id);
    recipe.vft = 1'b1;
    recipe.vf_id = vf_id;
    return recipe;
  endfunction

  // Write a row under lookups
  // Each slice may switch once from the old contents to the new.
  task automatic live_write(int flow, logic [2:0] table_code, logic [7:0] row, logic [127:0] data);
    int id;
    flow_pool = '{flow};
    for (int s = 0; s < slices; s++) begin
      switched[s] = 1'b0;
    end
    set_command_data(data);
    start_traffic(0, cycle + 1);
    step(20);
    pending_table = table_code;
    pending_row = row;
    pending_data = data;
    pending_write = 1'b1;
    step(LATENCY + 1);
    id = post_write(CMD, command_word(OP_WRITE, table_code, row, 0));
    wait_transfer(id);
    check_response(id, OKAY, "live WRITE");
    wait_idle();
    store_row(table_code, row, data);
    pending_write = 1'b0;
    step(30);
    stop_traffic();
  endtask

  // Look up keys one field away from the stash entries
  task automatic check_stash_keys();
    logic [6:0] fabric;
    logic [23:0] destination_id;
    int first;

    first = flows.size();
    for (int e = 0; e < 4; e++) begin
      fabric = 7'(40 + e);
      destination_id = 24'($urandom);
      place_forward(fabric, destination_id, 4 + e, 6'(10 + e), 1'b0, 6'd0, 1'b0, 3'd0);
      place_zone(fabric, 1'b0, {48'h0, 24'h0D0D0D, destination_id}, 1'b1, 2 + e);
      flows.push_back(fabric_recipe(12'(fabric), 24'h0D0D0D, destination_id));
      flows.push_back(fabric_recipe(12'(fabric), 24'h0D0D0D, destination_id ^ 24'h000001));
      flows.push_back(fabric_recipe(12'(fabric), 24'h0D0D0D, destination_id ^ 24'h000200));
      flows.push_back(fabric_recipe(12'(fabric), 24'h0D0D0D, destination_id ^ 24'h800000));
      flows.push_back(fabric_recipe(12'(fabric ^ 7'h04), 24'h0D0D0D, destination_id));
    end
    write_rows();

    // Look every key up on every slice
    flow_pool.delete();
    for (int f = first; f < flows.size(); f++) begin
      flow_pool.push_back(f);
    end
    start_traffic(0, cycle + 1);
    step(400);
    stop_traffic();
  endtask

  // Command timed against scripted lookups
  typedef struct {
    logic [1:0]   op;
    logic [2:0]   table_code;
    logic [7:0]   row;
    int           slice;
    logic [127:0] data;
    int           first_offset;
    int           flow [3];
  } timed_round_t;

  function automatic timed_round_t timed_round(logic [1:0] op, logic [2:0] table_code, logic [7:0] row, int slice,
                                               logic [127:0] data, int first_offset, int flow0, int flow1, int flow2);
    timed_round_t round;
    round.op = op;
    round.table_code = table_code;
    round.row = row;
    round.slice = slice;
    round.data = data;
    round.first_offset = first_offset;
    round.flow = '{flow0, flow1, flow2};
    return round;
  endfunction

  // Run a timed command
  // Lookup k has beat 1 in cycle edge + first_offset + 2k, where edge is the c+1 edge of the slice. A lookup
  // reading the table's SRAM at that edge defers the command to c+2, which also delays a READ reply by two cycles.
  task automatic run_timed_round(timed_round_t round);
    logic [511:0] frame;
    logic [127:0] data;
    logic [31:0] word;
    int read_edge;
    int effect;
    int id;
    int group;
    int landing;
    int done_edge;
    bit deferred;

    case (round.table_code)
      TABLE_MAP: read_edge = 2;
      TABLE_TRUNK: read_edge = 8;
      TABLE_FORWARD_STASH, TABLE_ZONE_STASH: read_edge = 0;
      default: read_edge = 5;
    endcase
    write_register(IRQ_STATUS, IRQ_DONE);
    if (round.op == OP_WRITE) begin
      set_command_data(round.data);
    end

    // Plan the command edge and script the lookups
    effect = last_control_edge();
    while (effect < cycle + 24) begin
      effect += 2;
    end
    done_edge = effect + COMMAND_CYCLES;
    for (int s = 0; s < slices; s++) begin
      if (round.slice >= 0 && s != round.slice) begin
        continue;
      end
      group = (slices - 1 - s) / 2;
      landing = effect + 2 + group;
      deferred = 1'b0;
      for (int k = 0; k < 3; k++) begin
        deferred = deferred || (read_edge > 0 && round.first_offset + 2 * k + read_edge == 0);
      end
      timed_landing[s] = landing + int'(deferred);
      if (round.op == OP_READ) begin
        done_edge = effect + 6 + 2 * group + 2 * int'(deferred);
      end
      for (int k = 0; k < 3; k++) begin
        frame = build_frame(flows[round.flow[k]]);
        script_beat(s, landing + round.first_offset + 2 * k - 1, 1'b1, 6'($urandom), frame[511:256]);
        script_beat(s, landing + round.first_offset + 2 * k, 1'b0, 6'($urandom), frame[255:0]);
      end
    end
    pending_table = round.table_code;
    pending_row = round.row;
    pending_data = round.data;
    timed_write = round.op == OP_WRITE;

    // Issue the command at the planned edge
    id = post_write(CMD, command_word(round.op, round.table_code, round.row, round.slice < 0 ? 0 : round.slice), 4'hF,
                    effect - 3);
    wait_transfer(id);
    check_response(id, OKAY, "timed command");
    if (write_effect(id) != effect) begin
      fail($sformatf("timed command took effect in cycle %0d, planned %0d", write_effect(id), effect));
    end
    wait_idle();
    stop_traffic();
    if (round.op == OP_WRITE) begin
      store_row(round.table_code, round.row, round.data);
    end
    timed_write = 1'b0;

    // Check the done edge and the read-back
    expect_irq_edge(irq_rise, done_edge + 1, $sformatf("op %0d table %0d done", round.op, round.table_code));
    if (round.op == OP_READ) begin
      for (int w = 0; w < 4; w++) begin
        read_register(RBK_DATA + 12'(4 * w), word);
        data[32 * w +: 32] = word;
      end
      if (data !== stored_row(round.table_code, round.row)) begin
        fail($sformatf("timed READ of slice %0d table %0d row %0d gave %h, expected %h", round.slice,
          round.table_code, round.row, data, stored_row(round.table_code, round.row)));
      end
    end
  endtask

  // Land commands at lookup read edges
  task automatic check_timed_commands();
    timed_round_t rounds [$];
    logic [127:0] data;
    logic [127:0] restore;
    logic [23:0] trunk_a_id;
    logic [23:0] trunk_b_id;
    logic [23:0] zone_id;
    logic [23:0] stash_id;
    logic [7:0] bank_row;
    int trunk_a;
    int trunk_b;
    int zoned;
    int stashed;
    int mapped;

    // Load the entries
    write_register(IRQ_ENABLE, IRQ_DONE);
    trunk_a_id = 24'($urandom);
    trunk_b_id = 24'($urandom);
    zone_id = 24'($urandom);
    stash_id = 24'($urandom);
    place_trunk(6'd12, 4, {6'd4, 6'd3, 6'd2, 6'd1});
    place_trunk(6'd13, 4, {6'd8, 6'd7, 6'd6, 6'd5});
    place_forward(7'd50, trunk_a_id, 0, 6'd0, 1'b1, 6'd12, 1'b0, 3'd0);
    place_forward(7'd50, trunk_b_id, 3, 6'd0, 1'b1, 6'd13, 1'b0, 3'd0);
    place_forward(7'd51, zone_id, 0, 6'd33, 1'b0, 6'd0, 1'b0, 3'd0);
    place_forward(7'd52, stash_id, 5, 6'd34, 1'b0, 6'd0, 1'b0, 3'd0);
    place_zone(7'd51, 1'b0, {48'h0, 24'h0E0E0E, zone_id}, 1'b1, 2);
    place_map(12'h123, 7'd51, 1'b0);
    write_rows();
    trunk_a = flows.size();
    flows.push_back(fabric_recipe(12'd50, 24'h0A0A0A, trunk_a_id));
    trunk_b = flows.size();
    flows.push_back(fabric_recipe(12'd50, 24'h0B0B0B, trunk_b_id));
    zoned = flows.size();
    flows.push_back(fabric_recipe(12'd51, 24'h0E0E0E, zone_id));
    stashed = flows.size();
    flows.push_back(fabric_recipe(12'd52, 24'h0F0F0F, stash_id));
    mapped = flows.size();
    flows.push_back(plain_recipe(1, 12'h123, 24'h0E0E0E, zone_id));

    // Write trunk rows at the trunk read of a lookup
    data = random_row();
    data[27:0] = {2'b00, 6'd16, 6'd15, 6'd14, 6'd13, 2'd3};
    rounds.push_back(timed_round(OP_WRITE, TABLE_TRUNK, 8'd12, -1, data, -10, trunk_b, trunk_a, trunk_a));
    data[27:0] = {2'b00, 6'd12, 6'd11, 6'd10, 6'd9, 2'd3};
    rounds.push_back(timed_round(OP_WRITE, TABLE_TRUNK, 8'd14, -1, data, -10, trunk_b, trunk_a, trunk_a));

    // Read a trunk row from every slice
    for (int s = 0; s < slices; s++) begin
      rounds.push_back(timed_round(OP_READ, TABLE_TRUNK, 8'd14, s, '0, -10, trunk_b, trunk_a, trunk_a));
    end
    rounds.push_back(timed_round(OP_READ, TABLE_TRUNK, 8'd14, last_slice, '0, -9, trunk_b, trunk_a, trunk_a));

    // Write the stashes around their compare edge
    restore = stored_row(TABLE_ZONE_STASH, 8'd0);
    data = restore;
    data[105] = 1'b0;
    rounds.push_back(timed_round(OP_WRITE, TABLE_ZONE_STASH, 8'd0, -1, data, -7, zoned, zoned, zoned));
    rounds.push_back(timed_round(OP_WRITE, TABLE_ZONE_STASH, 8'd0, -1, restore, -6, zoned, zoned, zoned));
    restore = stored_row(TABLE_FORWARD_STASH, 8'd1);
    data = restore;
    data[37:32] = 6'd35;
    rounds.push_back(timed_round(OP_WRITE, TABLE_FORWARD_STASH, 8'd1, -1, data, -7, stashed, stashed, stashed));
    rounds.push_back(timed_round(OP_WRITE, TABLE_FORWARD_STASH, 8'd1, -1, restore, -6, stashed, stashed, stashed));

    // Write a bank row and a map row at and beside their reads
    bank_row = crc(103'({7'd51, zone_id}), 31, FWD0_POLY);
    restore = forward_rows[0][bank_row];
    data = restore;
    data[37:32] = 6'd36;
    rounds.push_back(timed_round(OP_WRITE, TABLE_FORWARD0, bank_row, -1, data, -7, zoned, zoned, zoned));
    rounds.push_back(timed_round(OP_WRITE, TABLE_FORWARD0, bank_row, -1, restore, -6, zoned, zoned, zoned));
    restore = map_rows[8'h12];
    data = restore;
    data[8 * 3 +: 8] = {1'b0, 7'd52};
    rounds.push_back(timed_round(OP_WRITE, TABLE_MAP, 8'h12, -1, data, -4, mapped, mapped, mapped));
    rounds.push_back(timed_round(OP_WRITE, TABLE_MAP, 8'h12, -1, restore, -3, mapped, mapped, mapped));

    // Defer READs by a map or bank read
    rounds.push_back(timed_round(OP_READ, TABLE_MAP, 8'h12, 0, '0, -4, mapped, mapped, mapped));
    rounds.push_back(timed_round(OP_READ, TABLE_FORWARD0, bank_row, last_slice, '0, -7, zoned, zoned, zoned));
    rounds.push_back(timed_round(OP_READ, TABLE_ZONE_STASH, 8'd0, 0, '0, -7, zoned, zoned, zoned));

    foreach (rounds[i]) begin
      run_timed_round(rounds[i]);
    end

    // Check the trunk rows in every slice
    for (int s = 0; s < slices; s++) begin
      check_row(s, TABLE_TRUNK, 8'd12, "trunk row read by lookups");
      check_row(s, TABLE_TRUNK, 8'd14, "trunk row written during lookups");
    end
  endtask

  task automatic test_broadcast();
    logic [127:0] data;
    logic [23:0] bank0_id;
    logic [23:0] bank1_id;
    logic [23:0] trunk_id;
    logic [23:0] bank0_source;
    logic [23:0] bank1_source;
    logic [7:0] row;
    recipe_t recipe;
    int id;
    int follow;
    int effect;

    note("broadcast: lookups before the first clear-all");
    prepare_scenario();
    dirty_rows.delete();
    start_traffic(0, cycle + 1);
    step(40);
    run_command(OP_WRITE, TABLE_MAP, 8'h00, 0, map_rows[0]);
    step(40);

    note("broadcast: clear-all with lookups running");
    clear_all();
    step(60);
    stop_traffic();

    note("broadcast: table load through every table select");
    prepare_scenario();
    written_rows.delete();
    write_rows();
    start_traffic(0, cycle + 1);
    step(300);
    stop_traffic();

    note("broadcast: read-back from the first and the last slice");
    for (int t = 0; t < 8; t++) begin
      foreach (written_rows[i]) begin
        if (written_rows[i].table_code == 3'(t)) begin
          check_row(0, 3'(t), written_rows[i].row, "row from slice 0");
          check_row(last_slice, 3'(t), written_rows[i].row, "row from the last slice");
          break;
        end
      end
    end

    note("broadcast: writes landing during lookups");
    data = map_rows[0];
    data[7:0] = {1'b0, 7'd9};
    live_write(0, TABLE_MAP, 8'h00, data);
    row = crc(103'({7'd1, 24'h0A0B0C}), 31, FWD0_POLY);
    data = forward_rows[0][row];
    data[64 + 37 -: 6] = 6'd61;
    live_write(1, TABLE_FORWARD0, row, data);
    data = stored_row(TABLE_TRUNK, 8'd3);
    data[7:2] = 6'd62;
    data[13:8] = 6'd63;
    data[19:14] = 6'd60;
    live_write(5, TABLE_TRUNK, 8'd3, data);
    data = stored_row(TABLE_FORWARD_STASH, 8'd0);
    data[37:32] = 6'd59;
    live_write(4, TABLE_FORWARD_STASH, 8'd0, data);
    data = stored_row(TABLE_ZONE_STASH, 8'd0);
    data[105] = 1'b0;
    live_write(3, TABLE_ZONE_STASH, 8'd0, data);

    note("broadcast: clear of one row in every table");
    row = 8'd2;
    bank0_id = id_for_bucket(7'd1, row, FWD0_POLY);
    bank1_id = id_for_bucket(7'd1, row, FWD1_POLY);
    trunk_id = id_for_bucket(7'd1, row + 8'd1, FWD0_POLY);
    bank0_source = source_for_bucket(7'd1, bank0_id, row, ZONE0_POLY);
    bank1_source = source_for_bucket(7'd1, bank1_id, row, ZONE1_POLY);
    place_map(12'h025, 7'd1, 1'b0);
    place_forward(7'd1, bank0_id, 0, 6'd21, 1'b0, 6'd0, 1'b0, 3'd0);
    place_forward(7'd1, bank1_id, 2, 6'd22, 1'b0, 6'd0, 1'b0, 3'd0);
    place_forward(7'd1, trunk_id, 1, 6'd0, 1'b1, 6'd2, 1'b0, 3'd0);
    place_forward(7'd1, 24'h5A5A5A, 6, 6'd26, 1'b0, 6'd0, 1'b0, 3'd0);
    place_trunk(6'd2, 2, {6'd0, 6'd0, 6'd25, 6'd24});
    place_zone(7'd1, 1'b0, {48'h0, bank0_source, bank0_id}, 1'b1, 0);
    place_zone(7'd1, 1'b0, {48'h0, bank1_source, bank1_id}, 1'b1, 1);
    place_zone(7'd1, 1'b0, {48'h0, 24'h0C0C0C, trunk_id}, 1'b1, 4);
    write_rows();
    flows.push_back(plain_recipe(1, 12'h025, bank0_source, bank0_id));
    flows.push_back(fabric_recipe(12'd1, bank1_source, bank1_id));
    flows.push_back(fabric_recipe(12'd1, 24'h0C0C0C, trunk_id));
    flows.push_back(fabric_recipe(12'd1, 24'h0C0C0C, 24'h5A5A5A));
    flow_pool = '{flows.size() - 4, flows.size() - 3, flows.size() - 2, flows.size() - 1};
    start_traffic(0, cycle + 1);
    step(100);
    stop_traffic();
    run_command(OP_CLEAR, TABLE_ZONE1, row, 0, '0);
    start_traffic(0, cycle + 1);
    step(100);
    stop_traffic();
    for (int t = 0; t < 8; t++) begin
      check_row(t % 2 == 0 ? 0 : last_slice, 3'(t), row, "cleared row");
    end

    note("broadcast: write right after a clear-all");
    data = '0;
    data[8 * 5 +: 8] = {1'b0, 7'd5};
    set_command_data(data);
    id = post_write(CMD, command_word(OP_CLEAR_ALL, 3'd0, 8'd0, 0));
    wait_transfer(id);
    check_response(id, OKAY, "CLEAR_ALL");
    effect = write_effect(id);
    follow = post_write(CMD, command_word(OP_WRITE, TABLE_MAP, 8'hFF, 0), 4'hF, effect + CLEAR_ALL_CYCLES - 1);
    wait_transfer(follow);
    check_response(follow, OKAY, "WRITE right after the clear-all end");
    if (write_effect(follow) != effect + CLEAR_ALL_CYCLES + 2) begin
      fail($sformatf("WRITE took effect %0d cycles after the clear-all start, not %0d", write_effect(follow) - effect,
        CLEAR_ALL_CYCLES + 2));
    end
    wait_idle();
    clear_tables();
    store_row(TABLE_MAP, 8'hFF, data);
    check_row(0, TABLE_MAP, 8'hFF, "row written after the clear-all");
    check_row(last_slice, TABLE_MAP, 8'hFF, "row written after the clear-all");
    check_row(0, TABLE_FORWARD0, crc(103'({7'd5, 24'h010203}), 31, FWD0_POLY), "row after the clear-all");
    check_row(last_slice, TABLE_ZONE_STASH, 8'd0, "stash after the clear-all");
    flows.push_back(plain_recipe(1, 12'hFF5, 24'h0101AA, 24'h010203));
    flow_pool = '{flows.size() - 1};
    start_traffic(0, cycle + 1);
    step(60);
    stop_traffic();

    note("broadcast: stash entries against keys one field away");
    check_stash_keys();

    note("broadcast: commands landing at lookup read edges");
    check_timed_commands();
    expect_register(STATUS, STATUS_READBACK, "STATUS at the end");
  endtask

  //--------------------------------------------------------------------------
  // Counters

  // Clear a counting counter
  // One slice counts every two cycles, in or out of step with the clear edge.
  task automatic clear_during_increment(int s, int flow, bit aligned);
    logic [47:0] result;
    int kind;
    int edge_cycle;
    int first;
    int effect;
    int id;
    bit coincide;

    flow_pool = '{flow};
    result = expected_result(build_frame(flows[flow]), 6'd0, 1'b1);
    kind = event_kind(result[1:0]);
    edge_cycle = last_control_edge();
    first = cycle + 10;
    if ((((first + 1 + LATENCY - edge_cycle) % 2) == 0) != aligned) begin
      first++;
    end
    traffic_on[s] = 1'b1;
    traffic_gap[s] = 0;
    traffic_from[s] = first;
    step(40);

    clear_counter(s, kind, effect);
    coincide = 1'b0;
    foreach (event_cycles[s][kind][i]) begin
      coincide = coincide || event_cycles[s][kind][i] == effect - 4;
    end
    if (coincide != aligned) begin
      fail("the counter clear did not meet the intended increment");
    end
    step(20);
    id = post_read(counter_address(s, kind));
    wait_transfer(id);
    check_count(id, s, kind, aligned ? "clear and increment in one cycle" : "clear between increments");
    stop_traffic();
  endtask

  task automatic test_counters();
    int effect;
    int id;
    int read_id;
    int s;
    int k;

    note("counters: zero after reset");
    load_tables();
    check_counters("counters after reset");

    note("counters: mixed traffic at a different rate on every slice");
    start_traffic(0, cycle + 1);
    for (int i = 0; i < slices; i++) begin
      traffic_gap[i] = 7 * i;
    end
    for (int i = 0; i < 16; i++) begin
      step($urandom_range(10, 40));
      s = $urandom_range(0, last_slice);
      k = $urandom_range(0, 3);
      id = post_read(counter_address(s, k));
      wait_transfer(id);
      check_count(id, s, k, "counter read while counting");
    end
    stop_traffic();
    step(COUNTER_DELAY + 2);
    check_counters("counters after traffic");

    note("counters: clear by a write");
    for (int i = 0; i < slices; i++) begin
      clear_counter(i, i % 4, effect);
    end
    write_register(counter_address(0, 1), 32'h0, SLVERR, 4'h3);
    write_register(counter_address(1, 3), 32'h0, SLVERR, 4'h0);
    check_counters("counters after clears");

    note("counters: clear in the cycle of an increment");
    clear_during_increment(0, 0, 1'b1);
    clear_during_increment(0, 0, 1'b0);
    clear_during_increment(last_slice, 12, 1'b1);
    clear_during_increment(last_slice, 12, 1'b0);

    note("counters: read and clear in one cycle");
    flow_pool.delete();
    foreach (flows[i]) begin
      flow_pool.push_back(i);
    end
    start_traffic(0, cycle + 1);
    step(40);
    s = slices / 2;
    k = HIT;
    id = post_write(counter_address(s, k), $urandom);
    read_id = post_read(counter_address(s, k));
    wait_transfer(id);
    wait_transfer(read_id);
    effect = write_effect(id);
    if (read_sample(read_id) != effect) begin
      fail("counter read and clear presented together did not meet at one edge");
    end
    check_count(read_id, s, k, "counter read in the cycle of its clear");
    count_base[s][k] = effect - 4;
    step(30);
    stop_traffic();
    step(COUNTER_DELAY + 2);
    check_counters("counters at the end");
  endtask

  //--------------------------------------------------------------------------
  // Counter carry

  // Send hits on one slice until its counter is due to reach a count, then drain
  task automatic send_hits(int s, int first, int count);
    traffic_on[s] = 1'b1;
    traffic_gap[s] = 0;
    traffic_from[s] = cycle + 1;
    while (event_cycles[s][HIT].size() - first + expected[s].size() + int'(second_due[s]) < count) begin
      step();
    end
    stop_traffic();
    step(COUNTER_DELAY + 2);
  endtask

  // Read the paused counter
  task automatic check_carry_count(int s, int first, int count);
    int id;
    if (event_cycles[s][HIT].size() - first != count) begin
      fail($sformatf("slice %0d gave %0d hits, not the %0d sent", s, event_cycles[s][HIT].size() - first, count));
    end
    id = post_read(counter_address(s, HIT));
    wait_transfer(id);
    check_count(id, s, HIT, "counter across the carry");
    note($sformatf("counter_carry: COUNT[%0d][%0d] reads %h", s, HIT, transfers[id].read_data));
  endtask

  // Take one hit counter across bit 16 at one hit every two cycles
  // The upper half steps on a flag that the lower half raises one increment early, and the flag
  // must wait through pauses of the gated counter clock. The counter is therefore read paused at
  // 0xFFFE and 0xFFFF as well as on both sides of 0xFE00 and 0x10000.
  task automatic test_counter_carry();
    logic [47:0] result;
    int counts [$];
    int first;
    int s;

    watchdog_cycles = CARRY_WATCHDOG_CYCLES;
    note("counter_carry: clear-all and table load");
    load_tables();

    // Keep the flows that hit
    flow_pool.delete();
    foreach (flows[f]) begin
      result = expected_result(build_frame(flows[f]), 6'd0, 1'b1);
      if (event_kind(result[1:0]) == HIT) begin
        flow_pool.push_back(f);
      end
    end
    note($sformatf("counter_carry: %0d flows that hit", flow_pool.size()));

    // Pause and read at each count
    s = slices / 2;
    first = event_cycles[s][HIT].size();
    counts = '{'hFDF0, 'hFE10, 'hFFFE, 'hFFFF, 'h10000, 'h10010};
    foreach (counts[i]) begin
      note($sformatf("counter_carry: slice %0d hits up to %h", s, counts[i]));
      send_hits(s, first, counts[i]);
      check_carry_count(s, first, counts[i]);
    end
    check_counters("counters after the carry");
  endtask

  //--------------------------------------------------------------------------
  // Interrupt

  task automatic expect_irq_edge(int observed, int wanted, string what);
    if (observed != wanted) begin
      fail($sformatf("%s: irq changed in cycle %0d, expected %0d", what, observed, wanted));
    end
  endtask

  task automatic test_irq();
    int id;
    int first;
    int second;
    int effect;
    int from;

    note("irq: reload after power-on");
    expect_register(IRQ_STATUS, IRQ_RELOAD, "IRQ_STATUS after power-on");
    if (irq !== 1'b0) begin
      fail("irq high with every source disabled");
    end

    note("irq: enable");
    write_register(IRQ_ENABLE, IRQ_DONE);
    step(4);
    if (irq !== 1'b0) begin
      fail("irq high with only the done source enabled");
    end
    id = post_write(IRQ_ENABLE, IRQ_RELOAD);
    wait_transfer(id);
    step(2);
    expect_irq_edge(irq_rise, write_effect(id) + 1, "reload enabled");

    note("irq: write one to clear");
    write_register(IRQ_STATUS, IRQ_DONE);
    expect_register(IRQ_STATUS, IRQ_RELOAD, "IRQ_STATUS after clearing a clear bit");
    write_register(IRQ_STATUS, IRQ_RELOAD, SLVERR, 4'h1);
    expect_register(IRQ_STATUS, IRQ_RELOAD, "IRQ_STATUS after a partial clear");
    id = post_write(IRQ_STATUS, 32'hFFFF_FFFE);
    wait_transfer(id);
    step(2);
    expect_irq_edge(irq_fall, write_effect(id) + 1, "reload cleared");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear");

    note("irq: command done");
    set_command_data(random_row());
    write_register(IRQ_ENABLE, IRQ_DONE);
    id = post_write(CMD, command_word(OP_WRITE, TABLE_TRUNK, 8'd50, 0));
    wait_transfer(id);
    effect = write_effect(id);
    while (cycle < effect + COMMAND_CYCLES + 3) begin
      step();
    end
    expect_irq_edge(irq_rise, effect + COMMAND_CYCLES + 1, "command done");
    expect_register(IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after a command");
    write_register(IRQ_STATUS, IRQ_DONE);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear");

    note("irq: done set in the cycle of its clear");
    first = post_write(CMD, command_word(OP_WRITE, TABLE_TRUNK, 8'd51, 0));
    second = post_write(IRQ_STATUS, IRQ_DONE);
    wait_transfer(second);
    if (write_effect(second) != write_effect(first) + COMMAND_CYCLES) begin
      fail("the IRQ_STATUS clear did not meet the command's done edge");
    end
    expect_register(IRQ_STATUS, IRQ_DONE, "done set in the cycle of its clear");
    if (irq !== 1'b1) begin
      fail("irq low with done set and enabled");
    end
    write_register(IRQ_STATUS, IRQ_DONE);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear");

    note("irq: done of a command cut by a core reset");
    id = post_write(CMD, command_word(OP_CLEAR_ALL, 3'd0, 8'd0, 0));
    wait_transfer(id);
    from = write_effect(id) + 100;
    while (cycle < from - 2) begin
      step();
    end
    schedule_core_reset(from, CORE_RESET_CYCLES);
    while (cycle < from + CORE_RESET_CYCLES + 2 * RESET_DEPTH) begin
      step();
    end
    expect_irq_edge(irq_rise, control_edge_after(from + RESET_DEPTH - 1) + 1, "cut command");
    expect_register(IRQ_STATUS, IRQ_DONE | IRQ_RELOAD, "IRQ_STATUS after a cut command");
    expect_register(STATUS, STATUS_RELOAD | STATUS_ERROR, "STATUS after a cut command");
    write_register(IRQ_STATUS, 32'h3);

    note("irq: reload after a core reset alone");
    write_register(IRQ_ENABLE, IRQ_RELOAD);
    from = cycle + 6;
    schedule_core_reset(from, CORE_RESET_CYCLES);
    while (cycle < from + CORE_RESET_CYCLES + 2 * RESET_DEPTH) begin
      step();
    end
    expect_irq_edge(irq_rise, control_edge_after(from + CORE_RESET_CYCLES + RESET_DEPTH - 1) + 1, "reload");
    expect_register(IRQ_STATUS, IRQ_RELOAD, "IRQ_STATUS after a core reset");

    note("irq: control reset clears the interrupt");
    write_register(IRQ_ENABLE, 32'h3);
    from = cycle + 6;
    schedule_control_reset(from, CONTROL_RESET_CYCLES);
    while (cycle < from + CONTROL_RESET_CYCLES + 2 * RESET_DEPTH) begin
      step();
    end
    expect_irq_edge(irq_fall, control_edge_after(from + RESET_DEPTH - 1) + 1, "control reset");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a control reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a control reset");
    expect_register(CMD, 32'h0, "CMD after a control reset");
    expect_register(STATUS, STATUS_RELOAD, "STATUS after a control reset");

    note("irq: core reset ending inside a control reset");
    from = cycle + 6;
    schedule_core_reset(from, CORE_RESET_CYCLES);
    schedule_control_reset(from + 3, 4);
    while (cycle < from + 7 + 2 * RESET_DEPTH) begin
      step();
    end
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset ending inside a control reset");

    note("irq: clear-all ends the reload");
    write_register(IRQ_ENABLE, IRQ_DONE);
    clear_all();
    expect_register(STATUS, 32'h0, "STATUS after clear-all");
    expect_register(IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after clear-all");
    if (irq !== 1'b1) begin
      fail("irq low after the clear-all finished");
    end
  endtask

  //--------------------------------------------------------------------------
  // Core reset

  // Start a core reset with a control edge ending release cycle n
  function automatic int core_reset_start(int earliest, int release_cycle);
    int from;
    from = earliest;
    if (((from + CORE_RESET_CYCLES + release_cycle - 1 - last_control_edge()) % 2) != 0) begin
      from++;
    end
    return from;
  endfunction

  // Send headers in cycles D and D+1
  function automatic void script_release_headers(int released);
    logic [511:0] frame;
    frame = build_frame(flows[0]);
    script_beat(0, released + RESET_DEPTH - 1, 1'b0, 6'h11, frame[255:0]);
    script_beat(0, released + RESET_DEPTH, 1'b1, 6'h12, frame[511:256]);
    script_beat(0, released + RESET_DEPTH + 1, 1'b0, 6'h13, frame[255:0]);
    frame = build_frame(flows[1]);
    script_beat(last_slice, released + RESET_DEPTH - 1, 1'b1, 6'h14, frame[511:256]);
    script_beat(last_slice, released + RESET_DEPTH, 1'b0, 6'h15, frame[255:0]);
  endfunction

  task automatic core_reset_during_writes();
    int writes [$];
    logic [31:0] values [$];
    int status_id;
    int from;
    int released;

    note("reset_core: core reset during traffic and AXI writes");
    write_register(IRQ_STATUS, 32'h3);
    write_register(IRQ_ENABLE, IRQ_RELOAD);
    for (int i = 0; i < 6; i++) begin
      values.push_back($urandom);
      writes.push_back(post_write(CMD_DATA + 12'h4, values[i]));
    end
    while (transfers[writes[0]].address_cycle < 0) begin
      step();
    end

    // Reset with a control edge ending release cycle 4
    from = core_reset_start(cycle + 2, RESET_DEPTH);
    schedule_core_reset(from, CORE_RESET_CYCLES);
    released = from + CORE_RESET_CYCLES;
    script_release_headers(released);
    status_id = post_read(STATUS, released);
    wait_transfer(writes[$]);
    wait_transfer(status_id);

    // Check every write
    foreach (writes[i]) begin
      check_response(writes[i], OKAY, "write during a core reset");
      if (i > 0 && transfers[writes[i]].address_cycle != transfers[writes[i - 1]].address_cycle + 6) begin
        fail("writes during a core reset not 6 cycles apart");
      end
    end
    command_data[1] = values[$];
    expect_register(CMD_DATA + 12'h4, values[$], "CMD_DATA1 after writes during a core reset");
    if (read_sample(status_id) != released + RESET_DEPTH - 1) begin
      fail("STATUS read did not sample in release cycle 4");
    end
    if (transfers[status_id].read_data !== (STATUS_BUSY | STATUS_RELOAD)) begin
      fail($sformatf("STATUS in release cycle 4 reads %h", transfers[status_id].read_data));
    end

    // Check the reload interrupt
    while (cycle < released + 2 * RESET_DEPTH) begin
      step();
    end
    expect_irq_edge(irq_rise, control_edge_after(released + RESET_DEPTH - 1) + 1, "reload after a core reset");
    expect_register(IRQ_STATUS, IRQ_RELOAD, "IRQ_STATUS after a core reset");
    expect_register(STATUS, STATUS_RELOAD, "STATUS after a core reset");
    write_register(IRQ_STATUS, 32'h3);
    step(20);
    check_counters("counters after a core reset");
  endtask

  // Cut a command by a core reset
  task automatic core_reset_during_command(logic [1:0] op, int release_cycle);
    logic [31:0] word;
    logic [31:0] status;
    int id;
    int probe;
    int status_id;
    int earliest;
    int from;
    int released;
    int probe_edge;
    bit accepted;

    case (op)
      OP_WRITE: note("reset_core: core reset during a WRITE");
      OP_READ: note("reset_core: core reset during a READ");
      default: note("reset_core: core reset during a CLEAR_ALL");
    endcase
    write_register(IRQ_STATUS, 32'h3);
    write_register(IRQ_ENABLE, IRQ_DONE);
    set_command_data(random_row());
    case (op)
      OP_WRITE: word = command_word(OP_WRITE, TABLE_MAP, 8'h50, 0);
      OP_READ: word = command_word(OP_READ, TABLE_MAP, 8'h06, 0);
      default: word = command_word(OP_CLEAR_ALL, 3'd0, 8'd0, 0);
    endcase
    id = post_write(CMD, word);
    while (transfers[id].address_cycle < 0) begin
      step();
    end

    // Reset while the command runs
    case (op)
      OP_WRITE: earliest = transfers[id].address_cycle + 1;
      OP_READ: earliest = transfers[id].address_cycle + 6;
      default: earliest = transfers[id].address_cycle + 200;
    endcase
    while (cycle < earliest - 2) begin
      step();
    end
    from = core_reset_start(earliest, release_cycle);
    schedule_core_reset(from, CORE_RESET_CYCLES);
    released = from + CORE_RESET_CYCLES;
    script_release_headers(released);

    // Probe CMD and STATUS
    probe_edge = released + release_cycle - 1;
    probe = post_write(CMD, command_word(OP_WRITE, TABLE_TRUNK, 8'd60, 0), 4'hF, probe_edge - 3);
    status_id = post_read(STATUS, probe_edge - 3);
    wait_transfer(id);
    check_response(id, OKAY, "command cut by a core reset");
    wait_transfer(probe);
    wait_transfer(status_id);
    if (write_effect(probe) != probe_edge || read_sample(status_id) != probe_edge) begin
      fail($sformatf("probe did not reach release cycle %0d", release_cycle));
    end
    accepted = release_cycle > RESET_DEPTH;
    check_response(probe, accepted ? OKAY : SLVERR, $sformatf("CMD in release cycle %0d", release_cycle));
    status = STATUS_RELOAD | STATUS_ERROR | (accepted ? 32'h0 : STATUS_BUSY);
    if (transfers[status_id].read_data !== status) begin
      fail($sformatf("STATUS in release cycle %0d reads %h, expected %h", release_cycle, transfers[status_id].read_data,
        status));
    end

    // Check the done interrupt
    while (cycle < released + 2 * RESET_DEPTH) begin
      step();
    end
    expect_irq_edge(irq_rise, control_edge_after(from + RESET_DEPTH - 1) + 1, "done of a cut command");
    wait_idle();
    if (accepted) begin
      store_row(TABLE_TRUNK, 8'd60, {command_data[3], command_data[2], command_data[1], command_data[0]});
    end
    expect_register(STATUS, STATUS_RELOAD | (accepted ? 32'h0 : STATUS_ERROR), "STATUS after the cut");
    expect_register(IRQ_STATUS, IRQ_DONE | IRQ_RELOAD, "IRQ_STATUS after the cut");
    if (!accepted) begin
      for (int w = 0; w < 4; w++) begin
        expect_register(RBK_DATA + 12'(4 * w), 32'h0, "RBK_DATA after a cut command", SLVERR);
      end
    end
    if (op == OP_READ) begin
      check_row(0, TABLE_MAP, 8'h06, "READ after a cut READ");
      check_row(last_slice, TABLE_MAP, 8'h00, "READ after a cut READ");
    end
  endtask

  // Cut READs along the chain
  task automatic core_reset_along_chain();
    int id;
    int from;

    note("reset_core: core resets along the read-back chain");
    for (int delay = 1; delay <= 7; delay++) begin
      id = post_write(CMD, command_word(OP_READ, TABLE_MAP, 8'h06, 0));
      while (transfers[id].address_cycle < 0) begin
        step();
      end
      from = transfers[id].address_cycle + 2 + delay;
      schedule_core_reset(from, CORE_RESET_CYCLES);
      wait_transfer(id);
      check_response(id, OKAY, "READ");
      while (cycle < from + CORE_RESET_CYCLES + 2 * RESET_DEPTH) begin
        step();
      end
      wait_idle();
      expect_register(STATUS, STATUS_RELOAD | STATUS_ERROR, "STATUS after a cut READ");
      expect_register(RBK_DATA, 32'h0, "RBK_DATA after a cut READ", SLVERR);
      check_row(last_slice, TABLE_MAP, 8'h00, "READ of the last slice after a cut READ");
      check_row(0, TABLE_MAP, 8'h06, "READ of slice 0 after a cut READ");
    end
  endtask

  // Clear rows one at a time after a core reset
  // Only a CLEAR of the row the ready count waits for advances it, so a READ or WRITE of row 255 must not
  // finish the sequence.
  task automatic core_reset_row_clears();
    int from;

    note("reset_core: single-row clears after a core reset");
    from = cycle + 6;
    schedule_core_reset(from, CORE_RESET_CYCLES);
    while (cycle < from + CORE_RESET_CYCLES + 2 * RESET_DEPTH) begin
      step();
    end
    write_register(IRQ_STATUS, 32'h3);
    start_traffic(70, cycle + 1);

    // Clear rows 0 to 254, with rows out of order in between
    for (int row = 0; row < 255; row++) begin
      run_command(OP_CLEAR, TABLE_MAP, 8'(row), 0, '0);
      if (row == 90) begin
        run_command(OP_CLEAR, TABLE_MAP, 8'd40, 0, '0);
        run_command(OP_CLEAR, TABLE_MAP, 8'd200, 0, '0);
      end
    end
    note("reset_core: rows 0 to 254 cleared, lookups still NOT_READY");

    // Access row 255 by other commands
    run_command(OP_READ, TABLE_MAP, 8'd255, last_slice, '0);
    run_command(OP_WRITE, TABLE_MAP, 8'd255, 0, random_row());
    run_command(OP_WRITE, TABLE_TRUNK, 8'd255, 0, random_row());
    step(60);
    stop_traffic();

    // Finish the sequence with row 255
    note("reset_core: clear of row 255 makes the slices ready");
    run_command(OP_CLEAR, TABLE_ZONE1, 8'd255, 0, '0);
    expect_register(STATUS, STATUS_RELOAD | STATUS_READBACK, "STATUS after single-row clears");
    for (int s = 0; s < slices; s++) begin
      slice_ready[s] = 1'b1;
    end
    start_traffic(0, cycle + 1);
    step(100);
    stop_traffic();
  endtask

  task automatic test_reset_core();
    note("reset_core: tables and traffic");
    load_tables();
    write_register(IRQ_STATUS, 32'h3);
    for (int s = 1; s < last_slice; s++) begin
      traffic_on[s] = 1'b1;
      traffic_gap[s] = 0;
      traffic_from[s] = cycle + 1;
    end
    step(40);

    core_reset_during_writes();
    core_reset_during_command(OP_WRITE, RESET_DEPTH + 1);
    core_reset_during_command(OP_READ, RESET_DEPTH);
    core_reset_along_chain();
    core_reset_during_command(OP_CLEAR_ALL, RESET_DEPTH + 1);

    note("reset_core: NOT_READY until a clear-all ends");
    start_traffic(0, cycle + 1);
    clear_all();
    expect_register(STATUS, 32'h0, "STATUS after the clear-all");
    stop_traffic();
    prepare_scenario();
    write_rows();
    start_traffic(0, cycle + 1);
    step(200);
    stop_traffic();

    core_reset_row_clears();
    step(COUNTER_DELAY + 2);
    check_counters("counters at the end");
  endtask

  //--------------------------------------------------------------------------
  // Control reset

  // Check a read against earlier writes
  function automatic bit value_allowed(int read_id, int writes [$], logic [31:0] values [$], logic [31:0] start_value);
    logic [31:0] confirmed;
    logic [31:0] uncertain [$];
    int sample;
    sample = read_sample(read_id);
    confirmed = start_value;
    foreach (writes[i]) begin
      if (transfers[writes[i]].response == OKAY && write_effect(writes[i]) < sample) begin
        confirmed = values[i];
        uncertain.delete();
      end else if (transfers[writes[i]].response == DROPPED && transfers[writes[i]].address_cycle >= 0 &&
                   transfers[writes[i]].address_cycle < sample) begin
        uncertain.push_back(values[i]);
      end
    end
    if (transfers[read_id].read_data === confirmed) begin
      return 1'b1;
    end
    foreach (uncertain[i]) begin
      if (transfers[read_id].read_data === uncertain[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Cut a transfer stream
  task automatic control_reset_round(int round);
    int writes [$];
    int reads [$];
    logic [31:0] values [$];
    logic [31:0] start_value;
    int length;
    int top;
    int from;
    int first_edge;
    int first_taken;

    length = round == 5 ? CONTROL_RESET_CYCLES + 1 : CONTROL_RESET_CYCLES;
    write_register(IRQ_ENABLE, 32'h3);
    read_register(CMD_DATA, start_value);
    for (int i = 0; i < 8; i++) begin
      values.push_back({8'(round), 24'($urandom)});
      writes.push_back(post_write(CMD_DATA, values[i]));
      reads.push_back(post_read(CMD_DATA));
    end
    while (transfers[writes[0]].address_cycle < 0) begin
      step();
    end

    // Reset at the third write
    top = transfers[writes[0]].address_cycle + 12 + round - 2;
    from = top - RESET_DEPTH;
    schedule_control_reset(from, length);
    wait_transfer(writes[$]);
    wait_transfer(reads[$]);
    note($sformatf("reset_ctrl: round %0d, %0d-cycle reset, control cycle at its start %0d cycles long", round, length,
      phase_log[top - 1] ? 2 : 3));

    // Check the first handshake
    first_edge = control_edge_after(from + length + RESET_DEPTH - 1);
    first_taken = WATCHDOG_CYCLES;
    foreach (writes[i]) begin
      if (transfers[writes[i]].address_cycle >= top && transfers[writes[i]].address_cycle < first_taken) begin
        first_taken = transfers[writes[i]].address_cycle;
      end
    end
    foreach (reads[i]) begin
      if (transfers[reads[i]].address_cycle >= top && transfers[reads[i]].address_cycle < first_taken) begin
        first_taken = transfers[reads[i]].address_cycle;
      end
    end
    if (first_taken != first_edge) begin
      fail($sformatf("first handshake after a control reset in cycle %0d, expected %0d", first_taken, first_edge));
    end

    // Check responses and values
    foreach (writes[i]) begin
      if (transfers[writes[i]].response != OKAY && transfers[writes[i]].response != DROPPED) begin
        fail($sformatf("write %0d answered %0d", i, transfers[writes[i]].response));
      end
    end
    foreach (reads[i]) begin
      if (transfers[reads[i]].response == DROPPED) begin
        continue;
      end
      check_response(reads[i], OKAY, "read");
      if (!value_allowed(reads[i], writes, values, start_value)) begin
        fail($sformatf("read around a control reset returned %h, which no write left there",
          transfers[reads[i]].read_data));
      end
    end
    command_data[0] = values[$];
    expect_register(CMD_DATA, values[$], "CMD_DATA0 after the stream");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a control reset");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a control reset");
    expect_register(CMD, 32'h0, "CMD after a control reset");
    if (irq !== 1'b0) begin
      fail("irq high after a control reset");
    end
  endtask

  // Run a command through a control reset
  task automatic control_reset_during_command();
    logic [127:0] data;
    int id;
    int from;
    int effect;

    note("reset_ctrl: command running through a control reset");
    data = random_row();
    set_command_data(data);
    write_register(IRQ_STATUS, 32'h3);
    write_register(IRQ_ENABLE, IRQ_DONE);
    id = post_write(CMD, command_word(OP_WRITE, TABLE_TRUNK, 8'd44, 0));
    while (transfers[id].address_cycle < 0) begin
      step();
    end
    from = transfers[id].address_cycle + 1;
    schedule_control_reset(from, CONTROL_RESET_CYCLES);
    wait_transfer(id);
    check_response(id, OKAY, "CMD before a control reset");
    effect = write_effect(id);
    if (from + RESET_DEPTH <= effect || from + RESET_DEPTH >= effect + COMMAND_CYCLES) begin
      fail("control reset did not reach the top while the command ran");
    end
    while (cycle < effect + COMMAND_CYCLES + 4) begin
      step();
    end
    wait_idle();
    store_row(TABLE_TRUNK, 8'd44, data);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a command that a control reset crossed");
    expect_register(CMD, 32'h0, "CMD after a control reset");
    expect_register(STATUS, 32'h0, "STATUS after a command that a control reset crossed", OKAY, ~STATUS_READBACK);
    check_row(0, TABLE_TRUNK, 8'd44, "row written through a control reset");
    check_row(last_slice, TABLE_TRUNK, 8'd44, "row written through a control reset");
  endtask

  task automatic test_reset_ctrl();
    note("reset_ctrl: tables and traffic");
    load_tables();
    start_traffic(0, cycle + 1);
    for (int round = 0; round < 6; round++) begin
      control_reset_round(round);
    end
    control_reset_during_command();
    stop_traffic();
    step(COUNTER_DELAY + 2);
    check_counters("counters after control resets");
  endtask

  //--------------------------------------------------------------------------
  // Both resets

  // Pick a register to read
  function automatic logic [11:0] random_register();
    case ($urandom_range(0, 5))
      0: return INFO;
      1: return STATUS;
      2: return CMD_DATA + 12'(4 * $urandom_range(0, 3));
      3: return RBK_DATA + 12'(4 * $urandom_range(0, 3));
      4: return CMD;
      default: return counter_address($urandom_range(0, last_slice), $urandom_range(0, 3));
    endcase
  endfunction

  // Pick a harmless command
  function automatic logic [31:0] random_command();
    logic [2:0] table_code;
    logic [7:0] row;
    case ($urandom_range(0, 2))
      0: begin
        table_code = 3'($urandom_range(0, 5));
        do begin
          row = 8'($urandom);
          if (table_code == TABLE_TRUNK) begin
            row[7:6] = 2'b00;
          end
        end while (row_in_use[table_code][row]);
        return command_word(OP_WRITE, table_code, row, 0);
      end
      1: begin
        do begin
          row = 8'($urandom);
        end while (clear_touches_flows(row));
        return command_word(OP_CLEAR, 3'($urandom), row, 0);
      end
      default: return command_word(OP_READ, 3'($urandom), 8'($urandom), $urandom_range(0, last_slice));
    endcase
  endfunction

  // Drop waiting transfers
  function automatic void cancel_waiting();
    foreach (write_waiting[i]) begin
      transfers[write_waiting[i]].response = DROPPED;
      transfers[write_waiting[i]].finished = 1'b1;
    end
    foreach (read_waiting[i]) begin
      transfers[read_waiting[i]].response = DROPPED;
      transfers[read_waiting[i]].finished = 1'b1;
    end
    write_waiting.delete();
    read_waiting.delete();
  endfunction

  task automatic wait_master();
    while (write_active >= 0 || read_active >= 0 || write_waiting.size() > 0 || read_waiting.size() > 0) begin
      step();
    end
  endtask

  // Check a reload against a control reset
  function automatic bit reload_taken(int core_until, int control_from, int control_until);
    int taken;
    int earlier;
    taken = control_edge_after(core_until + RESET_DEPTH - 1);
    earlier = taken - 1;
    while (!phase_log[earlier]) begin
      earlier--;
    end
    return !(taken >= control_from + RESET_DEPTH && taken < control_until + RESET_DEPTH) &&
           !(earlier >= control_from + RESET_DEPTH && earlier < control_until + RESET_DEPTH);
  endfunction

  // Random start, then both resets
  task automatic random_start(int duration);
    int reset_at;
    int offset;
    reset_at = cycle + 20 + $urandom_range(0, duration - 40);
    offset = $urandom_range(0, 4) - 2;
    for (int i = 0; i < duration / 6; i++) begin
      if ($urandom_range(0, 2) == 0) begin
        void'(post_write(CMD, random_command()));
      end else begin
        void'(post_write(CMD_DATA + 12'(4 * $urandom_range(0, 3)), $urandom));
      end
      void'(post_read(random_register()));
    end
    note($sformatf("reset_both: resets at cycle %0d, control reset %0d cycles after the core reset", reset_at, offset));
    while (cycle < reset_at - 4) begin
      step();
    end
    schedule_core_reset(reset_at, CORE_RESET_CYCLES);
    schedule_control_reset(reset_at + offset, CONTROL_RESET_CYCLES);
    while (cycle < reset_at + CORE_RESET_CYCLES + RESET_DEPTH) begin
      step();
    end
    cancel_waiting();
    wait_master();
    command_data_known = 1'b0;
    wait_idle();
    expect_register(STATUS, STATUS_RELOAD, "STATUS after both resets", OKAY, STATUS_RELOAD | STATUS_BUSY);
    expect_register(IRQ_STATUS, reload_taken(core_reset_until, control_reset_from, control_reset_until) ? IRQ_RELOAD : 32'h0,
      "IRQ_STATUS after both resets", OKAY, IRQ_RELOAD);
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    step(COUNTER_DELAY);
    check_counters("counters after both resets");
  endtask

  // Cut a command by both resets
  task automatic both_resets_during_command(int offset);
    logic [31:0] word;
    logic [127:0] data;
    logic [31:0] command_value;
    bit read_op;
    int slot;
    int id;
    int from;
    int effect;

    read_op = ((offset + seed) & 1) != 0;
    data = random_row();
    if (!read_op) begin
      set_command_data(data);
    end
    word = command_word(read_op ? OP_READ : OP_WRITE, TABLE_MAP, 8'hA0, read_op ? last_slice : 0);
    slot = drive_slot_from(cycle + 12);
    id = post_write(CMD, word, 4'hF, slot);
    from = slot + 1 + offset - RESET_DEPTH;
    schedule_core_reset(from, CORE_RESET_CYCLES);
    schedule_control_reset(from, CONTROL_RESET_CYCLES);
    while (cycle < from + CORE_RESET_CYCLES + RESET_DEPTH + 2) begin
      step();
    end
    wait_transfer(id);

    // Check the CMD response
    command_value = 32'h0;
    if (transfers[id].response != DROPPED) begin
      effect = write_effect(id);
      if (effect >= from + RESET_DEPTH && effect < from + CORE_RESET_CYCLES + RESET_DEPTH) begin
        check_response(id, SLVERR, "CMD while the core is in reset");
      end else begin
        check_response(id, OKAY, "CMD");
        if (effect >= from + RESET_DEPTH) begin
          command_value = word;
        end
      end
    end
    wait_idle();
    command_data_known = 1'b0;
    expect_register(STATUS, STATUS_RELOAD, "STATUS after both resets", OKAY, STATUS_RELOAD | STATUS_BUSY);
    expect_register(IRQ_STATUS, reload_taken(core_reset_until, control_reset_from, control_reset_until) ? IRQ_RELOAD : 32'h0,
      "IRQ_STATUS after both resets", OKAY, IRQ_RELOAD);
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    expect_register(CMD, command_value, "CMD after both resets");

    // Write and read back a row
    data = random_row();
    run_command(OP_WRITE, TABLE_MAP, 8'hA0, 0, data);
    check_row(0, TABLE_MAP, 8'hA0, "row after both resets");
    check_row(last_slice, TABLE_MAP, 8'hA0, "row after both resets");
  endtask

  task automatic test_reset_both();
    int id;

    note($sformatf("reset_both: seed %0d, random start", seed));
    load_tables();
    start_traffic($urandom_range(0, 30), cycle + 1);
    for (int s = 0; s < slices; s++) begin
      traffic_gap[s] = $urandom_range(0, 30);
    end
    random_start(300 + $urandom_range(0, 400));

    note("reset_both: resets in each cycle of a command");
    for (int offset = -2; offset <= 10; offset++) begin
      both_resets_during_command(offset);
    end
    note("reset_both: lookups and interrupt after the resets");
    load_tables();
    start_traffic(0, cycle + 1);
    step(200);
    stop_traffic();
    step(COUNTER_DELAY + 2);
    check_counters("counters at the end");
    write_register(IRQ_STATUS, 32'h3);
    write_register(IRQ_ENABLE, IRQ_DONE);
    id = post_write(CMD, command_word(OP_WRITE, TABLE_TRUNK, 8'd61, 0));
    wait_transfer(id);
    check_response(id, OKAY, "CMD at the end");
    wait_idle();
    if (irq !== 1'b1) begin
      fail("irq low after a command finished");
    end
  endtask

  //--------------------------------------------------------------------------
  // Run

  int selected = -1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_on();
    case (test_name)
      "workload": selected = 0;
      "axi": selected = 1;
      "broadcast": selected = 2;
      "counters": selected = 3;
      "irq": selected = 4;
      "reset_core": selected = 5;
      "reset_ctrl": selected = 6;
      "reset_both": selected = 7;
      "counter_carry": selected = 8;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Start the test
  // Each test has its own process, so that each builds as a separate function.
  initial begin
    wait (selected == 0);
    test_workload();
    finish_run();
  end

  initial begin
    wait (selected == 1);
    test_axi();
    finish_run();
  end

  initial begin
    wait (selected == 2);
    test_broadcast();
    finish_run();
  end

  initial begin
    wait (selected == 3);
    test_counters();
    finish_run();
  end

  initial begin
    wait (selected == 4);
    test_irq();
    finish_run();
  end

  initial begin
    wait (selected == 5);
    test_reset_core();
    finish_run();
  end

  initial begin
    wait (selected == 6);
    test_reset_ctrl();
    finish_run();
  end

  initial begin
    wait (selected == 7);
    test_reset_both();
    finish_run();
  end

  initial begin
    wait (selected == 8);
    test_counter_carry();
    finish_run();
  end

endmodule
