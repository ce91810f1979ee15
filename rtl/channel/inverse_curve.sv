// Inverse flux curve.
// The signed tone is added to the flux bias and saturated to 16 bits. The top seven bits pick one of 128 segments,
// whose coefficient word is read while the 9-bit offset waits. The quadratic is evaluated in Horner form, each
// multiply-add in two stages, and the result is rounded and saturated to the DAC code.
module inverse_curve (
  input  logic        clk,
  input  logic [15:0] tone,
  input  logic        negative,
  input  logic        sample_valid,
  input  logic [15:0] shadow_bias,
  input  logic        bias_start,
  input  logic [63:0] coefficient_word,
  output logic [6:0]  segment,
  output logic [15:0] code
);

  // arrays are indexed by pipeline cycle
  logic [15:0] bias_active;
  logic [15:0] bias;
  logic [17:0] level;
  logic [15:0] flux;
  logic [8:0]  offset [13:17];
  logic [23:0] constant_term [16:17];
  logic [33:0] linear_addend;
  logic [34:0] constant_addend;
  logic [24:0] linear;
  logic [17:0] rounded;
  logic [15:0] saturated;

  // active bias, switched with the sample that starts a command
  always_ff @(posedge clk) begin
    if (bias_start) begin
      bias_active <= shadow_bias;
    end
  end

  // bias of the sample entering C12; idle samples follow the shadow bias at once
  always_ff @(posedge clk) begin
    bias <= sample_valid ? bias_active : shadow_bias;
  end

  // w = min(max(B +/- t, 0), 65535)
  prefix_adder #(
    .WIDTH(18)
  ) u_bias (
    .a       ({2'b00, bias}),
    .b       ({2'b00, tone} ^ {18{negative}}),
    .carry_in(negative),
    .sum     (level)
  );

  assign flux = level[17] ? 16'd0 : (level[16] ? 16'hffff : level[15:0]);

  assign segment = flux[15:9];

  always_ff @(posedge clk) begin
    offset[13] <= flux[8:0];
    for (int c = 14; c <= 17; c++) begin
      offset[c] <= offset[c-1];
    end
  end

  always_ff @(posedge clk) begin
    constant_term[16] <= coefficient_word[63:40];
    constant_term[17] <= constant_term[16];
  end

  // y1 = ((a x x) >> 9) + b, in C17
  assign linear_addend = {{1{coefficient_word[39]}}, coefficient_word[39:16], 9'd0};

  pipelined_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLICAND_SIGNED(1'b1),
    .SELECTOR_WIDTH     (9),
    .WIDTH              (34),
    .PRODUCT_LSB        (9)
  ) u_linear (
    .clk         (clk),
    .multiplicand(coefficient_word[15:0]),
    .selector    (offset[15]),
    .addend      (linear_addend),
    .product     (linear)
  );

  // (y + 128) >> 8 with y = ((y1 x x) >> 9) + c, in C19; the rounding constant joins the tree
  assign constant_addend = {2'b00, constant_term[17], 9'd0};

  pipelined_multiplier #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLICAND_SIGNED(1'b1),
    .SELECTOR_WIDTH     (9),
    .WIDTH              (35),
    .CONSTANT           (35'h1_0000),
    .PRODUCT_LSB        (17)
  ) u_quadratic (
    .clk         (clk),
    .multiplicand(linear),
    .selector    (offset[17]),
    .addend      (constant_addend),
    .product     (rounded)
  );

  // saturate in C20, then align with the port
  assign saturated = rounded[17] ? 16'd0 : (rounded[16] ? 16'hffff : rounded[15:0]);

  always_ff @(posedge clk) begin
    code <= saturated;
  end

endmodule
