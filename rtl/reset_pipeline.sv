// Reset pipelines

module reset_pipeline #(
  parameter int SLICES = 8,
  localparam int GROUPS = (SLICES + 1) / 2,
  localparam int HALVES = (GROUPS + 1) / 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ctrl_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic [GROUPS-1:0] core_reset,
  output logic              ctrl_reset,
  output logic              ctrl_reset_early,
  output logic              ctrl_reset_starting
);

  // Core reset tree
  logic              core_pin;
  logic [HALVES-1:0] core_half;
  logic [GROUPS-1:0] core_group;

  // Register the pin
  always_ff @(posedge clk) begin
    core_pin <= !rst_n;
  end

  // Fan out by half of the engine
  for (genvar h = 0; h < HALVES; h++) begin : half
    always_ff @(posedge clk) begin
      core_half[h] <= core_pin;
    end
  end

  // Fan out by group of two slices
  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge clk) begin
      core_group[g] <= core_half[g / 2];
      core_reset[g] <= core_group[g];
    end
  end

  // Drive each slice pin from its own register
  for (genvar i = 0; i < SLICES; i++) begin : slice
    localparam int G = (SLICES - 1 - i) / 2;

    always_ff @(posedge clk) begin
      slice_rst_n[i] <= !core_group[G];
    end
  end

  // Control reset chain
  logic [3:0] ctrl_stage;

  always_ff @(posedge clk) begin
    ctrl_stage[0] <= !ctrl_rst_n;
    ctrl_stage[1] <= ctrl_stage[0];
    ctrl_stage[2] <= ctrl_stage[1];
    ctrl_stage[3] <= ctrl_stage[2];
  end

  assign ctrl_reset = ctrl_stage[3];

  // Look two cycles ahead for the ready registers
  assign ctrl_reset_early = ctrl_stage[1];

  // Mark the cycle before the top first sees the reset
  assign ctrl_reset_starting = ctrl_stage[2] && !ctrl_stage[3];

endmodule
