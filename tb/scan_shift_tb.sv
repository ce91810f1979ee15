// Scan shift through every chain of the stitched pms netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int N = 4;
  localparam int CHAINS = 16;
  localparam int TAIL_CYCLES = 32;
  localparam realtime SHIFT_PERIOD = 10.0;

  // ports
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic cmd_ready;
  logic vz_valid;
  logic [27:0] vz_data;
  logic [16*N-1:0] flux_code;
  logic [N-1:0] flux_valid;
  logic [8:0] ring_out;

  // The tester drives all three clock ports with the one shift clock.
  pms dut (
    .clk_syn(clock),
    .clk_seq(clock),
    .clk_ring(clock),
    .rst_syn_n(1'b1),
    .rst_seq_n(1'b1),
    .rst_ring_n(1'b1),
    .cmd_valid(1'b0),
    .cmd_data(72'd0),
    .cmd_ready(cmd_ready),
    .vz_valid(vz_valid),
    .vz_data(vz_data),
    .vz_ready(1'b0),
    .flux_code(flux_code),
    .flux_valid(flux_valid),
    .ring_in(9'd0),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  logic [31:0] lengths [CHAINS];
  logic [15:0] pattern [$];
  int checks [CHAINS];
  int errors [CHAINS];

  initial begin
    string lengths_file;
    int seed;
    int longest;
    int cycles;
    int failed_chains;
    logic expected;

    // chain lengths
    foreach (lengths[chain]) lengths[chain] = '0;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL: no +lengths=FILE given");
      $fatal(1);
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] == 0) begin
        $display("FAIL: no length for chain %0d in %s", chain, lengths_file);
        $fatal(1);
      end
      if (int'(lengths[chain]) > longest) longest = int'(lengths[chain]);
    end
    cycles = longest + TAIL_CYCLES;

    // pattern
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (cycles) pattern.push_back(16'($urandom));

    // Shift and check
    // pattern[k] is on scan_in before shift edge k + 1. A chain of L inverting flops shows it on
    // scan_out after edge k + L, inverted when L is odd.
    foreach (checks[chain]) begin
      checks[chain] = 0;
      errors[chain] = 0;
    end
    scan_in = pattern[0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = int'(lengths[chain]);
        if (edge_count < length) continue;
        expected = pattern[edge_count - length][chain] ^ lengths[chain][0];
        checks[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            $display("ERROR: chain %0d edge %0d scan_out %b, expected %b", chain, edge_count,
                     scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      if (edge_count < cycles) scan_in = pattern[edge_count];
    end

    // verdicts
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checks[chain] >= TAIL_CYCLES) begin
        $display("PASS chain %2d  length %4d  %3d bits checked", chain, lengths[chain], checks[chain]);
      end else begin
        $display("FAIL chain %2d  length %4d  %3d of %3d bits wrong", chain, lengths[chain], errors[chain],
                 checks[chain]);
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("PASS: %0d chains, %0d shift cycles at %0.1f ns, seed %0d", CHAINS, cycles, SHIFT_PERIOD, seed);
      $finish;
    end else begin
      $display("FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
  end

endmodule
