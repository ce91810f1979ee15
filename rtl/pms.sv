// Juvisy-PMS flux modulation synthesizer
module pms #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                       clk_syn,
  input  logic                       clk_seq,
  input  logic                       clk_ring,
  input  logic                       rst_syn_n,
  input  logic                       rst_seq_n,
  input  logic                       rst_ring_n,
  input  logic                       cmd_valid,
  input  logic [71:0]                cmd_data,
  output logic                       cmd_ready,
  output logic                       vz_valid,
  output logic [27:0]                vz_data,
  input  logic                       vz_ready,
  output logic [16*NUM_CHANNELS-1:0] flux_code,
  output logic [NUM_CHANNELS-1:0]    flux_valid,
  input  logic [8:0]                 ring_in,
  output logic [8:0]                 ring_out,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // resets
  logic port_hold;
  logic seq_reset;
  logic syn_reset_command;
  logic syn_reset_pending;
  logic syn_reset;
  logic seq_reset_syn;
  logic gate_open;
  logic ring_reset;
  logic syn_unavailable;

  reset_ctrl u_reset_ctrl (
    .clk_syn(clk_syn),
    .clk_seq(clk_seq),
    .clk_ring(clk_ring),
    .rst_syn_n(rst_syn_n),
    .rst_seq_n(rst_seq_n),
    .rst_ring_n(rst_ring_n),
    .port_hold(port_hold),
    .seq_reset(seq_reset),
    .syn_reset_command(syn_reset_command),
    .syn_reset_pending(syn_reset_pending),
    .syn_reset(syn_reset),
    .seq_reset_syn(seq_reset_syn),
    .gate_open(gate_open),
    .ring_reset(ring_reset),
    .syn_unavailable(syn_unavailable)
  );

  // command intake
  logic command_valid;
  logic command_well_formed;
  logic [71:0] command;
  logic credit_return;
  logic pair_held;
  logic errors_clear;
  logic [15:0] errors_count;

  cmd_intake #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_cmd_intake (
    .clk(clk_seq),
    .rst(seq_reset),
    .port_hold(port_hold),
    .syn_reset_pending(syn_reset_pending),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .command_valid(command_valid),
    .command_well_formed(command_well_formed),
    .command(command),
    .credit_return(credit_return),
    .pair_held(pair_held),
    .errors_clear(errors_clear),
    .errors_count(errors_count)
  );

  // dispatch
  logic aligned_next;
  logic [NUM_CHANNELS-1:0] start_event;
  logic [NUM_CHANNELS-1:0] start_valid;
  logic start_pulse;
  logic [1:0] start_delay;
  logic [9:0] start_base;
  logic [10:0] start_half;
  logic [11:0] start_flat;
  logic [15:0] start_amplitude;
  logic [15:0] start_phase;
  logic start_report;
  logic drop_reports;

  dispatch #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_dispatch (
    .clk_seq(clk_seq),
    .clk_free(clk_syn),
    .rst(syn_reset),
    .toggle_reset(syn_reset_command),
    .seq_reset_syn(seq_reset_syn),
    .command_valid(command_valid),
    .command_well_formed(command_well_formed),
    .command(command),
    .aligned_next(aligned_next),
    .start_event(start_event),
    .start_valid(start_valid),
    .start_pulse(start_pulse),
    .start_delay(start_delay),
    .start_base(start_base),
    .start_half(start_half),
    .start_flat(start_flat),
    .start_amplitude(start_amplitude),
    .start_phase(start_phase),
    .start_report(start_report),
    .drop_reports(drop_reports)
  );

  // shared region
  logic clk_shared;
  logic shared_open;
  logic shared_event;
  logic bridge_active;
  logic [NUM_CHANNELS-1:0] report_valid;

  clock_wake u_wake_shared (
    .clk(clk_syn),
    .force_open(gate_open),
    .wake_event(shared_event),
    .busy(bridge_active || (|report_valid)),
    .enable(shared_open)
  );

  clock_gate u_gate_shared (
    .clk(clk_syn),
    .enable(shared_open),
    .test_enable(scan_en),
    .gated_clk(clk_shared)
  );

  // registers
  logic register_strobe;
  logic copy_write;
  logic [15:0] copy_address;
  logic [63:0] copy_data;
  logic decode_error;
  logic decode_table;
  logic [NUM_CHANNELS-1:0] decode_channels;
  logic [63:0] register_data;
  logic [NUM_CHANNELS-1:0][31:0] shadow_ftw;
  logic [NUM_CHANNELS-1:0][15:0] shadow_bias;
  logic [NUM_CHANNELS-1:0][15:0] shadow_ka;
  logic [NUM_CHANNELS-1:0][15:0] shadow_kb;
  logic [NUM_CHANNELS-1:0][3:0] shadow_shift;
  logic [NUM_CHANNELS-1:0] pulsing;

  registers #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_registers (
    .clk(clk_shared),
    .rst(syn_reset),
    .access_strobe(register_strobe),
    .access_write(copy_write),
    .access_address(copy_address),
    .access_wdata(copy_data),
    .decode_error(decode_error),
    .decode_table(decode_table),
    .decode_channels(decode_channels),
    .read_data(register_data),
    .errors_count(errors_count),
    .errors_clear(errors_clear),
    .channel_pulsing(pulsing),
    .shadow_ftw(shadow_ftw),
    .shadow_bias(shadow_bias),
    .shadow_ka(shadow_ka),
    .shadow_kb(shadow_kb),
    .shadow_shift(shadow_shift)
  );

  // ring
  logic access_start;
  logic [1:0] access_opcode;
  logic [15:0] access_address;
  logic [63:0] access_data;
  logic access_accepted;
  logic access_resolve;
  logic answer_valid;
  logic [2:0] answer_status;
  logic [63:0] answer_data;

  ring_node u_ring_node (
    .clk(clk_ring),
    .rst(ring_reset),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .access_start(access_start),
    .access_opcode(access_opcode),
    .access_address(access_address),
    .access_data(access_data),
    .access_accepted(access_accepted),
    .access_resolve(access_resolve),
    .answer_valid(answer_valid),
    .answer_status(answer_status),
    .answer_data(answer_data)
  );

  logic [NUM_CHANNELS-1:0] channel_event;
  logic [NUM_CHANNELS-1:0] table_req;
  logic [1:0] table_sel;
  logic [NUM_CHANNELS-1:0] table_done;
  logic [NUM_CHANNELS-1:0] table_busy;
  logic [NUM_CHANNELS-1:0][63:0] table_rdata;

  ring_bridge #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_ring_bridge (
    .clk_ring(clk_ring),
    .ring_reset(ring_reset),
    .syn_unavailable(syn_unavailable),
    .access_start(access_start),
    .access_opcode(access_opcode),
    .access_address(access_address),
    .access_data(access_data),
    .access_accepted(access_accepted),
    .access_resolve(access_resolve),
    .answer_valid(answer_valid),
    .answer_status(answer_status),
    .answer_data(answer_data),
    .clk_free(clk_syn),
    .rst(syn_reset),
    .aligned_next(aligned_next),
    .active(bridge_active),
    .shared_event(shared_event),
    .channel_event(channel_event),
    .register_strobe(register_strobe),
    .copy_write(copy_write),
    .copy_address(copy_address),
    .copy_data(copy_data),
    .decode_error(decode_error),
    .decode_table(decode_table),
    .decode_channels(decode_channels),
    .register_data(register_data),
    .table_req(table_req),
    .table_sel(table_sel),
    .table_done(table_done),
    .table_busy(table_busy),
    .table_rdata(table_rdata),
    .pulsing(pulsing)
  );

  // virtual-Z reports
  logic [NUM_CHANNELS-1:0][23:0] report_phase_a;
  logic [NUM_CHANNELS-1:0][23:0] report_phase_b;
  logic [NUM_CHANNELS-1:0] report_taken;

  vz_report #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_vz_report (
    .clk_free(clk_syn),
    .clk_shared(clk_shared),
    .clk_seq(clk_seq),
    .write_reset(syn_reset || seq_reset_syn),
    .read_reset(seq_reset),
    .read_block(syn_reset_pending),
    .shared_open(shared_open),
    .aligned_next(aligned_next),
    .report_valid(report_valid),
    .report_phase_a(report_phase_a),
    .report_phase_b(report_phase_b),
    .report_taken(report_taken),
    .vz_valid(vz_valid),
    .vz_data(vz_data),
    .vz_ready(vz_ready),
    .credit_return(credit_return),
    .pair_held(pair_held)
  );

  // channels, each behind its own regional gate
  generate
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : channel_slot
      logic clk_channel;
      logic channel_open;
      logic channel_busy;

      clock_wake u_wake (
        .clk(clk_syn),
        .force_open(gate_open),
        .wake_event(start_event[c] || channel_event[c]),
        .busy(channel_busy),
        .enable(channel_open)
      );

      clock_gate u_gate (
        .clk(clk_syn),
        .enable(channel_open),
        .test_enable(scan_en),
        .gated_clk(clk_channel)
      );

      channel #(
        .INDEX(3'(c))
      ) u_channel (
        .clk_free(clk_syn),
        .clk_gated(clk_channel),
        .rst(syn_reset),
        .start_valid(start_valid[c]),
        .start_pulse(start_pulse),
        .start_delay(start_delay),
        .start_base(start_base),
        .start_half(start_half),
        .start_flat(start_flat),
        .start_amplitude(start_amplitude),
        .start_phase(start_phase),
        .start_report(start_report),
        .drop_reports(drop_reports),
        .shadow_ftw(shadow_ftw[c]),
        .shadow_bias(shadow_bias[c]),
        .shadow_ka(shadow_ka[c]),
        .shadow_kb(shadow_kb[c]),
        .shadow_shift(shadow_shift[c]),
        .table_req(table_req[c]),
        .table_sel(table_sel),
        .table_write(copy_write),
        .table_addr(copy_address[7:0]),
        .table_wdata(copy_data),
        .table_done(table_done[c]),
        .table_busy(table_busy[c]),
        .table_rdata(table_rdata[c]),
        .flux_code(flux_code[16 * c +: 16]),
        .flux_valid(flux_valid[c]),
        .busy(channel_busy),
        .pulsing(pulsing[c]),
        .report_valid(report_valid[c]),
        .report_phase_a(report_phase_a[c]),
        .report_phase_b(report_phase_b[c]),
        .report_taken(report_taken[c])
      );
    end
  endgenerate

endmodule
