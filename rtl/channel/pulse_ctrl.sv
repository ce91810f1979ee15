// Pulse controller of one channel.
// A command is loaded at the first gated edge after its capture and waits there for its start delay. At its start
// it becomes the sample now entering cycle C2: a pulse restarts the envelope address sequence (forward from base,
// flat, back), preempting any pulse still playing, and every command raises a settings-start tag. Per-sample tags
// then follow the sample down the pipeline, and the tags tell the later stages where pulses begin and end.
module pulse_ctrl (
  input  logic        clk,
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
  input  logic        flux_valid,

  // command starting with the next sample, for the phase accumulator
  output logic        start_next,
  output logic        step_next,
  output logic [15:0] phase_next,

  // sample in C2
  output logic [9:0]  sample_address,
  output logic [15:0] amplitude,
  output logic [15:0] phase,

  // per-sample tags, indexed by pipeline cycle
  output logic [21:2] sample_valid,
  output logic [20:2] sample_first,
  output logic [21:2] sample_report,
  output logic [11:2] settings_start,

  output logic        pulsing,
  output logic        busy
);

  typedef enum logic [1:0] {
    FORWARD,
    FLAT,
    BACK
  } segment_t;

  // waiting command
  logic        waiting;
  logic        waiting_second;
  logic        waiting_pulse;
  logic [9:0]  waiting_base;
  logic [10:0] waiting_half;
  logic [11:0] waiting_flat;
  logic [15:0] waiting_amplitude;
  logic [15:0] waiting_phase;
  logic        waiting_report;

  // command starting with the sample in C2
  logic        command_start;

  // playing pulse, with the tags of its sample in C2
  logic        playing;
  logic        first;
  logic        report;
  segment_t    segment;
  logic [11:0] remaining;
  logic [10:0] half;
  logic [11:0] flat;

  logic        start_direct;
  logic        next_pulse;
  logic [9:0]  next_base;
  logic [10:0] next_half;
  logic [11:0] next_flat;
  logic [15:0] next_amplitude;
  logic        next_report;
  logic        segment_end;

  // tags of the samples in C3 and later
  logic [21:3] valid_later;
  logic [20:3] first_later;
  logic [21:3] report_later;
  logic [11:3] start_later;

  assign start_direct = start_valid & (start_delay == 2'd0);
  assign start_next = start_direct | (waiting & ~waiting_second);

  assign next_pulse = start_direct ? start_pulse : waiting_pulse;
  assign next_base = start_direct ? start_base : waiting_base;
  assign next_half = start_direct ? start_half : waiting_half;
  assign next_flat = start_direct ? start_flat : waiting_flat;
  assign next_amplitude = start_direct ? start_amplitude : waiting_amplitude;
  assign phase_next = start_direct ? start_phase : waiting_phase;
  assign next_report = start_direct ? start_report : waiting_report;

  assign step_next = start_next & ~next_pulse;

  // start delay
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (start_valid && start_delay != 2'd0) begin
      waiting <= 1'b1;
    end else if (!waiting_second) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && start_delay != 2'd0) begin
      waiting_second <= start_delay[1];
      waiting_pulse <= start_pulse;
      waiting_base <= start_base;
      waiting_half <= start_half;
      waiting_flat <= start_flat;
      waiting_amplitude <= start_amplitude;
      waiting_phase <= start_phase;
    end else begin
      waiting_second <= 1'b0;
    end
  end

  // a report flag is forgotten wherever the pulse is when reports are dropped
  always_ff @(posedge clk) begin
    if (drop_reports) begin
      waiting_report <= 1'b0;
    end else if (start_valid && start_delay != 2'd0) begin
      waiting_report <= start_report;
    end
  end

  // envelope address sequence
  assign segment_end = (remaining == 12'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      playing <= 1'b0;
    end else if (start_next && next_pulse) begin
      playing <= 1'b1;
    end else if (segment == BACK && segment_end) begin
      playing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_next && next_pulse) begin
      segment <= FORWARD;
      remaining <= {1'b0, next_half};
      sample_address <= next_base;
      half <= next_half;
      flat <= next_flat;
      amplitude <= next_amplitude;
      phase <= phase_next;
    end else if (playing) begin
      case (segment)
        FORWARD: begin
          if (!segment_end) begin
            remaining <= remaining - 12'd1;
            sample_address <= sample_address + 10'd1;
          end else if (flat != 12'd0) begin
            segment <= FLAT;
            remaining <= flat;
          end else begin
            segment <= BACK;
            remaining <= {1'b0, half};
          end
        end
        FLAT: begin
          if (!segment_end) begin
            remaining <= remaining - 12'd1;
          end else begin
            segment <= BACK;
            remaining <= {1'b0, half};
          end
        end
        default: begin
          remaining <= remaining - 12'd1;
          sample_address <= sample_address - 10'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    first <= start_next & next_pulse;
  end

  always_ff @(posedge clk) begin
    if (drop_reports) begin
      report <= 1'b0;
    end else if (start_next && next_pulse) begin
      report <= next_report;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_start <= 1'b0;
    end else begin
      command_start <= start_next;
    end
  end

  // tags follow their sample
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_later <= '0;
      start_later <= '0;
    end else begin
      valid_later <= sample_valid[20:2];
      start_later <= settings_start[10:2];
    end
  end

  always_ff @(posedge clk) begin
    first_later <= sample_first[19:2];
  end

  always_ff @(posedge clk) begin
    if (drop_reports) begin
      report_later <= '0;
    end else begin
      report_later <= sample_report[20:2];
    end
  end

  assign sample_valid = {valid_later, playing};
  assign sample_first = {first_later, first};
  assign sample_report = {report_later, report};
  assign settings_start = {start_later, command_start};

  assign pulsing = (waiting & waiting_pulse) | (|sample_valid) | flux_valid;
  assign busy = pulsing | waiting | (|settings_start);

endmodule
