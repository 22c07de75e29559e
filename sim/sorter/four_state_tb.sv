// Four-state check of the sorter, framer and output side outputs after reset.
`timescale 1ps/1ps

module four_state_tb;

  logic clk_proc = 1'b0, sclk = 1'b0;
  logic rst_proc = 1'b1, rst_side = 1'b1;

  always #6237 clk_proc = ~clk_proc;

  // The side clock rises 579 ps before every processing crossing edge, in
  // the target phase of clock_gen, and the tick is high in the side cycle
  // that starts there.
  logic crossing_tick = 1'b0;
  int   side_edges = 0;

  initial begin
    #9816;
    forever #4158 sclk = ~sclk;
  end

  always @(posedge sclk) begin
    crossing_tick <= (side_edges % 3 == 1);
    side_edges <= side_edges + 1;
  end

  // CROSSING COUNT
  logic [11:0] bx = 12'd100;
  logic        bx_phase = 1'b0;
  logic        bx_strobe;

  always @(posedge clk_proc) begin
    bx_phase <= ~bx_phase;
    if (bx_phase)
      bx <= (bx == 12'd3563) ? 12'd0 : bx + 12'd1;
  end
  assign bx_strobe = ~bx_phase;

  // ONE EVENT OF SEEDS
  logic              seed_strobe, seed_valid;
  logic [4:0]        seed_ring = '0;
  logic [31:0]       seed_mask = '0;
  logic [31:0][13:0] seed_et = '0;
  logic              event_flags_valid = 1'b0;
  logic              crystal_flag = 1'b0;

  // +inject_unknown leaves crystal_flag unknown for one ring, which must show
  initial
    if ($test$plusargs("inject_unknown")) begin
      wait (bx == 12'd140);
      crystal_flag = 1'bx;
      wait (bx == 12'd141);
      crystal_flag = 1'b0;
    end

  assign seed_strobe = bx_strobe;
  assign seed_valid  = bx_strobe && (bx >= 12'd130) && (bx < 12'd154);

  always @(posedge clk_proc)
    if (bx_strobe) begin
      seed_ring <= 5'(bx - 12'd129);
      seed_mask <= (bx == 12'd135) ? 32'h0000_0104 : 32'd0;
      seed_et[2] <= 14'd55;
      seed_et[8] <= 14'd700;
      event_flags_valid <= (bx == 12'd150);
    end

  // UNITS
  logic              list_strobe;
  logic [11:0]       list_event, list_flags;
  logic [11:0][31:0] list_cand;
  logic [31:0]       list_crc_mask, list_missing_mask;
  logic [47:0]       out_hold_a, out_hold_b;
  logic              out_parity, late_error;
  logic [3:0][3:0]   oddr_data;
  logic              tick_aligned;

  sorter u_sorter (
    .clk (clk_proc), .rst (rst_proc),
    .seed_strobe, .seed_valid, .seed_ring, .seed_event (12'd100), .seed_mask, .seed_et,
    .seed_iso ('0), .seed_sat ('0),
    .event_flags_valid, .event_flags_bx (12'd100), .event_crc_mask ('0),
    .event_mismatch_mask ('0), .event_missing_mask ('0), .crystal_flag,
    .list_strobe, .list_event, .list_cand, .list_flags, .list_crc_mask, .list_missing_mask
  );

  output_framer u_output_framer (
    .clk (clk_proc), .rst (rst_proc), .rst_grid (rst_proc), .rst_intake (rst_proc),
    .list_strobe, .list_event, .list_cand, .list_flags, .list_crc_mask, .list_missing_mask,
    .bx, .bx_strobe, .latency (12'd20),
    .out_hold_a, .out_hold_b, .out_parity, .late_error
  );

  output_side u_output_side (
    .clk (sclk), .rst (rst_side),
    .out_hold_a, .out_hold_b, .out_parity, .crossing_tick, .gear_ready (1'b1),
    .bus_clk (sclk), .clock_loss (1'b0), .gear_unconfirmed (1'b0), .pipe_reset (rst_proc), .pipe_running (1'b1),
    .oddr_data, .tick_aligned
  );

  // CHECK
  // Each signal is tested on its own, because Icarus reports a wide
  // concatenation as unknown when it is not.
  int unknown = 0;
  int lists = 0;

  function automatic void note(string name, logic is_unknown);
    if (is_unknown) begin
      if (unknown == 0)
        $display("%0t: %s unknown", $time, name);
      unknown++;
    end
  endfunction

  bit cand_due = 1'b0;

  always @(posedge clk_proc)
    if (!rst_proc) begin
      if (cand_due)
        note("list_cand", $isunknown(list_cand));
      cand_due = (list_strobe === 1'b1);
      note("list_strobe", $isunknown(list_strobe));
      note("late_error", $isunknown(late_error));
      note("out_parity", $isunknown(out_parity));
      note("out_hold_a", $isunknown(out_hold_a));
      note("out_hold_b", $isunknown(out_hold_b));
      if (list_strobe === 1'b1) begin
        lists++;
        note("list_event", $isunknown(list_event));
        note("list_flags", $isunknown(list_flags));
        note("list_crc_mask", $isunknown(list_crc_mask));
        note("list_missing_mask", $isunknown(list_missing_mask));
      end
    end

  always @(posedge sclk)
    if (!rst_side) begin
      note("oddr_data", $isunknown(oddr_data));
      note("tick_aligned", $isunknown(tick_aligned));
    end

  initial begin
    #50000;
    @(posedge clk_proc) rst_proc <= 1'b0;
    @(posedge sclk) rst_side <= 1'b0;
    #5000000;
    if (unknown != 0 || lists != 1 || tick_aligned !== 1'b1) begin
      $display("FAIL: %0d unknown samples, %0d lists, tick_aligned %b", unknown, lists, tick_aligned);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
