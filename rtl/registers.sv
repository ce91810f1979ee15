// Ring-visible registers: ID, ERRORS, STATUS and the shadow settings of every channel.
// The bridge holds the access in its copy registers, and the address decode here tells it whether the
// access is a register, a table or an address error. Writes land on the clock edge that ends the
// bridge's one-cycle strobe. ERRORS itself is counted in clk_seq and only read or cleared from here.
module registers #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          access_strobe,
  input  logic                          access_write,
  input  logic [15:0]                   access_address,
  input  logic [63:0]                   access_wdata,

  output logic                          decode_error,
  output logic                          decode_table,
  output logic [NUM_CHANNELS-1:0]       decode_channels,
  output logic [63:0]                   read_data,

  input  logic [15:0]                   errors_count,
  output logic                          errors_clear,
  input  logic [NUM_CHANNELS-1:0]       channel_pulsing,

  output logic [NUM_CHANNELS-1:0][31:0] shadow_ftw,
  output logic [NUM_CHANNELS-1:0][15:0] shadow_bias,
  output logic [NUM_CHANNELS-1:0][15:0] shadow_ka,
  output logic [NUM_CHANNELS-1:0][15:0] shadow_kb,
  output logic [NUM_CHANNELS-1:0][3:0]  shadow_shift
);

  import pms_pkg::*;

  // address decode
  logic [3:0] space;
  logic [3:0] target;
  logic [7:0] index;
  logic all_channels;
  logic target_ok;
  logic block_hit;
  logic settings_hit;
  logic table_hit;

  assign space = access_address[15:12];
  assign target = access_address[11:8];
  assign index = access_address[7:0];
  assign all_channels = target == ALL_CHANNELS;

  // channel 0xf is a write to every channel and an error for reads
  assign target_ok = all_channels ? access_write : target < 4'(NUM_CHANNELS);

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      decode_channels[c] = all_channels || target == 4'(c);
    end
  end

  assign block_hit = ((access_address == ADDR_ID || access_address == ADDR_STATUS) && !access_write) || access_address == ADDR_ERRORS;
  assign settings_hit = space == SPACE_SETTINGS && index <= REG_SHIFT && target_ok;
  assign decode_table = space == SPACE_SINE || space == SPACE_ENVELOPE || space == SPACE_COEF;
  assign table_hit = decode_table && target_ok && !(space == SPACE_COEF && index[7]);
  assign decode_error = !(block_hit || settings_hit || table_hit);

  // read data
  logic [63:0] settings_data;

  always_comb begin
    settings_data = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (target == 4'(c)) begin
        case (index)
          REG_FTW: settings_data = 64'(shadow_ftw[c]);
          REG_BIAS: settings_data = 64'(shadow_bias[c]);
          REG_KA: settings_data = 64'(shadow_ka[c]);
          REG_KB: settings_data = 64'(shadow_kb[c]);
          default: settings_data = 64'(shadow_shift[c]);
        endcase
      end
    end
  end

  always_comb begin
    if (access_address == ADDR_ID) begin
      read_data = 64'(ID_BASE + 32'(NUM_CHANNELS));
    end else if (access_address == ADDR_ERRORS) begin
      read_data = 64'(errors_count);
    end else if (access_address == ADDR_STATUS) begin
      read_data = 64'(channel_pulsing);
    end else begin
      read_data = settings_data;
    end
  end

  // shadow settings
  logic settings_write;

  assign settings_write = access_strobe && access_write && space == SPACE_SETTINGS && !decode_error;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        shadow_ftw[c] <= '0;
        shadow_bias[c] <= '0;
        shadow_ka[c] <= '0;
        shadow_kb[c] <= '0;
        shadow_shift[c] <= '0;
      end else if (settings_write && decode_channels[c]) begin
        case (index)
          REG_FTW: shadow_ftw[c] <= access_wdata[31:0];
          REG_BIAS: shadow_bias[c] <= access_wdata[15:0];
          REG_KA: shadow_ka[c] <= access_wdata[15:0];
          REG_KB: shadow_kb[c] <= access_wdata[15:0];
          default: shadow_shift[c] <= access_wdata[3:0];
        endcase
      end
    end
  end

  // The strobe ends on an unaligned edge, so this pulse covers exactly one clk_seq edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      errors_clear <= 1'b0;
    end else begin
      errors_clear <= access_strobe && access_write && access_address == ADDR_ERRORS;
    end
  end

endmodule
