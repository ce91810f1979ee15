// Flux port register; a sample marked to hold (its coefficient read went to a table access, or it was in flight at a
// reset) leaves the code unchanged
module flux_output (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] code,
  input  logic        sample_valid,
  input  logic        code_hold,
  output logic [15:0] flux_code,
  output logic        flux_valid
);

  // indexed by pipeline cycle
  logic [21:14] held;
  logic [15:0]  code_aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '1;
    end else begin
      held <= {held[20:14], code_hold};
    end
  end

  always_ff @(posedge clk) begin
    code_aligned <= code;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flux_code <= '0;
      flux_valid <= 1'b0;
    end else begin
      flux_valid <= sample_valid;
      if (!held[21]) begin
        flux_code <= code_aligned;
      end
    end
  end

endmodule
