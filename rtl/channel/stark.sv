// Stark phase of the pulse in flight.
// The squared scaled envelope is multiplied by the active k_a and k_b and summed per pulse. Each sum is kept in
// carry-save form, so the accumulating stage holds no carry chain, and it restarts with the first sample of a pulse.
// At the last sample the sums are resolved and set aside, and bits [31:8] are offered as the report when that sample
// reaches the flux port. The offer is held until taken.
module stark (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] scaled,
  input  logic [15:0] shadow_ka,
  input  logic [15:0] shadow_kb,
  input  logic        coefficient_start,

  // tags of the samples in C12, C13 (accumulated) and C20, C21 (last stage before the port)
  input  logic        valid_summing,
  input  logic        first_summing,
  input  logic        valid_summed,
  input  logic        valid_behind,
  input  logic        first_behind,
  input  logic        valid_leaving,
  input  logic        report_leaving,

  input  logic        drop_reports,
  input  logic        report_taken,
  output logic        report_valid,
  output logic [23:0] report_phase_a,
  output logic [23:0] report_phase_b
);

  logic [15:0] energy;
  logic [15:0] ka;
  logic [15:0] kb;
  logic [31:0] base_sum_a;
  logic [31:0] base_carry_a;
  logic [31:0] base_sum_b;
  logic [31:0] base_carry_b;
  logic [31:0] next_sum_a;
  logic [31:0] next_carry_a;
  logic [31:0] next_sum_b;
  logic [31:0] next_carry_b;
  logic [31:0] sum_a;
  logic [31:0] carry_a;
  logic [31:0] sum_b;
  logic [31:0] carry_b;
  logic [31:0] phase_a;
  logic [31:0] phase_b;
  logic [23:0] final_a;
  logic [23:0] final_b;
  logic        last_accumulated;
  logic        last_at_port;

  // e2 = (v x v) >> 16, in C12
  pipelined_multiplier #(
    .MULTIPLICAND_WIDTH(16),
    .SQUARE            (1'b1),
    .SELECTOR_WIDTH    (16),
    .WIDTH             (32),
    .PRODUCT_LSB       (16)
  ) u_square (
    .clk         (clk),
    .multiplicand(scaled),
    .selector    (scaled),
    .addend      (32'd0),
    .product     (energy)
  );

  // active coefficients, switched with the sample that starts a command
  always_ff @(posedge clk) begin
    if (coefficient_start) begin
      ka <= shadow_ka;
      kb <= shadow_kb;
    end
  end

  // accumulate e2 x k in C13
  assign base_sum_a = first_summing ? 32'd0 : sum_a;
  assign base_carry_a = first_summing ? 32'd0 : carry_a;
  assign base_sum_b = first_summing ? 32'd0 : sum_b;
  assign base_carry_b = first_summing ? 32'd0 : carry_b;

  partial_product_tree #(
    .MULTIPLICAND_WIDTH(16),
    .SELECTOR_WIDTH    (16),
    .SELECTOR_SIGNED   (1'b1),
    .WIDTH             (32),
    .ADDENDS           (2)
  ) u_sum_a (
    .multiplicand(energy),
    .selector    (ka),
    .addend      ({base_sum_a, base_carry_a}),
    .sum         (next_sum_a),
    .carry       (next_carry_a)
  );

  partial_product_tree #(
    .MULTIPLICAND_WIDTH(16),
    .SELECTOR_WIDTH    (16),
    .SELECTOR_SIGNED   (1'b1),
    .WIDTH             (32),
    .ADDENDS           (2)
  ) u_sum_b (
    .multiplicand(energy),
    .selector    (kb),
    .addend      ({base_sum_b, base_carry_b}),
    .sum         (next_sum_b),
    .carry       (next_carry_b)
  );

  always_ff @(posedge clk) begin
    sum_a <= next_sum_a;
    carry_a <= next_carry_a;
    sum_b <= next_sum_b;
    carry_b <= next_carry_b;
  end

  // a sample is the last of its pulse when the one behind it is idle or starts another pulse
  assign last_accumulated = valid_summed & (~valid_summing | first_summing);
  assign last_at_port = valid_leaving & (~valid_behind | first_behind) & report_leaving;

  // the next pulse can restart the sums at once, so they are resolved and set aside until the port
  prefix_adder #(
    .WIDTH(32)
  ) u_resolve_a (
    .a       (sum_a),
    .b       (carry_a),
    .carry_in(1'b0),
    .sum     (phase_a)
  );

  prefix_adder #(
    .WIDTH(32)
  ) u_resolve_b (
    .a       (sum_b),
    .b       (carry_b),
    .carry_in(1'b0),
    .sum     (phase_b)
  );

  always_ff @(posedge clk) begin
    if (last_accumulated) begin
      final_a <= phase_a[31:8];
      final_b <= phase_b[31:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || drop_reports) begin
      report_valid <= 1'b0;
    end else if (last_at_port) begin
      report_valid <= 1'b1;
    end else if (report_taken) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_at_port) begin
      report_phase_a <= final_a;
      report_phase_b <= final_b;
    end
  end

endmodule
