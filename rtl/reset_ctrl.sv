// Reset synchronisers and stagger for the three clock domains.
// A request from clk_seq or clk_syn first holds cmd_ready low. Only after one clk_seq edge with the port
// held does the domain's logic reset begin, and on release the logic comes out first and the port last.
// The clk_ring domain has its own port, so it resets on its own, and it learns of a clk_syn reset through a
// synchroniser followed by a short recovery window.
module reset_ctrl (
  input  logic clk_syn,
  input  logic clk_seq,
  input  logic clk_ring,
  input  logic rst_syn_n,
  input  logic rst_seq_n,
  input  logic rst_ring_n,

  output logic port_hold,
  output logic seq_reset,
  output logic syn_reset_command,
  output logic syn_reset_pending,

  output logic syn_reset,
  output logic seq_reset_syn,
  output logic gate_open,

  output logic ring_reset,
  output logic syn_unavailable
);

  logic seq_released;
  logic syn_released;
  logic ring_released;

  // synchronisers
  reset_sync u_reset_sync_seq (
    .clk(clk_seq),
    .rst_in_n(rst_seq_n),
    .rst_out_n(seq_released)
  );

  reset_sync u_reset_sync_syn (
    .clk(clk_syn),
    .rst_in_n(rst_syn_n),
    .rst_out_n(syn_released)
  );

  reset_sync u_reset_sync_ring (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .rst_out_n(ring_released)
  );

  logic seq_request;
  logic syn_request;

  assign seq_request = !seq_released;
  assign syn_request = !syn_released;

  // stagger in clk_seq
  logic blocked;
  logic syn_reset_seen;

  assign port_hold = seq_request || syn_request || seq_reset || syn_reset_command || syn_reset_seen;
  assign syn_reset_pending = syn_reset_command || syn_reset_seen;

  always_ff @(posedge clk_seq) begin
    blocked <= port_hold;
    seq_reset <= seq_request && blocked;
    syn_reset_command <= syn_request && blocked;
    syn_reset_seen <= syn_reset;
  end

  // clk_syn side, loaded from clk_seq registers so they change on unaligned edges
  always_ff @(posedge clk_syn) begin
    syn_reset <= syn_reset_command;
    seq_reset_syn <= seq_reset;
  end

  // Every regional gate opens as soon as the request is seen, so that gated registers take the reset.
  assign gate_open = syn_request || syn_reset;

  assign ring_reset = !ring_released;

  // clk_syn reset seen from the ring
  logic syn_down;
  logic [1:0] recovery;

  sync u_sync_syn_down (
    .clk(clk_ring),
    .data_in(syn_reset),
    .data_out(syn_down)
  );

  // Accesses stay refused for three more ring cycles after the synchronised reset falls, which covers
  // the four ring cycles after the rst_syn_n release in which the block refuses them.
  always_ff @(posedge clk_ring) begin
    if (ring_reset || syn_down) begin
      recovery <= 2'd3;
    end else if (recovery != 2'd0) begin
      recovery <= recovery - 2'd1;
    end
  end

  assign syn_unavailable = syn_down || recovery != 2'd0;

endmodule
