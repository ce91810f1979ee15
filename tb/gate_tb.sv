// Top for the gate check: the workload bench, with the regional gates' pins and the ports logged
`timescale 1ns/1ps

module gate_tb;

  localparam int GATES = 5;

  pms_tb pms_tb ();

  // The include is written from the gate query, and connects each gate's ENA
  // and GCLK pins to these vectors in the order of the query's gate list.
  logic [GATES-1:0] enable;
  logic [GATES-1:0] gated;
  `include "gate_pins.svh"

  int unsigned gated_edges [GATES] = '{default: 0};
  int unsigned edges_seen [GATES] = '{default: 0};
  logic [GATES-1:0] enable_at_edge;
  int edge_number;

  function automatic int syn_edge();
    return int'($realtime / pms_tb.period);
  endfunction

  initial begin
    @(posedge pms_tb.clk_syn);
    $display("P %0d", longint'(pms_tb.period * 1000.0));
  end

  for (genvar g = 0; g < GATES; g++) begin : count
    always @(posedge gated[g])
      gated_edges[g] = gated_edges[g] + 1;
  end

  // Gate state per clk_syn edge
  // The enables are read in the edge's own time step before the registers
  // update, so each is the value that the gate's latch holds at the edge.
  // Gated edges are counted up to the falling edge that follows.
  always @(posedge pms_tb.clk_syn) begin
    enable_at_edge = enable;
    edge_number = syn_edge();
  end

  always @(negedge pms_tb.clk_syn) begin
    logic [GATES-1:0] passed;
    for (int g = 0; g < GATES; g++) begin
      passed[g] = gated_edges[g] != edges_seen[g];
      edges_seen[g] = gated_edges[g];
    end
    $display("G %0d %b %b", edge_number, enable_at_edge, passed);
  end

  // Port transfers
  always @(posedge pms_tb.clk_seq) begin
    if (pms_tb.cmd_valid === 1'b1 && pms_tb.cmd_ready === 1'b1)
      $display("C %0d %h", syn_edge(), pms_tb.cmd_data);
    if (pms_tb.vz_valid === 1'b1 && pms_tb.vz_ready === 1'b1)
      $display("V %0d %h", syn_edge(), pms_tb.vz_data);
  end

  always @(posedge pms_tb.clk_ring)
    $display("R %0d %h", longint'($realtime * 1000.0), pms_tb.ring_in);

  always @(pms_tb.rst_syn_n or pms_tb.rst_seq_n or pms_tb.rst_ring_n)
    $display("S %0d %b%b%b", longint'($realtime * 1000.0), pms_tb.rst_syn_n, pms_tb.rst_seq_n, pms_tb.rst_ring_n);

endmodule
