// Table port and memory-driving registers.
// Every macro input comes straight from a register here. A ring access is refused while a pulse is in flight, so
// the sine and envelope slots it takes are always free. The coefficient memory is read for every sample, so an
// access takes the slot of the idle sample entering C13, which is then marked as not emitted. Samples in flight at a
// reset are marked the same way, so the port keeps its reset value until the first sample read after the reset.
module table_access (
  input  logic        clk,
  input  logic        rst,

  input  logic        table_req,
  input  logic [1:0]  table_sel,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic        table_busy,
  output logic [63:0] table_rdata,
  output logic        active,

  input  logic        pulsing,

  // next addresses from the datapath
  input  logic        pulse_read,
  input  logic [7:0]  sine_index,
  input  logic [7:0]  envelope_word,
  input  logic [6:0]  coefficient_segment,

  // registered read data of the wrappers
  input  logic [33:0] sine_data,
  input  logic [63:0] envelope_data,
  input  logic [63:0] coefficient_data,

  output logic        sine_enable,
  output logic        sine_write,
  output logic [7:0]  sine_address,
  output logic        envelope_enable,
  output logic        envelope_write,
  output logic [7:0]  envelope_address,
  output logic        coefficient_enable,
  output logic        coefficient_write,
  output logic [6:0]  coefficient_address,
  output logic [63:0] write_data,
  output logic        code_hold
);

  logic       accept;
  logic       sine_access;
  logic       envelope_access;
  logic       coefficient_access;
  logic [2:1] request;
  logic [2:1] refused;
  logic [1:0] select [1:2];
  logic [1:0] read_select;

  assign accept = table_req & ~pulsing;
  assign sine_access = accept & (table_sel == pms_pkg::TABLE_SINE);
  assign envelope_access = accept & (table_sel == pms_pkg::TABLE_ENVELOPE);
  assign coefficient_access = accept & (table_sel == pms_pkg::TABLE_COEF);

  // macro controls
  always_ff @(posedge clk) begin
    if (rst) begin
      sine_enable <= 1'b0;
      sine_write <= 1'b0;
      envelope_enable <= 1'b0;
      envelope_write <= 1'b0;
      coefficient_enable <= 1'b0;
      coefficient_write <= 1'b0;
      code_hold <= 1'b1;
    end else begin
      sine_enable <= pulse_read | sine_access;
      sine_write <= sine_access & table_write;
      envelope_enable <= pulse_read | envelope_access;
      envelope_write <= envelope_access & table_write;
      coefficient_enable <= 1'b1;
      coefficient_write <= coefficient_access & table_write;
      code_hold <= coefficient_access;
    end
  end

  // macro addresses and write data
  always_ff @(posedge clk) begin
    sine_address <= sine_access ? table_addr : sine_index;
    envelope_address <= envelope_access ? table_addr : envelope_word;
    coefficient_address <= coefficient_access ? table_addr[6:0] : coefficient_segment;
  end

  always_ff @(posedge clk) begin
    if (table_req) begin
      write_data <= table_wdata;
    end
  end

  // answer three cycles after the request, when the read word sits in the wrapper
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
      refused <= '0;
      table_done <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      request <= {request[1], table_req};
      refused <= {refused[1], pulsing};
      table_done <= request[2];
      table_busy <= refused[2];
    end
  end

  always_ff @(posedge clk) begin
    select[1] <= table_sel;
    select[2] <= select[1];
    read_select <= select[2];
  end

  always_comb begin
    case (read_select)
      pms_pkg::TABLE_SINE: table_rdata = {30'd0, sine_data};
      pms_pkg::TABLE_ENVELOPE: table_rdata = envelope_data;
      default: table_rdata = coefficient_data;
    endcase
  end

  assign active = (|request) | table_done;

endmodule
