// Engine four-state reset testbench

`timescale 1ns / 1ps

module reset_xcheck_engine_tb;

  localparam int SLICES = 8;
  localparam int DEPTH = 4;
  localparam int CORE_RESET_CYCLES = 5;
  localparam int CONTROL_RESET_CYCLES = 2;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  ctrl_rst_n;
  logic [SLICES-1:0]     hdr_valid;
  logic [SLICES-1:0]     hdr_start;
  logic [6*SLICES-1:0]   hdr_port;
  logic [256*SLICES-1:0] hdr_data;
  logic [SLICES-1:0]     res_valid;
  logic [48*SLICES-1:0]  res_desc;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [11:0]           axi_awaddr;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [31:0]           axi_wdata;
  logic                  axi_bvalid;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [11:0]           axi_araddr;
  logic                  axi_rvalid;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  irq;
  logic                  ctrl_phase;

  int cycle = 0;
  bit monitoring = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int results = 0;
  int write_responses = 0;
  int read_responses = 0;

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
    .axi_wstrb   (4'hf),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .ctrl_phase  (ctrl_phase)
  );

  // Run the core clock at 1 GHz
  always #0.5 clk = !clk;

  // Report an unknown control output
  task automatic check(string name, logic [SLICES-1:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("XCHECK cycle %0d: %s is %b", cycle, name, value);
      end
    end
  endtask

  // Count cycles from one falling edge to the next
  always @(negedge clk) begin
    cycle++;
  end

  // Sample the outputs of each cycle at the edge that ends it
  always @(posedge clk) begin
    if (monitoring) begin
      checked_cycles++;
      check("res_valid", res_valid);
      check("axi_awready", axi_awready);
      check("axi_wready", axi_wready);
      check("axi_arready", axi_arready);
      check("axi_bvalid", axi_bvalid);
      check("axi_rvalid", axi_rvalid);
      check("irq", irq);
      check("ctrl_phase", ctrl_phase);
      if (axi_bvalid === 1'b1) begin
        check("axi_bresp", axi_bresp);
        write_responses++;
      end
      if (axi_rvalid === 1'b1) begin
        check("axi_rresp", axi_rresp);
        read_responses++;
      end
      results += $countones(res_valid);
    end
  end

  // End each transfer at its handshake
  // A handshake counts at an edge that ends a cycle with ctrl_phase high, a rising edge of the
  // control clock.
  always @(posedge clk) begin
    if (ctrl_phase === 1'b1) begin
      if (axi_awvalid && axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        axi_wvalid <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  // Wait for a number of cycles and drive inputs after the last one
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Start a header on every slice, beat 0 now and beat 1 in the next cycle
  task automatic send_headers();
    hdr_valid = '1;
    hdr_start = '1;
    wait_cycles(1);
    hdr_start = '0;
    wait_cycles(1);
    hdr_valid = '0;
  endtask

  // Start one register write and one register read
  task automatic start_transfers(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address);
    axi_awaddr = write_address;
    axi_wdata = data;
    axi_araddr = read_address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
  endtask

  // Run headers and register transfers for a while
  task automatic traffic(int rounds);
    for (int round = 0; round < rounds; round++) begin
      if (!axi_awvalid && !axi_wvalid && !axi_arvalid) begin
        start_transfers(12'h00c, 32'h3, 12'h000);
      end
      send_headers();
      wait_cycles(1);
    end
  endtask

  initial begin
    // Hold inputs idle, with the state of every register unknown
    hdr_valid = '0;
    hdr_start = '0;
    hdr_port = '0;
    hdr_data = '0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_araddr = '0;
    @(negedge clk);

    // Hold both resets high first, so the divider sees the control reset begin
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_cycles(2);

    // Apply both resets at their minimum lengths
    $display("XCHECK cycle %0d: both resets low, %0d and %0d cycles", cycle, CORE_RESET_CYCLES,
      CONTROL_RESET_CYCLES);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wait_cycles(CONTROL_RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    wait_cycles(CORE_RESET_CYCLES - CONTROL_RESET_CYCLES);
    rst_n = 1'b1;

    // Check from release cycle D + 1 on
    wait_cycles(DEPTH);
    monitoring = 1'b1;
    $display("XCHECK cycle %0d: checking from here on", cycle);
    traffic(8);

    // Apply the core reset alone, in mid-traffic
    $display("XCHECK cycle %0d: core reset alone, %0d cycles", cycle, CORE_RESET_CYCLES);
    hdr_valid = '1;
    hdr_start = '1;
    rst_n = 1'b0;
    wait_cycles(1);
    hdr_start = '0;
    wait_cycles(CORE_RESET_CYCLES - 1);
    hdr_valid = '0;
    rst_n = 1'b1;
    traffic(8);

    // Apply the control reset alone, with transfers outstanding
    start_transfers(12'h00c, 32'h1, 12'h008);
    wait_cycles(1);
    $display("XCHECK cycle %0d: control reset alone, %0d cycles", cycle, CONTROL_RESET_CYCLES);
    ctrl_rst_n = 1'b0;
    wait_cycles(CONTROL_RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    traffic(8);

    // Apply both, the control reset first and the core reset one cycle later
    $display("XCHECK cycle %0d: both resets overlapping", cycle);
    start_transfers(12'h00c, 32'h2, 12'h004);
    ctrl_rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b0;
    wait_cycles(CONTROL_RESET_CYCLES - 1);
    ctrl_rst_n = 1'b1;
    wait_cycles(CORE_RESET_CYCLES - CONTROL_RESET_CYCLES + 1);
    rst_n = 1'b1;
    traffic(8);
    wait_cycles(20);

    // Report
    $display("XCHECK %0d cycles checked, %0d results, %0d write and %0d read response cycles", checked_cycles,
      results, write_responses, read_responses);
    $display("XCHECK %0d unknown control outputs", unknown_count);
    if (unknown_count != 0) begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
