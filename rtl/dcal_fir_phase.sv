// One output phase of the fine-path FIR. Each coefficient is recoded into six radix-4 Booth digits that select a
// multiple of the tap's residual, and these rows, the offset row and the rounding bit go into one carry-save tree.
// The tree is registered after its first levels (stage 5) and again at two rows (stage 6), where the columns below
// bit 10 are already added up to their carry. Stage 7 adds the rows with the sign constants and saturates.
module dcal_fir_phase #(
    parameter int TAPS = 6
) (
    input  logic               clk,
    input  logic [TAPS*14-1:0] res,
    input  logic [TAPS*12-1:0] coef,
    input  logic [11:0]        ofs,
    output logic [13:0]        y
);

  // The exact sum fits in WIDTH bits for every TAPS from 4 to 8, so the tree may drop carries out of the top column.
  localparam int WIDTH = (TAPS > 7) ? 29 : 28;
  localparam int GREEDY_LEVELS = 4;

  // Geometry tables, one 16-bit entry per level and column
  localparam int HEIGHT = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;
  localparam int BASE = 3;
  localparam int TABLE_BITS = 16 * 32 * 16;

  // Booth rows that reach a column, and the lowest of them
  function automatic int row_count(input int column);
    int count;
    count = 0;
    for (int digit = 0; digit < 6; digit++) begin
      if (2 * digit <= column && column <= 2 * digit + 14) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_row(input int column);
    return (column > 14) ? (column - 13) / 2 : 0;
  endfunction

  // The rounding bit takes the first place of column 9, so that a full adder of the first level absorbs it and no
  // constant reaches a register
  function automatic int first_slot(input int column);
    return (column == 9) ? 1 : 0;
  endfunction

  // Partial products, Booth negation bits, the offset row and the rounding bit
  function automatic int start_height(input int column);
    int height;
    height = TAPS * row_count(column) + first_slot(column);
    if (column % 2 == 0 && column <= 10) begin
      height += TAPS;
    end
    if (column >= 10 && column <= 21) begin
      height++;
    end
    return height;
  endfunction

  // Column heights, full and half adders of every level, and where each column starts in a level's bit vector.
  // The first levels compress every column as far as full adders go, which keeps the stage-5 register small, and
  // the rest follow Dadda's heights down to two rows.
  function automatic logic [TABLE_BITS-1:0] geometry(input int kind);
    logic [TABLE_BITS-1:0] table_bits;
    int height [32];
    int full [32];
    int half [32];
    int tallest;
    int target;
    int carry;
    int excess;
    int total;
    table_bits = '0;
    for (int c = 0; c < 32; c++) begin
      height[c] = (c < WIDTH) ? start_height(c) : 0;
    end
    for (int step = 0; step < 16; step++) begin
      tallest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        if (height[c] > tallest) begin
          tallest = height[c];
        end
      end

      target = 2;
      while (target * 3 / 2 < tallest) begin
        target = target * 3 / 2;
      end
      carry = 0;
      for (int c = 0; c < 32; c++) begin
        if (tallest <= 2 || c >= WIDTH) begin
          full[c] = 0;
          half[c] = 0;
        end else if (step < GREEDY_LEVELS) begin
          full[c] = height[c] / 3;
          half[c] = 0;
        end else begin
          excess = height[c] + carry - target;
          full[c] = (excess > 0) ? excess / 2 : 0;
          half[c] = (excess > 0) ? excess % 2 : 0;
          carry = full[c] + half[c];
        end
      end

      total = 0;
      for (int c = 0; c < 32; c++) begin
        case (kind)
          HEIGHT: table_bits[(step*32+c)*16+:16] = 16'(height[c]);
          FULL: table_bits[(step*32+c)*16+:16] = 16'(full[c]);
          HALF: table_bits[(step*32+c)*16+:16] = 16'(half[c]);
          default: table_bits[(step*32+c)*16+:16] = 16'(total);
        endcase
        total += height[c];
      end

      for (int c = WIDTH - 1; c > 0; c--) begin
        height[c] = height[c] - 2 * full[c] - half[c] + full[c - 1] + half[c - 1];
      end
      height[0] = height[0] - 2 * full[0] - half[0];
    end
    return table_bits;
  endfunction

  localparam logic [TABLE_BITS-1:0] HEIGHTS = geometry(HEIGHT);
  localparam logic [TABLE_BITS-1:0] FULLS_AT = geometry(FULL);
  localparam logic [TABLE_BITS-1:0] HALVES_AT = geometry(HALF);
  localparam logic [TABLE_BITS-1:0] BASES = geometry(BASE);

  function automatic int tree(input int kind, input int level, input int column);
    case (kind)
      HEIGHT: return int'(HEIGHTS[(level*32+column)*16+:16]);
      FULL: return int'(FULLS_AT[(level*32+column)*16+:16]);
      HALF: return int'(HALVES_AT[(level*32+column)*16+:16]);
      default: return int'(BASES[(level*32+column)*16+:16]);
    endcase
  endfunction

  // First level with two rows or fewer in every column
  function automatic int level_count();
    int tallest;
    for (int level = 0; level < 16; level++) begin
      tallest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        if (tree(HEIGHT, level, c) > tallest) begin
          tallest = tree(HEIGHT, level, c);
        end
      end
      if (tallest <= 2) begin
        return level;
      end
    end
    return 0;
  endfunction

  // Sign constants of the offset and of every Booth row, all above bit 13
  function automatic logic [WIDTH-1:0] correction();
    logic [63:0] value;
    value = 64'd0 - 64'd2097152;
    for (int digit = 0; digit < 6; digit++) begin
      value -= 64'(TAPS) << (2 * digit + 14);
    end
    return value[WIDTH-1:0];
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] CORRECTION = correction();

  logic [tree(BASE, 0, WIDTH)-1:0] matrix;

  // Booth rows
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [14:0] multiplicand;
    assign multiplicand = {res[14*tap+13], res[14*tap+:14]};

    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      logic [2:0] group;
      logic one;
      logic two;
      logic negative;
      logic [14:0] selected;
      logic [14:0] row;

      if (digit == 0) begin : g_first
        assign group = {coef[12*tap+:2], 1'b0};
      end else begin : g_next
        assign group = coef[12*tap+2*digit-1+:3];
      end
      assign one = group[1] ^ group[0];
      assign two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      assign negative = group[2];
      assign selected = ({15{one}} & multiplicand) | ({15{two}} & {multiplicand[13:0], 1'b0});
      assign row = selected ^ {15{negative}};

      // The row's sign goes in inverted, and its weight is part of CORRECTION
      for (genvar position = 0; position < 15; position++) begin : g_bit
        localparam int COLUMN = 2 * digit + position;
        localparam int INDEX = tree(BASE, 0, COLUMN) + first_slot(COLUMN) + tap * row_count(COLUMN) + digit
                               - first_row(COLUMN);
        if (position == 14) begin : g_sign
          assign matrix[INDEX] = ~row[position];
        end else begin : g_value
          assign matrix[INDEX] = row[position];
        end
      end

      localparam int NEGATE_INDEX = tree(BASE, 0, 2 * digit) + first_slot(2 * digit) + TAPS * row_count(2 * digit)
                                    + tap;
      assign matrix[NEGATE_INDEX] = negative;
    end
  end

  assign matrix[tree(BASE, 0, 9)] = 1'b1;

  // Offset row at bit 10, sign inverted
  for (genvar position = 0; position < 12; position++) begin : g_offset
    localparam int COLUMN = 10 + position;
    localparam int INDEX = tree(BASE, 0, COLUMN) + first_slot(COLUMN) + TAPS * row_count(COLUMN)
                           + ((COLUMN <= 10) ? TAPS : 0);
    if (position == 11) begin : g_sign
      assign matrix[INDEX] = ~ofs[position];
    end else begin : g_value
      assign matrix[INDEX] = ofs[position];
    end
  end

  // Compressor levels. In the next level a column holds its full-adder sums, its half-adder sums, the bits it
  // passes on, and then the carries of the column below.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [tree(BASE, level, WIDTH)-1:0] bits;

    if (level == 0) begin : g_start
      assign bits = matrix;
    end else begin : g_reduce
      logic [tree(BASE, level, WIDTH)-1:0] reduced;

      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int FULLS = tree(FULL, level - 1, column);
        localparam int HALVES = tree(HALF, level - 1, column);
        localparam int PASSES = tree(HEIGHT, level - 1, column) - 3 * FULLS - 2 * HALVES;
        localparam int FROM = tree(BASE, level - 1, column);
        localparam int TO = tree(BASE, level, column);
        localparam int ABOVE = (column + 1 < WIDTH) ? column + 1 : column;
        localparam int CARRY_TO = tree(BASE, level, ABOVE) + tree(HEIGHT, level - 1, ABOVE)
                                  - 2 * tree(FULL, level - 1, ABOVE) - tree(HALF, level - 1, ABOVE);

        for (genvar index = 0; index < FULLS; index++) begin : g_full
          logic a;
          logic b;
          logic c;
          assign a = g_level[level-1].bits[FROM+3*index];
          assign b = g_level[level-1].bits[FROM+3*index+1];
          assign c = g_level[level-1].bits[FROM+3*index+2];
          assign reduced[TO+index] = a ^ b ^ c;
          if (column + 1 < WIDTH) begin : g_carry
            assign reduced[CARRY_TO+index] = (a & b) | (c & (a ^ b));
          end
        end

        for (genvar index = 0; index < HALVES; index++) begin : g_half
          logic a;
          logic b;
          assign a = g_level[level-1].bits[FROM+3*FULLS+2*index];
          assign b = g_level[level-1].bits[FROM+3*FULLS+2*index+1];
          assign reduced[TO+FULLS+index] = a ^ b;
          if (column + 1 < WIDTH) begin : g_carry
            assign reduced[CARRY_TO+FULLS+index] = a & b;
          end
        end

        for (genvar index = 0; index < PASSES; index++) begin : g_pass
          assign reduced[TO+FULLS+HALVES+index] = g_level[level-1].bits[FROM+3*FULLS+2*HALVES+index];
        end
      end

      // Stage 5
      if (level == GREEDY_LEVELS) begin : g_register
        always_ff @(posedge clk) begin
          bits <= reduced;
        end
      end else begin : g_wire
        assign bits = reduced;
      end
    end
  end

  // Stage 6 keeps the two rows from bit 10 up and the carry out of the columns below
  localparam int LOW_BITS = tree(BASE, LEVELS, 10);
  localparam int ALL_BITS = tree(BASE, LEVELS, WIDTH);

  logic [9:0] low_a;
  logic [9:0] low_b;
  logic [ALL_BITS-LOW_BITS-1:0] high;
  logic carry;

  for (genvar column = 0; column < 10; column++) begin : g_low
    localparam int COUNT = tree(HEIGHT, LEVELS, column);
    localparam int AT = tree(BASE, LEVELS, column);
    if (COUNT > 0) begin : g_a
      assign low_a[column] = g_level[LEVELS].bits[AT];
    end else begin : g_a_empty
      assign low_a[column] = 1'b0;
    end
    if (COUNT > 1) begin : g_b
      assign low_b[column] = g_level[LEVELS].bits[AT+1];
    end else begin : g_b_empty
      assign low_b[column] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    high <= g_level[LEVELS].bits[ALL_BITS-1:LOW_BITS];
    carry <= 1'(({1'b0, low_a} + {1'b0, low_b}) >> 10);
  end

  // Two rows from bit 10
  logic [WIDTH-11:0] row_a;
  logic [WIDTH-11:0] row_b;

  for (genvar column = 10; column < WIDTH; column++) begin : g_high
    localparam int COUNT = tree(HEIGHT, LEVELS, column);
    localparam int AT = tree(BASE, LEVELS, column) - LOW_BITS;
    if (COUNT > 0) begin : g_a
      assign row_a[column-10] = high[AT];
    end else begin : g_a_empty
      assign row_a[column-10] = 1'b0;
    end
    if (COUNT > 1) begin : g_b
      assign row_b[column-10] = high[AT+1];
    end else begin : g_b_empty
      assign row_b[column-10] = 1'b0;
    end
  end

  // Carry-propagate add and saturation
  logic [WIDTH-11:0] sum;
  logic fits;
  logic [13:0] y_next;

  assign sum = row_a + row_b + CORRECTION[WIDTH-1:10] + (WIDTH - 10)'(carry);
  assign fits = (&sum[WIDTH-11:13]) | ~(|sum[WIDTH-11:13]);
  assign y_next = fits ? sum[13:0] : {sum[WIDTH-11], {13{~sum[WIDTH-11]}}};

  always_ff @(posedge clk) begin
    y <= y_next;
  end

endmodule
