// Forwarding engine definitions

package fwd_pkg;

  // Hash polynomials, x^8 term implied
  parameter logic [7:0] FWD0_POLY = 8'hDF;
  parameter logic [7:0] FWD1_POLY = 8'h4D;
  parameter logic [7:0] ZONE0_POLY = 8'h6F;
  parameter logic [7:0] ZONE1_POLY = 8'h7F;
  parameter logic [7:0] TRUNK_POLY = 8'h31;

  // Frame type values
  localparam logic [15:0] TPID_SERVICE = 16'h88A8;
  localparam logic [15:0] TPID_CUSTOMER = 16'h8100;
  localparam logic [15:0] ETHERTYPE_FCOE = 16'h8906;
  localparam logic [7:0] R_CTL_VFT = 8'h50;

  // Result actions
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

  // Table command operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // Table codes
  localparam logic [2:0] TABLE_MAP = 3'd0;
  localparam logic [2:0] TABLE_FORWARD0 = 3'd1;
  localparam logic [2:0] TABLE_FORWARD1 = 3'd2;
  localparam logic [2:0] TABLE_ZONE0 = 3'd3;
  localparam logic [2:0] TABLE_ZONE1 = 3'd4;
  localparam logic [2:0] TABLE_TRUNK = 3'd5;
  localparam logic [2:0] TABLE_FORWARD_STASH = 3'd6;
  localparam logic [2:0] TABLE_ZONE_STASH = 3'd7;

  // Forwarding result fields
  typedef struct packed {
    logic [2:0] egress_queue;
    logic       queue_override;
    logic [5:0] trunk_group;
    logic       trunked;
    logic [5:0] egress_port;
  } forward_payload_t;

  // Forwarding entry, bits 48 to 0 of a slot
  typedef struct packed {
    forward_payload_t payload;
    logic [23:0]      destination_id;
    logic [6:0]       fabric;
    logic             valid;
  } forward_entry_t;

  // Zoning entry, bits 105 to 0 of a row
  typedef struct packed {
    logic        permit;
    logic [95:0] key;
    logic [6:0]  fabric;
    logic        key_type;
    logic        valid;
  } zone_entry_t;

  // Trunk row, bits 25 to 0
  typedef struct packed {
    logic [3:0][5:0] member_port;
    logic [1:0]      count_minus_one;
  } trunk_row_t;

  // Table sizes
  localparam int STASH_ENTRIES = 4;
  localparam int FORWARD_ENTRY_BITS = $bits(forward_entry_t);
  localparam int ZONE_ENTRY_BITS = $bits(zone_entry_t);
  localparam int TRUNK_ROW_BITS = $bits(trunk_row_t);

  // Result descriptor
  typedef struct packed {
    logic       forward_hit;
    logic       zone_hit;
    logic [2:0] error;
    logic       queue_override;
    logic [5:0] trunk_group;
    logic [1:0] member_index;
    logic       trunked;
    logic       zone_multiple;
    logic       zone_bank1;
    logic       zone_stash;
    logic       forward_multiple;
    logic       forward_bank1;
    logic       forward_stash;
    logic       vft;
    logic [1:0] tag_count;
    logic [5:0] source_port;
    logic [6:0] fabric;
    logic [2:0] egress_queue;
    logic [5:0] egress_port;
    logic [1:0] action;
  } descriptor_t;

  // Multiply a remainder by x modulo the polynomial
  function automatic logic [7:0] times_x(input logic [7:0] remainder, input logic [7:0] polynomial);
    logic [7:0] product;

    product = {remainder[6:0], 1'b0};
    if (remainder[7]) begin
      product = product ^ polynomial;
    end
    return product;
  endfunction

  // Hash a message whose bit 0 has weight x^(offset+8)
  // The hash is linear, so each hash bit is one balanced XOR over a fixed set of message bits.
  function automatic logic [7:0] hash_bits(input logic [7:0] polynomial, input logic [103:0] message, input int width, input int offset);
    logic [7:0] column;
    logic [7:0][103:0] mask;
    logic [7:0] hash;

    // Start from x^8, which reduces to the polynomial itself
    column = polynomial;
    for (int i = 0; i < offset; i++) begin
      column = times_x(column, polynomial);
    end

    // Collect the column of each message bit
    mask = '0;
    for (int i = 0; i < width; i++) begin
      for (int b = 0; b < 8; b++) begin
        mask[b][i] = column[b];
      end
      column = times_x(column, polynomial);
    end

    // Fold the message into each hash bit
    for (int b = 0; b < 8; b++) begin
      hash[b] = ^(message & mask[b]);
    end

    return hash;
  endfunction

  // Locate byte n of a 256-bit beat
  function automatic int byte_msb(input int n);
    return 255 - 8 * n;
  endfunction

endpackage
