// Command capture into clk_syn and channel starts.
// A clk_seq toggle sampled twice in clk_syn tells which clk_syn edges are aligned with clk_seq. The checked
// command is captured on the unaligned edge after the accepting edge, into ungated registers shared by every
// channel, and the target channel's start_valid is high for exactly that one cycle.
module dispatch #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                    clk_seq,
  input  logic                    clk_free,
  input  logic                    rst,
  input  logic                    toggle_reset,
  input  logic                    seq_reset_syn,

  input  logic                    command_valid,
  input  logic                    command_well_formed,
  input  logic [71:0]             command,

  output logic                    aligned_next,
  output logic [NUM_CHANNELS-1:0] start_event,

  output logic [NUM_CHANNELS-1:0] start_valid,
  output logic                    start_pulse,
  output logic [1:0]              start_delay,
  output logic [9:0]              start_base,
  output logic [10:0]             start_half,
  output logic [11:0]             start_flat,
  output logic [15:0]             start_amplitude,
  output logic [15:0]             start_phase,
  output logic                    start_report,
  output logic                    drop_reports
);

  import pms_pkg::*;

  // clk_seq phase
  logic seq_toggle;
  logic toggle_seen;
  logic toggle_last;

  always_ff @(posedge clk_seq) begin
    if (toggle_reset) begin
      seq_toggle <= 1'b0;
    end else begin
      seq_toggle <= !seq_toggle;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b0;
    end else begin
      toggle_seen <= seq_toggle;
      toggle_last <= toggle_seen;
    end
  end

  // The sampled toggle moves on unaligned edges, so it differs from its previous sample only in the
  // cycle that ends on an aligned edge.
  assign aligned_next = toggle_seen != toggle_last;

  // capture
  logic capture;

  assign capture = command_valid && command_well_formed && !aligned_next;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      start_event[c] = capture && command[CMD_CHANNEL_LSB +: 3] == 3'(c);
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      start_valid <= '0;
    end else begin
      start_valid <= start_event;
    end
  end

  always_ff @(posedge clk_free) begin
    if (capture) begin
      start_pulse <= command[CMD_OPCODE_LSB +: 2] == OPCODE_PULSE;
      start_delay <= command[CMD_DELAY_LSB +: 2];
      start_base <= command[CMD_BASE_LSB +: 10];
      start_half <= command[CMD_HALF_LSB +: 11];
      start_flat <= command[CMD_FLAT_LSB +: 12];
      start_amplitude <= command[CMD_AMPLITUDE_LSB +: 16];
      start_phase <= command[CMD_PHASE_LSB +: 16];
    end
  end

  // A command is captured one clk_syn cycle after acceptance, before a clk_seq reset can begin, so every
  // started pulse reports. Pulses in flight when clk_seq resets lose their reports through drop_reports.
  assign start_report = 1'b1;

  // drop strobe on a clk_seq reset
  logic seq_reset_last;

  always_ff @(posedge clk_free) begin
    seq_reset_last <= seq_reset_syn;
  end

  assign drop_reports = seq_reset_syn && !seq_reset_last;

endmodule
