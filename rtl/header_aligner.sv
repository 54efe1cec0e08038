// Header aligner

module header_aligner
  import fwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hdr_valid,
  input  logic         hdr_start,
  input  logic [5:0]   hdr_port,
  input  logic [255:0] hdr_data,

  output logic         event_valid,
  output logic [2:0]   event_error,
  output logic [5:0]   event_port,
  output logic [1:0]   event_tag_count,
  output logic         event_vft,

  output logic [23:0]  destination_id,
  output logic [23:0]  source_id,
  output logic [15:0]  exchange_id,
  output logic [47:0]  destination_mac,
  output logic [47:0]  source_mac,
  output logic [11:0]  vlan_id,
  output logic [2:0]   vlan_priority,
  output logic [11:0]  vf_id
);

  logic reset;
  assign reset = !rst_n;

  // Classify the beat
  logic beat0;
  logic beat1;
  logic header_open;
  logic close;
  logic orphan;
  logic abandon;

  assign beat0 = hdr_valid && hdr_start;
  assign beat1 = hdr_valid && !hdr_start;
  assign close = beat1 && header_open;
  assign orphan = beat1 && !header_open;
  assign abandon = beat0 && header_open;

  // Track the open header
  always_ff @(posedge clk) begin
    if (reset) begin
      header_open <= 1'b0;
    end else if (hdr_valid) begin
      header_open <= hdr_start;
    end
  end

  // Compare the type fields of beat 0
  logic [15:0] type12;
  logic [15:0] type16;
  logic [15:0] type20;
  logic outer_service;
  logic outer_customer;
  logic second_service;
  logic second_customer;
  logic third_present;

  assign type12 = hdr_data[byte_msb(12) -: 16];
  assign type16 = hdr_data[byte_msb(16) -: 16];
  assign type20 = hdr_data[byte_msb(20) -: 16];
  assign outer_service = type12 == TPID_SERVICE;
  assign outer_customer = type12 == TPID_CUSTOMER;
  assign second_service = type16 == TPID_SERVICE;
  assign second_customer = type16 == TPID_CUSTOMER;
  assign third_present = (type20 == TPID_SERVICE) || (type20 == TPID_CUSTOMER);

  // Count the accepted tags
  logic two_tags;
  logic one_tag;
  logic [1:0] tag_count;

  assign two_tags = outer_service && second_customer;
  assign one_tag = (outer_service || outer_customer) && !two_tags;
  assign tag_count = {two_tags, one_tag};

  // Check the tag order
  logic tag_order_error;
  logic third_tag_error;

  assign tag_order_error = (outer_service && second_service) || (outer_customer && (second_service || second_customer));
  assign third_tag_error = two_tags && third_present;

  // Check ethertype and version behind the tags
  logic fcoe_type;
  logic [3:0] version;

  always_comb begin
    if (two_tags) begin
      fcoe_type = type20 == ETHERTYPE_FCOE;
      version = hdr_data[byte_msb(22) -: 4];
    end else if (one_tag) begin
      fcoe_type = type16 == ETHERTYPE_FCOE;
      version = hdr_data[byte_msb(18) -: 4];
    end else begin
      fcoe_type = type12 == ETHERTYPE_FCOE;
      version = hdr_data[byte_msb(14) -: 4];
    end
  end

  // Rank the parse errors
  logic [2:0] parse_error;

  always_comb begin
    if (tag_order_error) begin
      parse_error = ERROR_TAG_ORDER;
    end else if (third_tag_error) begin
      parse_error = ERROR_THIRD_TAG;
    end else if (!fcoe_type) begin
      parse_error = ERROR_ETHERTYPE;
    end else if (version != 4'd0) begin
      parse_error = ERROR_VERSION;
    end else begin
      parse_error = ERROR_NONE;
    end
  end

  // Take VLAN ID inside and priority outside
  logic [11:0] inner_vid;
  logic [2:0] outer_pcp;

  always_comb begin
    if (two_tags) begin
      inner_vid = hdr_data[byte_msb(18) - 4 -: 12];
    end else if (one_tag) begin
      inner_vid = hdr_data[byte_msb(14) - 4 -: 12];
    end else begin
      inner_vid = 12'd0;
    end
  end

  assign outer_pcp = (two_tags || one_tag) ? hdr_data[byte_msb(14) -: 3] : 3'd0;

  // Register beat 0
  logic beat0_clk;
  logic [5:0] beat0_port;
  logic [47:0] beat0_destination_mac;
  logic [47:0] beat0_source_mac;
  logic [1:0] beat0_tag_count;
  logic [2:0] beat0_error;
  logic [11:0] beat0_vlan_id;
  logic [2:0] beat0_priority;
  logic [23:0] beat0_word28;
  logic beat0_vft28;

  clock_gate u_beat0_gate (
    .clk       (clk),
    .enable    (beat0 || reset),
    .scan_en   (scan_en),
    .gated_clk (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_port <= hdr_port;
    beat0_destination_mac <= hdr_data[255:208];
    beat0_source_mac <= hdr_data[207:160];
    beat0_tag_count <= tag_count;
    beat0_error <= parse_error;
    beat0_vlan_id <= inner_vid;
    beat0_priority <= outer_pcp;
    beat0_word28 <= hdr_data[byte_msb(29) -: 24];
    beat0_vft28 <= hdr_data[byte_msb(28) -: 8] == R_CTL_VFT;
  end

  // Find the VFT header behind the tags
  logic close_vft;

  always_comb begin
    case (beat0_tag_count)
      2'd0: close_vft = beat0_vft28;
      2'd1: close_vft = hdr_data[byte_msb(0) -: 8] == R_CTL_VFT;
      default: close_vft = hdr_data[byte_msb(4) -: 8] == R_CTL_VFT;
    endcase
  end

  // Select the FC header start among bytes 28 to 44
  logic [4:0] header_select;
  logic tags0;
  logic tags1;
  logic tags2;

  assign tags0 = beat0_tag_count == 2'd0;
  assign tags1 = beat0_tag_count == 2'd1;
  assign tags2 = beat0_tag_count == 2'd2;
  assign header_select[0] = tags0 && !close_vft;
  assign header_select[1] = tags1 && !close_vft;
  assign header_select[2] = (tags2 && !close_vft) || (tags0 && close_vft);
  assign header_select[3] = tags1 && close_vft;
  assign header_select[4] = tags2 && close_vft;

  // Register the event of this beat
  logic event_clk;
  logic event_next;

  assign event_next = close || orphan || abandon;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_next;
    end
  end

  clock_gate u_event_gate (
    .clk       (clk),
    .enable    (event_next || reset),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  // An abandoned header never saw beat 1, so it reports no VFT header.
  always_ff @(posedge event_clk) begin
    if (orphan) begin
      event_error <= ERROR_ORPHAN;
      event_port <= hdr_port;
      event_tag_count <= 2'd0;
      event_vft <= 1'b0;
    end else if (abandon) begin
      event_error <= ERROR_ABANDONED;
      event_port <= beat0_port;
      event_tag_count <= beat0_tag_count;
      event_vft <= 1'b0;
    end else begin
      event_error <= beat0_error;
      event_port <= beat0_port;
      event_tag_count <= beat0_tag_count;
      event_vft <= close_vft;
    end
  end

  // Register beat 1 of a header without parse error
  // Each word is named by its frame byte offset and keeps only the bits that a field can use.
  logic beat1_clk;
  logic [4:0] beat1_select;
  logic [23:0] word32;
  logic [23:0] word36;
  logic [23:0] word40;
  logic [31:0] word44;
  logic [31:0] word48;
  logic [15:0] word52;
  logic [15:0] word56;
  logic [15:0] word60;

  clock_gate u_beat1_gate (
    .clk       (clk),
    .enable    ((close && beat0_error == ERROR_NONE) || reset),
    .scan_en   (scan_en),
    .gated_clk (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1_select <= header_select;
    word32 <= hdr_data[byte_msb(1) -: 24];
    word36 <= hdr_data[byte_msb(5) -: 24];
    word40 <= hdr_data[byte_msb(9) -: 24];
    word44 <= hdr_data[byte_msb(12) -: 32];
    word48 <= hdr_data[byte_msb(16) -: 32];
    word52 <= hdr_data[byte_msb(20) -: 16];
    word56 <= hdr_data[byte_msb(24) -: 16];
    word60 <= hdr_data[byte_msb(28) -: 16];
  end

  // Extract D_ID, S_ID and OX_ID at the selected start
  // VF_ID is taken 8 bytes ahead of the start and is only used when the VFT header is present.
  always_comb begin
    destination_id = '0;
    source_id = '0;
    exchange_id = '0;
    vf_id = '0;
    if (beat1_select[0]) begin
      destination_id = destination_id | beat0_word28;
      source_id = source_id | word32;
      exchange_id = exchange_id | word44[31:16];
    end
    if (beat1_select[1]) begin
      destination_id = destination_id | word32;
      source_id = source_id | word36;
      exchange_id = exchange_id | word48[31:16];
    end
    if (beat1_select[2]) begin
      destination_id = destination_id | word36;
      source_id = source_id | word40;
      exchange_id = exchange_id | word52;
      vf_id = vf_id | beat0_word28[12:1];
    end
    if (beat1_select[3]) begin
      destination_id = destination_id | word40;
      source_id = source_id | word44[23:0];
      exchange_id = exchange_id | word56;
      vf_id = vf_id | word32[12:1];
    end
    if (beat1_select[4]) begin
      destination_id = destination_id | word44[23:0];
      source_id = source_id | word48[23:0];
      exchange_id = exchange_id | word60;
      vf_id = vf_id | word36[12:1];
    end
  end

  // Pass the Ethernet fields of beat 0
  assign destination_mac = beat0_destination_mac;
  assign source_mac = beat0_source_mac;
  assign vlan_id = beat0_vlan_id;
  assign vlan_priority = beat0_priority;

endmodule
