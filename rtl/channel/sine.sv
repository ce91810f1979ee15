// Quarter-wave sine with slope interpolation.
// The frame phase is folded into a quadrant and an 18-bit position, mirrored in quadrants 1 and 3. The upper eight
// bits address the table, and the 10-bit fraction scales the stored slope. The magnitude leaves in C10 with the
// quadrant's sign beside it.
module sine (
  input  logic        clk,
  input  logic [31:12] accumulator,
  input  logic [15:0] phase,
  input  logic [33:0] table_word,
  output logic [7:0]  index,
  output logic [17:0] magnitude,
  output logic        negative
);

  // arrays are indexed by pipeline cycle
  logic [15:0] turn;
  logic [19:0] theta;
  logic [17:0] position;
  logic [9:0]  fraction [4:6];
  logic        sign [4:9];
  logic [17:0] interpolated [8:9];
  logic [27:0] value_word;

  // frame phase, bits [31:12]
  prefix_adder #(
    .WIDTH(16)
  ) u_frame (
    .a       (accumulator[31:16]),
    .b       (phase),
    .carry_in(1'b0),
    .sum     (turn)
  );

  always_ff @(posedge clk) begin
    theta <= {turn, accumulator[15:12]};
  end

  // fold
  assign position = theta[17:0] ^ {18{theta[18]}};
  assign index = position[17:10];

  always_ff @(posedge clk) begin
    fraction[4] <= position[9:0];
    fraction[5] <= fraction[4];
    fraction[6] <= fraction[5];
  end

  always_ff @(posedge clk) begin
    sign[4] <= theta[19];
    for (int c = 5; c <= 9; c++) begin
      sign[c] <= sign[c-1];
    end
    negative <= sign[9];
  end

  // value + (slope x fraction) >> 10, mod 2^18
  assign value_word = {table_word[17:0], 10'd0};

  pipelined_multiplier #(
    .MULTIPLICAND_WIDTH(16),
    .SELECTOR_WIDTH    (10),
    .WIDTH             (28),
    .PRODUCT_LSB       (10)
  ) u_interpolate (
    .clk         (clk),
    .multiplicand(table_word[33:18]),
    .selector    (fraction[6]),
    .addend      (value_word),
    .product     (interpolated[8])
  );

  always_ff @(posedge clk) begin
    interpolated[9] <= interpolated[8];
    magnitude <= interpolated[9];
  end

endmodule
