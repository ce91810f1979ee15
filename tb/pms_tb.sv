// Self-checking top-level testbench of pms, driven by tests/cases/<test>.stim
`timescale 1ns/1ps

module pms_tb;

  localparam int N = 4;
  localparam int LATENCY = 22;
  localparam int RESET_WINDOW = 24;
  localparam int IDLE_SETTLE = 64;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_RING = MAX_CYCLES / 10 + 64;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_MASKS = 4096;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;

  // ports
  logic clk_syn = 1'b0;
  logic clk_seq = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_syn_n = 1'b0;
  logic rst_seq_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [71:0] cmd_data = '0;
  logic cmd_ready;
  logic vz_valid;
  logic [27:0] vz_data;
  logic vz_ready = 1'b1;
  logic [16*N-1:0] flux_code;
  logic [N-1:0] flux_valid;
  logic [8:0] ring_in = '0;
  logic [8:0] ring_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pms dut (
    .clk_syn(clk_syn),
    .clk_seq(clk_seq),
    .clk_ring(clk_ring),
    .rst_syn_n(rst_syn_n),
    .rst_seq_n(rst_seq_n),
    .rst_ring_n(rst_ring_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .vz_valid(vz_valid),
    .vz_data(vz_data),
    .vz_ready(vz_ready),
    .flux_code(flux_code),
    .flux_valid(flux_valid),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run parameters
  real period = 1.0;
  string test_name = "workload";
  int end_cycle;
  int base_phase_ps;
  int errors = 0;
  bit loaded = 1'b0;
  bit latency_report = 1'b0;

  // commands
  int command_count = 0;
  int cmd_offer [MAX_COMMANDS];
  bit cmd_floating [MAX_COMMANDS];
  int cmd_gap [MAX_COMMANDS];
  logic [71:0] cmd_word [MAX_COMMANDS];
  int cmd_kind [MAX_COMMANDS];
  int cmd_length [MAX_COMMANDS];
  logic [27:0] cmd_vz0 [MAX_COMMANDS];
  logic [27:0] cmd_vz1 [MAX_COMMANDS];
  int cmd_first_sample [MAX_COMMANDS];
  logic [15:0] samples [MAX_SAMPLES];
  int sample_count = 0;

  // ring packets and clock phase
  int packet_count = 0;
  int packet_ring [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  logic [8:0] packet_in [MAX_PACKETS][13];
  logic [8:0] packet_out [MAX_PACKETS][13];
  int phase_count = 0;
  int phase_ring [MAX_EVENTS];
  int phase_ps [MAX_EVENTS];

  // resets, vz_ready and idle codes
  int reset_count = 0;
  int reset_cycle [MAX_EVENTS];
  int reset_half [MAX_EVENTS];
  int reset_which [MAX_EVENTS];
  int reset_level [MAX_EVENTS];
  int vz_count = 0;
  int vz_cycle [MAX_EVENTS];
  int vz_mode [MAX_EVENTS];
  int idle_count = 0;
  int idle_channel [MAX_EVENTS];
  int idle_from [MAX_EVENTS];
  int idle_to [MAX_EVENTS];
  int idle_code [MAX_EVENTS];
  int idle_first [N];

  // workload windows
  bit has_windows = 1'b0;
  int full_start;
  int full_end;
  int idle_start;
  int idle_end;

  // expected flux: 0 idle, 1 pulse sample, 2 pulse sample that a reset may cut
  byte expect_kind [N][MAX_CYCLES];
  logic [15:0] expect_code [N][MAX_CYCLES];

  // expected reports in port order
  typedef struct {
    logic [27:0] word0;
    logic [27:0] word1;
    int last;
    int channel;
    int accept;
    bit offered;
    bit first_taken;
  } report_t;
  report_t reports [$];

  // expected ring output per clk_ring cycle: 0 exact, 1 exact or zero; masked bits may read either way
  logic [8:0] ring_expect [MAX_RING];
  byte ring_loose [MAX_RING];
  logic [8:0] ring_mask [MAX_RING];
  logic [8:0] ring_drive [MAX_RING];
  logic [8:0] ring_seen [MAX_RING];
  int packet_ending [MAX_RING];
  int mask_count = 0;
  int mask_ring [MAX_MASKS];
  logic [8:0] mask_bits [MAX_MASKS];

  // busy spans of accepted pulses, from T + 2 to the last sample; a clk_syn reset makes the rest unsure
  int span_count [N];
  int span_from [N][MAX_COMMANDS];
  int span_to [N][MAX_COMMANDS];
  int span_unsure [N][MAX_COMMANDS];

  // STATUS reads and their neighbouring table accesses judged by the busy rule
  int status_reads_wanted = 0;
  int status_pairs_wanted = 0;
  int status_reads = 0;
  int status_either = 0;
  int status_pairs = 0;

  // writes raced by a clk_syn reset: performed with its effect, or busy without it
  int race_count = 0;
  int race_write [MAX_EVENTS];
  int race_post [MAX_EVENTS];
  int race_pre [MAX_EVENTS];
  logic [63:0] race_old [MAX_EVENTS];
  logic [63:0] race_new [MAX_EVENTS];
  int race_offset_ps [MAX_EVENTS];
  int races_judged = 0;
  int races_performed = 0;

  // reset state seen by the checkers
  int syn_assert = -1;
  int syn_release = -1;
  int seq_assert = -1;
  int seq_release = -1;
  bit syn_in_reset = 1'b0;
  bit seq_in_reset = 1'b0;

  // after a clk_syn release flux_code holds 0 until its first change, which is to this code (-1 unknown)
  bit settle_zero [N];
  bit settle_shown [N];
  int settle_target [N];

  int cycle = 0;
  int ring_cycle = -1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 8) begin
      $error("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // vector file

  task automatic load_vectors();
    int fd;
    int status;
    byte code;
    string line;
    string path;
    int value;
    int kind;
    path = {"tests/cases/", test_name, ".stim"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $error("missing vector file");
      $finish;
    end
    status = $fgets(line, fd);
    forever begin
      status = $fscanf(fd, " %c", code);
      if (status != 1) break;
      case (code)
        "T": status = $fscanf(fd, "%d %d", end_cycle, base_phase_ps);
        "F": begin
          status = $fscanf(fd, "%d %d", phase_ring[phase_count], phase_ps[phase_count]);
          phase_count++;
        end
        "V": begin
          status = $fscanf(fd, "%d %d", vz_cycle[vz_count], vz_mode[vz_count]);
          vz_count++;
        end
        "R": begin
          status = $fscanf(fd, "%d %d %d %d", reset_cycle[reset_count], reset_half[reset_count],
                           reset_which[reset_count], reset_level[reset_count]);
          reset_count++;
        end
        "I": begin
          status = $fscanf(fd, "%d %d %d %d", idle_channel[idle_count], idle_from[idle_count],
                           idle_to[idle_count], idle_code[idle_count]);
          idle_count++;
        end
        "W": begin
          status = $fscanf(fd, "%d %d %d %d", full_start, full_end, idle_start, idle_end);
          has_windows = 1'b1;
        end
        "L": latency_report = 1'b1;
        "A": status = $fscanf(fd, "%d %d", status_reads_wanted, status_pairs_wanted);
        "X": begin
          status = $fscanf(fd, "%d %h", mask_ring[mask_count], mask_bits[mask_count]);
          mask_count++;
        end
        "C": begin
          status = $fscanf(fd, "%d %d %d %h %d %d %h %h", cmd_offer[command_count], value,
                           cmd_gap[command_count], cmd_word[command_count], cmd_kind[command_count],
                           cmd_length[command_count], cmd_vz0[command_count], cmd_vz1[command_count]);
          cmd_floating[command_count] = value != 0;
          cmd_first_sample[command_count] = sample_count;
          for (int k = 0; k < cmd_length[command_count]; k++) begin
            status = $fscanf(fd, "%h", samples[sample_count]);
            sample_count++;
          end
          command_count++;
        end
        "P": begin
          status = $fscanf(fd, "%d %d", packet_ring[packet_count], packet_length[packet_count]);
          for (int b = 0; b < packet_length[packet_count]; b++)
            status = $fscanf(fd, "%h", packet_in[packet_count][b]);
          for (int b = 0; b < packet_length[packet_count]; b++)
            status = $fscanf(fd, "%h", packet_out[packet_count][b]);
          packet_count++;
        end
        "Z": begin
          status = $fscanf(fd, "%d %d %d %h %h %d", race_write[race_count], race_post[race_count],
                           race_pre[race_count], race_old[race_count], race_new[race_count],
                           race_offset_ps[race_count]);
          race_count++;
        end
        "E": break;
        default: begin
          $display("BENCH FAIL: unknown record %c in %s", code, path);
          $error("bad vector file");
          $finish;
        end
      endcase
    end
    $fclose(fd);
    for (int c = 0; c < N; c++) begin
      idle_first[c] = -1;
      for (int i = idle_count - 1; i >= 0; i--)
        if (idle_channel[i] == c)
          idle_first[c] = i;
    end
    for (int i = 1; i < idle_count; i++)
      if (idle_channel[i] == idle_channel[i - 1] ? idle_from[i] < idle_from[i - 1] : idle_first[idle_channel[i]] != i)
      begin
        $display("BENCH FAIL: the idle code records of %s are not one run per channel in order", path);
        $error("bad vector file");
        $finish;
      end
    if (phase_count > MAX_EVENTS || vz_count > MAX_EVENTS || reset_count > MAX_EVENTS || idle_count > MAX_EVENTS ||
        race_count > MAX_EVENTS || mask_count > MAX_MASKS || command_count > MAX_COMMANDS ||
        sample_count > MAX_SAMPLES || packet_count > MAX_PACKETS) begin
      $display("BENCH FAIL: %s holds more records than the bench can keep", path);
      $error("vector file too large");
      $finish;
    end
  endtask

  // clocks

  initial begin
    #(period);
    forever begin
      clk_syn = 1'b1;
      #(period / 2.0);
      clk_syn = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin
    #(2.0 * period);
    forever begin
      clk_seq = 1'b1;
      #(period);
      clk_seq = 1'b0;
      #(period);
    end
  end

  function automatic real ring_edge(int r);
    int phase;
    phase = base_phase_ps;
    for (int i = 0; i < phase_count; i++)
      if (phase_ring[i] <= r)
        phase = phase_ps[i];
    return r * 10.0 * period + phase / 1000.0 * period;
  endfunction

  initial begin
    wait (loaded);
    for (int r = 0; ; r++) begin
      #(ring_edge(r) - $realtime);
      clk_ring = 1'b1;
      ring_cycle = r;
      #(2.0 * period);
      ring_step(r);
      #(3.0 * period);
      clk_ring = 1'b0;
    end
  end

  // ring port: compare the byte registered at edge r, then drive the byte for cycle r

  task automatic ring_step(int r);
    if (r < MAX_RING) begin
      ring_seen[r] = ring_out;
      if (ring_loose[r] == 2) begin
      end else if (ring_loose[r] == 1) begin
        if (ring_out !== ring_expect[r] && ring_out !== 9'h000)
          fail($sformatf("ring_out in ring cycle %0d is %03x, expected %03x or 0", r, ring_out, ring_expect[r]));
      end else if ((ring_out & ~ring_mask[r]) !== (ring_expect[r] & ~ring_mask[r])) begin
        fail($sformatf("ring_out in ring cycle %0d is %03x, expected %03x", r, ring_out, ring_expect[r]));
      end
      if (packet_ending[r] > 0)
        judge_packet(packet_ending[r] - 1);
      ring_in = ring_drive[r];
    end
  endtask

  // STATUS by the busy rule, read straight from the ports

  function automatic logic [15:0] packet_address(int p);
    return {packet_in[p][2][7:0], packet_in[p][3][7:0]};
  endfunction

  function automatic bit is_status_read(int p);
    return packet_length[p] == 13 && packet_in[p][0] == 9'h100 && packet_in[p][1][1:0] == 2'd0 &&
           packet_address(p) == ADDRESS_STATUS && packet_out[p][12] == 9'h001;
  endfunction

  // channels that a table access of ours addresses, or 0
  function automatic logic [N-1:0] table_targets(int p);
    logic [3:0] space;
    logic [3:0] channel;
    logic [1:0] opcode;
    space = packet_in[p][2][7:4];
    channel = packet_in[p][2][3:0];
    opcode = packet_in[p][1][1:0];
    if (packet_length[p] != 13 || space < 4'h2 || space > 4'h4 || packet_out[p][12][2])
      return '0;
    if (!(opcode == 2'd2 || (packet_in[p][0] == 9'h100 && opcode != 2'd3)))
      return '0;
    if (channel == 4'hf)
      return '1;
    return int'(channel) < N ? N'(1) << channel : '0;
  endfunction

  function automatic real decision_cycle(int p);
    return ring_edge(packet_ring[p] + 13) / period;
  endfunction

  // 0 idle, 1 busy, 2 either, over every cycle from first to last
  function automatic int busy_over(logic [N-1:0] channels, int first, int last);
    bit seen_busy;
    bit seen_idle;
    seen_busy = 1'b0;
    seen_idle = 1'b0;
    for (int k = first; k <= last; k++) begin
      int state;
      state = 0;
      for (int c = 0; c < N; c++)
        if (channels[c])
          for (int i = 0; i < span_count[c]; i++)
            if (k >= span_from[c][i] && k <= span_to[c][i]) begin
              if (k >= span_unsure[c][i])
                state = state == 1 ? 1 : 2;
              else
                state = 1;
            end
      if (state != 0) seen_busy = 1'b1;
      if (state != 1) seen_idle = 1'b1;
    end
    return seen_busy && seen_idle ? 2 : seen_busy ? 1 : 0;
  endfunction

  function automatic logic [63:0] seen_data(int p);
    logic [63:0] value;
    for (int b = 4; b < 12; b++)
      value = {value[55:0], ring_seen[packet_ring[p] + b + 16][7:0]};
    return value;
  endfunction

  function automatic logic [63:0] seen_value(int ring);
    logic [63:0] value;
    for (int b = 4; b < 12; b++)
      value = {value[55:0], ring_seen[ring + b + 16][7:0]};
    return value;
  endfunction

  // a write raced by a clk_syn reset, judged when the read after the release has left the block
  task automatic judge_race(int i);
    logic [8:0] answer;
    logic [63:0] earlier;
    logic [63:0] later;
    string name;
    name = $sformatf("write at ring cycle %0d with rst_syn_n falling %0d ps after its decision", race_write[i],
                     race_offset_ps[i]);
    earlier = race_old[i];
    if (race_pre[i] >= 0) begin
      if (ring_seen[race_pre[i] + 28] !== 9'h001)
        fail($sformatf("%s: the read before it answered %03x", name, ring_seen[race_pre[i] + 28]));
      earlier = seen_value(race_pre[i]);
    end
    if (ring_seen[race_post[i] + 28] !== 9'h001)
      fail($sformatf("%s: the read after the release answered %03x", name, ring_seen[race_post[i] + 28]));
    later = seen_value(race_post[i]);
    if (earlier === race_new[i])
      fail($sformatf("%s: the value before it already is the written one, %016x", name, earlier));
    answer = ring_seen[race_write[i] + 28];
    if (answer === 9'h001) begin
      races_performed++;
      if (later !== race_new[i])
        fail($sformatf("%s answered performed, but reads %016x after, expected %016x", name, later, race_new[i]));
    end else if (answer === 9'h002) begin
      if (later !== earlier)
        fail($sformatf("%s answered busy, but reads %016x after, expected %016x as before", name, later, earlier));
    end else
      fail($sformatf("%s answered %03x", name, answer));
    races_judged++;
  endtask

  task automatic judge_packet(int p);
    int q;
    int status_packet;
    int table_packet;
    logic [N-1:0] targets;
    logic [63:0] value;
    bit refused;
    int first;
    int last;
    int state;
    for (int i = 0; i < race_count; i++)
      if (race_post[i] == packet_ring[p])
        judge_race(i);
    if (is_status_read(p)) begin
      value = seen_data(p);
      first = int'($floor(decision_cycle(p) + 13.0)) + 1;
      last = int'($floor(decision_cycle(p) + 16.0));
      status_reads++;
      if (ring_seen[packet_ring[p] + 28] !== 9'h001)
        fail($sformatf("STATUS read at ring cycle %0d: status %03x", packet_ring[p], ring_seen[packet_ring[p] + 28]));
      if (value[63:N] !== '0)
        fail($sformatf("STATUS read at ring cycle %0d: %016x has bits above channel %0d", packet_ring[p], value,
                       N - 1));
      for (int c = 0; c < N; c++) begin
        state = busy_over(N'(1) << c, first, last);
        if (state == 2)
          status_either++;
        else if (value[c] !== state[0])
          fail($sformatf("STATUS bit %0d is %b for the cycles %0d to %0d, expected %0d", c, value[c], first, last,
                         state));
      end
    end

    // a STATUS read and a table access in neighbouring packets agree while the busy state holds across both
    q = p - 1;
    if (q < 0 || packet_ring[p] != packet_ring[q] + 13)
      return;
    if (is_status_read(p) && table_targets(q) != '0) begin
      status_packet = p;
      table_packet = q;
    end else if (is_status_read(q) && table_targets(p) != '0) begin
      status_packet = q;
      table_packet = p;
    end else
      return;
    targets = table_targets(table_packet);
    first = int'($floor((decision_cycle(q) + 12.0))) + 1;
    last = int'($floor(decision_cycle(p) + 16.0));
    if (busy_over(targets, first, last) == 2)
      return;
    value = seen_data(status_packet);
    refused = ring_seen[packet_ring[table_packet] + 28][1] &&
              !(packet_in[table_packet][1][1:0] == 2'd2 && packet_in[table_packet][12][1]);
    status_pairs++;
    if (refused && !(|(value[N-1:0] & targets)))
      fail($sformatf("table access at ring cycle %0d refused busy, but STATUS at ring cycle %0d reads %x",
                     packet_ring[table_packet], packet_ring[status_packet], value[N-1:0]));
    if (!refused && |(value[N-1:0] & targets))
      fail($sformatf("table access at ring cycle %0d not refused, but STATUS at ring cycle %0d reads %x",
                     packet_ring[table_packet], packet_ring[status_packet], value[N-1:0]));
  endtask

  // resets

  function automatic real reset_time(int index);
    return reset_cycle[index] * period + 0.1 * period + reset_half[index] * 0.5 * period;
  endfunction

  function automatic int ring_after(real when);
    int r;
    r = int'(when / (10.0 * period)) - 2;
    if (r < 0) r = 0;
    while (ring_edge(r) <= when) r++;
    return r;
  endfunction

  initial begin
    wait (loaded);
    for (int i = 0; i < reset_count; i++) begin
      if (reset_time(i) > $realtime)
        #(reset_time(i) - $realtime);
      case (reset_which[i])
        0: rst_syn_n = reset_level[i][0];
        1: rst_seq_n = reset_level[i][0];
        default: rst_ring_n = reset_level[i][0];
      endcase
    end
  end

  // the ring clears its output for a reset and the sixteen cycles after it
  task automatic plan_ring_reset(int index, int release_index);
    int first;
    int last;
    first = ring_after(reset_time(index));
    last = ring_after(reset_time(release_index)) + 16;
    for (int r = first; r < last && r < MAX_RING; r++) begin
      if (reset_cycle[index] == 0 && r < first + 8)
        ring_loose[r] = 2;
      else if (r < first + 4)
        ring_loose[r] = 1;
      else begin
        ring_loose[r] = 0;
        ring_expect[r] = 9'h000;
      end
    end
  endtask

  // idle code expected on a channel in a cycle: returns 0 unknown, 1 one code, 2 either of two
  function automatic int idle_expect(int channel, int when, output int code_old, output int code_new);
    int state;
    state = 0;
    code_old = -1;
    code_new = -1;
    // each channel's records are one run, in order of their first cycle
    for (int i = idle_first[channel]; i >= 0 && i < idle_count; i++) begin
      if (idle_channel[i] != channel || idle_from[i] > when)
        break;
      if (when < idle_to[i]) begin
        code_old = code_new;
        code_new = idle_code[i];
        state = 2;
      end else begin
        code_old = idle_code[i];
        code_new = idle_code[i];
        state = 1;
      end
    end
    if (state == 2 && (code_old < 0 || code_new < 0))
      state = 0;
    if (state == 1 && code_new < 0)
      state = 0;
    return state;
  endfunction

  // placing an accepted command

  function automatic bit window_open(int start_cycle, int when);
    return start_cycle >= 0 && when >= start_cycle && when < start_cycle + RESET_WINDOW;
  endfunction

  task automatic place_command(int index, int accept);
    int channel;
    int delay;
    int start;
    report_t entry;
    int position;
    channel = int'(cmd_word[index][2:0]);
    delay = int'(cmd_word[index][6:5]);
    start = accept + LATENCY + delay;
    if (cmd_kind[index] != 2)
      return;
    for (int k = 0; k < cmd_length[index]; k++) begin
      if (start + k < MAX_CYCLES) begin
        if (!(syn_in_reset && accept < syn_assert + RESET_WINDOW))
          expect_kind[channel][start + k] = 1;
        else if (start + k < syn_assert + RESET_WINDOW)
          expect_kind[channel][start + k] = 2;
        expect_code[channel][start + k] = samples[cmd_first_sample[index] + k];
      end
    end
    accepted_at[channel] = accept;
    span_from[channel][span_count[channel]] = accept + 2;
    span_to[channel][span_count[channel]] = start + cmd_length[index] - 1;
    span_unsure[channel][span_count[channel]] = MAX_CYCLES;
    span_count[channel]++;
    if (latency_report)
      $display("command %0d channel %0d delay %0d accepted at cycle %0d, first sample expected at %0d",
               index, channel, delay, accept, start);
    entry.word0 = cmd_vz0[index];
    entry.word1 = cmd_vz1[index];
    entry.last = start + cmd_length[index] - 1;
    entry.channel = channel;
    entry.accept = accept;
    entry.offered = 1'b0;
    entry.first_taken = 1'b0;
    position = reports.size();
    while (position > 0 && !reports[position - 1].first_taken && !reports[position - 1].offered &&
           (reports[position - 1].last > entry.last ||
            (reports[position - 1].last == entry.last && reports[position - 1].channel > channel)))
      position--;
    reports.insert(position, entry);
  endtask

  // what a reset does to the expectations once its domain is surely in reset

  task automatic apply_syn_reset(int when);
    report_t kept [$];
    for (int c = 0; c < N; c++)
      for (int s = when; s < MAX_CYCLES; s++)
        expect_kind[c][s] = 0;
    for (int c = 0; c < N; c++)
      for (int i = 0; i < span_count[c]; i++)
        if (span_to[c][i] >= when - RESET_WINDOW) begin
          span_unsure[c][i] = span_from[c][i] > when - RESET_WINDOW ? span_from[c][i] : when - RESET_WINDOW;
          if (span_to[c][i] > when)
            span_to[c][i] = when;
        end
    if (reports.size() > 0 && (reports[0].offered || reports[0].first_taken))
      kept.push_back(reports[0]);
    for (int i = 0; i < reports.size(); i++)
      if (reports[i].accept >= when)
        kept.push_back(reports[i]);
    reports = kept;
  endtask

  task automatic apply_seq_reset(int when);
    report_t kept [$];
    for (int i = 0; i < reports.size(); i++)
      if (reports[i].accept >= when)
        kept.push_back(reports[i]);
    reports = kept;
  endtask

  task automatic mark_syn_window(int when);
    for (int c = 0; c < N; c++)
      for (int s = when; s <= when + RESET_WINDOW && s < MAX_CYCLES; s++)
        if (expect_kind[c][s] == 1)
          expect_kind[c][s] = 2;
  endtask

  task automatic start_settle(int release_cycle);
    for (int c = 0; c < N; c++) begin
      settle_zero[c] = 1'b1;
      settle_shown[c] = 1'b0;
      settle_target[c] = -1;
      for (int i = 0; i < idle_count; i++)
        if (idle_channel[i] == c && idle_from[i] == release_cycle && idle_to[i] == release_cycle + IDLE_SETTLE)
          settle_target[c] = idle_code[i];
    end
  endtask

  // A reset shorter than the stagger reaches the port only after its release, and until then pulse
  // samples go on as before. From the first cycle without one, no sample that was in flight may show.
  task automatic check_settle(int c, int k, logic valid, logic [15:0] code, int state, int code_new);
    if (!settle_shown[c] && valid === 1'b1 && expect_kind[c][k] == 2) begin
      if (code !== expect_code[c][k])
        fail($sformatf("channel %0d sample cut by reset: flux_code %04x, expected %04x", c, code, expect_code[c][k]));
      return;
    end
    settle_shown[c] = 1'b1;
    if (valid !== 1'b0)
      fail($sformatf("channel %0d: flux_valid high after the clk_syn reset with no new pulse, flux_code %04x",
                     c, code));
    else if (settle_zero[c]) begin
      if (code !== 16'h0000) begin
        settle_zero[c] = 1'b0;
        if (settle_target[c] >= 0 && code !== settle_target[c][15:0])
          fail($sformatf("channel %0d: first flux_code after the clk_syn reset %04x, expected the idle code %04x",
                         c, code, settle_target[c]));
      end
    end else if (settle_target[c] >= 0 && code !== settle_target[c][15:0] && !(state != 0 && code === code_new[15:0]))
      fail($sformatf("channel %0d: flux_code %04x after the clk_syn reset, expected the idle code %04x", c, code,
                     settle_target[c]));
  endtask

  // flux check for the samples launched by edge k

  task automatic check_flux(int k);
    int state;
    int code_old;
    int code_new;
    bit in_hard;
    bit in_settle;
    bit in_soft;
    for (int c = 0; c < N; c++) begin
      logic valid;
      logic [15:0] code;
      valid = flux_valid[c];
      code = flux_code[16*c +: 16];
      in_soft = window_open(syn_assert, k);
      in_hard = syn_in_reset && !in_soft;
      in_settle = !syn_in_reset && syn_release >= 0 && k >= syn_release && k < syn_release + IDLE_SETTLE;
      state = idle_expect(c, k, code_old, code_new);
      if (in_hard) begin
        if (valid !== 1'b0 || code !== 16'h0000)
          fail($sformatf("channel %0d in clk_syn reset: flux_valid %b flux_code %04x", c, valid, code));
      end else if (expect_kind[c][k] == 1) begin
        settle_zero[c] = 1'b0;
        if (valid !== 1'b1 || code !== expect_code[c][k])
          fail($sformatf("channel %0d sample: flux_valid %b flux_code %04x, expected 1 %04x", c, valid,
                         code, expect_code[c][k]));
      end else if (in_settle) begin
        check_settle(c, k, valid, code, state, code_new);
      end else if (expect_kind[c][k] == 2) begin
        if (valid === 1'b1 && code !== expect_code[c][k])
          fail($sformatf("channel %0d sample cut by reset: flux_code %04x, expected %04x", c, code,
                         expect_code[c][k]));
        if (valid !== 1'b1 && code !== 16'h0000 && state != 0 && code !== code_old[15:0] && code !== code_new[15:0])
          fail($sformatf("channel %0d cut sample: flux_valid 0 flux_code %04x", c, code));
      end else begin
        if (valid !== 1'b0)
          fail($sformatf("channel %0d: flux_valid high with no pulse, flux_code %04x", c, code));
        else if (state == 1 && code !== code_new[15:0] && !(in_soft && code === 16'h0000))
          fail($sformatf("channel %0d idle code %04x, expected %04x", c, code, code_new));
        else if (state == 2 && code !== code_new[15:0] && code !== code_old[15:0] && !(in_soft && code === 16'h0000))
          fail($sformatf("channel %0d idle code %04x, expected %04x or %04x", c, code, code_old, code_new));
      end
    end
  endtask

  // main loop over clk_syn cycles

  int next_command = 0;
  int last_accept = -1000;
  int offered_index = -1;
  int reset_index = 0;
  int vz_index = 0;
  int vz_hold_mode = 1;
  bit vz_was_offered = 1'b0;
  logic [27:0] vz_last_data;
  int full_samples = 0;
  logic [N-1:0] valid_before = '0;
  int accepted_at [N];

  task automatic pre_edge(int k);
    // command handshake on the clk_seq edge k
    if (k % 2 == 0 && k >= RESET_WINDOW) begin
      if (cmd_valid && cmd_ready) begin
        int index;
        index = offered_index;
        if (!cmd_floating[index] && k != cmd_offer[index])
          fail($sformatf("command %0d accepted at %0d, expected at %0d", index, k, cmd_offer[index]));
        if ((syn_in_reset && !window_open(syn_assert, k)) || (seq_in_reset && !window_open(seq_assert, k)))
          fail($sformatf("command %0d accepted while the block is in reset", index));
        if (cmd_kind[index] == 2 && reports.size() >= 3 * N && !window_open(syn_assert, k) &&
            !window_open(seq_assert, k))
          fail($sformatf("pulse command %0d accepted with all %0d report entries reserved", index, 3 * N));
        place_command(index, k);
        last_accept = k;
        offered_index = -1;
        next_command = index + 1;
      end else if (cmd_valid && !cmd_floating[offered_index] && k >= cmd_offer[offered_index]) begin
        fail($sformatf("command %0d not accepted at cycle %0d (cmd_ready low)", offered_index, k));
        offered_index = -1;
        next_command++;
      end
      if (has_windows && k >= full_start - LATENCY && k < full_end - LATENCY && cmd_ready !== 1'b1)
        fail("cmd_ready low in the full-load window");
      if (cmd_ready !== 1'b0 && ((syn_in_reset && !window_open(syn_assert, k)) ||
                                 (seq_in_reset && !window_open(seq_assert, k))))
        fail("cmd_ready high while the block is in reset");

      // virtual-Z port
      if (vz_valid === 1'b1) begin
        if (vz_was_offered && vz_data !== vz_last_data)
          fail($sformatf("vz_data changed from %07x to %07x while offered", vz_last_data, vz_data));
        if (seq_in_reset && !window_open(seq_assert, k))
          fail("vz_valid high in clk_seq reset");
        if (reports.size() > 0 &&
            vz_data === (reports[0].first_taken ? reports[0].word1 : reports[0].word0))
          reports[0].offered = 1'b1;
        if (vz_ready) begin
          if (reports.size() == 0)
            fail($sformatf("unexpected vz word %07x", vz_data));
          else if (!reports[0].first_taken) begin
            if (vz_data !== reports[0].word0)
              fail($sformatf("vz word %07x, expected %07x (channel %0d, last sample %0d)", vz_data,
                             reports[0].word0, reports[0].channel, reports[0].last));
            reports[0].first_taken = 1'b1;
          end else begin
            if (vz_data !== reports[0].word1)
              fail($sformatf("vz word %07x, expected second word %07x (channel %0d)", vz_data,
                             reports[0].word1, reports[0].channel));
            void'(reports.pop_front());
          end
          vz_was_offered = 1'b0;
          if (vz_hold_mode == 2)
            vz_hold_mode = 0;
        end else begin
          vz_was_offered = 1'b1;
          vz_last_data = vz_data;
        end
      end else begin
        if (vz_was_offered && !seq_in_reset && !window_open(seq_assert, k))
          fail("vz_valid withdrawn before its word was taken");
        vz_was_offered = 1'b0;
      end
    end
  endtask

  task automatic post_edge(int k);
    int index;
    int eligible;
    if (k >= RESET_WINDOW)
      check_flux(k);
    for (int c = 0; c < N; c++) begin
      if (latency_report && flux_valid[c] === 1'b1 && valid_before[c] === 1'b0)
        $display("channel %0d: first flux_valid %0d edges after the accepting edge %0d", c,
                 k - accepted_at[c], accepted_at[c]);
      valid_before[c] = flux_valid[c];
      if (flux_valid[c] === 1'b1 && has_windows && k >= full_start && k < full_end)
        full_samples++;
    end

    // resets reach the checkers
    while (reset_index < reset_count && reset_cycle[reset_index] <= k) begin
      int which;
      which = reset_which[reset_index];
      if (which == 0) begin
        if (reset_level[reset_index] == 0) begin
          syn_in_reset = 1'b1;
          syn_assert = reset_cycle[reset_index];
          mark_syn_window(syn_assert);
        end else begin
          syn_in_reset = 1'b0;
          syn_release = reset_cycle[reset_index];
          start_settle(syn_release);
        end
      end else if (which == 1) begin
        if (reset_level[reset_index] == 0) begin
          seq_in_reset = 1'b1;
          seq_assert = reset_cycle[reset_index];
        end else begin
          seq_in_reset = 1'b0;
          seq_release = reset_cycle[reset_index];
        end
      end
      reset_index++;
    end
    if (syn_assert >= 0 && k == syn_assert + RESET_WINDOW)
      apply_syn_reset(k);
    if (seq_assert >= 0 && k == seq_assert + RESET_WINDOW)
      apply_seq_reset(k);

    // vz_ready pattern
    while (vz_index < vz_count && vz_cycle[vz_index] <= k) begin
      vz_hold_mode = vz_mode[vz_index];
      vz_index++;
    end
    vz_ready = vz_hold_mode != 0;

    // next command offer, driven ahead of the clk_seq edge k + 2
    if (k % 2 == 0) begin
      if (offered_index < 0 && next_command < command_count) begin
        index = next_command;
        eligible = cmd_offer[index];
        if (cmd_floating[index] && last_accept + cmd_gap[index] > eligible)
          eligible = last_accept + cmd_gap[index];
        if (eligible <= k + 2) begin
          offered_index = index;
          cmd_data = cmd_word[index];
        end
      end
      cmd_valid = offered_index >= 0;
    end
  endtask

  // ring schedule

  task automatic plan_ring();
    for (int r = 0; r < MAX_RING; r++) begin
      ring_expect[r] = 9'h000;
      ring_drive[r] = 9'h000;
      ring_loose[r] = 0;
      ring_mask[r] = 9'h000;
      packet_ending[r] = 0;
    end
    for (int p = 0; p < packet_count; p++) begin
      for (int b = 0; b < packet_length[p]; b++) begin
        if (packet_ring[p] + b + 16 < MAX_RING) begin
          ring_drive[packet_ring[p] + b] = packet_in[p][b];
          ring_expect[packet_ring[p] + b + 16] = packet_out[p][b];
        end
      end
      if (packet_ring[p] + packet_length[p] + 15 < MAX_RING)
        packet_ending[packet_ring[p] + packet_length[p] + 15] = p + 1;
    end
    for (int i = 0; i < mask_count; i++)
      if (mask_ring[i] < MAX_RING)
        ring_mask[mask_ring[i]] = mask_bits[i];
    for (int i = 0; i < reset_count; i++)
      if (reset_which[i] == 2 && reset_level[i] == 0)
        for (int j = i + 1; j < reset_count; j++)
          if (reset_which[j] == 2 && reset_level[j] == 1) begin
            plan_ring_reset(i, j);
            break;
          end
  endtask

  initial begin
    real rate;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    load_vectors();
    if ($value$plusargs("ring_phase_ps=%d", base_phase_ps)) begin
    end
    for (int c = 0; c < N; c++) begin
      span_count[c] = 0;
      for (int s = 0; s < MAX_CYCLES; s++)
        expect_kind[c][s] = 0;
    end
    plan_ring();
    $display("test %s: %0d commands, %0d packets, %0d cycles", test_name, command_count, packet_count, end_cycle);
    loaded = 1'b1;

    for (int k = 1; k <= end_cycle; k++) begin
      #(k * period - 0.25 * period - $realtime);
      cycle = k;
      pre_edge(k);
      #(0.5 * period);
      post_edge(k);
    end

    if (next_command < command_count)
      fail($sformatf("%0d of %0d commands were never accepted", command_count - next_command, command_count));
    if (reports.size() > 0)
      fail($sformatf("%0d reports never arrived, first from channel %0d with last sample %0d (%07x %07x)",
                     reports.size(), reports[0].channel, reports[0].last, reports[0].word0, reports[0].word1));
    if (status_reads > 0)
      $display("STATUS reads judged %0d (bits either way %0d), beside a table access %0d", status_reads, status_either,
               status_pairs);
    if (race_count > 0)
      $display("writes raced by a clk_syn reset judged %0d of %0d, performed %0d, refused busy %0d", races_judged,
               race_count, races_performed, races_judged - races_performed);
    if (races_judged != race_count)
      fail($sformatf("judged %0d of %0d writes raced by a clk_syn reset", races_judged, race_count));
    if (status_reads < status_reads_wanted || status_pairs < status_pairs_wanted)
      fail($sformatf("judged %0d STATUS reads and %0d pairs, expected at least %0d and %0d", status_reads, status_pairs,
                     status_reads_wanted, status_pairs_wanted));
    if (has_windows) begin
      rate = full_samples / ((full_end - full_start) * period);
      $display("FIGURE sample_rate_gsps %0.3f", rate);
      $display("FIGURE full_start_ns %0.1f", full_start * period);
      $display("FIGURE full_end_ns %0.1f", full_end * period);
      $display("FIGURE idle_start_ns %0.1f", idle_start * period);
      $display("FIGURE idle_end_ns %0.1f", idle_end * period);
      if (rate < 3.999)
        fail($sformatf("sample rate %0.3f GS/s in the full-load window, expected 4.0", rate));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (loaded);
    #((end_cycle + 5000) * period);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
