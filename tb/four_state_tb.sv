// Four-state reset test of pms: no control output may be unknown after a reset
`timescale 1ns/1ps

module four_state_tb;

  localparam int N = 4;

  // Ten clk_ring cycles is the shortest power-up reset that the integration notes allow, and every
  // single-domain reset below is held as long.
  localparam realtime RESET_HOLD = 100.0;
  localparam realtime CHECK_WINDOW = 200.0;
  localparam int RING_FLUSH_CYCLES = 16;

  // ports
  logic clk_syn = 1'b0;
  logic clk_seq = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_syn_n = 1'b0;
  logic rst_seq_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [71:0] cmd_data = 'x;
  logic cmd_ready;
  logic vz_valid;
  logic [27:0] vz_data;
  logic vz_ready = 1'b1;
  logic [16*N-1:0] flux_code;
  logic [N-1:0] flux_valid;
  logic [8:0] ring_in = '0;
  logic [8:0] ring_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  pms #(
    .NUM_CHANNELS(N)
  ) dut (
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

  // clocks
  always #0.5 clk_syn = ~clk_syn;

  always @(posedge clk_syn) begin
    clk_seq <= ~clk_seq;
  end

  // clk_ring is asynchronous, so its edges are kept off the clk_syn grid.
  initial begin
    #0.37;
    forever #5 clk_ring = ~clk_ring;
  end

  // ring delay line flushed with zeros
  int ring_edges = 0;
  logic ring_flushed = 1'b0;

  always @(posedge clk_ring) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges + 1 >= RING_FLUSH_CYCLES) begin
      ring_flushed <= 1'b1;
    end
  end

  // checks, in the middle of every clk_syn cycle
  string phase = "power-up reset";
  logic checking = 1'b0;
  int errors = 0;
  int samples = 0;
  int flux_code_unknown = 0;
  int vz_data_unknown = 0;
  realtime flux_code_lost_at = -1.0;
  realtime vz_data_lost_at = -1.0;

  task automatic expect_known(input string name, input logic unknown, input string value);
    if (unknown) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0t ps: %s = %s during %s", $time, name, value, phase);
      end
    end
  endtask

  always @(negedge clk_syn) begin
    if (checking) begin
      samples++;
      expect_known("cmd_ready", $isunknown(cmd_ready), $sformatf("%b", cmd_ready));
      expect_known("vz_valid", $isunknown(vz_valid), $sformatf("%b", vz_valid));
      for (int c = 0; c < N; c++) begin
        expect_known($sformatf("flux_valid[%0d]", c), $isunknown(flux_valid[c]), $sformatf("%b", flux_valid[c]));
      end
      expect_known("ring_out[8]", $isunknown(ring_out[8]), $sformatf("%b", ring_out[8]));
      if (ring_flushed) begin
        expect_known("ring_out", $isunknown(ring_out), $sformatf("%b", ring_out));
      end
      expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));

      // data outputs are reported only
      if ($isunknown(flux_code)) begin
        if (flux_code_unknown == 0) begin
          flux_code_lost_at = $realtime;
          $display("NOTE %0t ps: flux_code = %h during %s", $time, flux_code, phase);
        end
        flux_code_unknown++;
      end
      if ($isunknown(vz_data)) begin
        if (vz_data_unknown == 0) begin
          vz_data_lost_at = $realtime;
          $display("NOTE %0t ps: vz_data = %h during %s", $time, vz_data, phase);
        end
        vz_data_unknown++;
      end
    end
  end

  // first time each output was seen known and last time it was seen unknown, from time 0
  localparam int WATCHED = 8;
  string watched_names [WATCHED] = '{"cmd_ready", "vz_valid", "flux_valid", "ring_out[8]", "ring_out", "scan_out",
                                     "flux_code", "vz_data"};
  realtime known_at [WATCHED];
  realtime unknown_at [WATCHED];
  logic [WATCHED-1:0] unknown_now;

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      known_at[i] = -1.0;
      unknown_at[i] = -1.0;
    end
  end

  always @(negedge clk_syn) begin
    unknown_now = {$isunknown(vz_data), $isunknown(flux_code), $isunknown(scan_out), $isunknown(ring_out),
                   $isunknown(ring_out[8]), $isunknown(flux_valid), $isunknown(vz_valid), $isunknown(cmd_ready)};
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_now[i]) begin
        unknown_at[i] = $realtime;
      end else if (known_at[i] < 0.0) begin
        known_at[i] = $realtime;
      end
    end
  end

  task automatic hold_reset(input string name);
    phase = name;
    #(RESET_HOLD);
  endtask

  // sequence
  initial begin
    if ($value$plusargs("vz_ready=%b", vz_ready)) begin
      $display("vz_ready held at %b", vz_ready);
    end

    // power-up: all three together
    #(RESET_HOLD);
    rst_seq_n = 1'b1;
    rst_syn_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("%0t ps: all resets released", $time);
    checking = 1'b1;
    phase = "after power-up release";
    #(CHECK_WINDOW);

    // each reset alone
    rst_seq_n = 1'b0;
    hold_reset("rst_seq_n asserted alone");
    rst_seq_n = 1'b1;
    phase = "after rst_seq_n release";
    #(CHECK_WINDOW);

    rst_syn_n = 1'b0;
    hold_reset("rst_syn_n asserted alone");
    rst_syn_n = 1'b1;
    phase = "after rst_syn_n release";
    #(CHECK_WINDOW);

    rst_ring_n = 1'b0;
    hold_reset("rst_ring_n asserted alone");
    rst_ring_n = 1'b1;
    phase = "after rst_ring_n release";
    #(CHECK_WINDOW);

    // summary
    $display("output        first known (ns)  last unknown (ns)");
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_at[i] < 0.0) begin
        $display("%-12s  %16.1f  %17s", watched_names[i], known_at[i], "never");
      end else begin
        $display("%-12s  %16.1f  %17.1f", watched_names[i], known_at[i], unknown_at[i]);
      end
    end
    $display("flux_code unknown in %0d of %0d checked cycles, first at %0.1f ns", flux_code_unknown, samples,
             flux_code_lost_at);
    $display("vz_data unknown in %0d of %0d checked cycles, first at %0.1f ns", vz_data_unknown, samples,
             vz_data_lost_at);

    if (errors != 0 || samples == 0) begin
      $display("FAIL: %0d unknown control outputs in %0d checked clk_syn cycles", errors, samples);
      $fatal(1, "four-state reset test failed");
    end
    $display("PASS: no unknown control output in %0d checked clk_syn cycles", samples);
    $finish;
  end

endmodule
