// Output layer
//
// Each prediction adds N products of an output weight and a hidden value to
// its bias in one carry-save tree with a single adder, as in the hidden layer.
// The hidden values are unsigned, so the sign of each Booth row is its
// negation bit, which comes from the weights alone. Only the magnitude bits
// enter the tree. The bias and every negation correction go into a small
// carry-save tree of their own, whose two rows O2 adds with the others.
module npd_output
  import npd_pkg::*;
(
  input  logic                                            clk,
  input  logic [HIDDEN-1:0][HIDDEN_BITS-1:0]              hidden,
  input  logic [OUTPUTS-1:0][HIDDEN-1:0][WEIGHT_BITS-1:0] output_weight,
  input  logic [OUTPUTS-1:0][BIAS_BITS-1:0]               output_bias,
  input  logic [SHIFT_BITS-1:0]                           output_shift,
  output logic [OUTPUTS-1:0][PREDICTION_BITS-1:0]         prediction
);

  localparam int DIGITS = WEIGHT_BITS / 2;
  localparam int PRODUCT_BITS = HIDDEN_BITS + 1;
  localparam int ROWS = HIDDEN * DIGITS;
  // four rows between O1 and O2, as in the hidden layer
  localparam int STORED_ROWS = 4;
  localparam logic signed [SUM_BITS:0] HALVES_MAX = 2 ** PREDICTION_BITS - 2;
  localparam logic signed [SUM_BITS:0] HALVES_MIN = -(2 ** PREDICTION_BITS) - 1;

  // bias rows: negation bits of each hidden value, and the bias
  localparam int BIAS_ROWS = HIDDEN + 1;

  // A negative digit leaves ~m in the row for -m, which is 2^PRODUCT_BITS - 1
  // too much. The bias rows take it off as +1 at the digit and
  // +2^PRODUCT_BITS for a positive digit, so they stay unsigned, and O2 adds
  // the constant that assumes every digit positive. The bias enters with its
  // sign bit inverted, which the same constant takes off again.
  function automatic logic [SUM_BITS-1:0] bias_offset();
    int offset = -(2 ** (BIAS_BITS - 1));
    for (int k = 0; k < DIGITS; k++) begin
      offset -= HIDDEN * 2 ** (PRODUCT_BITS + 2 * k);
    end
    return SUM_BITS'(offset);
  endfunction

  // bits that each row can set
  function automatic logic [ROWS-1:0][SUM_BITS-1:0] row_live();
    logic [ROWS-1:0][SUM_BITS-1:0] live;
    for (int n = 0; n < HIDDEN; n++) begin
      for (int k = 0; k < DIGITS; k++) begin
        live[DIGITS*n + k] = SUM_BITS'(2 ** PRODUCT_BITS - 1) << (2 * k);
      end
    end
    return live;
  endfunction

  function automatic logic [BIAS_ROWS-1:0][SUM_BITS-1:0] bias_live();
    logic [BIAS_ROWS-1:0][SUM_BITS-1:0] live;
    for (int n = 0; n < HIDDEN; n++) begin
      live[n] = '0;
      for (int k = 0; k < DIGITS; k++) begin
        live[n][2*k] = 1'b1;
        live[n][PRODUCT_BITS + 2*k] = 1'b1;
      end
    end
    live[HIDDEN] = SUM_BITS'(2 ** BIAS_BITS - 1);
    return live;
  endfunction

  localparam logic [ROWS-1:0][SUM_BITS-1:0] ROW_LIVE = row_live();
  localparam logic [BIAS_ROWS-1:0][SUM_BITS-1:0] BIAS_LIVE = bias_live();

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

  function automatic logic [PRODUCT_BITS-1:0] product_row(logic [HIDDEN_BITS-1:0] value,
                                                          booth_t digit);
    logic [PRODUCT_BITS-1:0] row;
    row = ({PRODUCT_BITS{digit.single}} & {1'b0, value}) | ({PRODUCT_BITS{digit.twice}} & {value, 1'b0});
    return row ^ {PRODUCT_BITS{digit.negative}};
  endfunction

  booth_t [OUTPUTS-1:0][HIDDEN-1:0][DIGITS-1:0]        digit;
  logic [OUTPUTS-1:0][ROWS-1:0][SUM_BITS-1:0]          row;
  logic [OUTPUTS-1:0][BIAS_ROWS-1:0][SUM_BITS-1:0]     bias_row;
  logic [OUTPUTS-1:0][STORED_ROWS-1:0][SUM_BITS-1:0]   stored_row;
  logic [OUTPUTS-1:0][1:0][SUM_BITS-1:0]               stored_bias;
  logic [OUTPUTS-1:0][SUM_BITS-1:0]                    total;
  logic [OUTPUTS-1:0][SUM_BITS-1:0]                    sum;
  logic [OUTPUTS-1:0][PREDICTION_BITS-1:0]             prediction_next;

  // O1: Booth digits of the output weights
  always_comb begin
    for (int m = 0; m < OUTPUTS; m++) begin
      for (int n = 0; n < HIDDEN; n++) begin
        logic [WEIGHT_BITS:0] padded;
        padded = {output_weight[m][n], 1'b0};
        for (int k = 0; k < DIGITS; k++) begin
          digit[m][n][k] = booth_digit(padded[2*k +: 3]);
        end
      end
    end
  end

  // O1: rows
  always_comb begin
    for (int m = 0; m < OUTPUTS; m++) begin
      for (int n = 0; n < HIDDEN; n++) begin
        bias_row[m][n] = '0;
        for (int k = 0; k < DIGITS; k++) begin
          row[m][DIGITS*n + k] = SUM_BITS'(product_row(hidden[n], digit[m][n][k])) << (2 * k);
          bias_row[m][n][2*k] = digit[m][n][k].negative;
          bias_row[m][n][PRODUCT_BITS + 2*k] = !digit[m][n][k].negative;
        end
      end
      bias_row[m][HIDDEN] = SUM_BITS'({!output_bias[m][BIAS_BITS-1], output_bias[m][BIAS_BITS-2:0]});
    end
  end

  // O1: first compressor levels, bias rows
  for (genvar m = 0; m < OUTPUTS; m++) begin : g_prediction
    npd_carry_save #(
      .ROWS     (ROWS),
      .ROWS_OUT (STORED_ROWS),
      .WIDTH    (SUM_BITS),
      .LIVE     (ROW_LIVE)
    ) u_carry_save (
      .clk    (clk),
      .row    (row[m]),
      .stored (stored_row[m])
    );

    npd_carry_save #(
      .ROWS     (BIAS_ROWS),
      .ROWS_OUT (2),
      .WIDTH    (SUM_BITS),
      .LIVE     (BIAS_LIVE)
    ) u_bias_carry_save (
      .clk    (clk),
      .row    (bias_row[m]),
      .stored (stored_bias[m])
    );
  end

  // O2: last compressor levels and the adder
  always_comb begin
    for (int m = 0; m < OUTPUTS; m++) begin
      total[m] = stored_bias[m][0] + stored_bias[m][1] + bias_offset();
      for (int r = 0; r < STORED_ROWS; r++) begin
        total[m] = total[m] + stored_row[m][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= total;
  end

  // OA: shift, round half up behind the shifter as in HA, saturate
  always_comb begin
    for (int m = 0; m < OUTPUTS; m++) begin
      logic signed [SUM_BITS:0] halves;
      halves = signed'({sum[m], 1'b0}) >>> output_shift;
      if (halves < HALVES_MIN) begin
        prediction_next[m] = {1'b1, {(PREDICTION_BITS-1){1'b0}}};
      end else if (halves > HALVES_MAX) begin
        prediction_next[m] = {1'b0, {(PREDICTION_BITS-1){1'b1}}};
      end else begin
        prediction_next[m] = halves[PREDICTION_BITS:1] + PREDICTION_BITS'(halves[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    prediction <= prediction_next;
  end

endmodule
