// Wrapper of the fakeram7_128x64 macro; the read word is registered only after a read, so the macro's X never leaves
module sram_coef (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_issued;

  fakeram7_128x64 u_macro (
    .rd_out (macro_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_data;
    end
  end

endmodule
