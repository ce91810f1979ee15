// Ring node: forwards every symbol with a latency of 16 clk_ring cycles and serves packets for this block.
// A packet is known to be whole when its status byte (byte 12) reaches the input register, and at that
// moment bytes 0 to 11 sit in the delay line, so the access is read from there and handed to the bridge.
// Six cycles later byte 4 is about to enter the last line stage: the answer is taken then, and the data
// and status bytes are replaced in the line as they shift. The hop count is decremented on the way out.
module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,

  output logic        access_start,
  output logic [1:0]  access_opcode,
  output logic [15:0] access_address,
  output logic [63:0] access_data,
  input  logic        access_accepted,
  output logic        access_resolve,
  input  logic        answer_valid,
  input  logic [2:0]  answer_status,
  input  logic [63:0] answer_data
);

  import pms_pkg::*;

  localparam int LINE_STAGES = RING_LATENCY - 2;
  localparam logic [3:0] OUTSIDE = 4'd13;
  localparam logic [2:0] ANSWER_WAIT = 3'd4;

  // The synchronised reset ends two edges after rst_ring_n rises. To keep a packet that starts in the
  // first cycle after the release, the input register and the first line stage have no reset, and a first
  // byte starts the position count even while the reset is still asserted.
  logic [8:0] in_symbol;
  logic [8:0] line [LINE_STAGES];

  // position of the symbol in the input register
  logic [3:0] next_position;
  logic [3:0] position;

  assign position = in_symbol[8] ? 4'd0 : next_position;

  always_ff @(posedge clk) begin
    if (in_symbol[8]) begin
      next_position <= 4'd1;
    end else if (rst || position >= OUTSIDE - 4'd1) begin
      next_position <= OUTSIDE;
    end else begin
      next_position <= position + 4'd1;
    end
  end

  // whole packet: bytes 0 to 11 in line[11] to line[0]
  logic [7:0] hop_count;

  assign hop_count = line[11][7:0];
  assign access_opcode = line[10][1:0];
  assign access_address = {line[9][7:0], line[8][7:0]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      access_data[8 * i +: 8] = line[i][7:0];
    end
  end

  assign access_start = position == 4'd12 && (access_opcode == RING_BROADCAST || (hop_count == 8'd0 && access_opcode != RING_NOP));

  // outstanding access
  logic pending;
  logic refused;
  logic pending_broadcast;
  logic pending_read;
  logic [2:0] wait_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (access_start) begin
      pending <= 1'b1;
    end else if (access_resolve) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      refused <= !access_accepted;
      pending_broadcast <= access_opcode == RING_BROADCAST;
      pending_read <= access_opcode == RING_READ;
      wait_count <= ANSWER_WAIT;
    end else if (wait_count != 3'd0) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  assign access_resolve = pending && wait_count == 3'd0;

  // outcome
  logic performed;
  logic replace_data;
  logic [7:0] outcome;
  logic [7:0] status_byte;

  assign performed = access_resolve && !refused && answer_valid;
  assign replace_data = performed && pending_read && answer_status[STATUS_DONE];
  assign outcome = performed ? 8'(answer_status) : 8'(1 << STATUS_BUSY);
  assign status_byte = pending_broadcast ? line[4][7:0] | outcome : outcome;

  // delay line, with bytes 4 to 12 replaced at resolution
  always_ff @(posedge clk) begin
    in_symbol <= ring_in;
    line[0] <= in_symbol;
    if (rst) begin
      for (int s = 1; s < LINE_STAGES; s++) begin
        line[s] <= '0;
      end
    end else begin
      for (int s = 1; s < LINE_STAGES; s++) begin
        line[s] <= line[s - 1];
      end
      if (replace_data) begin
        for (int i = 0; i < 8; i++) begin
          line[13 - i] <= {line[12 - i][8], answer_data[63 - 8 * i -: 8]};
        end
      end
      if (access_resolve) begin
        line[5] <= {line[4][8], status_byte};
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= '0;
    end else if (line[LINE_STAGES - 1][8]) begin
      ring_out <= {1'b1, line[LINE_STAGES - 1][7:0] - 8'd1};
    end else begin
      ring_out <= line[LINE_STAGES - 1];
    end
  end

endmodule
