// MAC counters and status on the register bus.
module eth_registers (
  input  logic        clk,                 // clk_bus
  input  logic        rst,                 // rst_bus

  input  logic        count_frame,
  input  logic        count_fcs,
  input  logic        count_ip_checksum,
  input  logic        count_udp_checksum,
  input  logic        count_unknown,
  input  logic        count_overflow,
  input  logic        count_filtered,
  input  logic        count_sent,
  input  logic        link_up,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [31:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_ready,
  output logic        bus_error,
  output logic [31:0] bus_read_data
);

  localparam int COUNTERS = 8;

  // COUNTERS
  logic [COUNTERS-1:0]       increment, clear;
  logic [COUNTERS-1:0][31:0] counter;
  logic [7:0]                offset;
  logic                      access;

  assign increment = {count_sent, count_filtered, count_overflow, count_unknown,
                      count_udp_checksum, count_ip_checksum, count_fcs, count_frame};
  assign offset    = bus_address[7:0];
  assign access    = bus_valid && !bus_ready;

  always_comb
    for (int index = 0; index < COUNTERS; index++)
      clear[index] = access && bus_write && offset == 8'(index);

  // A clear and a count in the same cycle leave the counter at zero. The
  // counters take the bus reset at the clock edge, so that reset and clear
  // share the flip-flops' own set/reset input. The bus answer below is reset
  // at once, and the reset lasts more than one edge, so no read sees the
  // difference.
  always_ff @(posedge clk)
    for (int index = 0; index < COUNTERS; index++)
      if (rst || clear[index])
        counter[index] <= '0;
      else if (increment[index])
        counter[index] <= counter[index] + 1'b1;

  // BUS SLAVE
  // Every access is answered in the next cycle, so none is ever left behind
  // by the master's time-out. The region decoder has already matched the
  // upper address bits.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_ready     <= 1'b0;
      bus_error     <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_ready     <= access;
      bus_error     <= 1'b0;
      bus_read_data <= '0;
      if (access) begin
        if (offset < 8'(COUNTERS))
          bus_read_data <= bus_write ? '0 : counter[offset[2:0]];
        else if (offset == 8'h08 && !bus_write)
          bus_read_data <= {31'd0, link_up};
        else
          bus_error <= 1'b1;
      end
    end

  wire unused = &{1'b0, bus_address[31:8], bus_write_data};

endmodule
