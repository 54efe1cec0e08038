// Table command broadcaster

module broadcaster #(
  parameter int SLICES = 8,
  localparam int GROUPS = (SLICES + 1) / 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              phase,
  input  logic              scan_en,

  input  logic              start,
  input  logic [1:0]        op,
  input  logic [2:0]        table_select,
  input  logic [7:0]        row,
  input  logic [3:0]        slice,

  output logic [SLICES-1:0] issue_mask,
  output logic [1:0]        issue_op,
  output logic [2:0]        issue_table,
  output logic [7:0]        issue_row,

  input  logic              chain_valid,
  input  logic [127:0]      chain_data,

  output logic              busy,
  output logic              done,
  output logic              reload,
  output logic              rbk_valid,
  output logic [127:0]      rbk_data
);

  // Command register codes. The slice takes the same codes, except that 3 means no operation.
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_CLEAR_ALL = 2'd3;

  // A command issued at edge n is at the far group's pins in cycle n+GROUPS and lands there by
  // edge n+GROUPS+2, which ends the cycle in which the count reaches zero.
  localparam int SETTLE = GROUPS + 1;
  localparam int SETTLE_BITS = $clog2(SETTLE + 1);

  // Command state
  logic [1:0]             running_op;
  logic                   clearing;
  logic                   spacing;
  logic [7:0]             next_row;
  logic [SETTLE_BITS-1:0] settle;
  logic                   awaiting;
  logic                   row_issue;
  logic                   last_row;
  logic                   last_issue;
  logic                   finished;

  // Pace the rows of a clear-all at one every two cycles
  assign row_issue = clearing && !spacing;
  assign last_row = row_issue && next_row == 8'd255;

  // Start the landing count at the last command of the run
  assign last_issue = (start && (op == OP_WRITE || op == OP_CLEAR)) || last_row;

  // Finish in a cycle that ends at a control edge
  assign finished = busy && !clearing && settle == '0 && !awaiting;
  assign done = finished && phase && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      clearing <= 1'b0;
      spacing <= 1'b0;
      settle <= '0;
      awaiting <= 1'b0;
    end else begin
      busy <= start || (busy && !done);
      clearing <= start ? op == OP_CLEAR_ALL : clearing && !last_row;
      spacing <= start || row_issue;

      if (last_issue) begin
        settle <= SETTLE_BITS'(SETTLE);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end

      awaiting <= (start && op == OP_READ) || (awaiting && !chain_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      running_op <= op;
      next_row <= 8'd1;
    end else if (row_issue) begin
      next_row <= next_row + 1'b1;
    end
  end

  // Issue the command or the next clear-all row
  logic [SLICES-1:0] read_target;

  for (genvar i = 0; i < SLICES; i++) begin : target
    assign read_target[i] = slice == 4'(i);
  end

  always_comb begin
    issue_mask = '0;
    issue_op = OP_CLEAR;
    issue_table = table_select;
    issue_row = next_row;

    if (start) begin
      issue_mask = op == OP_READ ? read_target : '1;
      issue_op = op == OP_CLEAR_ALL ? OP_CLEAR : op;
      issue_row = op == OP_CLEAR_ALL ? 8'd0 : row;
    end else if (row_issue) begin
      issue_mask = '1;
    end
  end

  // Status kept in the core
  always_ff @(posedge clk) begin
    if (reset) begin
      reload <= 1'b1;
    end else if (done && running_op == OP_CLEAR_ALL) begin
      reload <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (start && op == OP_READ)) begin
      rbk_valid <= 1'b0;
    end else if (done && running_op == OP_READ) begin
      rbk_valid <= 1'b1;
    end
  end

  // Read-back data register
  logic rbk_clock;

  clock_gate u_rbk_gate (
    .clk       (clk),
    .enable    (chain_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (rbk_clock)
  );

  always_ff @(posedge rbk_clock) begin
    rbk_data <= chain_data;
  end

endmodule
