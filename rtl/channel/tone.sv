// Tone magnitude: (sine magnitude x scaled envelope) >> 18, with its sign carried alongside
module tone (
  input  logic        clk,
  input  logic [17:0] magnitude,
  input  logic        negative_in,
  input  logic [15:0] scaled,
  input  logic        sample_valid,
  output logic [15:0] tone,
  output logic        negative
);

  logic sign;

  pipelined_multiplier #(
    .MULTIPLICAND_WIDTH(18),
    .SELECTOR_WIDTH    (16),
    .WIDTH             (34),
    .PRODUCT_LSB       (18)
  ) u_tone (
    .clk         (clk),
    .multiplicand(magnitude),
    .selector    (scaled),
    .addend      (34'd0),
    .product     (tone)
  );

  // idle samples are positive, so the idle code never depends on a stale phase
  always_ff @(posedge clk) begin
    sign <= negative_in;
    negative <= sign & sample_valid;
  end

endmodule
