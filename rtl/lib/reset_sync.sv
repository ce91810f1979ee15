// Reset synchroniser: asserts and releases on the local clock
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Neither flop has an asynchronous reset, because the scan flops have none.
  // The clocks run while a reset is asserted, so the output follows within two edges.
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    stable <= meta;
  end

  assign rst_out_n = stable;

endmodule
