// Output side with the out_io registers modelled as fabric registers.
module ooc_side_top (
  input  logic            clk,
  input  logic            rst,
  input  logic [47:0]     out_hold_a,
  input  logic [47:0]     out_hold_b,
  input  logic            out_parity,
  input  logic            crossing_tick,
  input  logic            gear_ready,
  input  logic            bus_clk,
  input  logic            clock_loss,
  input  logic            gear_unconfirmed,
  input  logic            pipe_reset,
  input  logic            pipe_running,
  output logic [3:0][3:0] oddr_q,
  output logic            tick_aligned
);

  logic [3:0][3:0] oddr_data;

  always_ff @(posedge clk)
    oddr_q <= oddr_data;

  output_side u_output_side (
    .clk, .rst, .out_hold_a, .out_hold_b, .out_parity,
    .crossing_tick, .gear_ready, .bus_clk, .clock_loss, .gear_unconfirmed, .pipe_reset, .pipe_running, .oddr_data, .tick_aligned
  );

endmodule
