// Forwarding engine

module forwarding_engine #(
  parameter int SLICES = 8,
  localparam int SCAN_CHAINS_SLICE = 5,
  localparam int TOP_CHAINS = 5,
  localparam int SCAN_PORTS = SLICES * SCAN_CHAINS_SLICE + TOP_CHAINS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ctrl_rst_n,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0] scan_out,

  input  logic [SLICES-1:0]     hdr_valid,
  input  logic [SLICES-1:0]     hdr_start,
  input  logic [6*SLICES-1:0]   hdr_port,
  input  logic [256*SLICES-1:0] hdr_data,
  output logic [SLICES-1:0]     res_valid,
  output logic [48*SLICES-1:0]  res_desc,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  output logic                  irq,
  output logic                  ctrl_phase
);

  localparam int GROUPS = (SLICES + 1) / 2;

  // Resets
  logic [SLICES-1:0] slice_rst_n;
  logic [GROUPS-1:0] core_reset;
  logic              ctrl_reset;
  logic              ctrl_reset_early;
  logic              ctrl_reset_starting;

  reset_pipeline #(
    .SLICES (SLICES)
  ) u_reset_pipeline (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ctrl_rst_n          (ctrl_rst_n),
    .slice_rst_n         (slice_rst_n),
    .core_reset          (core_reset),
    .ctrl_reset          (ctrl_reset),
    .ctrl_reset_early    (ctrl_reset_early),
    .ctrl_reset_starting (ctrl_reset_starting)
  );

  // Control clock
  logic ctrl_clk;
  logic phase;

  control_clock u_control_clock (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_starting (ctrl_reset_starting),
    .ctrl_clk       (ctrl_clk),
    .ctrl_phase     (ctrl_phase),
    .phase          (phase)
  );

  // AXI4-Lite slave
  logic        write_enable;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_error;

  axi_lite_slave u_axi_lite_slave (
    .ctrl_clk      (ctrl_clk),
    .reset         (ctrl_reset),
    .reset_early   (ctrl_reset_early),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_enable  (write_enable),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_word     (read_word),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // Registers
  logic         engine_busy;
  logic         command_cut;
  logic         command_ended;
  logic         core_left_reset;
  logic         reload;
  logic         rbk_valid;
  logic [127:0] rbk_data;
  logic [31:0]  counter_value;
  logic         command_write;
  logic [1:0]   command_op;
  logic [2:0]   command_table;
  logic [7:0]   command_row;
  logic [3:0]   command_slice;
  logic [127:0] command_data;
  logic         counter_clear;
  logic [3:0]   counter_clear_slice;
  logic [1:0]   counter_clear_kind;

  engine_registers #(
    .SLICES (SLICES)
  ) u_engine_registers (
    .ctrl_clk            (ctrl_clk),
    .reset               (ctrl_reset),
    .scan_en             (scan_en),
    .write_enable        (write_enable),
    .write_word          (write_word),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_error         (write_error),
    .read_word           (read_word),
    .read_data           (read_data),
    .read_error          (read_error),
    .engine_busy         (engine_busy),
    .command_cut         (command_cut),
    .command_ended       (command_ended),
    .core_left_reset     (core_left_reset),
    .reload              (reload),
    .rbk_valid           (rbk_valid),
    .rbk_data            (rbk_data),
    .counter_value       (counter_value),
    .command_write       (command_write),
    .command_op          (command_op),
    .command_table       (command_table),
    .command_row         (command_row),
    .command_slice       (command_slice),
    .command_data        (command_data),
    .counter_clear       (counter_clear),
    .counter_clear_slice (counter_clear_slice),
    .counter_clear_kind  (counter_clear_kind),
    .irq                 (irq)
  );

  // Crossing to the core
  logic command_start;
  logic counter_clear_core;
  logic core_busy;
  logic core_done;

  command_crossing u_command_crossing (
    .ctrl_clk           (ctrl_clk),
    .ctrl_reset         (ctrl_reset),
    .core_reset         (core_reset[0]),
    .phase              (phase),
    .command_write      (command_write),
    .counter_clear      (counter_clear),
    .command_start      (command_start),
    .counter_clear_core (counter_clear_core),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .engine_busy        (engine_busy),
    .command_cut        (command_cut),
    .command_ended      (command_ended),
    .core_left_reset    (core_left_reset)
  );

  // Broadcaster
  logic [SLICES-1:0] issue_mask;
  logic [1:0]        issue_op;
  logic [2:0]        issue_table;
  logic [7:0]        issue_row;
  logic              chain_valid;
  logic [127:0]      chain_data;

  broadcaster #(
    .SLICES (SLICES)
  ) u_broadcaster (
    .clk          (clk),
    .reset        (core_reset[0]),
    .phase        (phase),
    .scan_en      (scan_en),
    .start        (command_start),
    .op           (command_op),
    .table_select (command_table),
    .row          (command_row),
    .slice        (command_slice),
    .issue_mask   (issue_mask),
    .issue_op     (issue_op),
    .issue_table  (issue_table),
    .issue_row    (issue_row),
    .chain_valid  (chain_valid),
    .chain_data   (chain_data),
    .busy         (core_busy),
    .done         (core_done),
    .reload       (reload),
    .rbk_valid    (rbk_valid),
    .rbk_data     (rbk_data)
  );

  // Distribution along the north strip
  logic [SLICES-1:0]     upd_valid;
  logic [2*SLICES-1:0]   upd_op;
  logic [3*SLICES-1:0]   upd_table;
  logic [8*SLICES-1:0]   upd_row;
  logic [128*SLICES-1:0] upd_data;

  update_pipeline #(
    .SLICES (SLICES)
  ) u_update_pipeline (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .issue_mask  (issue_mask),
    .issue_op    (issue_op),
    .issue_table (issue_table),
    .issue_row   (issue_row),
    .issue_data  (command_data),
    .upd_valid   (upd_valid),
    .upd_op      (upd_op),
    .upd_table   (upd_table),
    .upd_row     (upd_row),
    .upd_data    (upd_data)
  );

  // Read-back chain
  logic [SLICES-1:0]     slice_rbk_valid;
  logic [128*SLICES-1:0] slice_rbk_data;

  readback_chain #(
    .SLICES (SLICES)
  ) u_readback_chain (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .rbk_valid   (slice_rbk_valid),
    .rbk_data    (slice_rbk_data),
    .chain_valid (chain_valid),
    .chain_data  (chain_data)
  );

  // Events and counters
  logic [4*SLICES-1:0] slice_events;
  logic [4*SLICES-1:0] counted_events;

  event_pipeline #(
    .SLICES (SLICES)
  ) u_event_pipeline (
    .clk     (clk),
    .events  (slice_events),
    .delayed (counted_events)
  );

  slice_counters #(
    .SLICES (SLICES)
  ) u_slice_counters (
    .clk         (clk),
    .reset       (core_reset[0]),
    .scan_en     (scan_en),
    .events      (counted_events),
    .clear       (counter_clear_core),
    .clear_slice (counter_clear_slice),
    .clear_kind  (counter_clear_kind),
    .read_slice  (read_word[5:2]),
    .read_kind   (read_word[1:0]),
    .read_value  (counter_value)
  );

  // Slices
  for (genvar i = 0; i < SLICES; i++) begin : slice
    lookup_slice u_lookup_slice (
      .clk             (clk),
      .rst_n           (slice_rst_n[i]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[SCAN_CHAINS_SLICE*i +: SCAN_CHAINS_SLICE]),
      .scan_out        (scan_out[SCAN_CHAINS_SLICE*i +: SCAN_CHAINS_SLICE]),
      .hdr_valid       (hdr_valid[i]),
      .hdr_start       (hdr_start[i]),
      .hdr_port        (hdr_port[6*i +: 6]),
      .hdr_data        (hdr_data[256*i +: 256]),
      .res_valid       (res_valid[i]),
      .res_desc        (res_desc[48*i +: 48]),
      .upd_valid       (upd_valid[i]),
      .upd_op          (upd_op[2*i +: 2]),
      .upd_table       (upd_table[3*i +: 3]),
      .upd_row         (upd_row[8*i +: 8]),
      .upd_data        (upd_data[128*i +: 128]),
      .rbk_valid       (slice_rbk_valid[i]),
      .rbk_data        (slice_rbk_data[128*i +: 128]),
      .evt_hit         (slice_events[4*i]),
      .evt_miss        (slice_events[4*i+1]),
      .evt_deny        (slice_events[4*i+2]),
      .evt_parse_error (slice_events[4*i+3])
    );
  end

  // Tie off the top chains. They are stitched after placement.
  assign scan_out[SCAN_PORTS-1 -: TOP_CHAINS] = '0;

endmodule
