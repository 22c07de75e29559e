// Seeds, cluster Et and isolation of every released ring.
module cluster_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              ring_strobe,
  input  logic              ring_valid,
  input  logic [4:0]        ring_index,
  input  logic [11:0]       ring_event,
  input  logic [31:0][11:0] ring_tower,
  input  logic [11:0]       seed_threshold,
  input  logic [11:0]       pu_tower_cap,
  input  logic [7:0]        iso_wp1_fraction,
  input  logic [7:0]        iso_wp2_fraction,
  input  logic              gain_we,
  input  logic [9:0]        gain_addr,
  input  logic [8:0]        gain_data,
  output logic              seed_strobe,
  output logic              seed_valid,
  output logic [4:0]        seed_ring,
  output logic [11:0]       seed_event,
  output logic [31:0]       seed_mask,
  output logic [31:0][13:0] seed_et,
  output logic [31:0][1:0]  seed_iso,
  output logic [31:0]       seed_sat
);

  localparam int RINGS  = 24;
  localparam int COPIES = 8;                       // pileup fan-out copies
  localparam int GROUPS = 8;                       // control copies
  localparam int LAST_COPIES = 2;                  // 4 S P(c+3) copies

  typedef struct packed {
    logic        valid;
    logic [11:0] crossing;
  } event_key_t;

  typedef struct packed {
    event_key_t  key;
    logic [4:0]  ring;
  } row_tag_t;

  function automatic logic same_event(event_key_t a, event_key_t b);
    return a.valid && b.valid && a.crossing == b.crossing;
  endfunction

  // AREA SCALE
  // S(r) = (30 * 256 + A / 2) / A for the A annulus towers inside the grid,
  // 17, 21 and 26 on the three rings next to each edge. Rings 24 to 31 give
  // zero, and their centres never carry a seed.
  function automatic logic [8:0] area_scale(logic [4:0] ring);
    case (ring)
      5'd0, 5'd23:  return 9'((30 * 256 + 8) / 17);
      5'd1, 5'd22:  return 9'((30 * 256 + 10) / 21);
      5'd2, 5'd21:  return 9'((30 * 256 + 13) / 26);
      default:      return int'(ring) < RINGS ? 9'd256 : 9'd0;
    endcase
  endfunction

  // STROBE PIPELINE
  // stage[k] is ring_strobe delayed by k cycles. A ring is calibrated in
  // stages 0 to 2 and enters the window at the end of stage 2. Stages 3 to 5
  // of each ring also carry on the centres one, two and three rings before it.
  logic [5:1] stage;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage <= '0;
    else     stage <= {stage[4:1], ring_strobe};

  // SETTINGS
  // The settings are taken once and then copied to each group of four
  // positions, so that no register drives every comparator of the row.
  // A new value takes effect two cycles after it is presented.
  logic [11:0]             threshold_in, cap_in;
  logic [7:0]              fraction_in;
  logic [GROUPS-1:0][11:0] threshold_q, cap_q;
  logic [GROUPS-1:0][7:0]  fraction_q;

  always_ff @(posedge clk) begin
    threshold_in <= seed_threshold == 12'd0 ? 12'd1 : seed_threshold;
    cap_in       <= pu_tower_cap;
    fraction_in  <= iso_wp1_fraction;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_settings
    (* keep *)
    always_ff @(posedge clk) begin
      threshold_q[g] <= threshold_in;
      cap_q[g]       <= cap_in;
      fraction_q[g]  <= fraction_in;
    end
  end

  // The second working point is filled by a later change.
  logic unused_wp2;
  assign unused_wp2 = ^iso_wp2_fraction;

  // RING TAGS
  // A row reads as zero for a centre of another event. The tests of a new
  // ring against the three rings before it are made at its strobe and serve
  // both as its own test against older rings and as the test of the older
  // centres against it.
  event_key_t         load_key;
  row_tag_t           tag_load, tag_settle;
  row_tag_t [4:0]     win_tag;                     // 0 is the newest ring
  logic     [3:1]     near_keep;                   // ring at the strobe against ring k before it
  logic               last_keep;                   // near_keep[3] held for stage 3
  logic               down_keep;                   // near_keep[1] held for stage 3
  logic               up_keep;                     // down_keep of the previous crossing
  logic     [4:0]     pileup_keep;
  logic               pileup_keep_far;

  assign load_key = {ring_valid && ring_index < 5'(RINGS), ring_event};

  // The ring before moves into the window at the end of the strobe cycle, so
  // the test looks at the window as it will be.
  row_tag_t [2:0] older_tag;

  assign older_tag = stage[2] ? {win_tag[1:0], tag_settle} : win_tag[2:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_load        <= '0;
      tag_settle      <= '0;
      win_tag         <= '0;
      near_keep       <= '0;
      last_keep       <= 1'b0;
      down_keep       <= 1'b0;
      up_keep         <= 1'b0;
      pileup_keep     <= '0;
      pileup_keep_far <= 1'b0;
    end else begin
      if (ring_strobe) begin
        tag_load <= {load_key, ring_index};
        for (int k = 1; k <= 3; k++) near_keep[k] <= same_event(load_key, older_tag[k - 1].key);
      end
      if (stage[1]) begin
        tag_settle <= tag_load;
        last_keep  <= near_keep[3];
        down_keep  <= near_keep[1];
        up_keep    <= down_keep;
      end
      if (stage[2])
        win_tag <= {win_tag[3:0], tag_settle};
      if (stage[3]) begin
        for (int k = 0; k < 5; k++)
          pileup_keep[k] <= k == 1 ? win_tag[1].key.valid
                                  : same_event(win_tag[k].key, win_tag[1].key);
        pileup_keep_far <= same_event(win_tag[0].key, win_tag[2].key);
      end
    end

  // CONTROL COPIES
  // Enables and clears are registered once per group of four positions, so
  // that no flip-flop drives the whole row. keep_group is valid in stages 2
  // and 3.
  logic [GROUPS-1:0]      stage2_group, stage3_group, stage4_group, stage5_group;
  logic [GROUPS-1:0][3:1] keep_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        stage2_group[g]     <= 1'b0;
        stage3_group[g]     <= 1'b0;
        stage4_group[g]     <= 1'b0;
        stage5_group[g]     <= 1'b0;
        keep_group[g]       <= '0;
      end else begin
        stage2_group[g] <= stage[1];
        stage3_group[g] <= stage[2];
        stage4_group[g] <= stage[3];
        stage5_group[g] <= stage[4];
        if (stage[1]) keep_group[g] <= near_keep;
      end
  end

  // CALIBRATION
  logic [31:0][13:0] et_a, et_b, et_c;             // cluster Et, delayed one crossing each
  logic [31:0][11:0] cal;
  logic [31:0]       cal_sat;
  logic [31:0][12:0] pair, pair_rot;
  logic [11:0]       density;

  calib_row u_calib_row (
    .clk,
    .load         (ring_strobe),
    .ring_index,
    .ring_tower,
    .gain_we      (gain_we && !rst),
    .gain_addr,
    .gain_data,
    .pu_tower_cap (cap_q),
    .cal,
    .cal_sat,
    .pair,
    .pair_rot,
    .density
  );

  // PILEUP
  logic [COPIES-1:0][16:0] pileup_copy;
  logic [LAST_COPIES-1:0][22:0] last_copy;
  logic [8:0]              scale_q;                  // S of win_tag[3], a cycle early
  row_tag_t                out_tag;

  always_ff @(posedge clk)
    scale_q <= area_scale(win_tag[2].ring);

  always_ff @(posedge clk)
    if (stage[3]) out_tag <= win_tag[3];

  cluster_pileup #(.COPIES(COPIES), .LAST_COPIES(LAST_COPIES)) u_cluster_pileup (
    .clk,
    .shift       (stage[3]),
    .evaluate    (stage[4]),
    .finish      (stage[5]),
    .density,
    .keep        (pileup_keep),
    .keep_far    (pileup_keep_far),
    .keep_last   (last_keep),
    .scale       (scale_q),
    .pileup_copy,
    .last_copy
  );

  // PER POSITION
  // Centre c is evaluated over the crossings of rings c to c+3:
  //   stage 2 of c      rows dr < 0 of the annulus and of the cluster
  //   stage 3 of c      row sums of ring c, annulus rows -2 and -3
  //   stage 4 of c      annulus rows 0 and -1, cluster rows dr <= 0
  //   stage 3 of c+1    cluster Et, seed test, annulus rows dr <= 0
  //   stage 4 of c+1    Et saturation, annulus row +1
  //   stage 4 of c+2    annulus row +2, pileup rows -3 .. +2 (cluster_pileup)
  //   stage 3 of c+3    excess E, annulus less pileup, with row +3, Et F
  //   stage 4 of c+3    E S, 4 S P(c+3), floor(Et F / 64)
  //   stage 5 of c+3    isolation test and output
  // Registers that are read only in the cycle after they are written load in
  // every cycle.
  //
  // Rings at an odd distance from a centre are read through the rotated pairs
  // (pair_rot), which carry the half-tower offset of even rings, so every
  // position uses the offsets of an even centre.
  //
  // The annulus row of a ring at each distance is summed once, from the
  // window, and serves the centre that many rings before it as well as the
  // one that many rings after it. Most sums then have two words, because the
  // synthesis tool turns a sum of three or more words into carry-save logic
  // about twice the size of a carry chain, and merges a partial sum into the
  // adder it feeds unless a register or a second load separates them.
  logic [1:0][31:0][11:0] win_cal;                 // window, 0 is the newest ring
  logic [31:0]            win_sat;
  logic [31:0][12:0]      win_pair, win_pair_rot;  // newest ring
  logic [31:0][13:0]      triple;                  // towers p .. p+2 of the newest ring
  logic [31:0][13:0]      row1_sum, row3_sum;      // annulus rows at odd distance
  logic [31:0][14:0]      row2_sum;
  logic [31:0][13:0]      row1_history;            // row sums of the rings before the newest
  logic [1:0][31:0][14:0] row2_history;
  logic [2:0][31:0][13:0] row3_history;
  logic [31:0][13:0]      minus1_annulus, minus3_annulus, plus1_annulus;
  logic [31:0][14:0]      minus2_annulus, plus2_annulus;
  logic [31:0][12:0]      minus1_core, plus1_pair_rot, plus3_pair_rot;
  logic [31:0][13:0]      centre_annulus, centre_core;
  logic [31:0][14:0]      lower_near;              // annulus rows 0 and -1
  logic [31:0][15:0]      lower_far;               // annulus rows -2 and -3
  logic [31:0]            core_sat, above, beats_right;
  logic [31:0]            up_a, up_b, up_c;        // ring before beats newest at p-1, p, p+1
  logic [31:0][16:0]      annulus_early, annulus_mid, annulus_late;
  logic [31:0][14:0]      core_early, core_total;
  logic [31:0]            seed_a, seed_b, seed_c, sat_a, sat_b, sat_c;
  logic [31:0][17:0]      excess;                 // Et in the other cycle
  logic [31:0][8:0]       scale_copy;             // F in the other cycle
  logic [31:0][27:0]      scaled_excess;          // Et F in the other cycle
  logic [31:0][15:0]      fraction;               // floor(Et F / 64)
  logic [31:0]            isolated;

  logic centre_odd, centre_valid;

  assign centre_odd   = win_tag[1].ring[0];
  assign centre_valid = win_tag[1].key.valid;

  for (genvar p = 0; p < 32; p++) begin : g_pos
    localparam int L1 = (p + 31) % 32;
    localparam int L2 = (p + 30) % 32;
    localparam int L3 = (p + 29) % 32;
    localparam int R1 = (p + 1) % 32;
    localparam int R2 = (p + 2) % 32;
    localparam int G  = p / (32 / GROUPS);
    localparam int C  = p / (32 / COPIES);
    localparam int H  = p / (32 / LAST_COPIES);

    // WINDOW
    always_ff @(posedge clk)
      if (stage2_group[G]) begin
        win_cal[0][p]   <= cal[p];
        win_cal[1][p]   <= win_cal[0][p];
        win_sat[p]      <= cal_sat[p];
        win_pair[p]     <= pair[p];
        win_pair_rot[p] <= pair_rot[p];
      end

    // ROW SUMS
    // Rows are summed from the window and not from the calibrated registers,
    // which sit at the multipliers and are too far away for a second adder.
    assign triple[p]   = 14'(win_pair[p]) + 14'(win_cal[0][R2]);
    assign row1_sum[p] = 14'(win_pair_rot[L3]) + 14'(win_pair_rot[R1]);
    assign row2_sum[p] = 15'(win_pair[L2]) + 15'(triple[p]);
    assign row3_sum[p] = 14'(win_pair_rot[L2]) + 14'(win_pair_rot[p]);

    always_ff @(posedge clk)
      if (stage3_group[G]) begin
        row1_history[p]    <= row1_sum[p];
        row2_history[0][p] <= row2_sum[p];
        row2_history[1][p] <= row2_history[0][p];
        row3_history[0][p] <= row3_sum[p];
        row3_history[1][p] <= row3_history[0][p];
        row3_history[2][p] <= row3_history[1][p];
      end

    // ROWS OF OTHER RINGS
    // In stage 2 the window still holds the rings before the newest, which
    // are rows dr = -1 .. -3 of the newest centre. The newest ring is row
    // dr = +1 .. +3 of the centres one to three rings before it. Each copy is
    // cleared when the two rings belong to different events. Row +3 is needed
    // in the stage 3 right after it arrives, so its pairs are kept as they are
    // and go into the excess.
    always_ff @(posedge clk)
      if (stage2_group[G]) begin
        minus1_annulus[p] <= keep_group[G][1] ? row1_history[p] : '0;
        minus1_core[p]    <= keep_group[G][1] ? win_pair_rot[L1] : '0;
      end

    always_ff @(posedge clk) begin
      minus2_annulus[p] <= keep_group[G][2] ? row2_history[1][p] : '0;
      minus3_annulus[p] <= keep_group[G][3] ? row3_history[2][p] : '0;
      plus1_pair_rot[p] <= keep_group[G][1] ? pair_rot[p] : '0;
      plus3_pair_rot[p] <= keep_group[G][3] ? pair_rot[p] : '0;
      plus1_annulus[p]  <= keep_group[G][1] ? row1_sum[p] : '0;
      plus2_annulus[p]  <= keep_group[G][2] ? row2_sum[p] : '0;
    end

    // CENTRE ENTRY
    // A seed is at least as large as each of its neighbours, so its cluster
    // holds a tower at 4095 exactly when the seed tower is 4095.
    always_ff @(posedge clk)
      centre_annulus[p] <= 14'(win_pair[L3]) + 14'(win_pair[R2]);

    always_ff @(posedge clk)
      if (stage3_group[G]) begin
        core_sat[p]      <= win_sat[p];
        above[p]         <= win_cal[0][p] >= threshold_q[G];
        beats_right[p]   <= p == 31 ? win_cal[0][p] > win_cal[0][R1]
                                    : win_cal[0][p] >= win_cal[0][R1];
        centre_core[p]   <= triple[L1];
        lower_far[p]     <= 16'(minus2_annulus[p]) + 16'(minus3_annulus[p]);
        annulus_early[p] <= 17'(lower_near[p]) + 17'(lower_far[p]);
      end

    always_ff @(posedge clk)
      if (stage4_group[G]) begin
        lower_near[p]    <= 15'(centre_annulus[p]) + 15'(minus1_annulus[p]);
        core_early[p]    <= 15'(centre_core[p]) + 15'(minus1_core[p]);
        annulus_mid[p]   <= annulus_early[p] + 17'(plus1_annulus[p]);
        annulus_late[p]  <= annulus_mid[p] + 17'(plus2_annulus[p]);
      end

    // LOCAL MAXIMUM
    // Compares of the ring before the newest against the newest. They give
    // the lower neighbours of the centre one ring before the newest now and
    // the upper neighbours of the newest ring in the next crossing.
    logic down_a, down_b, down_c, up_ok, down_ok, row_ok;

    assign down_a = win_cal[1][p] >= win_cal[0][L1];
    assign down_b = win_cal[1][p] >= win_cal[0][p];
    assign down_c = win_cal[1][p] >= win_cal[0][R1];

    assign down_ok = !down_keep || (centre_odd ? down_b && down_c : down_a && down_b);
    assign up_ok   = !up_keep || (centre_odd ? !up_b[p] && !up_a[R1] : !up_c[L1] && !up_b[p]);
    assign row_ok  = beats_right[p] && !beats_right[L1];

    always_ff @(posedge clk)
      if (stage3_group[G]) begin
        up_a[p]         <= down_a;
        up_b[p]         <= down_b;
        up_c[p]         <= down_c;
        seed_a[p]       <= centre_valid && above[p] && row_ok && up_ok && down_ok;
        seed_b[p]       <= seed_a[p];
        seed_c[p]       <= seed_b[p];
        sat_a[p]        <= core_sat[p];
        sat_b[p]        <= sat_a[p];
        sat_c[p]        <= sat_b[p];
      end

    // CLUSTER ET
    always_ff @(posedge clk) begin
      core_total[p] <= core_early[p] + 15'(plus1_pair_rot[L1]);
      excess[p]     <= !stage3_group[G] ? 18'(et_a[p])
                     : 18'(annulus_late[p]) + 18'(plus3_pair_rot[L2]) + 18'(plus3_pair_rot[p])
                       - 18'(pileup_copy[C]);
    end

    // Seeds are also gated by the centre tag, because the first bundles after
    // a reset can carry seed bits computed before it. The Et of a position
    // without a seed is cleared as it enters et_c, a cycle before the bundle,
    // which is safe because seed_c and out_tag hold from stage 3 to stage 5.
    logic seed_out;

    assign seed_out = out_tag.key.valid && seed_c[p];

    always_ff @(posedge clk)
      if (stage4_group[G]) begin
        et_a[p] <= core_total[p][14] ? 14'h3FFF : core_total[p][13:0];
        et_b[p] <= et_a[p];
        et_c[p] <= seed_out ? et_b[p] : 14'd0;
      end

    // ISOLATION
    // 64 Iso <= Et F is the same test as (I - PU) S <= 256 floor(Et F / 64) + 255,
    // which needs no division. With PU = pileup_copy + 4 P(c+3) it becomes
    // 4 S P(c+3) >= E S - 256 floor(Et F / 64) - 255. The right side is formed
    // while 4 S P(c+3) travels from its multiplier, which arrives last.
    //
    // The isolation multiplier forms E S in stage 4 and Et F in the cycle
    // before, so the calibration multiplier is left to calibration. Its
    // operands are registers that the placer can put next to it.
    (* keep *)
    always_ff @(posedge clk)
      scale_copy[p] <= stage3_group[G] ? scale_q : {1'b0, fraction_q[G]};

    always_ff @(posedge clk)
      scaled_excess[p] <= 28'($signed(excess[p]) * $signed({1'b0, scale_copy[p]}));

    always_ff @(posedge clk)
      if (stage4_group[G]) fraction[p] <= scaled_excess[p][21:6];

    logic signed [28:0] demand;

    assign demand      = 29'($signed(scaled_excess[p])) - 29'({fraction[p], 8'hFF});
    assign isolated[p] = $signed({6'b0, last_copy[H]}) >= demand;

    // SEED BUNDLE
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        seed_mask[p] <= 1'b0;
        seed_sat[p]  <= 1'b0;
        seed_et[p]   <= '0;
        seed_iso[p]  <= '0;
      end else if (stage5_group[G]) begin
        seed_mask[p] <= seed_out;
        seed_sat[p]  <= seed_out && sat_c[p];
        seed_et[p]   <= et_c[p];
        seed_iso[p]  <= {1'b0, seed_out && isolated[p]};
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seed_strobe <= 1'b0;
      seed_valid  <= 1'b0;
      seed_ring   <= '0;
      seed_event  <= '0;
    end else begin
      seed_strobe <= stage[5];
      if (stage[5]) begin
        seed_valid <= out_tag.key.valid;
        seed_ring  <= out_tag.ring;
        seed_event <= out_tag.key.crossing;
      end
    end

endmodule
