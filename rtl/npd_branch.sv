// Branch metrics of the 16 branches
module npd_branch
  import npd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [OUTPUTS-1:0][PREDICTION_BITS-1:0] prediction,
  input  logic [SAMPLE_BITS-1:0]                  branch_sample,
  input  logic                                    branch_valid,
  input  logic                                    branch_sync,
  input  logic [BRANCHES-1:0][IDEAL_BITS-1:0]     ideal,
  output logic [BRANCHES-1:0][METRIC_BITS-1:0]    metric,
  output logic                                    metric_valid,
  output logic                                    metric_sync
);

  localparam int SQUARE_BITS = 2 * METRIC_BITS;

  logic [BRANCHES-1:0][ERROR_BITS-1:0]  error_next;
  logic [BRANCHES-1:0][ERROR_BITS-1:0]  error;
  logic                                 error_valid;
  logic                                 error_sync;
  logic [BRANCHES-1:0][METRIC_BITS-1:0] metric_next;

  // B1: errors
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      error_next[b] = ERROR_BITS'(signed'(branch_sample))
                      - ERROR_BITS'(signed'(ideal[b]))
                      - ERROR_BITS'(signed'(prediction[b/2]));
    end
  end

  // not reset, because the cleared valid line masks them
  always_ff @(posedge clk) begin
    error <= error_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_sync <= 1'b0;
    end else begin
      error_valid <= branch_valid;
      error_sync <= branch_sync;
    end
  end

  // B2: squares, shift, saturate. Where |e| is below 256 the error fits in
  // 9 bits, and its signed square needs no absolute value.
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      logic signed [METRIC_BITS:0] small_error;
      logic [SQUARE_BITS-1:0] square;
      logic [ERROR_BITS-METRIC_BITS-1:0] upper;
      logic in_range;
      upper = error[b][ERROR_BITS-1:METRIC_BITS];
      in_range = upper == '0 || (upper == '1 && error[b][METRIC_BITS-1:0] != '0);
      small_error = signed'(error[b][METRIC_BITS:0]);
      square = SQUARE_BITS'(small_error * small_error);
      metric_next[b] = in_range ? METRIC_BITS'(square >> METRIC_BITS) : '1;
    end
  end

  // The detector reads the metrics at the first edge after reset, so they
  // are cleared with the valid line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric <= '0;
      metric_valid <= 1'b0;
      metric_sync <= 1'b0;
    end else begin
      metric <= error_valid ? metric_next : '0;
      metric_valid <= error_valid;
      metric_sync <= error_sync;
    end
  end

endmodule
