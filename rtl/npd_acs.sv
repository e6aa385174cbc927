// Detector of calicut_npd. Each cycle the eight 11-bit path metrics take the
// branch metrics of one sample in a radix-2 add-compare-select, and every state
// keeps 24 decided bits that are exchanged along with its survivor. Stage T
// then compares all 28 pairs of metrics at once, decodes the smallest and
// registers its state number and survivor columns 0 and 23.

module npd_acs
  import npd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [BRANCHES-1:0][METRIC_BITS-1:0]  metric,
  input  logic                                  metric_valid,
  input  logic                                  metric_sync,
  output logic [DECISIONS-1:0]                  tentative,
  output logic                                  ldpc_dec,
  output logic                                  ldpc_valid,
  output logic                                  ldpc_sync
);

  localparam int PM = PATH_METRIC_BITS;
  localparam int DEPTH = SURVIVOR_DEPTH;
  localparam int STATE_BITS = $clog2(STATES);

  // The valid and sync lines hold sample k from edge k + 12 on, so that
  // their last entry is read by the T register at edge k + 39.
  localparam int LINE = EDGE_DECISION - EDGE_ACS;

  logic [STATES-1:0][PM-1:0]    path_metric;
  logic [STATES-1:0][DEPTH-1:0] survivor;
  logic [STATES-1:0][PM-1:0]    next_metric;
  logic [STATES-1:0][DEPTH-1:0] next_survivor;
  logic [STATES-1:0]            decision;

  // add-compare-select
  always_comb begin
    for (int q = 0; q < STATES; q++) begin
      int            lower;
      logic [PM-1:0] upper_metric;
      logic [PM-1:0] lower_metric;
      logic [PM-1:0] upper_branch;
      logic [PM-1:0] lower_branch;
      logic [PM-1:0] candidate0;
      logic [PM-1:0] candidate1;
      logic [PM-1:0] difference;

      lower = 2 * (q % (STATES / 2));
      lower_metric = path_metric[lower];
      upper_metric = path_metric[lower + 1];
      lower_branch = PM'(metric[2 * q]);
      upper_branch = PM'(metric[2 * q + 1]);

      candidate0 = lower_metric + lower_branch;
      candidate1 = upper_metric + upper_branch;

      // Only the sign of c1 - c0 is needed, so it is summed from the four
      // registered terms beside the candidate adders rather than after them.
      // This keeps one carry chain in the loop.
      difference = upper_metric + upper_branch + ~lower_metric + ~lower_branch + PM'(2);
      decision[q] = difference[PM-1];

      next_metric[q] = decision[q] ? candidate1 : candidate0;
      next_survivor[q][0] = decision[q];
      next_survivor[q][DEPTH-1:1] = decision[q] ? survivor[lower + 1][DEPTH-2:0]
                                                : survivor[lower][DEPTH-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_metric <= '0;
      survivor <= '0;
    end else begin
      path_metric <= next_metric;
      survivor <= next_survivor;
    end
  end

  // pairwise comparisons
  // below[i][j] (i < j) is set when pm[j] is strictly smaller than pm[i],
  // read as the sign of the 11-bit difference.
  logic [STATES-1:0][STATES-1:0] below;

  always_comb begin
    below = '0;
    for (int i = 0; i < STATES; i++) begin
      for (int j = i + 1; j < STATES; j++) begin
        logic [PM-1:0] gap;
        gap = path_metric[j] - path_metric[i];
        below[i][j] = gap[PM-1];
      end
    end
  end

  // winner decode
  logic [STATES-1:0]         best;
  logic [STATE_BITS-1:0]     best_state;
  logic                      best_newest;
  logic                      best_oldest;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      best[s] = 1'b1;
      for (int i = 0; i < s; i++)
        best[s] &= below[i][s];
      for (int j = s + 1; j < STATES; j++)
        best[s] &= !below[s][j];
    end

    best_state = '0;
    best_newest = 1'b0;
    best_oldest = 1'b0;
    for (int s = 0; s < STATES; s++) begin
      best_state |= best[s] ? STATE_BITS'(s) : '0;
      best_newest |= best[s] & survivor[s][0];
      best_oldest |= best[s] & survivor[s][DEPTH-1];
    end
  end

  // valid and sync delay
  logic [LINE-1:0] valid_line;
  logic [LINE-1:0] sync_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      sync_line <= '0;
    end else begin
      valid_line <= {valid_line[LINE-2:0], metric_valid};
      sync_line <= {sync_line[LINE-2:0], metric_sync};
    end
  end

  // T registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tentative <= '0;
      ldpc_dec <= 1'b0;
      ldpc_valid <= 1'b0;
      ldpc_sync <= 1'b0;
    end else begin
      tentative <= {best_newest, best_state[0], best_state[1], best_state[2]};
      ldpc_dec <= best_oldest & valid_line[LINE-1];
      ldpc_valid <= valid_line[LINE-1];
      ldpc_sync <= sync_line[LINE-1];
    end
  end

endmodule
