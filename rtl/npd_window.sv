// Input registers, sample window and tentative decision delay
module npd_window
  import npd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [SAMPLE_BITS-1:0]               eq_sample,
  input  logic                                 eq_valid,
  input  logic                                 eq_sync,
  input  logic [DECISIONS-1:0]                 tentative,
  output logic [TAPS-1:0][SAMPLE_BITS-1:0]     window_sample,
  output logic [DECISIONS-1:0]                 window_decision,
  output logic                                 sample_valid,
  output logic [SAMPLE_BITS-1:0]               branch_sample,
  output logic                                 branch_valid,
  output logic                                 branch_sync
);

  localparam int BRANCH_DELAY = EDGE_PREDICTION - EDGE_WINDOW;

  logic [SAMPLE_BITS-1:0] input_sample;
  logic                   input_valid;
  logic                   input_sync;
  logic [TAPS-2:0][SAMPLE_BITS-1:0] history;
  logic [1:0]             valid_line;
  logic [1:0]             sync_line;
  logic [DECISIONS-1:0]   decision_delay;
  logic [BRANCH_DELAY-1:0][SAMPLE_BITS-1:0] sample_line;
  logic [BRANCH_DELAY-1:0] branch_valid_line;
  logic [BRANCH_DELAY-1:0] branch_sync_line;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_sample <= '0;
      input_valid <= 1'b0;
      input_sync <= 1'b0;
    end else begin
      input_sample <= eq_valid ? eq_sample : '0;
      input_valid <= eq_valid;
      input_sync <= eq_sync;
    end
  end

  // window: history[0] is x[k+1] and history[3] is x[k-2] while input_sample holds x[k+2]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
      valid_line <= '0;
      sync_line <= '0;
    end else begin
      history <= {history[TAPS-3:0], input_sample};
      valid_line <= {valid_line[0], input_valid};
      sync_line <= {sync_line[0], input_sync};
    end
  end

  always_comb begin
    window_sample[TAPS-1] = input_sample;
    for (int tap = 0; tap < TAPS - 1; tap++) begin
      window_sample[tap] = history[TAPS-2-tap];
    end
  end

  // tentative decisions, two stages back from the detector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_delay <= '0;
      window_decision <= '0;
    end else begin
      decision_delay <= tentative;
      window_decision <= decision_delay;
    end
  end

  // centre sample, valid and sync to the branch metrics
  always_ff @(posedge clk) begin
    sample_line <= {sample_line[BRANCH_DELAY-2:0], history[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_valid_line <= '0;
      branch_sync_line <= '0;
    end else begin
      branch_valid_line <= {branch_valid_line[BRANCH_DELAY-2:0], valid_line[1]};
      branch_sync_line <= {branch_sync_line[BRANCH_DELAY-2:0], sync_line[1]};
    end
  end

  assign sample_valid = input_valid;
  assign branch_sample = sample_line[BRANCH_DELAY-1];
  assign branch_valid = branch_valid_line[BRANCH_DELAY-1];
  assign branch_sync = branch_sync_line[BRANCH_DELAY-1];

endmodule
