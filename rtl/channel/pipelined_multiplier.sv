// Two-stage multiply-add: carry-save tree, then one carry-propagate add
module pipelined_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter bit MULTIPLICAND_SIGNED = 1'b0,
  parameter bit SQUARE = 1'b0,
  parameter int SELECTOR_WIDTH = 16,
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] CONSTANT = '0,
  parameter int PRODUCT_LSB = 0
) (
  input  logic                          clk,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [SELECTOR_WIDTH-1:0]     selector,
  input  logic [WIDTH-1:0]              addend,
  output logic [WIDTH-PRODUCT_LSB-1:0]  product
);

  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] total;

  partial_product_tree #(
    .MULTIPLICAND_WIDTH (MULTIPLICAND_WIDTH),
    .MULTIPLICAND_SIGNED(MULTIPLICAND_SIGNED),
    .SQUARE             (SQUARE),
    .SELECTOR_WIDTH     (SELECTOR_WIDTH),
    .WIDTH              (WIDTH),
    .CONSTANT           (CONSTANT)
  ) u_tree (
    .multiplicand(multiplicand),
    .selector    (selector),
    .addend      (addend),
    .sum         (tree_sum),
    .carry       (tree_carry)
  );

  // first stage
  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // second stage
  prefix_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a       (partial_sum),
    .b       (partial_carry),
    .carry_in(1'b0),
    .sum     (total)
  );

  always_ff @(posedge clk) begin
    product <= total[WIDTH-1:PRODUCT_LSB];
  end

endmodule
