// Processing side registers of the readout region.
module readout_proc_regs (
  input  logic        clk,
  input  logic        rst,              // processing domain reset, for the slave
  input  logic        rst_counters,     // readout reset of this side

  input  logic        bus_valid,
  input  logic        bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_address,       // region offset in bits 15-0
  input  logic [31:0] bus_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bus_ready,
  output logic        bus_error,
  output logic [31:0] bus_read_data,

  output logic        enable,
  output logic [9:0]  l1a_latency,

  input  logic [23:0] event_count,
  input  logic [1:0]  missed_pulse,
  input  logic        overflow_pulse,
  input  logic        other_pulse,
  input  logic        crossing_tick,
  input  logic        busy,
  input  logic        ready,
  input  logic [3:0]  occupancy
);

  // Configuration keeps its power-up value through every domain reset, as
  // the rest of the processing configuration does.
  /* verilator lint_off PROCASSINIT */
  logic       enable_value  = 1'b0;
  logic [9:0] latency_value = 10'd160;
  /* verilator lint_on PROCASSINIT */

  assign enable      = enable_value;
  assign l1a_latency = latency_value;

  // COUNTERS
  // The pulses are registered first, so that the adders do not follow the
  // match and decision logic in one cycle. A count then lands one cycle
  // after its event.
  logic [31:0] missed, overflows, others, busy_time;
  logic        clear_missed, clear_overflows, clear_others, clear_busy_time;
  logic [1:0]  missed_count;
  logic        overflow_count, other_count, busy_count;

  always_ff @(posedge clk or posedge rst_counters) begin
    if (rst_counters) begin
      missed_count   <= '0;
      overflow_count <= 1'b0;
      other_count    <= 1'b0;
      busy_count     <= 1'b0;
      missed         <= '0;
      overflows      <= '0;
      others         <= '0;
      busy_time      <= '0;
    end else begin
      missed_count   <= missed_pulse;
      overflow_count <= overflow_pulse;
      other_count    <= other_pulse;
      busy_count     <= busy && crossing_tick;
      missed         <= clear_missed ? 32'd0 : missed + 32'(missed_count[0]) + 32'(missed_count[1]);
      overflows      <= clear_overflows ? 32'd0 : overflows + 32'(overflow_count);
      others         <= clear_others ? 32'd0 : others + 32'(other_count);
      busy_time      <= clear_busy_time ? 32'd0 : busy_time + 32'(busy_count);
    end
  end

  // SLAVE
  logic       access;
  logic [7:0] offset;
  logic       mapped;

  // The configuration has no reset, so an access is refused outright while
  // the domain is in reset.
  assign access = bus_valid && !bus_ready && !rst;
  assign offset = bus_address[7:0];
  assign mapped = bus_address[15:8] == 8'd0 && offset <= 8'h07;

  assign clear_missed    = access && bus_write && mapped && offset == 8'h03;
  assign clear_overflows = access && bus_write && mapped && offset == 8'h04;
  assign clear_others    = access && bus_write && mapped && offset == 8'h05;
  assign clear_busy_time = access && bus_write && mapped && offset == 8'h06;

  // Read data as an AND-OR on one-hot selects, which maps into fewer LUTs
  // than a case.
  logic [7:0] read_select;

  always_comb
    for (int k = 0; k < 8; k++)
      read_select[k] = access && !bus_write && offset == 8'(k);

  always_ff @(posedge clk) begin
    if (access && bus_write && mapped && offset == 8'h00)
      enable_value <= bus_write_data[0];
    if (access && bus_write && mapped && offset == 8'h01)
      latency_value <= bus_write_data[9:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_ready     <= 1'b0;
      bus_error     <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_ready     <= access;
      bus_error     <= access && (!mapped || (bus_write && (offset == 8'h02 || offset == 8'h07)));
      bus_read_data <= ({31'd0, enable} & {32{read_select[0]}})
                     | ({22'd0, l1a_latency} & {32{read_select[1]}})
                     | ({8'd0, event_count} & {32{read_select[2]}})
                     | (missed & {32{read_select[3]}})
                     | (overflows & {32{read_select[4]}})
                     | (others & {32{read_select[5]}})
                     | (busy_time & {32{read_select[6]}})
                     | ({26'd0, ready, busy, occupancy} & {32{read_select[7]}});
    end
  end

endmodule
