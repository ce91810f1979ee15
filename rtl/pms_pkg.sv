package pms_pkg;

  // command fields
  localparam int CMD_WIDTH = 72;
  localparam int CMD_CHANNEL_LSB = 0;
  localparam int CMD_OPCODE_LSB = 3;
  localparam int CMD_DELAY_LSB = 5;
  localparam int CMD_BASE_LSB = 7;
  localparam int CMD_HALF_LSB = 17;
  localparam int CMD_FLAT_LSB = 28;
  localparam int CMD_AMPLITUDE_LSB = 40;
  localparam int CMD_PHASE_LSB = 56;

  localparam logic [1:0] OPCODE_PULSE = 2'd0;
  localparam logic [1:0] OPCODE_FRAME_STEP = 2'd1;

  // fixed command latency without the start delay
  localparam int COMMAND_LATENCY = 22;

  // virtual-Z word
  localparam int VZ_WIDTH = 28;

  // table selectors on the channel's table port
  localparam logic [1:0] TABLE_SINE = 2'd0;
  localparam logic [1:0] TABLE_ENVELOPE = 2'd1;
  localparam logic [1:0] TABLE_COEF = 2'd2;

  // ring address spaces, address bits [15:12]
  localparam logic [3:0] SPACE_BLOCK = 4'h0;
  localparam logic [3:0] SPACE_SETTINGS = 4'h1;
  localparam logic [3:0] SPACE_SINE = 4'h2;
  localparam logic [3:0] SPACE_ENVELOPE = 4'h3;
  localparam logic [3:0] SPACE_COEF = 4'h4;
  localparam logic [3:0] ALL_CHANNELS = 4'hf;

  localparam logic [7:0] REG_FTW = 8'h00;
  localparam logic [7:0] REG_BIAS = 8'h01;
  localparam logic [7:0] REG_KA = 8'h02;
  localparam logic [7:0] REG_KB = 8'h03;
  localparam logic [7:0] REG_SHIFT = 8'h04;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ERRORS = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [31:0] ID_BASE = 32'h504d_5300;

  // ring packet
  localparam int RING_LATENCY = 16;
  localparam int PACKET_BYTES = 13;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_BROADCAST = 2'd2;
  localparam logic [1:0] RING_NOP = 2'd3;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_ADDRESS_ERROR = 2;

endpackage
