// One flux channel.
// A command starts at a fixed cycle after its capture and sends one sample per cycle down a 22-stage pipeline:
// oscillator and quarter-wave sine, envelope and amplitude, tone, then bias and the inverse flux curve to the DAC
// code. Idle samples take the same path with a zero tone, so the port settles on the idle code. The Stark
// accumulators run beside the pipeline and report each pulse when its last sample leaves.
module channel #(
  parameter logic [2:0] INDEX = 3'd0
) (
  input  logic        clk_free,
  input  logic        clk_gated,
  input  logic        rst,

  input  logic        start_valid,
  input  logic        start_pulse,
  input  logic [1:0]  start_delay,
  input  logic [9:0]  start_base,
  input  logic [10:0] start_half,
  input  logic [11:0] start_flat,
  input  logic [15:0] start_amplitude,
  input  logic [15:0] start_phase,
  input  logic        start_report,
  input  logic        drop_reports,

  input  logic [31:0] shadow_ftw,
  input  logic [15:0] shadow_bias,
  input  logic [15:0] shadow_ka,
  input  logic [15:0] shadow_kb,
  input  logic [3:0]  shadow_shift,

  input  logic        table_req,
  input  logic [1:0]  table_sel,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic        table_busy,
  output logic [63:0] table_rdata,

  output logic [15:0] flux_code,
  output logic        flux_valid,

  output logic        busy,
  output logic        pulsing,

  output logic        report_valid,
  output logic [23:0] report_phase_a,
  output logic [23:0] report_phase_b,
  input  logic        report_taken
);

  // command start
  logic        start_next;
  logic        step_next;
  logic [15:0] phase_next;

  // sample in C2 and its tags down the pipeline
  logic [9:0]  sample_address;
  logic [15:0] amplitude;
  logic [15:0] phase;
  logic [21:2] sample_valid;
  logic [20:2] sample_first;
  logic [21:2] sample_report;
  logic [11:2] settings_start;
  logic        command_busy;

  logic [31:0] accumulator;

  // datapath
  logic [7:0]  sine_index;
  logic [17:0] magnitude;
  logic        magnitude_negative;
  logic [7:0]  envelope_word;
  logic [15:0] scaled;
  logic [15:0] tone_value;
  logic        tone_negative;
  logic [6:0]  segment;
  logic [15:0] code;

  // memories
  logic        sine_enable;
  logic        sine_write;
  logic [7:0]  sine_address;
  logic [33:0] sine_data;
  logic        envelope_enable;
  logic        envelope_write;
  logic [7:0]  envelope_address;
  logic [63:0] envelope_data;
  logic        coefficient_enable;
  logic        coefficient_write;
  logic [6:0]  coefficient_address;
  logic [63:0] coefficient_data;
  logic [63:0] write_data;
  logic        code_hold;
  logic        table_active;

  pulse_ctrl u_pulse_ctrl (
    .clk            (clk_gated),
    .rst            (rst),
    .start_valid    (start_valid),
    .start_pulse    (start_pulse),
    .start_delay    (start_delay),
    .start_base     (start_base),
    .start_half     (start_half),
    .start_flat     (start_flat),
    .start_amplitude(start_amplitude),
    .start_phase    (start_phase),
    .start_report   (start_report),
    .drop_reports   (drop_reports),
    .flux_valid     (flux_valid),
    .start_next     (start_next),
    .step_next      (step_next),
    .phase_next     (phase_next),
    .sample_address (sample_address),
    .amplitude      (amplitude),
    .phase          (phase),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_report  (sample_report),
    .settings_start (settings_start),
    .pulsing        (pulsing),
    .busy           (command_busy)
  );

  phase_acc u_phase_acc (
    .clk        (clk_free),
    .rst        (rst),
    .start_next (start_next),
    .step_next  (step_next),
    .phase_next (phase_next),
    .shadow_ftw (shadow_ftw),
    .accumulator(accumulator)
  );

  sine u_sine (
    .clk        (clk_gated),
    .accumulator(accumulator[31:12]),
    .phase      (phase),
    .table_word (sine_data),
    .index      (sine_index),
    .magnitude  (magnitude),
    .negative   (magnitude_negative)
  );

  envelope u_envelope (
    .clk           (clk_gated),
    .sample_address(sample_address),
    .amplitude     (amplitude),
    .first_sample  (sample_first[6]),
    .table_word    (envelope_data),
    .shadow_shift  (shadow_shift),
    .shift_start   (settings_start[8]),
    .sample_valid  (sample_valid[9]),
    .word_address  (envelope_word),
    .scaled        (scaled)
  );

  tone u_tone (
    .clk         (clk_gated),
    .magnitude   (magnitude),
    .negative_in (magnitude_negative),
    .scaled      (scaled),
    .sample_valid(sample_valid[11]),
    .tone        (tone_value),
    .negative    (tone_negative)
  );

  inverse_curve u_inverse_curve (
    .clk             (clk_gated),
    .tone            (tone_value),
    .negative        (tone_negative),
    .sample_valid    (sample_valid[11]),
    .shadow_bias     (shadow_bias),
    .bias_start      (settings_start[10]),
    .coefficient_word(coefficient_data),
    .segment         (segment),
    .code            (code)
  );

  stark u_stark (
    .clk              (clk_gated),
    .rst              (rst),
    .scaled           (scaled),
    .shadow_ka        (shadow_ka),
    .shadow_kb        (shadow_kb),
    .coefficient_start(settings_start[11]),
    .valid_summing    (sample_valid[12]),
    .first_summing    (sample_first[12]),
    .valid_summed     (sample_valid[13]),
    .valid_behind     (sample_valid[20]),
    .first_behind     (sample_first[20]),
    .valid_leaving    (sample_valid[21]),
    .report_leaving   (sample_report[21]),
    .drop_reports     (drop_reports),
    .report_taken     (report_taken),
    .report_valid     (report_valid),
    .report_phase_a   (report_phase_a),
    .report_phase_b   (report_phase_b)
  );

  flux_output u_flux_output (
    .clk               (clk_gated),
    .rst               (rst),
    .code              (code),
    .sample_valid      (sample_valid[21]),
    .code_hold(code_hold),
    .flux_code         (flux_code),
    .flux_valid        (flux_valid)
  );

  table_access u_table_access (
    .clk                (clk_gated),
    .rst                (rst),
    .table_req          (table_req),
    .table_sel          (table_sel),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_busy         (table_busy),
    .table_rdata        (table_rdata),
    .active             (table_active),
    .pulsing            (pulsing),
    .pulse_read         (sample_valid[3]),
    .sine_index         (sine_index),
    .envelope_word      (envelope_word),
    .coefficient_segment(segment),
    .sine_data          (sine_data),
    .envelope_data      (envelope_data),
    .coefficient_data   (coefficient_data),
    .sine_enable        (sine_enable),
    .sine_write         (sine_write),
    .sine_address       (sine_address),
    .envelope_enable    (envelope_enable),
    .envelope_write     (envelope_write),
    .envelope_address   (envelope_address),
    .coefficient_enable (coefficient_enable),
    .coefficient_write  (coefficient_write),
    .coefficient_address(coefficient_address),
    .write_data         (write_data),
    .code_hold (code_hold)
  );

  sram_sine u_sram_sine (
    .clk       (clk_gated),
    .enable    (sine_enable),
    .write     (sine_write),
    .address   (sine_address),
    .write_data(write_data[33:0]),
    .read_data (sine_data)
  );

  sram_envelope u_sram_envelope (
    .clk       (clk_gated),
    .enable    (envelope_enable),
    .write     (envelope_write),
    .address   (envelope_address),
    .write_data(write_data),
    .read_data (envelope_data)
  );

  sram_coef u_sram_coef (
    .clk       (clk_gated),
    .enable    (coefficient_enable),
    .write     (coefficient_write),
    .address   (coefficient_address),
    .write_data(write_data),
    .read_data (coefficient_data)
  );

  assign busy = command_busy | report_valid | table_active;

endmodule
