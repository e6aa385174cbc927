// Hidden layer
//
// Each neuron adds its five sample products, four decision terms and bias in
// one carry-save tree that ends in a single adder. The radix-4 Booth digits
// are decoded from the weight flops, so a sample only passes a row
// multiplexer before the tree. Row sign bits are inverted and H2 takes off the
// constant this adds. The bias, the Booth negation bits and the decision
// offset depend on coefficients alone and go into a small carry-save tree of
// their own, whose two rows H2 adds with the others.
module npd_hidden
  import npd_pkg::*;
(
  input  logic                                              clk,
  input  logic [TAPS-1:0][SAMPLE_BITS-1:0]                  window_sample,
  input  logic [DECISIONS-1:0]                              window_decision,
  input  logic [HIDDEN-1:0][TAPS-1:0][WEIGHT_BITS-1:0]      sample_weight,
  input  logic [HIDDEN-1:0][DECISIONS-1:0][WEIGHT_BITS-1:0] decision_weight,
  input  logic [HIDDEN-1:0][BIAS_BITS-1:0]                  hidden_bias,
  input  logic [SHIFT_BITS-1:0]                             hidden_shift,
  output logic [HIDDEN-1:0][HIDDEN_BITS-1:0]                hidden
);

  localparam int DIGITS = WEIGHT_BITS / 2;
  localparam int PRODUCT_BITS = SAMPLE_BITS + 1;
  localparam int ROWS = TAPS * DIGITS + DECISIONS;
  // four rows between H1 and H2 give the two stages about the same depth
  localparam int STORED_ROWS = 4;
  // bias rows: negation bits of each tap, decision offsets and the bias
  localparam int BIAS_ROWS = TAPS + DECISIONS + 1;
  // The bias rows are unsigned and add up to less than 2^11, so no carry is
  // lost and H2 can widen the two stored rows with zeros.
  localparam int BIAS_ROW_BITS = BIAS_BITS + 1;
  localparam logic signed [SUM_BITS:0] HALVES_MAX = 2 * (2 ** HIDDEN_BITS - 1);

  // Each inverted sign bit adds 2^msb to its row, and H2 takes it off again.
  // A decision term A(d) w is taken as 2 d w - w, so its row is an AND of the
  // decision and the weight, and -w goes into the bias rows as ~w + 1. With
  // its sign bit inverted that is {w[msb], ~w[msb-1:0]} - (2^(msb) - 1). The
  // bias enters with its sign bit inverted too.
  localparam int SIGN_CORRECTION = -TAPS * ((4 ** DIGITS - 1) / 3) * 2 ** SAMPLE_BITS
                                   - DECISIONS * 2 ** WEIGHT_BITS
                                   - DECISIONS * (2 ** (WEIGHT_BITS - 1) - 1)
                                   - 2 ** (BIAS_BITS - 1);

  // bits that each row can set
  function automatic logic [ROWS-1:0][SUM_BITS-1:0] row_live();
    logic [ROWS-1:0][SUM_BITS-1:0] live;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int k = 0; k < DIGITS; k++) begin
        live[DIGITS*tap + k] = SUM_BITS'(2 ** PRODUCT_BITS - 1) << (2 * k);
      end
    end
    for (int j = 0; j < DECISIONS; j++) begin
      live[TAPS*DIGITS + j] = SUM_BITS'(2 ** WEIGHT_BITS - 1) << 1;
    end
    return live;
  endfunction

  function automatic logic [BIAS_ROWS-1:0][BIAS_ROW_BITS-1:0] bias_live();
    logic [BIAS_ROWS-1:0][BIAS_ROW_BITS-1:0] live;
    for (int tap = 0; tap < TAPS; tap++) begin
      live[tap] = '0;
      for (int k = 0; k < DIGITS; k++) begin
        live[tap][2*k] = 1'b1;
      end
    end
    for (int j = 0; j < DECISIONS; j++) begin
      live[TAPS + j] = BIAS_ROW_BITS'(2 ** WEIGHT_BITS - 1);
    end
    live[TAPS + DECISIONS] = BIAS_ROW_BITS'(2 ** BIAS_BITS - 1);
    return live;
  endfunction

  localparam logic [ROWS-1:0][SUM_BITS-1:0] ROW_LIVE = row_live();
  localparam logic [BIAS_ROWS-1:0][BIAS_ROW_BITS-1:0] BIAS_LIVE = bias_live();

  typedef struct packed {
    logic negative;
    logic twice;
    logic single;
  } booth_t;

  function automatic booth_t booth_digit(logic [2:0] triple);
    booth_t digit;
    digit.single = triple[1] ^ triple[0];
    digit.twice = triple[2] ? ~(triple[1] | triple[0]) : triple[1] & triple[0];
    digit.negative = triple[2] & ~(triple[1] & triple[0]);
    return digit;
  endfunction

  // digit times sample, less the negation bit, with its sign bit inverted
  function automatic logic [PRODUCT_BITS-1:0] product_row(logic [SAMPLE_BITS-1:0] sample,
                                                          booth_t digit);
    logic [PRODUCT_BITS-1:0] once;
    logic [PRODUCT_BITS-1:0] doubled;
    logic [PRODUCT_BITS-1:0] row;
    once = {sample[SAMPLE_BITS-1], sample};
    doubled = {sample, 1'b0};
    row = ({PRODUCT_BITS{digit.single}} & once) | ({PRODUCT_BITS{digit.twice}} & doubled);
    row = row ^ {PRODUCT_BITS{digit.negative}};
    return {~row[PRODUCT_BITS-1], row[PRODUCT_BITS-2:0]};
  endfunction

  // 2 d w with its sign bit inverted
  function automatic logic [WEIGHT_BITS:0] decision_row(logic decision,
                                                        logic [WEIGHT_BITS-1:0] weight);
    logic [WEIGHT_BITS-1:0] row;
    row = {WEIGHT_BITS{decision}} & weight;
    return {~row[WEIGHT_BITS-1], row[WEIGHT_BITS-2:0], 1'b0};
  endfunction

  booth_t [HIDDEN-1:0][TAPS-1:0][DIGITS-1:0]           digit;
  logic [HIDDEN-1:0][ROWS-1:0][SUM_BITS-1:0]           row;
  logic [HIDDEN-1:0][BIAS_ROWS-1:0][BIAS_ROW_BITS-1:0] bias_row;
  logic [HIDDEN-1:0][STORED_ROWS-1:0][SUM_BITS-1:0]    stored_row;
  logic [HIDDEN-1:0][1:0][BIAS_ROW_BITS-1:0]           stored_bias;
  logic [HIDDEN-1:0][SUM_BITS-1:0]                     total;
  logic [HIDDEN-1:0][SUM_BITS-1:0]                     sum;
  logic [HIDDEN-1:0][HIDDEN_BITS-1:0]                  hidden_next;

  // H1: Booth digits of the sample weights
  always_comb begin
    for (int n = 0; n < HIDDEN; n++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        logic [WEIGHT_BITS:0] padded;
        padded = {sample_weight[n][tap], 1'b0};
        for (int k = 0; k < DIGITS; k++) begin
          digit[n][tap][k] = booth_digit(padded[2*k +: 3]);
        end
      end
    end
  end

  // H1: rows
  always_comb begin
    for (int n = 0; n < HIDDEN; n++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        bias_row[n][tap] = '0;
        for (int k = 0; k < DIGITS; k++) begin
          row[n][DIGITS*tap + k] = SUM_BITS'(product_row(window_sample[tap], digit[n][tap][k])) << (2 * k);
          bias_row[n][tap][2*k] = digit[n][tap][k].negative;
        end
      end
      for (int j = 0; j < DECISIONS; j++) begin
        row[n][TAPS*DIGITS + j] = SUM_BITS'(decision_row(window_decision[j], decision_weight[n][j]));
        bias_row[n][TAPS + j] = BIAS_ROW_BITS'({decision_weight[n][j][WEIGHT_BITS-1],
                                                ~decision_weight[n][j][WEIGHT_BITS-2:0]});
      end
      bias_row[n][TAPS + DECISIONS] = BIAS_ROW_BITS'({!hidden_bias[n][BIAS_BITS-1],
                                                     hidden_bias[n][BIAS_BITS-2:0]});
    end
  end

  // H1: first compressor levels, bias rows
  for (genvar n = 0; n < HIDDEN; n++) begin : g_neuron
    npd_carry_save #(
      .ROWS     (ROWS),
      .ROWS_OUT (STORED_ROWS),
      .WIDTH    (SUM_BITS),
      .LIVE     (ROW_LIVE)
    ) u_carry_save (
      .clk    (clk),
      .row    (row[n]),
      .stored (stored_row[n])
    );

    npd_carry_save #(
      .ROWS     (BIAS_ROWS),
      .ROWS_OUT (2),
      .WIDTH    (BIAS_ROW_BITS),
      .LIVE     (BIAS_LIVE)
    ) u_bias_carry_save (
      .clk    (clk),
      .row    (bias_row[n]),
      .stored (stored_bias[n])
    );
  end

  // H2: last compressor levels and the adder
  always_comb begin
    for (int n = 0; n < HIDDEN; n++) begin
      total[n] = SUM_BITS'(stored_bias[n][0]) + SUM_BITS'(stored_bias[n][1])
                 + SUM_BITS'(SIGN_CORRECTION);
      for (int r = 0; r < STORED_ROWS; r++) begin
        total[n] = total[n] + stored_row[n][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= total;
  end

  // HA: shift, round half up, ReLU, saturate. We shift twice the sum right by
  // s, so the lowest bit of the result is the first bit shifted out. Adding
  // it rounds exactly as adding 2^(s-1) before the shift, with only a 6-bit
  // increment behind the shifter.
  always_comb begin
    for (int n = 0; n < HIDDEN; n++) begin
      logic signed [SUM_BITS:0] halves;
      halves = signed'({sum[n], 1'b0}) >>> hidden_shift;
      if (halves < -1) begin
        hidden_next[n] = '0;
      end else if (halves > HALVES_MAX) begin
        hidden_next[n] = '1;
      end else begin
        hidden_next[n] = halves[HIDDEN_BITS:1] + HIDDEN_BITS'(halves[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    hidden <= hidden_next;
  end

endmodule
