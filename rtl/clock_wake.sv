// Wake register and drain counter of one clock region
module clock_wake (
  input  logic clk,
  input  logic force_open,
  input  logic wake_event,
  input  logic busy,
  output logic enable
);

  // Every event keeps the region clocked for 32 cycles after busy falls,
  // which flushes idle samples through the channel pipeline.
  localparam logic [5:0] DRAIN_CYCLES = 6'd32;

  logic [5:0] counter;
  logic [5:0] counter_next;

  always_comb begin
    if (force_open || wake_event) begin
      counter_next = DRAIN_CYCLES;
    end else if (busy || counter == 6'd0) begin
      counter_next = counter;
    end else begin
      counter_next = counter - 6'd1;
    end
  end

  // The enable drives the gate directly, so nothing else may sit on this path.
  always_ff @(posedge clk) begin
    counter <= counter_next;
    enable <= force_open || busy || counter_next != 6'd0;
  end

endmodule
