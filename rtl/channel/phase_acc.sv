// Phase accumulator, on the free-running clock
module phase_acc (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_next,
  input  logic        step_next,
  input  logic [15:0] phase_next,
  input  logic [31:0] shadow_ftw,
  output logic [31:0] accumulator
);

  logic [31:0] ftw;
  logic [15:0] step;
  logic [31:0] step_word;
  logic [31:0] save_sum;
  logic [31:0] save_carry;
  logic [31:0] next_accumulator;

  // active tuning word and phase step, aligned with the sample in C2
  always_ff @(posedge clk) begin
    if (rst) begin
      ftw <= '0;
      step <= '0;
    end else begin
      if (start_next) begin
        ftw <= shadow_ftw;
      end
      step <= step_next ? phase_next : 16'd0;
    end
  end

  // three-input add as carry-save plus one adder, to close in a single cycle
  assign step_word = {step, 16'd0};
  assign save_sum = accumulator ^ ftw ^ step_word;
  assign save_carry = ((accumulator & ftw) | (accumulator & step_word) | (ftw & step_word)) << 1;

  prefix_adder #(
    .WIDTH(32),
    .DENSE(1'b1)
  ) u_adder (
    .a       (save_sum),
    .b       (save_carry),
    .carry_in(1'b0),
    .sum     (next_accumulator)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
    end else begin
      accumulator <= next_accumulator;
    end
  end

endmodule
