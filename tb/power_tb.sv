// Top for power estimation: the pms_tb bench with a VCD of its dut over one time window
`timescale 1ns/1ps

module power_tb;

  pms_tb pms_tb ();

  initial begin
    real window_start_ns;
    real window_end_ns;
    string dump_file;

    if (!$value$plusargs("window_start_ns=%f", window_start_ns) ||
        !$value$plusargs("window_end_ns=%f", window_end_ns)) begin
      $display("BENCH FAIL: +window_start_ns and +window_end_ns are required");
      $fatal(1);
    end
    if (window_end_ns <= window_start_ns) begin
      $display("BENCH FAIL: empty window %0.1f to %0.1f ns", window_start_ns, window_end_ns);
      $fatal(1);
    end
    dump_file = "power.vcd";
    void'($value$plusargs("vcd=%s", dump_file));

    // The dump opens at the first $dumpvars, and $dumpoff has no effect
    // in this simulator, so dumping starts only at the window and the
    // caller cuts the file at its end.
    #(window_start_ns);
    $dumpfile(dump_file);
    $dumpvars(0, pms_tb.dut);
    $dumpon;
    #(window_end_ns - window_start_ns);
    $dumpoff;
    $display("POWER window %0.1f to %0.1f ns dumped to %s", window_start_ns, window_end_ns, dump_file);
  end

endmodule
