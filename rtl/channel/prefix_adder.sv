// Parallel-prefix adder, Sklansky by default and Kogge-Stone (more nodes, no high fanout) with DENSE set. The prefix
// nodes carry keep attributes because technology mapping otherwise folds them back into a ripple chain that misses
// the 1 GHz cycle.
module prefix_adder #(
  parameter int WIDTH = 32,
  parameter bit DENSE = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  assign half_sum = a ^ b;
  assign carry_generate[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    for (genvar i = 0; i < WIDTH; i++) begin : node
      localparam int SOURCE = DENSE ? i - (1 << level) : ((i >> level) << level) - 1;
      localparam bit COMBINE = DENSE ? (i >= (1 << level)) : ((i >> level) % 2 == 1);
      if (COMBINE) begin : combine
        (* keep *) logic group_generate;
        assign group_generate = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][SOURCE]);
        assign carry_generate[level+1][i] = group_generate;
        assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][SOURCE];
      end else begin : pass
        assign carry_generate[level+1][i] = carry_generate[level][i];
        assign carry_propagate[level+1][i] = carry_propagate[level][i];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
