// AXI4-Lite slave

module axi_lite_slave (
  input  logic        ctrl_clk,
  input  logic        reset,
  input  logic        reset_early,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_enable,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  // Channel handshakes
  logic address_taken;
  logic data_taken;
  logic response_taken;
  logic read_taken;
  logic read_response_taken;

  assign address_taken = axi_awvalid && axi_awready;
  assign data_taken = axi_wvalid && axi_wready;
  assign response_taken = axi_bvalid && axi_bready;
  assign read_taken = axi_arvalid && axi_arready;
  assign read_response_taken = axi_rvalid && axi_rready;

  // Write holding registers
  logic address_held;
  logic data_held;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;
  logic write_failed;

  // Perform the write once address and data are both held
  assign write_enable = address_held && data_held && !reset;

  assign address_held_next = !reset && (address_taken || (address_held && !write_enable));
  assign data_held_next = !reset && (data_taken || (data_held && !write_enable));
  // Drop the response two core cycles ahead of the reset, as the readies do, so that none is
  // handshaken at a control edge inside the reset.
  assign bvalid_next = !reset_early && (write_enable || (axi_bvalid && !response_taken));

  always_ff @(posedge ctrl_clk) begin
    address_held <= address_held_next;
    data_held <= data_held_next;
    axi_bvalid <= bvalid_next;
  end

  always_ff @(posedge ctrl_clk) begin
    // Keep the word address only
    if (address_taken) begin
      write_word <= axi_awaddr[11:2];
    end
    if (data_taken) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (write_enable) begin
      write_failed <= write_error;
    end
  end

  // Answer OKAY or SLVERR
  assign axi_bresp = {write_failed, 1'b0};

  // Keep one write outstanding. The ready registers look two core cycles ahead of the reset, so
  // they rise in the control cycle that ends at the first edge out of reset and fall before the
  // first edge in reset.
  always_ff @(posedge ctrl_clk) begin
    axi_awready <= !reset_early && !address_held_next && !bvalid_next;
    axi_wready <= !reset_early && !data_held_next && !bvalid_next;
  end

  // Read holding register
  logic read_enable;
  logic read_held;
  logic read_held_next;
  logic rvalid_next;
  logic read_failed;

  assign read_enable = read_held && !reset;

  assign read_held_next = !reset && (read_taken || (read_held && !read_enable));
  assign rvalid_next = !reset_early && (read_enable || (axi_rvalid && !read_response_taken));

  always_ff @(posedge ctrl_clk) begin
    read_held <= read_held_next;
    axi_rvalid <= rvalid_next;
  end

  always_ff @(posedge ctrl_clk) begin
    if (read_taken) begin
      read_word <= axi_araddr[11:2];
    end
    if (read_enable) begin
      axi_rdata <= read_data;
      read_failed <= read_error;
    end
  end

  assign axi_rresp = {read_failed, 1'b0};

  // Keep one read outstanding
  always_ff @(posedge ctrl_clk) begin
    axi_arready <= !reset_early && !read_held_next && !rvalid_next;
  end

endmodule
