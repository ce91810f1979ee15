// Carry-save multiply-add: sum + carry = multiplicand x selector + addends + CONSTANT (mod 2^WIDTH).
// The selector is recoded in radix-4 Booth digits, which halves the rows of a plain AND array. Each row keeps its own
// width with its sign bit inverted, and one constant row restores the sign extension of all rows. A tree of 3:2
// compressors then reduces rows, addends and constant to two. With SQUARE set the rows are those of a squarer.
module partial_product_tree #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter bit MULTIPLICAND_SIGNED = 1'b0,
  parameter bit SQUARE = 1'b0,
  parameter int SELECTOR_WIDTH = 16,
  parameter bit SELECTOR_SIGNED = 1'b0,
  parameter int WIDTH = 32,
  parameter int ADDENDS = 1,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [SELECTOR_WIDTH-1:0]     selector,
  input  logic [ADDENDS-1:0][WIDTH-1:0] addend,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  // Booth rows are signed, one bit wider than 2M
  localparam int DIGITS = SELECTOR_SIGNED ? (SELECTOR_WIDTH + 1) / 2 : SELECTOR_WIDTH / 2 + 1;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + (MULTIPLICAND_SIGNED ? 1 : 2);
  localparam int PRODUCT_ROWS = SQUARE ? SELECTOR_WIDTH : DIGITS + 1;

  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] correction;
    correction = '0;
    for (int j = 0; j < DIGITS; j++) begin
      correction = correction - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
    end
    return correction;
  endfunction

  localparam logic [WIDTH-1:0] TOTAL_CONSTANT = SQUARE ? CONSTANT : CONSTANT + sign_correction();
  localparam bit HAS_CONSTANT = (TOTAL_CONSTANT != '0);
  localparam int ROWS = PRODUCT_ROWS + ADDENDS + int'(HAS_CONSTANT);

  // rows left after each level of 3:2 compression
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  function automatic logic [WIDTH-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [WIDTH-1:0] spaced;
    spaced = '0;
    for (int j = 0; j < DIGITS; j++) begin
      spaced[2*j] = bits[j];
    end
    return spaced;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_at(level);
    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : products
      if (SQUARE) begin : squarer
        // bit j alone at 2j, and its products with the higher bits, counted twice, from 2j+2; selector and
        // multiplicand carry the same value here
        for (genvar j = 0; j < SELECTOR_WIDTH - 1; j++) begin : partial
          logic [MULTIPLICAND_WIDTH-j-2:0] higher;
          assign higher = {(MULTIPLICAND_WIDTH - j - 1){selector[j]}} & multiplicand[MULTIPLICAND_WIDTH-1:j+1];
          assign row[j] = (WIDTH'(multiplicand[j]) << (2 * j)) | (WIDTH'(higher) << (2 * j + 2));
        end
        assign row[SELECTOR_WIDTH-1] = WIDTH'(selector[SELECTOR_WIDTH-1]) << (2 * SELECTOR_WIDTH - 2);
      end else begin : booth
        logic [2*DIGITS:0]    digit_bits;
        logic [ROW_WIDTH-1:0] extended;
        logic [DIGITS-1:0]    negate;

        if (SELECTOR_SIGNED) begin : signed_digits
          assign digit_bits = (2 * DIGITS + 1)'($signed({selector, 1'b0}));
        end else begin : unsigned_digits
          assign digit_bits = (2 * DIGITS + 1)'({selector, 1'b0});
        end

        if (MULTIPLICAND_SIGNED) begin : sign_extend
          assign extended = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
        end else begin : zero_extend
          assign extended = {2'b00, multiplicand};
        end

        for (genvar j = 0; j < DIGITS; j++) begin : partial
          logic                 high;
          logic                 middle;
          logic                 low;
          logic                 single;
          logic                 double;
          logic [ROW_WIDTH-1:0] magnitude;
          logic [ROW_WIDTH-1:0] bits;

          assign high = digit_bits[2*j+2];
          assign middle = digit_bits[2*j+1];
          assign low = digit_bits[2*j];
          assign single = middle ^ low;
          assign double = (high & ~middle & ~low) | (~high & middle & low);
          assign negate[j] = high & ~(middle & low);

          assign magnitude = ({ROW_WIDTH{single}} & extended) | ({ROW_WIDTH{double}} & (extended << 1));
          assign bits = magnitude ^ {ROW_WIDTH{negate[j]}};
          assign row[j] = WIDTH'({~bits[ROW_WIDTH-1], bits[ROW_WIDTH-2:0]}) << (2 * j);
        end

        // the +1 of every negated row, at the row's least significant bit
        assign row[DIGITS] = spread(negate);
      end

      for (genvar k = 0; k < ADDENDS; k++) begin : addend_row
        assign row[PRODUCT_ROWS+k] = addend[k];
      end
      if (HAS_CONSTANT) begin : constant_row
        assign row[PRODUCT_ROWS+ADDENDS] = TOTAL_CONSTANT;
      end
    end else begin : compress
      localparam int INPUTS = rows_at(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : full_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = stage[level-1].row[3*g];
        assign b = stage[level-1].row[3*g+1];
        assign c = stage[level-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : pass
        assign row[r-GROUPS] = stage[level-1].row[r];
      end
    end
  end

  assign sum = stage[LEVELS].row[0];
  assign carry = stage[LEVELS].row[1];

endmodule
