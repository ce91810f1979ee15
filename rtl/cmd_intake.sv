// Command port, well-formedness check, report credits and the ERRORS count, all in clk_seq.
// An accepted command sits in the port register for one clk_seq cycle while it is checked, and dispatch
// captures it together with the verdict on the following unaligned clk_syn edge. Start-cycle rules are
// tracked per channel in clk_seq cycles since the last well-formed command, together with its delay.
module cmd_intake #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_hold,
  input  logic        syn_reset_pending,

  input  logic        cmd_valid,
  input  logic [71:0] cmd_data,
  output logic        cmd_ready,

  output logic        command_valid,
  output logic        command_well_formed,
  output logic [71:0] command,

  input  logic        credit_return,
  input  logic        pair_held,

  input  logic        errors_clear,
  output logic [15:0] errors_count
);

  import pms_pkg::*;

  localparam int ENTRIES = 3 * NUM_CHANNELS;
  localparam int CREDIT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [CREDIT_WIDTH-1:0] ALL_CREDITS = CREDIT_WIDTH'(ENTRIES);
  localparam logic [12:0] MIN_LENGTH = 13'(4 * NUM_CHANNELS);
  localparam logic [3:0] AGE_LIMIT = 4'd15;

  logic accept;

  assign accept = cmd_valid && cmd_ready;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command <= cmd_data;
    end
  end

  // fields
  logic [2:0] channel;
  logic [1:0] opcode;
  logic [1:0] delay;
  logic [9:0] base;
  logic [10:0] half;
  logic [11:0] flat;

  assign channel = command[CMD_CHANNEL_LSB +: 3];
  assign opcode = command[CMD_OPCODE_LSB +: 2];
  assign delay = command[CMD_DELAY_LSB +: 2];
  assign base = command[CMD_BASE_LSB +: 10];
  assign half = command[CMD_HALF_LSB +: 11];
  assign flat = command[CMD_FLAT_LSB +: 12];

  // per-channel history
  logic [3:0] pulse_age [NUM_CHANNELS];
  logic [1:0] pulse_delay [NUM_CHANNELS];
  logic late_valid;
  logic [2:0] late_channel;

  logic [3:0] selected_age;
  logic [1:0] selected_delay;

  always_comb begin
    selected_age = AGE_LIMIT;
    selected_delay = 2'd0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel == 3'(c)) begin
        selected_age = pulse_age[c];
        selected_delay = pulse_delay[c];
      end
    end
  end

  // checks
  logic is_pulse;
  logic field_ok;
  logic shape_ok;
  logic same_start;
  logic spacing_ok;
  logic [11:0] envelope_end;
  logic [12:0] pulse_length;
  logic [5:0] start_distance;
  logic [5:0] required_distance;

  assign is_pulse = opcode == OPCODE_PULSE;
  assign field_ok = channel < 3'(NUM_CHANNELS) && !opcode[1] && delay != 2'd3;

  assign envelope_end = 12'(base) + 12'(half);
  assign pulse_length = 13'({half, 1'b0}) + 13'(flat);
  assign shape_ok = half != 11'd0 && half <= 11'd1024 && envelope_end <= 12'd1024 && pulse_length >= MIN_LENGTH;

  // A previous command can share the start cycle only if it came one clk_seq cycle earlier with d = 2.
  assign same_start = late_valid && late_channel == channel && delay == 2'd0;

  // 2 x age + d must reach 4N + d of the last well-formed pulse
  assign start_distance = 6'({selected_age, 1'b0}) + 6'(delay);
  assign required_distance = 6'(MIN_LENGTH) + 6'(selected_delay);
  assign spacing_ok = start_distance >= required_distance;

  assign command_well_formed = field_ok && !same_start && (!is_pulse || (shape_ok && spacing_ok));

  logic good_command;
  logic good_pulse;

  assign good_command = command_valid && command_well_formed;
  assign good_pulse = good_command && is_pulse;

  // history update
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        pulse_age[c] <= AGE_LIMIT;
        pulse_delay[c] <= 2'd0;
      end else if (good_pulse && channel == 3'(c)) begin
        pulse_age[c] <= 4'd1;
        pulse_delay[c] <= delay;
      end else if (pulse_age[c] != AGE_LIMIT) begin
        pulse_age[c] <= pulse_age[c] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= good_command && delay == 2'd2;
    end
    late_channel <= channel;
  end

  // credits
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;

  assign credits_next = credits - CREDIT_WIDTH'(good_pulse) + CREDIT_WIDTH'(credit_return);

  // While clk_syn is in reset the free count is rebuilt from the one pair that survives it.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= ALL_CREDITS;
    end else if (syn_reset_pending) begin
      credits <= ALL_CREDITS - CREDIT_WIDTH'(pair_held && !credit_return);
    end else begin
      credits <= credits_next;
    end
  end

  // A command taken on this edge may still reserve the last entry, so ready waits for its check.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !port_hold && (credits_next > CREDIT_WIDTH'(1) || (credits_next == CREDIT_WIDTH'(1) && !accept));
    end
  end

  // error count
  always_ff @(posedge clk) begin
    if (rst || errors_clear) begin
      errors_count <= 16'd0;
    end else if (command_valid && !command_well_formed && errors_count != 16'hffff) begin
      errors_count <= errors_count + 16'd1;
    end
  end

endmodule
