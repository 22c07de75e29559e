module trigger_top(clk);
  input clk;
  wire clk;
  wire [271:0] hold_a_l;
  wire [271:0] hold_b_l;
  wire [271:0] hold_a_r;
  wire [271:0] hold_b_r;
  wire [271:0] \u_link_left.hold_a ;
  wire [271:0] \u_link_left.hold_b ;
  wire [271:0] \u_link_right.hold_b ;
  wire \u_link_right.hold_a_16 ;
  wire [271:0] \u_link_right.hold_a_q ;
  TRELLIS_FF right_lock (
    .CLK(clk),
    .Q(\u_link_right.hold_a_16 )
  );
  SHIFT_BANK left_a (
    .CLK(clk),
    .Q(\u_link_left.hold_a )
  );
  SHIFT_BANK left_b (
    .CLK(clk),
    .Q(\u_link_left.hold_b [271:0])
  );
  SHIFT_BANK right (
    .CLK(clk),
    .A(\u_link_right.hold_a_q ),
    .Q({ \u_link_right.hold_b [271:136], \u_link_right.hold_b [135:0] })
  );
  assign hold_a_l = \u_link_left.hold_a ;
  assign hold_b_l = \u_link_left.hold_b ;
  assign hold_a_r[271:17] = \u_link_right.hold_a_q [271:17];
  assign hold_a_r[16] = \u_link_right.hold_a_16 ;
  assign hold_a_r[15:0] = \u_link_right.hold_a_q [15:0];
  assign hold_b_r = \u_link_right.hold_b ;
endmodule
