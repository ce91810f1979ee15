// Two-flop synchroniser for a single-bit level
module sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= data_in;
    stable <= meta;
  end

  assign data_out = stable;

endmodule
