`timescale 1ps / 1ps

// SENDER, CHANNEL AND DELAYF OF ONE LANE
class lane_model;

  // sender
  int          kind;                  // 0 frames, 1 constant zeros, 2 noise, 3 zero towers
  real         ui;                    // unit interval of the sender, ps
  real         t0;                    // start of the first bit
  real         eye;                   // eye opening, ps
  real         jitter;                // peak sampling jitter, ps
  int          first_crossing;
  bit [11:0]   words[$];
  int          frames;

  // channel faults, in absolute time
  real         cut_start, cut_end;    // line replaced by noise
  int          flip_frame, flip_word, flip_bit;
  int          flip_every;            // flip a bit in every such frame from flip_frame on
  int          fake_frame;            // a tower changed with a matching CRC
  bit          crc_flip_armed;        // flip the next CRC bit crc_flip_bit sampled
  bit          crc_flip_next;         // flip the same bit in the frame after it too
  int          crc_flip_bit;
  int          second_flip_frame;
  bit          crc_flipped[int];      // frames whose CRC word was flipped
  bit          outside_eye[int];      // frames with a sample taken outside the eye

  // DELAYF
  int          tap;
  bit          dir_latched, move_prev;

  // reference and latency
  int          frame_of_crossing[int];
  real         last_bit_time[longint];

  int unsigned rng;

  function new(int index);
    kind           = 0;
    ui             = 2079.0;
    t0             = 0.0;
    eye            = 1250.0;
    jitter         = 40.0;
    first_crossing = (index * 977 + 5) % 3564;
    frames         = 0;
    cut_start      = -1.0;
    cut_end        = -1.0;
    flip_frame     = -1;
    flip_every     = 0;
    fake_frame     = -1;
    crc_flip_armed = 0;
    crc_flip_next  = 0;
    crc_flip_bit   = 0;
    second_flip_frame = -1;
    tap            = 0;
    dir_latched    = 0;
    move_prev      = 0;
    rng            = 32'h1234_5678 + index * 32'h9e37_79b9;
  endfunction

  function int unsigned random();
    rng = rng * 32'd1664525 + 32'd1013904223;
    return rng;
  endfunction

  function bit [11:0] crc_word(bit [11:0] crc, bit [11:0] word);
    bit [11:0] c = crc;
    for (int i = 11; i >= 0; i--)
      c = (c[11] ^ word[i]) ? {c[10:0], 1'b0} ^ 12'h80f : {c[10:0], 1'b0};
    return c;
  endfunction

  function void add_frame();
    bit [11:0] frame[26];
    bit [11:0] crc;
    int        crossing = (first_crossing + 26 * frames) % 3564;
    for (int r = 0; r < 24; r++)
      frame[r] = kind == 3 ? 12'h000 : 12'(random() >> 8);
    frame[24] = 12'(crossing);
    crc = 12'hfff;
    for (int w = 0; w < 25; w++) crc = crc_word(crc, frame[w]);
    frame[25] = crc;
    frame_of_crossing[crossing] = frames;
    if (frames == fake_frame) begin
      frame[7] = frame[7] ^ 12'h0a5;
      crc = 12'hfff;
      for (int w = 0; w < 25; w++) crc = crc_word(crc, frame[w]);
      frame[25] = crc;
    end
    if (flipped(frames)) frame[flip_word][flip_bit] = !frame[flip_word][flip_bit];
    for (int w = 0; w < 26; w++) words.push_back(frame[w]);
    frames++;
  endfunction

  function bit flipped(int frame_index);
    if (flip_frame < 0 || frame_index < flip_frame) return 0;
    if (flip_every == 0) return frame_index == flip_frame;
    return (frame_index - flip_frame) % flip_every == 0;
  endfunction

  // word as it was meant to be sent, before any fault
  function bit [11:0] reference(int frame_index, int word_index);
    bit [11:0] value = words[frame_index * 26 + word_index];
    if (flipped(frame_index) && word_index == flip_word) value[flip_bit] = !value[flip_bit];
    if (frame_index == fake_frame && word_index == 7) value = value ^ 12'h0a5;
    return value;
  endfunction

  function bit sample(real when);
    real       position, fraction, data_time;
    longint    index;
    bit [11:0] word;
    int        word_index, bit_index;
    bit        noise_bit;
    noise_bit = random() >> 31;
    if (kind == 1) return 1'b0;
    if (kind == 2) return noise_bit;
    if (when >= cut_start && when < cut_end) return noise_bit;
    data_time = when - tap * 25.0 + (real'(random() % 2001) / 1000.0 - 1.0) * jitter;
    position  = (data_time - t0) / ui;
    if (position < 0.0) return noise_bit;
    index    = longint'($floor(position));
    fraction = position - real'(index);
    if (fraction < 0.5 - eye / ui / 2.0 || fraction > 0.5 + eye / ui / 2.0) begin
      outside_eye[int'(index / 312)] = 1;
      return noise_bit;
    end
    word_index = int'(index / 12);
    bit_index  = 11 - int'(index % 12);
    while (word_index >= words.size()) add_frame();
    // The frame is already built, so its CRC word is changed in place.
    if (crc_flip_armed && word_index % 26 == 25 && bit_index == crc_flip_bit &&
        !crc_flipped.exists(word_index / 26)) begin
      crc_flip_armed = 0;
      crc_flipped[word_index / 26] = 1;
      if (flip_frame < 0) flip_frame = word_index / 26;
      flip_word  = 25;
      flip_bit   = bit_index;
      word = words[word_index];
      word[bit_index] = !word[bit_index];
      words[word_index] = word;
    end else if (crc_flip_next && flip_frame >= 0 && second_flip_frame < 0 &&
                 word_index == (flip_frame + 1) * 26 + 25 && bit_index == crc_flip_bit) begin
      second_flip_frame = flip_frame + 1;
      crc_flipped[second_flip_frame] = 1;
      word = words[word_index];
      word[bit_index] = !word[bit_index];
      words[word_index] = word;
    end
    if (bit_index == 0 && !last_bit_time.exists(word_index))
      last_bit_time[word_index] = t0 + real'(index) * ui + tap * 25.0;
    word = words[word_index];
    return word[bit_index];
  endfunction

  // DELAYF: the tap moves on the falling edge of MOVE, LOADN returns it to 0
  function void delay_update(bit move, bit direction, bit load_n);
    if (!load_n) begin
      tap = 0;
      dir_latched = 0;
    end else if (move_prev && !move && !cflag()) begin
      tap = direction ? tap - 1 : tap + 1;
      dir_latched = direction;
    end
    move_prev = move;
  endfunction

  function bit cflag();
    return (tap == 127 && !dir_latched) || (tap == 0 && dir_latched);
  endfunction

endclass


module link_side_tb;

  localparam real UI         = 2079.0;
  localparam int  SIDE_CYCLE = 8316;
  localparam int  EDGE_CYCLE = 4158;
  localparam int  CROSSING   = 24948;

  // CLOCKS
  logic clk = 1'b0;

  initial begin
    #1;
    #(4 * CROSSING - EDGE_CYCLE - 1);
    forever begin
      #(SIDE_CYCLE / 2) clk = 1'b1;
      #(SIDE_CYCLE / 2) clk = 1'b0;
    end
  end

  // side crossing tick from clock_gen: high in side phase 0, every third cycle
  logic crossing_tick = 1'b0;
  int   tick_offset   = 0;            // side cycles the tick is moved by
  int   side_count    = 0;

  always @(posedge clk) begin
    side_count    <= side_count + 1;
    crossing_tick <= (side_count + 1 + tick_offset) % 3 == 0;
  end

  // DUT
  logic              rst = 1'b1;
  logic              gear_ready = 1'b0;
  logic [15:0][3:0]  rx_bits = '0;
  logic [15:0]       delay_move, delay_direction, delay_load_n;
  logic [15:0]       delay_cflag = '0;
  logic [15:0][17:0] hold_a, hold_b;
  logic              hold_parity, tick_aligned;
  logic [15:0][7:0]  lane_status;
  logic [3:0]        counter_sel = '0;
  logic [4:0][15:0]  counter_value;
  logic              counter_clear = 1'b0;

  link_side dut (.*);

  // LANES
  lane_model lane[16];
  string     test;
  int        errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endfunction

  // sampling: the four samples of the previous side cycle, IDDRX2F order Q0 first
  real previous_edge = 0.0;
  always @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      lane[l].delay_update(delay_move[l], delay_direction[l], delay_load_n[l]);
      for (int q = 0; q < 4; q++)
        rx_bits[l][q] <= lane[l].sample(previous_edge + q * UI);
      delay_cflag[l] <= lane[l].cflag();
    end
    previous_edge = $realtime;
  end

  // HOLD REGISTER MONITOR AND FRAME CHECKER
  typedef struct {
    int  words;
    bit  open;
    bit [11:0] data[25];
    real write_time[25];
    bit  verdict_due;
    int  last_frame;
    bit  resync;                      // skip to the next ring 0
    bit  early;                       // ring 0 carried the early bit
  } lane_rx_t;

  lane_rx_t rx[16];
  int  frames_good[16], frames_flagged[16], frames_corrupt[16], frames_skipped[16];
  real latency_max = 0.0, latency_min = 1.0e9;
  real early_min = 1.0e9, late_max = 0.0;     // ring 0 latency by its early bit
  int  early_count = 0, late_count = 0;
  int  escapes = 0;
  int  writes = 0, write_cycle_errors = 0, last_write_cycle = -1, cycle = 0;
  real last_write_time = 0.0;
  logic last_parity = 1'b0;
  bit  seen_write = 0;
  bit  check_latency = 1;

  // A frame is placed when its verdict arrives: a frame with a good CRC by
  // its crossing number, which must follow the last one, a damaged frame in
  // the next place.
  function automatic void close_frame(int l, bit crc_error);
    int  crossing = int'(rx[l].data[24]);
    int  f;
    bit  corrupt = 0;
    if (crc_error) begin
      frames_flagged[l]++;
      if (rx[l].last_frame >= 0) rx[l].last_frame++;
      f = rx[l].last_frame;
      if (f < 0) begin
        frames_corrupt[l]++;
        return;
      end
    end else begin
      if (!lane[l].frame_of_crossing.exists(crossing) ||
          (rx[l].last_frame >= 0 && lane[l].frame_of_crossing[crossing] != rx[l].last_frame + 1)) begin
        // A damaged frame passes CRC-12 with a probability of 1/4096, so
        // escapes are counted here and judged against that rate at the end.
        escapes++;
        frames_corrupt[l]++;
        $display("%t lane %0d delivered a frame out of sequence with a good CRC verdict", $time, l);
        if (rx[l].last_frame >= 0) rx[l].last_frame++;
        return;
      end
      f = lane[l].frame_of_crossing[crossing];
      rx[l].last_frame = f;
    end
    for (int w = 0; w < 25; w++)
      if (rx[l].data[w] != lane[l].reference(f, w)) corrupt = 1;
    if (corrupt && !crc_error) begin
      escapes++;
      $display("%t lane %0d frame %0d delivered wrong words with a good CRC verdict", $time, l, f);
    end
    if (corrupt) frames_corrupt[l]++;
    else         frames_good[l]++;
    if (!corrupt && check_latency)
      for (int w = 0; w < 25; w++) begin
        longint index = longint'(f) * 26 + w;
        real    latency;
        if (!lane[l].last_bit_time.exists(index)) continue;
        latency = (rx[l].write_time[w] - lane[l].last_bit_time[index]) / SIDE_CYCLE;
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        if (w == 0 && rx[l].early) begin
          early_count++;
          if (latency < early_min) early_min = latency;
        end else if (w == 0) begin
          late_count++;
          if (latency > late_max) late_max = latency;
        end
      end
  endfunction

  function automatic void lane_word_in(int l, logic [17:0] word, real when);
    logic [1:0] kind = word[13:12];
    if (word[17] && (kind != 2'd2 || !word[16]))
      fail($sformatf("lane %0d early bit on a word of type %0d", l, kind));
    if (rx[l].resync) begin
      if (!word[16] || kind != 2'd2) return;
      rx[l].resync = 0;
      word[14] = 1'b0;                // its verdict belongs to a frame not followed
    end
    if (word[14]) begin
      if (!rx[l].verdict_due) fail($sformatf("lane %0d verdict without a frame", l));
      else close_frame(l, word[15]);
      rx[l].verdict_due = 0;
    end
    if (!word[16]) begin
      if (kind != 2'd0 || word[14]) fail($sformatf("lane %0d word while not locked", l));
      if (rx[l].open) begin
        rx[l].open = 0;
        frames_skipped[l]++;
      end
      rx[l].last_frame = -1;
      return;
    end
    case (kind)
      2'd2: begin
        if (rx[l].open) fail($sformatf("lane %0d ring 0 inside a frame", l));
        if (rx[l].verdict_due) fail($sformatf("lane %0d ring 0 before the last verdict", l));
        rx[l].open    = 1;
        rx[l].words   = 1;
        rx[l].data[0] = word[11:0];
        rx[l].write_time[0] = when;
        rx[l].early   = word[17];
      end
      2'd1: begin
        if (!rx[l].open || rx[l].words < 1 || rx[l].words > 23)
          fail($sformatf("lane %0d ring word out of place (%0d)", l, rx[l].words));
        else begin
          rx[l].data[rx[l].words] = word[11:0];
          rx[l].write_time[rx[l].words] = when;
          rx[l].words++;
        end
      end
      2'd3: begin
        if (!rx[l].open || rx[l].words != 24)
          fail($sformatf("lane %0d header after %0d words", l, rx[l].words));
        else begin
          rx[l].data[24]       = word[11:0];
          rx[l].write_time[24] = when;
          rx[l].verdict_due    = 1;
        end
        rx[l].open = 0;
      end
      default: ;
    endcase
  endfunction

  int tick_cycle = 0;
  localparam int write_after_tick = 1;   // hold parity seen one cycle after a tick, modulo 3

  always @(posedge clk) begin
    cycle++;
    if (crossing_tick) tick_cycle = cycle;
    if (!tick_aligned) seen_write = 0;
    if (tick_aligned && hold_parity != last_parity) begin
      writes++;
      if (seen_write && cycle - last_write_cycle != 3) write_cycle_errors++;
      seen_write       = 1;
      last_write_cycle = cycle;
      last_write_time  = $realtime - SIDE_CYCLE;
      for (int l = 0; l < 16; l++)
        lane_word_in(l, hold_parity ? hold_b[l] : hold_a[l], $realtime - SIDE_CYCLE);
    end
    last_parity = hold_parity;
  end

  // COMMON TASKS
  // counter k of lane l as stored (0 CRC, 1 crossing number, 2 lock loss, 3 slip wrap)
  function automatic int counter(int l, int k);
`ifdef SYNTHESIS
    return int'(dut.u_counters.u_block.memory[4 * l + k][15:0]);
`else
    return int'(dut.u_counters.memory[4 * l + k]);
`endif
  endfunction

  function automatic bit locked(int l);
    return lane_status[l][0];
  endfunction

  task automatic wait_crossings(int n);
    repeat (3 * n) @(posedge clk);
  endtask

  task automatic wait_locked(int l, int limit, output int crossings);
    crossings = 0;
    while (!locked(l) && crossings < limit) begin
      wait_crossings(1);
      crossings++;
    end
  endtask

  task automatic start_gearing();
    repeat (4) @(posedge clk);
    gear_ready = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;
  endtask

  function automatic void report_lanes();
    for (int l = 0; l < 16; l++)
      $display("lane %2d status %08b good %0d flagged %0d corrupt %0d skipped %0d counters crc %0d",
               l, lane_status[l], frames_good[l], frames_flagged[l], frames_corrupt[l],
               frames_skipped[l], counter(l, 0));
  endfunction

  function automatic void clear_rx();
    for (int l = 0; l < 16; l++) begin
      rx[l].open = 0;
      rx[l].verdict_due = 0;
      rx[l].last_frame = -1;
      rx[l].resync = 1;
      frames_good[l] = 0;
      frames_flagged[l] = 0;
      frames_corrupt[l] = 0;
      frames_skipped[l] = 0;
    end
  endfunction

  // lock time of every lane, in crossings from the release of reset
  int lock_time[16];
  initial for (int l = 0; l < 16; l++) lock_time[l] = -1;
  int crossing_count = 0;
  always @(posedge clk) if (!rst) begin
    if (dut.side_phase == 2'd0) crossing_count++;
    for (int l = 0; l < 16; l++)
      if (lock_time[l] < 0 && locked(l)) lock_time[l] = crossing_count;
  end

  `include "link_tests.svh"
  `include "early_tests.svh"
  `include "scan_tests.svh"

  initial begin
    for (int l = 0; l < 16; l++) lane[l] = new(l);
    clear_rx();
    if (!$value$plusargs("test=%s", test)) test = "offsets";
    run_test(test);
    check_escapes();
    if (errors != 0) $fatal(1, "test %s: %0d errors", test, errors);
    $display("PASS %s", test);
    $finish;
  end

endmodule
