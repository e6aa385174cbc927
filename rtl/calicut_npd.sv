// calicut_npd: noise-predictive Viterbi detector of the read channel
module calicut_npd
  import npd_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  eq_sample,
  input  logic        eq_valid,
  input  logic        eq_sync,
  output logic        ldpc_dec,
  output logic        ldpc_valid,
  output logic        ldpc_sync,
  input  logic        hz_load,
  input  logic [2:0]  hz_head,
  input  logic [3:0]  hz_zone,
  input  logic        apb_clk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [TAPS-1:0][SAMPLE_BITS-1:0]                window_sample;
  logic [DECISIONS-1:0]                            window_decision;
  logic                                            sample_valid;
  logic [SAMPLE_BITS-1:0]                          branch_sample;
  logic                                            branch_valid;
  logic                                            branch_sync;
  logic [HIDDEN-1:0][HIDDEN_BITS-1:0]              hidden;
  logic [OUTPUTS-1:0][PREDICTION_BITS-1:0]         prediction;
  logic [BRANCHES-1:0][METRIC_BITS-1:0]            metric;
  logic                                            metric_valid;
  logic                                            metric_sync;
  logic [DECISIONS-1:0]                            tentative;
  logic [HIDDEN-1:0][TAPS-1:0][WEIGHT_BITS-1:0]    sample_weight;
  logic [HIDDEN-1:0][DECISIONS-1:0][WEIGHT_BITS-1:0] decision_weight;
  logic [HIDDEN-1:0][BIAS_BITS-1:0]                hidden_bias;
  logic [SHIFT_BITS-1:0]                           hidden_shift;
  logic [OUTPUTS-1:0][HIDDEN-1:0][WEIGHT_BITS-1:0] output_weight;
  logic [OUTPUTS-1:0][BIAS_BITS-1:0]               output_bias;
  logic [SHIFT_BITS-1:0]                           output_shift;
  logic [BRANCHES-1:0][IDEAL_BITS-1:0]             ideal;

  // sample path, west to east
  npd_window u_window (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .eq_sample       (eq_sample),
    .eq_valid        (eq_valid),
    .eq_sync         (eq_sync),
    .tentative       (tentative),
    .window_sample   (window_sample),
    .window_decision (window_decision),
    .sample_valid    (sample_valid),
    .branch_sample   (branch_sample),
    .branch_valid    (branch_valid),
    .branch_sync     (branch_sync)
  );

  npd_hidden u_hidden (
    .clk             (core_clk),
    .window_sample   (window_sample),
    .window_decision (window_decision),
    .sample_weight   (sample_weight),
    .decision_weight (decision_weight),
    .hidden_bias     (hidden_bias),
    .hidden_shift    (hidden_shift),
    .hidden          (hidden)
  );

  npd_output u_output (
    .clk           (core_clk),
    .hidden        (hidden),
    .output_weight (output_weight),
    .output_bias   (output_bias),
    .output_shift  (output_shift),
    .prediction    (prediction)
  );

  npd_branch u_branch (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .prediction    (prediction),
    .branch_sample (branch_sample),
    .branch_valid  (branch_valid),
    .branch_sync   (branch_sync),
    .ideal         (ideal),
    .metric        (metric),
    .metric_valid  (metric_valid),
    .metric_sync   (metric_sync)
  );

  npd_acs u_acs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .metric       (metric),
    .metric_valid (metric_valid),
    .metric_sync  (metric_sync),
    .tentative    (tentative),
    .ldpc_dec     (ldpc_dec),
    .ldpc_valid   (ldpc_valid),
    .ldpc_sync    (ldpc_sync)
  );

  // coefficients, SRAMs and APB
  npd_coef u_coef (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .hz_load         (hz_load),
    .hz_head         (hz_head),
    .hz_zone         (hz_zone),
    .sample_valid    (sample_valid),
    .apb_clk         (apb_clk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .sample_weight   (sample_weight),
    .decision_weight (decision_weight),
    .hidden_bias     (hidden_bias),
    .hidden_shift    (hidden_shift),
    .output_weight   (output_weight),
    .output_bias     (output_bias),
    .output_shift    (output_shift),
    .ideal           (ideal)
  );

  // Scan chains are stitched in the layout flow, which drives scan_out
  // from the last flop of each chain.
  assign scan_out = '0;

endmodule
