// Rows of a carry-save tree reduced by levels of 3:2 compressors and registered
//
// The sum is kept modulo 2^WIDTH. Each level takes the rows in groups of
// three and passes the one or two rows that are left over, until no more
// than ROWS_OUT rows remain (ROWS_OUT must be 2 or more). LIVE marks the input
// bits that can be nonzero. We carry that mask through the levels and build a
// flop only for output bits that can change, so no register holds a constant.
module npd_carry_save #(
  parameter int ROWS = 3,
  parameter int ROWS_OUT = 2,
  parameter int WIDTH = 16,
  parameter logic [ROWS-1:0][WIDTH-1:0] LIVE = '1
) (
  input  logic                           clk,
  input  logic [ROWS-1:0][WIDTH-1:0]     row,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] stored
);

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int levels = 0;
    while (levels < ROWS && rows_after(levels) > ROWS_OUT) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();
  localparam int LAST = rows_after(LEVELS);

  // the same reduction on the masks of bits that can be nonzero
  function automatic logic [ROWS-1:0][WIDTH-1:0] live_after(int levels);
    logic [ROWS-1:0][WIDTH-1:0] live;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int count;
    int groups;
    live = LIVE;
    for (int level = 0; level < levels; level++) begin
      count = rows_after(level);
      groups = count / 3;
      next = '0;
      for (int group = 0; group < groups; group++) begin
        next[2*group] = live[3*group] | live[3*group+1] | live[3*group+2];
        next[2*group+1] = ((live[3*group] & live[3*group+1]) | (live[3*group] & live[3*group+2])
                           | (live[3*group+1] & live[3*group+2])) << 1;
      end
      for (int spare = 3 * groups; spare < count; spare++) begin
        next[spare-groups] = live[spare];
      end
      live = next;
    end
    return live;
  endfunction

  localparam logic [ROWS-1:0][WIDTH-1:0] LIVE_OUT = live_after(LEVELS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_row;

  assign level_row[0] = row;

  // compressor levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] carry;

      assign a = level_row[level][3*group];
      assign b = level_row[level][3*group+1];
      assign c = level_row[level][3*group+2];
      assign carry = (a & b) | (a & c) | (b & c);
      assign level_row[level+1][2*group] = a ^ b ^ c;
      assign level_row[level+1][2*group+1] = carry << 1;
    end

    for (genvar spare = 3 * GROUPS; spare < COUNT; spare++) begin : g_pass
      assign level_row[level+1][spare-GROUPS] = level_row[level][spare];
    end

    for (genvar unused = COUNT - GROUPS; unused < ROWS; unused++) begin : g_unused
      assign level_row[level+1][unused] = '0;
    end
  end

  // output register, live bits only
  for (genvar out = 0; out < ROWS_OUT; out++) begin : g_out
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (out < LAST && LIVE_OUT[out][bit_index]) begin : g_flop
        logic q;

        always_ff @(posedge clk) begin
          q <= level_row[LEVELS][out][bit_index];
        end

        assign stored[out][bit_index] = q;
      end else begin : g_zero
        assign stored[out][bit_index] = 1'b0;
      end
    end
  end

endmodule
