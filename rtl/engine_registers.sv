// Engine register block

module engine_registers #(
  parameter int SLICES = 8
) (
  input  logic         ctrl_clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [9:0]   write_word,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  output logic         write_error,
  input  logic [9:0]   read_word,
  output logic [31:0]  read_data,
  output logic         read_error,

  input  logic         engine_busy,
  input  logic         command_cut,
  input  logic         command_ended,
  input  logic         core_left_reset,
  input  logic         reload,
  input  logic         rbk_valid,
  input  logic [127:0] rbk_data,
  input  logic [31:0]  counter_value,

  output logic         command_write,
  output logic [1:0]   command_op,
  output logic [2:0]   command_table,
  output logic [7:0]   command_row,
  output logic [3:0]   command_slice,
  output logic [127:0] command_data,
  output logic         counter_clear,
  output logic [3:0]   counter_clear_slice,
  output logic [1:0]   counter_clear_kind,
  output logic         irq
);

  localparam logic [3:0] RESET_DEPTH = 4'd4;
  localparam logic [7:0] SLICE_LATENCY = 8'd11;
  localparam logic [1:0] OP_READ = 2'd1;

  // Word addresses
  localparam logic [9:0] INFO_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h002;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h003;
  localparam logic [7:0] CMD_DATA_QUAD = 8'h01;
  localparam logic [9:0] CMD_WORD = 10'h008;
  localparam logic [7:0] RBK_DATA_QUAD = 8'h03;
  localparam logic [3:0] COUNT_PAGE = 4'h1;

  // Decode the write
  logic       write_full;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_cmd_data;
  logic       write_cmd;
  logic       write_read_only;
  logic       write_counter;
  logic       command_refused;
  logic       write_apply;

  assign write_full = write_strobe == 4'hF;
  assign write_irq_status = write_word == IRQ_STATUS_WORD;
  assign write_irq_enable = write_word == IRQ_ENABLE_WORD;
  assign write_cmd_data = write_word[9:2] == CMD_DATA_QUAD;
  assign write_cmd = write_word == CMD_WORD;
  assign write_read_only = write_word == INFO_WORD
                        || write_word == STATUS_WORD
                        || write_word[9:2] == RBK_DATA_QUAD;
  assign write_counter = write_word[9:6] == COUNT_PAGE
                      && 32'(write_word[5:2]) < SLICES;

  // Refuse a command while one runs or the core is in reset
  assign command_refused = write_cmd
                        && (engine_busy
                         || (write_data[1:0] == OP_READ && 32'(write_data[19:16]) >= SLICES));

  assign write_error = !write_full
                    || command_refused
                    || !(write_irq_status || write_irq_enable || write_cmd_data
                      || write_cmd || write_read_only || write_counter);

  assign write_apply = write_enable && !write_error;

  // Start the command
  assign command_write = write_apply && write_cmd;
  assign command_op = write_data[1:0];
  assign command_table = write_data[6:4];
  assign command_row = write_data[15:8];
  assign command_slice = write_data[19:16];

  // Clear a counter
  assign counter_clear = write_apply && write_counter;
  assign counter_clear_slice = write_word[5:2];
  assign counter_clear_kind = write_word[1:0];

  // Command register
  logic [1:0] cmd_op;
  logic [2:0] cmd_table;
  logic [7:0] cmd_row;
  logic [3:0] cmd_slice;

  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      cmd_op <= '0;
      cmd_table <= '0;
      cmd_row <= '0;
      cmd_slice <= '0;
    end else if (command_write) begin
      cmd_op <= command_op;
      cmd_table <= command_table;
      cmd_row <= command_row;
      cmd_slice <= command_slice;
    end
  end

  // Command data registers
  for (genvar k = 0; k < 4; k++) begin : data_word
    logic        word_write;
    logic        word_clock;
    logic [31:0] word;

    assign word_write = write_apply && write_cmd_data && write_word[1:0] == 2'(k);

    clock_gate u_gate (
      .clk       (ctrl_clk),
      .enable    (word_write || reset),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (word_write) begin
        word <= write_data;
      end
    end

    assign command_data[32*k +: 32] = word;
  end

  // Command status
  logic error;

  always_ff @(posedge ctrl_clk) begin
    if (reset || command_write) begin
      error <= 1'b0;
    end else if (command_cut) begin
      error <= 1'b1;
    end
  end

  // Interrupt status and enable
  logic [1:0] irq_status;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable;
  logic [1:0] irq_enable_next;
  logic [1:0] irq_events;
  logic [1:0] irq_clears;

  assign irq_events = {core_left_reset, command_ended};
  assign irq_clears = write_apply && write_irq_status ? write_data[1:0] : 2'b00;

  // Let an event win over a clear in the same cycle
  assign irq_status_next = reset ? 2'b00 : irq_events | (irq_status & ~irq_clears);

  assign irq_enable_next = reset ? 2'b00
                         : write_apply && write_irq_enable ? write_data[1:0]
                         : irq_enable;

  always_ff @(posedge ctrl_clk) begin
    irq_status <= irq_status_next;
    irq_enable <= irq_enable_next;
    irq <= |(irq_status_next & irq_enable_next);
  end

  // Revision from tie cells
  // The value comes from placed tie cells rather than a constant, so that a later revision can
  // change it in metal alone.
  logic [15:0] revision;

  revision_ties #(
    .VALUE (16'h0001)
  ) u_revision (
    .value (revision)
  );

  // Decode the read
  logic        read_counter;
  logic        read_rbk;
  logic        read_mapped;
  logic [31:0] read_value;

  assign read_counter = read_word[9:6] == COUNT_PAGE
                     && 32'(read_word[5:2]) < SLICES;
  assign read_rbk = read_word[9:2] == RBK_DATA_QUAD;

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;

    case (read_word)
      INFO_WORD: read_value = {revision, SLICE_LATENCY, RESET_DEPTH, 4'(SLICES)};
      STATUS_WORD: read_value = {28'b0, rbk_valid, error, reload, engine_busy};
      IRQ_STATUS_WORD: read_value = {30'b0, irq_status};
      IRQ_ENABLE_WORD: read_value = {30'b0, irq_enable};
      CMD_WORD: read_value = {12'b0, cmd_slice, cmd_row, 1'b0, cmd_table, 2'b0, cmd_op};
      default: begin
        if (read_word[9:2] == CMD_DATA_QUAD) begin
          read_value = command_data[32*read_word[1:0] +: 32];
        end else if (read_rbk) begin
          read_value = rbk_data[32*read_word[1:0] +: 32];
        end else if (read_counter) begin
          read_value = counter_value;
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // Answer a cut read-back with an error
  assign read_error = !read_mapped || (read_rbk && error);
  assign read_data = read_error ? 32'b0 : read_value;

endmodule
