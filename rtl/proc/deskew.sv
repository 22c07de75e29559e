// Labelled per-lane deskew buffers and the fixed-latency ring release.
module deskew (
  input  logic              clk,
  input  logic              rst,

  input  logic [31:0][17:0] lane_word,
  input  logic              lane_strobe,
  input  logic [11:0]       bx,
  input  logic              bx_strobe,
  input  logic [11:0]       latency,
  input  logic              crystal,

  output logic              ring_strobe,
  output logic              ring_valid,
  output logic [4:0]        ring_index,
  output logic [11:0]       ring_event,
  output logic [31:0][11:0] ring_tower,

  output logic              event_flags_valid,
  output logic [11:0]       event_flags_bx,
  output logic [31:0]       event_crc_mask,
  output logic [31:0]       event_mismatch_mask,
  output logic [31:0]       event_missing_mask,
  output logic              schedule_running,
  output logic [31:0]       frame_outside,      // per lane, one cycle per frame

  // crystal mode numbering, to bx_counter
  output logic              number,      // number_bx names this crossing
  output logic [11:0]       number_bx,
  output logic              move_safe,   // a move of the count by one crossing harms no event now
  output logic              desync       // restart a schedule that takes labels no lane delivers
);

  localparam int ORBIT       = 3564;
  localparam int TMUX_PERIOD = 26;
  localparam int STALE       = ORBIT - 64;   // a release this far ahead was missed

  typedef enum logic [1:0] {IDLE, ARMED, RUNNING} state_t;

  // Adding 4096 - ORBIT is the same modulo 4096 as subtracting the orbit, so
  // the wrap needs no multiplexer. For a constant step it is found from a alone.
  function automatic logic [11:0] orbit_add(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[11:0] + ((sum >= 13'(ORBIT)) ? 12'(4096 - ORBIT) : 12'd0);
  endfunction

  function automatic logic [11:0] orbit_step(input logic [11:0] a, input int step);
    return a + ((a >= 12'(ORBIT - step)) ? 12'(4096 - ORBIT + step) : 12'(step));
  endfunction

  logic phase0;
  assign phase0 = bx_strobe;

  // SCHEDULE STATE
  state_t      state;
  logic [11:0] last_event;      // last event released, or the start header
  logic        next_parity;     // event slot of the next release
  logic [31:0] start_lanes;     // lanes that gave the start header
  logic        start_passed;    // one of them passed its CRC
  logic        start_agree;     // all of them gave the same crossing number
  logic [1:0]  armed_time;
  logic [11:0] latency_orbit;
  logic [11:0] latency_base;    // latency + 25, modulo the orbit
  logic [11:0] latency_wrapped;
  logic [11:0] latency_low;     // latency + 22, modulo the orbit
  logic [11:0] latency_start;   // latency + 24, modulo the orbit
  logic [12:0] start_raw;
  logic [11:0] start_base;      // next crossing less latency + 25
  logic [11:0] release_bx;      // crossing before the release of the next event
  logic [11:0] distance;        // crossings from the next crossing to the next release
  logic        distance_zero;
  logic        release_due;     // ring 0 of the next event goes out next crossing
  logic        valid_due;       // a ring goes out next crossing
  logic        parity_due;      // its event slot
  logic        fresh;           // the schedule started in this crossing
  logic [3:0]  slot;            // free-running crossing count, modulo 16
  logic [3:0]  slot_next;
  logic [3:0]  release_slot;
  logic [3:0]  release_slot_next;
  logic        window_open;

  // RELEASE STATE
  logic        release_active;
  logic [4:0]  release_ring;
  logic [11:0] release_event;
  logic        release_parity;

  // LANE SIGNALS
  logic [31:0]       lane_buffer_write;
  logic [31:0][3:0]  lane_buffer_slot;
  logic [31:0]       lane_tower_valid;
  logic [31:0]       lane_present, lane_crc_error, lane_mismatch, lane_rx_match;
  logic [31:0]       lane_anchor, lane_stray;

  logic [11:0] compare_value;   // for the lanes: last event in phase 0, emitted event in phase 1
  logic        sched_active;
  logic        count_idle;
  logic        flush, emit;

  logic [11:0] next_event;
  logic [12:0] distance_raw;
  logic [11:0] distance_next;
  logic        release_now, skip_now, start_now, abort_now, confirm_now;

  logic [31:0] header_now, header_pass, header_inside, header_start;
  logic [31:0][11:0] header_value;
  logic [11:0]       header_any;

  logic        new_active;
  logic [4:0]  new_ring;
  logic [11:0] new_event;
  logic        new_parity;

  // CRYSTAL MODE STATE
  logic [31:0] lane_locked;
  logic [31:0] reference;         // one-hot
  logic [31:0] reference_last;    // the one before, until the next lane strobe
  logic        reference_paired;  // the reference is the lane measured on the bunch clock
  logic        crystal_schedule;  // the running schedule started in crystal mode
  logic        start_header;

  assign sched_active  = state != IDLE;
  assign count_idle    = !sched_active && !crystal;
  assign next_event    = orbit_step(last_event, TMUX_PERIOD);

  // LATENCY
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      latency_orbit <= 12'd0;
      latency_base  <= 12'(TMUX_PERIOD - 1);
    end else begin
      latency_orbit <= latency + ((latency >= 12'(ORBIT)) ? 12'(4096 - ORBIT) : 12'd0);
      latency_base  <= orbit_step(latency_orbit, TMUX_PERIOD - 1);
    end
  end

  // The start window has no reset, so that it is ready for a header in the
  // first crossing after a restart.
  always_ff @(posedge clk) begin
    latency_wrapped <= latency + ((latency >= 12'(ORBIT)) ? 12'(4096 - ORBIT) : 12'd0);
    latency_low     <= orbit_step(latency_wrapped, 22);
    latency_start   <= orbit_step(latency_wrapped, 24);
  end

  // DISTANCE TO THE NEXT RELEASE
  // In the crossing after a start, made in phase 1, release_bx is not formed
  // yet, and the distance is taken from the start label instead.
  assign distance_raw   = fresh ? {1'b0, last_event} - {1'b0, start_base}
                                : {1'b0, release_bx} - {1'b0, bx};
  assign distance_next  = distance_raw[11:0] + (distance_raw[12] ? 12'(ORBIT) : 12'd0);

  // The release of the next crossing is settled here, in phase 0, because
  // phase 1 fans it out to every lane.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      distance      <= 12'd0;
      distance_zero <= 1'b0;
      release_due   <= 1'b0;
      valid_due     <= 1'b0;
      parity_due    <= 1'b0;
    end else if (phase0) begin
      distance      <= distance_next;
      distance_zero <= distance_raw == 13'd0;
      release_due   <= state == RUNNING && distance_raw == 13'd0;
      if (state == RUNNING && distance_raw == 13'd0) begin
        valid_due  <= 1'b1;
        parity_due <= next_parity;
      end else begin
        valid_due  <= release_active && release_ring < 5'd23;
        parity_due <= release_parity;
      end
    end
  end

  // START WINDOW
  // A header with crossing number H starts a bunch-clock schedule only when
  // the lane's next ring 0, two crossings later, lands 1 to 15 crossings
  // before the release of H + 26, that is H within window_low to
  // window_low + 14 of this crossing, window_low being bx - LATENCY - 23.
  // The lanes add window_negated, which is -window_low modulo 4096, so
  // that their carry chains need no carry in. Both are formed in the
  // crossing before, from bx - 1.
  logic [12:0] negated_raw;
  logic [11:0] negated_next;
  logic [11:0] window_negated;
  logic        window_split;      // the window straddles the orbit wrap

  // window_low is bx - latency_low, plus the orbit when that is negative,
  // so its negation gains 4096 - ORBIT when latency_low is above bx
  assign negated_next = negated_raw[11:0]
                        + ((!negated_raw[12] && negated_raw != 13'd0) ? 12'(4096 - ORBIT) : 12'd0);

  always_ff @(posedge clk) begin
    if (phase0) begin
      negated_raw <= {1'b0, latency_low} - {1'b0, bx};
      start_raw   <= {1'b0, bx} - {1'b0, latency_start};
    end else begin
      window_negated <= negated_next;
      window_split   <= negated_next > 12'(4096 - ORBIT) && negated_next <= 12'(4096 - ORBIT + 14);
      start_base     <= start_raw[11:0] + (start_raw[12] ? 12'(ORBIT) : 12'd0);
    end
  end

  // The lane words hold through both phases of a crossing, so the window is
  // judged in phase 0 and the start is made in phase 1.
  logic [31:0] inside_held;
  logic        word_held;       // the crossing brought lane words

  always_ff @(posedge clk)
    if (phase0) inside_held <= header_inside;

  always_ff @(posedge clk or posedge rst)
    if (rst)         word_held <= 1'b0;
    else if (phase0) word_held <= lane_strobe;

  // START
  // The schedule is taken from the first crossing that carries a header
  // inside the window, in phase 1 of that crossing. The lanes check in the
  // next phase 0 that all these headers agree, and one of them must pass
  // its CRC within three crossings. In crystal mode the lanes number the
  // count, so no window applies and only the reference lane starts the
  // schedule, the reference as it stood in phase 0.
  // Each lane takes one subtraction modulo 4096, and the range test is
  // plain logic on its bits. H is inside when H - window_low is 0 to 14.
  // Across the orbit wrap the labels from 0 give 532 to 546 instead, a
  // range that no valid label reaches while the window straddles the wrap.
  for (genvar p = 0; p < 32; p++) begin : g_header
    logic [11:0] offset;
    logic        offset_near, offset_wrapped;

    assign offset           = lane_word[p][11:0] + window_negated;
    assign offset_near      = offset[11:4] == 8'h00 && offset[3:0] != 4'hF;
    assign offset_wrapped   = offset[11:6] == 6'b001000
                              && ((offset[5:4] == 2'b01 && offset[3:2] != 2'b00)
                                  || (offset[5:2] == 4'b1000 && offset[1:0] != 2'b11));
    assign header_inside[p] = offset_near || (window_split && offset_wrapped);
    assign header_now[p]    = lane_word[p][16] && lane_word[p][13:12] == 2'd3;
    assign header_pass[p]   = lane_word[p][16] && lane_word[p][14] && !lane_word[p][15];
    assign header_start[p]  = header_now[p] && (crystal || inside_held[p]);
    assign header_value[p]  = header_start[p] ? lane_word[p][11:0] : 12'd0;
  end

  always_comb begin
    header_any = 12'd0;
    for (int p = 0; p < 32; p++)
      header_any = header_any | header_value[p];
  end

  assign start_header = crystal ? |(header_now & reference_last) : |header_start;
  assign start_now    = !phase0 && word_held && state == IDLE && start_header;

  always_comb begin
    abort_now   = 1'b0;
    confirm_now = 1'b0;
    release_now = 1'b0;
    skip_now    = 1'b0;
    if (!phase0) begin
      if (state == ARMED) begin
        confirm_now = !fresh && start_agree && start_passed;
        abort_now   = !fresh && (!start_agree || (!start_passed && (armed_time == 2'd3 || distance_zero)));
      end
      if (state == RUNNING && !fresh) begin
        release_now = release_due;
        skip_now    = distance >= 12'(STALE);
      end
    end
  end

  assign flush = abort_now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= IDLE;
      fresh             <= 1'b0;
      last_event        <= 12'd0;
      start_lanes       <= '0;
      start_agree       <= 1'b0;
      start_passed      <= 1'b0;
      release_bx        <= 12'd0;
      next_parity       <= 1'b0;
      armed_time        <= 2'd0;
      slot              <= 4'd0;
      slot_next         <= 4'd1;
      release_slot      <= 4'd0;
      release_slot_next <= 4'd1;
      window_open       <= 1'b0;
      crystal_schedule  <= 1'b0;
    end else if (phase0) begin
      fresh <= 1'b0;
      if (fresh)
        start_agree <= &(lane_rx_match | ~start_lanes);
      if (state == ARMED && lane_strobe)
        start_passed <= start_passed || |(start_lanes & header_pass);
    end else begin
      slot      <= slot + 4'd1;
      slot_next <= slot + 4'd2;

      // loaded in every idle crossing, but used only after a start
      if (state == IDLE) begin
        start_lanes  <= header_start;
        start_passed <= |(header_start & header_pass);
        armed_time   <= 2'd1;
      end
      if (start_now) begin
        state            <= ARMED;
        fresh            <= 1'b1;
        crystal_schedule <= crystal;
      end

      if (state == ARMED) begin
        armed_time <= armed_time + 2'd1;
        if (abort_now)
          state <= IDLE;
        else if (confirm_now)
          state <= RUNNING;
      end

      // release_bx is one crossing before the release of the next event
      if (release_now || skip_now) begin
        last_event  <= next_event;
        release_bx  <= orbit_step(release_bx, TMUX_PERIOD);
        next_parity <= ~next_parity;
      end else begin
        if (state == IDLE)
          last_event <= header_any;
        release_bx <= orbit_add(last_event, latency_base);
      end

      // A start, release or skip moves the next release, so the window
      // stays shut for one crossing until distance follows.
      window_open       <= sched_active && !fresh && !abort_now && !release_now && !skip_now
                           && !distance_zero && distance <= 12'd15;
      release_slot      <= slot + 4'd1 + distance[3:0];
      release_slot_next <= slot + 4'd2 + distance[3:0];
    end
  end

  // COMPARE VALUE
  // A register rather than a multiplexer keeps the phase 1 value off the
  // phase 0 acceptance paths. After a start, phase 0 checks the start headers.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      compare_value <= 12'd0;
    else if (phase0)
      compare_value <= release_event;
    else if (state == IDLE)
      compare_value <= header_any;
    else
      compare_value <= (release_now || skip_now) ? next_event : last_event;
  end

  // RELEASE
  always_comb begin
    new_active = release_active;
    new_ring   = release_ring;
    new_event  = release_event;
    new_parity = release_parity;
    emit       = 1'b0;
    if (!phase0) begin
      if (release_active) begin
        if (release_ring == 5'd25) begin
          new_active = 1'b0;
          emit       = 1'b1;
        end else begin
          new_ring = release_ring + 5'd1;
        end
      end
      if (release_now) begin
        emit       = release_active;
        new_active = 1'b1;
        new_ring   = 5'd0;
        new_event  = next_event;
        new_parity = next_parity;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      release_active      <= 1'b0;
      release_ring        <= 5'd0;
      release_event       <= 12'd0;
      release_parity      <= 1'b0;
      ring_strobe         <= 1'b0;
      ring_valid          <= 1'b0;
      ring_index          <= 5'd0;
      ring_event          <= 12'd0;
      event_flags_valid   <= 1'b0;
      event_flags_bx      <= 12'd0;
      event_crc_mask      <= '0;
      event_mismatch_mask <= '0;
      event_missing_mask  <= '0;
      schedule_running    <= 1'b0;
    end else begin
      schedule_running <= state == RUNNING;
      if (phase0) begin
        ring_strobe       <= 1'b0;
        event_flags_valid <= 1'b0;
      end else begin
        release_active <= new_active;
        release_ring   <= new_ring;
        release_event  <= new_event;
        release_parity <= new_parity;

        ring_strobe <= 1'b1;
        ring_valid  <= valid_due;
        ring_index  <= new_active ? new_ring : 5'd0;
        ring_event  <= new_event;

        event_flags_valid <= emit;
        if (emit) begin
          event_flags_bx      <= release_event;
          event_crc_mask      <= lane_crc_error;
          event_mismatch_mask <= lane_mismatch;
          event_missing_mask  <= ~lane_present;
        end
      end
    end
  end

  // TOWER BUFFERS
  // Each lane has one block RAM port, which writes the lane's rings in phase
  // 0 and reads the next ring in phase 1, so a port never reads and writes
  // at one edge. The read lands in the port's output latch, which is the
  // tower register, and the reset of phase 1 zeroes a tower that is not
  // valid. The latch keeps its value through phase 0 because the port is
  // disabled there except for a write, which leaves the output unchanged.
  logic [31:0] port_enable, port_clear;
  logic [3:0]  port_slot;

  assign port_slot   = phase0 ? release_slot : slot + 4'd1;
  assign port_enable = lane_buffer_write | {32{!phase0}};
  assign port_clear  = {32{!phase0}} & ~({32{valid_due}} & lane_tower_valid);

`ifdef SYNTHESIS
  // Two lanes share one DP16KD in 1024 x 18, lane 2k on port A in words 0
  // to 15 and lane 2k + 1 on port B in words 16 to 31.
  for (genvar k = 0; k < 16; k++) begin : g_block
    logic [13:0] address_a, address_b;
    logic [17:0] data_a, data_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] out_a, out_b;           // 12 bits used
    /* verilator lint_on UNUSEDSIGNAL */

    assign address_a = {5'd0, 1'b0, lane_buffer_slot[2 * k], 4'b0011};
    assign address_b = {5'd0, 1'b1, lane_buffer_slot[2 * k + 1], 4'b0011};
    assign data_a    = {6'd0, lane_word[2 * k][11:0]};
    assign data_b    = {6'd0, lane_word[2 * k + 1][11:0]};
    assign ring_tower[2 * k]     = out_a[11:0];
    assign ring_tower[2 * k + 1] = out_b[11:0];

    DP16KD #(
      .DATA_WIDTH_A        (18),
      .DATA_WIDTH_B        (18),
      .REGMODE_A           ("NOREG"),
      .REGMODE_B           ("NOREG"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .GSR                 ("DISABLED")
    ) u_block (
      .CLKA (clk), .CEA (port_enable[2 * k]), .OCEA (1'b1), .RSTA (port_clear[2 * k]),
      .WEA (lane_buffer_write[2 * k]), .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
      .ADA9 (address_a[9]), .ADA8 (address_a[8]), .ADA7 (address_a[7]), .ADA6 (address_a[6]),
      .ADA5 (address_a[5]), .ADA4 (address_a[4]), .ADA3 (address_a[3]), .ADA2 (address_a[2]),
      .ADA1 (address_a[1]), .ADA0 (address_a[0]),
      .DIA17 (data_a[17]), .DIA16 (data_a[16]), .DIA15 (data_a[15]), .DIA14 (data_a[14]), .DIA13 (data_a[13]),
      .DIA12 (data_a[12]), .DIA11 (data_a[11]), .DIA10 (data_a[10]), .DIA9 (data_a[9]), .DIA8 (data_a[8]),
      .DIA7 (data_a[7]), .DIA6 (data_a[6]), .DIA5 (data_a[5]), .DIA4 (data_a[4]), .DIA3 (data_a[3]),
      .DIA2 (data_a[2]), .DIA1 (data_a[1]), .DIA0 (data_a[0]),
      .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]), .DOA13 (out_a[13]),
      .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]), .DOA9 (out_a[9]), .DOA8 (out_a[8]),
      .DOA7 (out_a[7]), .DOA6 (out_a[6]), .DOA5 (out_a[5]), .DOA4 (out_a[4]), .DOA3 (out_a[3]),
      .DOA2 (out_a[2]), .DOA1 (out_a[1]), .DOA0 (out_a[0]),
      .CLKB (clk), .CEB (port_enable[2 * k + 1]), .OCEB (1'b1), .RSTB (port_clear[2 * k + 1]),
      .WEB (lane_buffer_write[2 * k + 1]), .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
      .ADB9 (address_b[9]), .ADB8 (address_b[8]), .ADB7 (address_b[7]), .ADB6 (address_b[6]),
      .ADB5 (address_b[5]), .ADB4 (address_b[4]), .ADB3 (address_b[3]), .ADB2 (address_b[2]),
      .ADB1 (address_b[1]), .ADB0 (address_b[0]),
      .DIB17 (data_b[17]), .DIB16 (data_b[16]), .DIB15 (data_b[15]), .DIB14 (data_b[14]), .DIB13 (data_b[13]),
      .DIB12 (data_b[12]), .DIB11 (data_b[11]), .DIB10 (data_b[10]), .DIB9 (data_b[9]), .DIB8 (data_b[8]),
      .DIB7 (data_b[7]), .DIB6 (data_b[6]), .DIB5 (data_b[5]), .DIB4 (data_b[4]), .DIB3 (data_b[3]),
      .DIB2 (data_b[2]), .DIB1 (data_b[1]), .DIB0 (data_b[0]),
      .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]), .DOB13 (out_b[13]),
      .DOB12 (out_b[12]), .DOB11 (out_b[11]), .DOB10 (out_b[10]), .DOB9 (out_b[9]), .DOB8 (out_b[8]),
      .DOB7 (out_b[7]), .DOB6 (out_b[6]), .DOB5 (out_b[5]), .DOB4 (out_b[4]), .DOB3 (out_b[3]),
      .DOB2 (out_b[2]), .DOB1 (out_b[1]), .DOB0 (out_b[0])
    );
  end
`else
  // SIMULATION EQUIVALENT
  logic [11:0] buffer [32][16];

  for (genvar p = 0; p < 32; p++) begin : g_tower
    always_ff @(posedge clk) begin
      if (lane_buffer_write[p])
        buffer[p][lane_buffer_slot[p]] <= lane_word[p][11:0];
      if (port_enable[p] && port_clear[p])
        ring_tower[p] <= 12'd0;
      else if (port_enable[p] && !lane_buffer_write[p])
        ring_tower[p] <= buffer[p][lane_buffer_slot[p]];
    end
  end
`endif

  // LANES
  // Buffers are addressed by slot and not by crossing number modulo 16. The
  // orbit of 3564 is not a multiple of 16, so at the wrap the crossing
  // number would give one entry to two releases 12 crossings apart.
  for (genvar p = 0; p < 32; p++) begin : g_lane
    deskew_lane lane (
      .clk            (clk),
      .rst            (rst),
      .word           (lane_word[p]),
      .word_valid     (lane_strobe && phase0),
      .sched_active   (sched_active),
      .count_idle     (count_idle),
      .header_inside  (header_inside[p]),
      .window_open    (window_open),
      .release_slot_next (release_slot_next),
      .slot_next      (slot_next),
      .next_parity    (next_parity),
      .compare_value  (compare_value),
      .flush          (flush),
      .port_slot      (port_slot),
      .buffer_write   (lane_buffer_write[p]),
      .buffer_slot    (lane_buffer_slot[p]),
      .read_parity    (parity_due),
      .tower_valid    (lane_tower_valid[p]),
      .emit_parity    (release_parity),
      .clear_en       (emit),
      .present        (lane_present[p]),
      .crc_error      (lane_crc_error[p]),
      .mismatch       (lane_mismatch[p]),
      .rx_match       (lane_rx_match[p]),
      .outside        (frame_outside[p]),
      .anchor         (lane_anchor[p]),
      .stray          (lane_stray[p])
    );
  end

  // REFERENCE LANE
  // On the bunch clock the reference is the lowest-numbered lane taken in
  // the window for the last event. On the crystal it is the lane measured
  // there while that lane is locked, and otherwise the lowest-numbered
  // locked lane. These registers have no reset, so that the measurement is
  // kept through the relock after a switch to the crystal.
  for (genvar p = 0; p < 32; p++) begin : g_locked
    assign lane_locked[p] = lane_word[p][16];
  end

  logic [31:0] lowest_locked;
  logic        paired_locked;

  /* verilator lint_off PROCASSINIT */
  logic [31:0] window_lane = '0;     // lowest lane present in the last event, bunch clock
  logic [31:0] pair_lane = '0;       // lane of the last bunch-clock measurement
  logic [3:0]  pair_lead = '0;       // lead_after that gave the bunch-clock release
  /* verilator lint_on PROCASSINIT */

  assign lowest_locked = lane_locked & (~lane_locked + 32'd1);
  assign paired_locked = |(pair_lane & lane_locked);

  always_ff @(posedge clk)
    if (emit && !crystal && !crystal_schedule && |lane_present)
      window_lane <= lane_present & (~lane_present + 32'd1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reference        <= '0;
      reference_last   <= '0;
      reference_paired <= 1'b0;
    end else begin
      if (phase0 && lane_strobe) begin
        if (crystal)
          reference <= paired_locked ? pair_lane : lowest_locked;
        else
          reference <= |(window_lane & lane_locked) ? window_lane : lowest_locked;
        reference_paired <= crystal && paired_locked;
        reference_last   <= reference;
      end
    end
  end

  // LATEST ARRIVAL
  // latest_gap counts the crossings from a ring 0 of the reference lane to
  // the last ring 0 of any locked lane in the 13 crossings after it, and
  // latest_early is set when every ring 0 of that crossing carries the early
  // bit. The ring 0 flags are registered in phase 0 and counted in phase 1,
  // which keeps this off the lane inputs.
  logic [31:0] ring0_now, ring0_seen, early_now, early_seen;
  logic        ring0_reference, ring0_any, ring0_all_early;
  logic        gap_active, gap_done;
  logic [3:0]  gap_count, gap_last, latest_gap;
  logic        early_last, latest_early;

  for (genvar p = 0; p < 32; p++) begin : g_ring0
    assign ring0_now[p] = lane_word[p][16] && lane_word[p][13:12] == 2'd2;
    assign early_now[p] = ring0_now[p] && lane_word[p][17];
  end

  always_ff @(posedge clk) begin
    ring0_seen <= ring0_now & {32{phase0 && lane_strobe}};
    early_seen <= early_now & {32{phase0 && lane_strobe}};
  end

  assign ring0_reference = |(ring0_seen & reference);
  assign ring0_any       = |ring0_seen;
  assign ring0_all_early = ~|(ring0_seen & ~early_seen);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gap_active   <= 1'b0;
      gap_done     <= 1'b0;
      gap_count    <= 4'd0;
      gap_last     <= 4'd0;
      early_last   <= 1'b0;
      latest_gap   <= 4'd0;
      latest_early <= 1'b0;
    end else begin
      gap_done <= 1'b0;
      if (!phase0) begin
        if (ring0_reference) begin
          gap_active <= 1'b1;
          gap_count  <= 4'd1;
          gap_last   <= 4'd0;
          early_last <= ring0_all_early;
        end else if (gap_active) begin
          gap_count <= gap_count + 4'd1;
          if (ring0_any) begin
            gap_last   <= gap_count;
            early_last <= ring0_all_early;
          end
          if (gap_count == 4'd13) begin
            gap_active   <= 1'b0;
            gap_done     <= 1'b1;
            latest_gap   <= ring0_any ? 4'd13 : gap_last;
            latest_early <= ring0_any ? ring0_all_early : early_last;
          end
        end
      end
    end
  end

  // NUMBERING
  // anchor_target is what the count should read in the crossing after the
  // reference lane's ring 0 of the next event, if the release followed that
  // ring 0 by two crossings. Thirteen crossings later the latest arrival is
  // known, and a crossing after that number_bx names the following crossing
  // so that the release follows the latest ring 0 by two crossings, or by
  // one when the latest ring 0s are early, because they reached the
  // receiver in the first two unit intervals of their crossing. While the
  // reference is the lane measured on the bunch clock, the lead of that
  // measurement is used instead, so the release keeps its place after the
  // reference lane whichever lanes are locked now. lead_after is
  // registered, so that the choice is off the adder below.
  logic        anchor_seen;
  logic        number_due;
  logic [11:0] anchor_target;
  logic [4:0]  lead_most;           // 14, or 15 after early ring 0s
  logic [3:0]  lead_after;          // lead_most - latest_gap, at least 1, or pair_lead

  assign lead_most = latest_early ? 5'd15 : 5'd14;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      anchor_seen   <= 1'b0;
      number_due    <= 1'b0;
      anchor_target <= 12'd0;
      lead_after    <= 4'd14;
      number        <= 1'b0;
      number_bx     <= 12'd0;
      move_safe     <= 1'b0;
    end else begin
      number     <= 1'b0;
      move_safe  <= 1'b0;
      if (reference_paired)
        lead_after <= pair_lead;
      else
        lead_after <= ({1'b0, latest_gap} >= lead_most) ? 4'd1 : 4'(lead_most - {1'b0, latest_gap});
      // gap_done comes in phase 0
      if (gap_done && anchor_seen) begin
        number_due  <= 1'b1;
        anchor_seen <= 1'b0;
      end
      if (!phase0) begin
        if (sched_active && |(lane_anchor & reference)) begin
          anchor_seen   <= 1'b1;
          anchor_target <= orbit_add(last_event, latency_base);
        end else if (|(lane_stray & reference)) begin
          anchor_seen <= 1'b0;
        end
        if (number_due) begin
          number     <= 1'b1;
          number_bx  <= orbit_add(anchor_target, {8'd0, lead_after});
          number_due <= 1'b0;
        end
        // a move of the count is taken after ring 8 of a release, when the
        // frame of the event before has started and no lane holds a ring 0
        // of the next one
        move_safe <= release_active && release_ring == 5'd8;
      end
    end
  end

  // BUNCH-CLOCK MEASUREMENT
  // On the bunch clock the count is fixed by BC0, so number_bx minus bx is
  // how many crossings the release came later than the numbering would
  // place it, and lead_after less that gap reproduces the release. It is
  // formed over three cycles, away from the release paths.
  logic [12:0] number_raw;
  logic [11:0] number_gap;
  logic        measure_raw, measure_gap;

  always_ff @(posedge clk) begin
    measure_raw <= phase0 && number && !crystal && !crystal_schedule;
    number_raw  <= {1'b0, number_bx} - {1'b0, bx};
    measure_gap <= measure_raw;
    number_gap  <= number_raw[11:0] + (number_raw[12] ? 12'(ORBIT) : 12'd0);
    if (measure_gap && number_gap < {8'd0, lead_after}) begin
      pair_lane <= reference;
      pair_lead <= lead_after - number_gap[3:0];
    end
  end

  // LOST REFERENCE
  // A crystal schedule is started by one reference lane, but the reference
  // moves to a lower lane when that one locks, or the lane relocks on other
  // labels. Its ring 0 then never matches and the count is never numbered
  // again, so two such ring 0s in a row restart the pipeline, and the next
  // schedule starts from the new reference lane. The count is cleared in the
  // crossing that changes the reference, so a ring 0 of the new reference
  // in that crossing never pairs with one of the old.
  //
  // A bunch-clock schedule that releases an event with no lane taken while
  // some lane had a frame outside the window since the event before is on
  // labels that no lane delivers, so it restarts in the same way.
  logic stray_seen;
  logic outside_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stray_seen   <= 1'b0;
      outside_seen <= 1'b0;
      desync       <= 1'b0;
    end else begin
      desync <= 1'b0;
      if (emit)
        outside_seen <= 1'b0;
      else if (|frame_outside)
        outside_seen <= 1'b1;
      if (emit && state == RUNNING && !crystal && !crystal_schedule && !(|lane_present)
          && (outside_seen || |frame_outside))
        desync <= 1'b1;
      if (reference != reference_last) begin
        stray_seen <= 1'b0;
      end else if (!phase0 && crystal_schedule && state == RUNNING) begin
        if (|(lane_stray & reference)) begin
          stray_seen <= 1'b1;
          desync     <= stray_seen;
        end else if (|(lane_anchor & reference)) begin
          stray_seen <= 1'b0;
        end
      end
    end
  end

endmodule
