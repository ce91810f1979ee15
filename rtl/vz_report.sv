// Virtual-Z report FIFO between the channels (clk_syn) and the vz port (clk_seq).
// Held channel reports are taken oldest first, lower channel first among those that appeared together,
// and written as pairs into a 3N-entry store on unaligned clk_syn edges only, so every entry and the write
// pointer are stable through the clk_seq edge that reads them. The read side moves one pair at a time into
// the port registers and offers qubit 0 then qubit 1, one word per clk_seq cycle. When the store is empty
// the read side takes the oldest report straight from its channel, which saves a clk_seq cycle in the credit
// loop, and then skips the copy that the write side stores after it.
module vz_report #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                         clk_free,
  input  logic                         clk_shared,
  input  logic                         clk_seq,
  input  logic                         write_reset,
  input  logic                         read_reset,
  input  logic                         read_block,
  input  logic                         shared_open,
  input  logic                         aligned_next,

  input  logic [NUM_CHANNELS-1:0]      report_valid,
  input  logic [NUM_CHANNELS-1:0][23:0] report_phase_a,
  input  logic [NUM_CHANNELS-1:0][23:0] report_phase_b,
  output logic [NUM_CHANNELS-1:0]      report_taken,

  output logic                         vz_valid,
  output logic [27:0]                  vz_data,
  input  logic                         vz_ready,

  output logic                         credit_return,
  output logic                         pair_held
);

  localparam int ENTRIES = 3 * NUM_CHANNELS;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1);

  // arrival order
  logic [NUM_CHANNELS-1:0] seen;
  logic [NUM_CHANNELS-1:0] arrival;
  logic [NUM_CHANNELS*NUM_CHANNELS-1:0] older;
  logic [NUM_CHANNELS-1:0] oldest;
  logic write_now;

  assign arrival = report_valid & ~seen;

  // older[N*i+j] (i < j) is set when report i arrived before report j or in the same cycle
  always_ff @(posedge clk_free) begin
    if (write_reset) begin
      seen <= '0;
    end else begin
      seen <= report_valid & ~report_taken;
    end
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int j = 0; j < NUM_CHANNELS; j++) begin
        if (j > i && arrival[i]) begin
          older[NUM_CHANNELS * i + j] <= arrival[j];
        end else if (j > i && arrival[j]) begin
          older[NUM_CHANNELS * i + j] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      oldest[i] = seen[i];
      for (int j = 0; j < NUM_CHANNELS; j++) begin
        if (j > i && seen[j] && !older[NUM_CHANNELS * i + j]) begin
          oldest[i] = 1'b0;
        end
        if (j < i && seen[j] && older[NUM_CHANNELS * j + i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // A report leaves its channel only on an edge that also writes the store.
  assign write_now = (|seen) && shared_open && !aligned_next && !write_reset;
  assign report_taken = write_now ? oldest : '0;

  // pair to store: channel, phase of qubit 1, phase of qubit 0
  logic [50:0] pair;

  always_comb begin
    pair = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (oldest[c]) begin
        pair = {3'(c), report_phase_b[c], report_phase_a[c]};
      end
    end
  end

  // Oldest report still in a channel. Reports that appear in this cycle are younger than every seen one.
  logic [NUM_CHANNELS-1:0] next_report;
  logic [50:0] next_pair;

  always_comb begin
    next_report = '0;
    for (int c = NUM_CHANNELS - 1; c >= 0; c--) begin
      if (arrival[c]) begin
        next_report = '0;
        next_report[c] = 1'b1;
      end
    end
    if (|seen) begin
      next_report = oldest;
    end
  end

  always_comb begin
    next_pair = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (next_report[c]) begin
        next_pair = {3'(c), report_phase_b[c], report_phase_a[c]};
      end
    end
  end

  // store
  logic [50:0] store [ENTRIES];
  logic [POINTER_WIDTH-1:0] write_pointer;

  always_ff @(posedge clk_shared) begin
    if (write_now) begin
      store[write_pointer] <= pair;
    end
  end

  // The write pointer is ungated so that a clk_seq reset clears it with the shared gate closed.
  always_ff @(posedge clk_free) begin
    if (write_reset) begin
      write_pointer <= '0;
    end else if (write_now) begin
      write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
    end
  end

  // read side
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [23:0] second_phase;
  logic second_pending;
  logic vz_second;
  logic port_free;
  logic store_empty;
  logic skip;
  logic skip_done;
  logic load_pair;
  logic bypass;
  logic [50:0] head;
  logic [50:0] offered;

  assign store_empty = read_pointer == write_pointer;
  assign port_free = !vz_valid || vz_ready;
  assign skip_done = skip && !store_empty;
  assign load_pair = port_free && !second_pending && !read_block && !skip && !store_empty;
  assign bypass = port_free && !second_pending && !read_block && !skip && store_empty && (|next_report);
  assign head = store[read_pointer];
  assign offered = bypass ? next_pair : head;

  always_ff @(posedge clk_seq) begin
    if (read_reset) begin
      vz_valid <= 1'b0;
      vz_data <= '0;
      vz_second <= 1'b0;
      second_pending <= 1'b0;
    end else if (port_free) begin
      if (second_pending) begin
        vz_valid <= 1'b1;
        vz_data <= {second_phase, 1'b1, vz_data[2:0]};
        vz_second <= 1'b1;
        second_pending <= 1'b0;
      end else if (load_pair || bypass) begin
        vz_valid <= 1'b1;
        vz_data <= {offered[23:0], 1'b0, offered[50:48]};
        vz_second <= 1'b0;
        second_pending <= 1'b1;
      end else begin
        vz_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_seq) begin
    if (load_pair || bypass) begin
      second_phase <= offered[47:24];
    end
  end

  // Entries not yet offered are dropped on a clk_syn reset, while the pair at the port stays.
  always_ff @(posedge clk_seq) begin
    if (read_reset || read_block) begin
      read_pointer <= '0;
    end else if (load_pair || skip_done) begin
      read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
    end
  end

  // A bypassed report is still written to the store on the next unaligned edge, and its copy is skipped.
  always_ff @(posedge clk_seq) begin
    if (read_reset || read_block) begin
      skip <= 1'b0;
    end else if (bypass) begin
      skip <= 1'b1;
    end else if (skip_done) begin
      skip <= 1'b0;
    end
  end

  assign credit_return = vz_valid && vz_ready && vz_second;
  assign pair_held = vz_valid;

endmodule
