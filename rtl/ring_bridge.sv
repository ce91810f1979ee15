// Four-phase request and acknowledge between the ring node (clk_ring) and the block (clk_syn).
// The ring side holds opcode, address and data in hold registers from its request until it sees the
// acknowledge, and raises a new request only once the acknowledge is low again. The clk_syn side is ungated:
// it copies the held access when it first sees the request, wakes the regions involved, performs the access
// through the registers or the channels' table ports and holds result and status while it acknowledges.
// An access whose request falls before its acknowledge is dropped.
// A write acts at the edge that ends its register strobe or its first table request cycle, unless the clk_syn
// reset is on at that edge. From then on the reset no longer clears the access: its answer is raised at once
// and held until the ring side has taken it, so a write that has acted is never answered busy for the reset.
module ring_bridge #(
  parameter int NUM_CHANNELS = 4
) (
  // ring side
  input  logic                          clk_ring,
  input  logic                          ring_reset,
  input  logic                          syn_unavailable,
  input  logic                          access_start,
  input  logic [1:0]                    access_opcode,
  input  logic [15:0]                   access_address,
  input  logic [63:0]                   access_data,
  output logic                          access_accepted,
  input  logic                          access_resolve,
  output logic                          answer_valid,
  output logic [2:0]                    answer_status,
  output logic [63:0]                   answer_data,

  // clk_syn side
  input  logic                          clk_free,
  input  logic                          rst,
  input  logic                          aligned_next,
  output logic                          active,
  output logic                          shared_event,
  output logic [NUM_CHANNELS-1:0]       channel_event,

  output logic                          register_strobe,
  output logic                          copy_write,
  output logic [15:0]                   copy_address,
  output logic [63:0]                   copy_data,
  input  logic                          decode_error,
  input  logic                          decode_table,
  input  logic [NUM_CHANNELS-1:0]       decode_channels,
  input  logic [63:0]                   register_data,

  output logic [NUM_CHANNELS-1:0]       table_req,
  output logic [1:0]                    table_sel,
  input  logic [NUM_CHANNELS-1:0]       table_done,
  input  logic [NUM_CHANNELS-1:0]       table_busy,
  input  logic [NUM_CHANNELS-1:0][63:0] table_rdata,
  input  logic [NUM_CHANNELS-1:0]       pulsing
);

  import pms_pkg::*;

  localparam logic [2:0] OUTCOME_DONE = 3'(1 << STATUS_DONE);
  localparam logic [2:0] OUTCOME_BUSY = 3'(1 << STATUS_BUSY);
  localparam logic [2:0] OUTCOME_ADDRESS_ERROR = 3'(1 << STATUS_ADDRESS_ERROR);

  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  // ring side
  logic [1:0] hold_opcode;
  logic [15:0] hold_address;
  logic [63:0] hold_data;

  assign access_accepted = !request && !acknowledge_seen && !syn_unavailable;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (access_start && access_accepted) begin
      request <= 1'b1;
    end else if (access_resolve) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (access_start && access_accepted) begin
      hold_opcode <= access_opcode;
      hold_address <= access_address;
      hold_data <= access_data;
    end
  end

  sync u_sync_acknowledge (
    .clk(clk_ring),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // Result and status come from clk_syn registers that stay still while the acknowledge is high.
  logic [2:0] result_status;
  logic [63:0] result_data;

  assign answer_valid = request && acknowledge_seen;
  assign answer_status = result_status;
  assign answer_data = result_data;

  // clk_syn side
  sync u_sync_request (
    .clk(clk_free),
    .data_in(request),
    .data_out(request_seen)
  );

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    REGISTER,
    TABLE,
    ANSWER
  } state_t;

  state_t state;
  logic seen_low;
  logic [1:0] copy_opcode;
  logic [NUM_CHANNELS-1:0] done_seen;
  logic [NUM_CHANNELS-1:0] busy_seen;
  logic [NUM_CHANNELS-1:0] targets_done;
  logic target_pulsing;
  logic acted;

  assign copy_write = copy_opcode != RING_READ;
  assign targets_done = (done_seen | table_done) & decode_channels;
  assign target_pulsing = |(pulsing & decode_channels);

  // A request still high from before the reset is never taken, because its data may be stale.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      seen_low <= 1'b0;
    end else if (!request_seen) begin
      seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk_free) begin
    if (state == IDLE && request_seen && seen_low) begin
      copy_opcode <= hold_opcode;
      copy_address <= hold_address;
      copy_data <= hold_data;
    end
  end

  // The registers and the table ports take a write at the same edge, and refuse it under the same reset.
  always_ff @(posedge clk_free) begin
    if (state == IDLE) begin
      acted <= 1'b0;
    end else if (!rst && copy_write && (register_strobe || |table_req)) begin
      acted <= 1'b1;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst && acted) begin
      register_strobe <= 1'b0;
      table_req <= '0;
      if (state != ANSWER) begin
        result_status <= |busy_seen ? OUTCOME_BUSY : OUTCOME_DONE;
        acknowledge <= request_seen;
        if (request_seen) begin
          state <= ANSWER;
        end else begin
          state <= IDLE;
        end
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
        state <= IDLE;
      end
    end else if (rst) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      register_strobe <= 1'b0;
      table_req <= '0;
      done_seen <= '0;
      busy_seen <= '0;
    end else begin
      register_strobe <= 1'b0;
      table_req <= '0;
      case (state)
        IDLE: begin
          if (request_seen && seen_low) begin
            state <= WAKE;
          end
        end

        WAKE: begin
          done_seen <= '0;
          busy_seen <= '0;
          if (!request_seen) begin
            state <= IDLE;
          end else if (decode_error) begin
            result_status <= OUTCOME_ADDRESS_ERROR;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (decode_table && target_pulsing) begin
            result_status <= OUTCOME_BUSY;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (decode_table) begin
            table_req <= decode_channels;
            state <= TABLE;
          end else if (aligned_next) begin
            // launched on an aligned edge, so the write and the clk_seq-facing results land on an unaligned one
            register_strobe <= 1'b1;
            state <= REGISTER;
          end
        end

        REGISTER: begin
          result_data <= register_data;
          result_status <= OUTCOME_DONE;
          acknowledge <= request_seen;
          if (request_seen) begin
            state <= ANSWER;
          end else begin
            state <= IDLE;
          end
        end

        TABLE: begin
          // a channel refuses a table request that meets it pulsing, and reports it with its done
          done_seen <= done_seen | table_done;
          busy_seen <= busy_seen | (table_req & pulsing) | (table_done & table_busy);
          if (targets_done == decode_channels) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
              if (table_done[c] && copy_address[11:8] == 4'(c)) begin
                result_data <= table_rdata[c];
              end
            end
            result_status <= |(busy_seen | (table_done & table_busy)) ? OUTCOME_BUSY : OUTCOME_DONE;
            acknowledge <= request_seen;
            if (request_seen) begin
              state <= ANSWER;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // table selection
  always_comb begin
    case (copy_address[15:12])
      SPACE_SINE: table_sel = TABLE_SINE;
      SPACE_ENVELOPE: table_sel = TABLE_ENVELOPE;
      default: table_sel = TABLE_COEF;
    endcase
  end

  // wake
  logic settings_write;

  assign settings_write = copy_write && copy_address[15:12] == SPACE_SETTINGS;
  assign active = state == WAKE || state == REGISTER || state == TABLE;
  assign shared_event = state == WAKE;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_event[c] = (state == WAKE || state == REGISTER) && decode_channels[c] && !decode_error && (decode_table || settings_write);
    end
  end

endmodule
