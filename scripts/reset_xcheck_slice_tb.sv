// Slice four-state reset testbench

`timescale 1ns / 1ps

module reset_xcheck_slice_tb;

  localparam int RESET_CYCLES = 1;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hdr_valid;
  logic         hdr_start;
  logic [255:0] hdr_data;
  logic         res_valid;
  logic [47:0]  res_desc;
  logic         upd_valid;
  logic [1:0]   upd_op;
  logic [2:0]   upd_table;
  logic [7:0]   upd_row;
  logic         rbk_valid;
  logic [127:0] rbk_data;
  logic         evt_hit;
  logic         evt_miss;
  logic         evt_deny;
  logic         evt_parse_error;

  int cycle = 0;
  bit monitoring = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int results = 0;
  int read_backs = 0;

  lookup_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .hdr_valid       (hdr_valid),
    .hdr_start       (hdr_start),
    .hdr_port        (6'd5),
    .hdr_data        (hdr_data),
    .res_valid       (res_valid),
    .res_desc        (res_desc),
    .upd_valid       (upd_valid),
    .upd_op          (upd_op),
    .upd_table       (upd_table),
    .upd_row         (upd_row),
    .upd_data        ('0),
    .rbk_valid       (rbk_valid),
    .rbk_data        (rbk_data),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_deny        (evt_deny),
    .evt_parse_error (evt_parse_error)
  );

  // Run the clock at 1 GHz
  always #0.5 clk = !clk;

  // Report an unknown control output
  task automatic check(string name, logic value);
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
      check("rbk_valid", rbk_valid);
      check("evt_hit", evt_hit);
      check("evt_miss", evt_miss);
      check("evt_deny", evt_deny);
      check("evt_parse_error", evt_parse_error);
      results += res_valid === 1'b1;
      read_backs += rbk_valid === 1'b1;
    end
  end

  // Wait for a number of cycles and drive inputs after the last one
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Send an untagged header and a table command in the same two cycles
  // The FCoE ethertype stands in bytes 12 and 13. Row 0 is cleared, then read back, in turns.
  task automatic traffic(int rounds);
    for (int round = 0; round < rounds; round++) begin
      hdr_valid = 1'b1;
      hdr_start = 1'b1;
      hdr_data = 256'h8906 << 144;
      upd_valid = 1'b1;
      upd_op = round % 2 ? 2'd1 : 2'd2;
      upd_table = 3'd1;
      upd_row = 8'd0;
      wait_cycles(1);
      hdr_start = 1'b0;
      upd_valid = 1'b0;
      wait_cycles(1);
      hdr_valid = 1'b0;
      wait_cycles(1);
    end
  endtask

  initial begin
    // Hold inputs idle, with the state of every register unknown
    hdr_valid = 1'b0;
    hdr_start = 1'b0;
    hdr_data = '0;
    upd_valid = 1'b0;
    upd_op = 2'd3;
    upd_table = '0;
    upd_row = '0;
    @(negedge clk);

    // Hold the reset high first
    rst_n = 1'b1;
    wait_cycles(2);

    // Apply the reset at its minimum length
    $display("XCHECK cycle %0d: reset low for %0d cycle", cycle, RESET_CYCLES);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;

    // Check from release cycle 1 on
    monitoring = 1'b1;
    $display("XCHECK cycle %0d: checking from here on", cycle);
    traffic(10);

    // Apply it again in mid-traffic
    $display("XCHECK cycle %0d: reset in mid-traffic", cycle);
    hdr_valid = 1'b1;
    hdr_start = 1'b1;
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    hdr_start = 1'b0;
    wait_cycles(1);
    hdr_valid = 1'b0;
    traffic(10);
    wait_cycles(20);

    // Report
    $display("XCHECK %0d cycles checked, %0d results, %0d read-backs", checked_cycles, results, read_backs);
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
