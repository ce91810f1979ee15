// Envelope read and amplitude scaling.
// The sample address selects a 64-bit word and one of its four 16-bit lanes. The lane is multiplied by the pulse
// amplitude and shifted right by 16 plus the active amplitude shift. Idle samples leave as zero.
module envelope (
  input  logic        clk,
  input  logic [9:0]  sample_address,
  input  logic [15:0] amplitude,
  input  logic        first_sample,
  input  logic [63:0] table_word,
  input  logic [3:0]  shadow_shift,
  input  logic        shift_start,
  input  logic        sample_valid,
  output logic [7:0]  word_address,
  output logic [15:0] scaled
);

  // arrays are indexed by pipeline cycle
  logic [9:0]  address;
  logic [1:0]  lane [4:6];
  logic [15:0] pulse_amplitude;
  logic [15:0] sample;
  logic [15:0] product;
  logic [3:0]  shift;

  always_ff @(posedge clk) begin
    address <= sample_address;
  end

  assign word_address = address[9:2];

  always_ff @(posedge clk) begin
    lane[4] <= address[1:0];
    lane[5] <= lane[4];
    lane[6] <= lane[5];
  end

  // Pulse starts are at least 4N cycles apart, so the amplitude in C2 still belongs to a pulse when its first sample
  // enters C7, and one register there serves instead of a copy per stage.
  always_ff @(posedge clk) begin
    if (first_sample) begin
      pulse_amplitude <= amplitude;
    end
  end

  // lane select
  always_ff @(posedge clk) begin
    sample <= table_word[16*lane[6]+:16];
  end

  // (e x A) >> 16
  pipelined_multiplier #(
    .MULTIPLICAND_WIDTH(16),
    .SELECTOR_WIDTH    (16),
    .WIDTH             (32),
    .PRODUCT_LSB       (16)
  ) u_scale (
    .clk         (clk),
    .multiplicand(sample),
    .selector    (pulse_amplitude),
    .addend      (32'd0),
    .product     (product)
  );

  // active shift, switched with the sample that starts a command
  always_ff @(posedge clk) begin
    if (shift_start) begin
      shift <= shadow_shift;
    end
  end

  always_ff @(posedge clk) begin
    scaled <= sample_valid ? (product >> shift) : 16'd0;
  end

endmodule
