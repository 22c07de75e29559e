// One-frame delay of the samples of the sixteen lanes of a side, in block RAM.
module link_history (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0][3:0] rx_bits,
  output logic [15:0][3:0] leaving     // rx_bits of 77 cycles ago, zero until then
);

  localparam int DEPTH = 78;   // one frame in side cycles

  // ADDRESSES
  // The read address runs four entries ahead of the write address, so a
  // read never meets a write. After two cycles in the RAM and one in the
  // masking register below, a sample comes out 77 cycles after it was
  // written, and each lane registers its part once more beside its window.
  logic [6:0] write_address, read_address;
  logic       filled;                  // every entry written since reset

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_address <= '0;
      read_address  <= 7'd4;
      filled        <= 1'b0;
    end else begin
      write_address <= write_address == 7'(DEPTH - 1) ? 7'd0 : write_address + 7'd1;
      read_address  <= read_address == 7'(DEPTH - 1) ? 7'd0 : read_address + 7'd1;
      if (write_address == 7'(DEPTH - 3)) filled <= 1'b1;
    end

  // RAM
  logic [63:0] delayed;

  for (genvar part = 0; part < 4; part++) begin : g_part
    link_ram u_ram (
      .clk           (clk),
      .write_address ({2'b00, write_address}),
      .write_data    (rx_bits[4 * part +: 4]),
      .read_address  ({2'b00, read_address}),
      .read_data     (delayed[16 * part +: 16])
    );
  end

  // The RAM has no reset, so its output counts only after it has been
  // written through once.
  always_ff @(posedge clk)
    if (!filled) leaving <= '0;
    else         leaving <= delayed;

endmodule
