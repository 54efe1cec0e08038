// Table command port

module table_port
  import fwd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          upd_valid,
  input  logic [1:0]                    upd_op,
  input  logic [2:0]                    upd_table,
  input  logic [7:0]                    upd_row,
  input  logic [127:0]                  upd_data,

  input  logic                          map_busy,
  input  logic                          bank_busy,
  input  logic                          trunk_busy,

  output logic                          command_write,
  output logic [7:0]                    command_row,
  output logic [127:0]                  command_data,
  output logic                          map_access,
  output logic [1:0]                    forward_access,
  output logic [1:0]                    zone_access,
  output logic                          trunk_access,
  output logic [STASH_ENTRIES-1:0]      forward_stash_write,
  output logic [STASH_ENTRIES-1:0]      zone_stash_write,

  input  logic [127:0]                  map_read_data,
  input  logic [127:0]                  forward0_read_data,
  input  logic [127:0]                  forward1_read_data,
  input  logic [127:0]                  zone0_read_data,
  input  logic [127:0]                  zone1_read_data,
  input  logic [27:0]                   trunk_read_data,
  input  logic [FORWARD_ENTRY_BITS-1:0] forward_stash_read_data,
  input  logic [ZONE_ENTRY_BITS-1:0]    zone_stash_read_data,

  output logic                          rbk_valid,
  output logic [127:0]                  rbk_data,
  output logic                          ready
);

  logic reset;
  assign reset = !rst_n;

  // Register the command
  // A clear is held as a write of zeros.
  logic command_clk;
  logic command_fresh;
  logic [1:0] command_op;
  logic [2:0] command_table;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_fresh <= 1'b0;
    end else begin
      command_fresh <= upd_valid;
    end
  end

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (upd_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= upd_op;
    command_table <= upd_table;
    command_row <= upd_row;
    command_data <= (upd_op == OP_CLEAR) ? 128'd0 : upd_data;
  end

  // Decode the tables concerned
  logic is_read;
  logic is_clear;
  logic row_access;
  logic map_concern;
  logic bank_concern;
  logic trunk_concern;
  logic stash_concern;

  assign is_read = command_op == OP_READ;
  assign is_clear = command_op == OP_CLEAR;
  assign row_access = (command_op == OP_WRITE) || is_read;
  assign command_write = !is_read;
  assign map_concern = is_clear || (row_access && command_table == TABLE_MAP);
  assign bank_concern = is_clear || (row_access && command_table >= TABLE_FORWARD0 && command_table <= TABLE_ZONE1);
  assign trunk_concern = (is_clear && command_row[7:6] == 2'd0) || (row_access && command_table == TABLE_TRUNK);
  assign stash_concern = (is_clear && command_row[7:2] == 6'd0) || (row_access && command_table >= TABLE_FORWARD_STASH);

  // Defer a command that meets a lookup read
  // A lookup reads each SRAM at most every other cycle, so the deferred edge is always free.
  logic map_deferred;
  logic bank_deferred;
  logic trunk_deferred;
  logic map_now;
  logic bank_now;
  logic trunk_now;
  logic stash_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_deferred <= 1'b0;
      bank_deferred <= 1'b0;
      trunk_deferred <= 1'b0;
    end else begin
      map_deferred <= command_fresh && map_concern && map_busy;
      bank_deferred <= command_fresh && bank_concern && bank_busy;
      trunk_deferred <= command_fresh && trunk_concern && trunk_busy;
    end
  end

  assign map_now = rst_n && ((command_fresh && map_concern && !map_busy) || map_deferred);
  assign bank_now = rst_n && ((command_fresh && bank_concern && !bank_busy) || bank_deferred);
  assign trunk_now = rst_n && ((command_fresh && trunk_concern && !trunk_busy) || trunk_deferred);
  assign stash_now = rst_n && command_fresh && stash_concern;

  // Drive the SRAM and stash accesses
  assign map_access = map_now;
  assign forward_access[0] = bank_now && (is_clear || command_table == TABLE_FORWARD0);
  assign forward_access[1] = bank_now && (is_clear || command_table == TABLE_FORWARD1);
  assign zone_access[0] = bank_now && (is_clear || command_table == TABLE_ZONE0);
  assign zone_access[1] = bank_now && (is_clear || command_table == TABLE_ZONE1);
  assign trunk_access = trunk_now;

  for (genvar i = 0; i < STASH_ENTRIES; i++) begin : g_stash_write
    logic entry_now;

    assign entry_now = stash_now && !is_read && command_row[1:0] == i;
    assign forward_stash_write[i] = entry_now && (is_clear || command_table == TABLE_FORWARD_STASH);
    assign zone_stash_write[i] = entry_now && (is_clear || command_table == TABLE_ZONE_STASH);
  end

  // Mark the source of a landing read
  logic read_lands;
  logic [7:0] read_source;

  assign read_lands = is_read && (map_now || bank_now || trunk_now || stash_now);

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      read_source[t] <= read_lands && command_table == 3'(t);
    end
  end

  // Count the clears of rows 0 to 255 in order
  logic [7:0] clear_count;
  logic clear_lands;

  assign clear_lands = command_fresh && is_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_count <= 8'd0;
      ready <= 1'b0;
    end else if (clear_lands && command_row == clear_count) begin
      clear_count <= clear_count + 8'd1;
      ready <= ready || clear_count == 8'd255;
    end
  end

  // Select the read-back row
  logic [7:0] rbk_select;
  logic [127:0] rbk_next;

  assign rbk_select = rst_n ? read_source : 8'd0;

  always_comb begin
    rbk_next = '0;
    if (rbk_select[TABLE_MAP]) begin
      rbk_next = rbk_next | map_read_data;
    end
    if (rbk_select[TABLE_FORWARD0]) begin
      rbk_next = rbk_next | forward0_read_data;
    end
    if (rbk_select[TABLE_FORWARD1]) begin
      rbk_next = rbk_next | forward1_read_data;
    end
    if (rbk_select[TABLE_ZONE0]) begin
      rbk_next = rbk_next | zone0_read_data;
    end
    if (rbk_select[TABLE_ZONE1]) begin
      rbk_next = rbk_next | zone1_read_data;
    end
    if (rbk_select[TABLE_TRUNK]) begin
      rbk_next = rbk_next | 128'(trunk_read_data);
    end
    if (rbk_select[TABLE_FORWARD_STASH]) begin
      rbk_next = rbk_next | 128'(forward_stash_read_data);
    end
    if (rbk_select[TABLE_ZONE_STASH]) begin
      rbk_next = rbk_next | 128'(zone_stash_read_data);
    end
  end

  // Register the read-back
  logic rbk_clk;

  always_ff @(posedge clk) begin
    rbk_valid <= rbk_select != 8'd0;
  end

  clock_gate u_rbk_gate (
    .clk       (clk),
    .enable    (read_source != 8'd0 || rbk_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (rbk_clk)
  );

  always_ff @(posedge rbk_clk) begin
    rbk_data <= rbk_next;
  end

endmodule
