module trigger_top(clk);
  input clk;
  wire clk;
  wire [271:0] \u_proc_core.lane_word_l ;
  wire [271:0] \u_proc_core.u_spy_playback.lane_word_out ;
  wire [271:0] \u_proc_core.u_handoff_r.word ;
  wire \u_proc_core.u_handoff_r.locked_0 ;
  TRELLIS_FF locked_reg (
    .CLK(clk),
    .Q(\u_proc_core.u_handoff_r.locked_0 )
  );
  assign \u_proc_core.lane_word_l  = \u_proc_core.u_spy_playback.lane_word_out ;
endmodule
