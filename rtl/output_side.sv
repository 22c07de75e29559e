// Right side clock end of the output handoff, feeding the ODDRX2F of the four pairs.
module output_side (
  input  logic            clk,
  input  logic            rst,

  input  logic [47:0]     out_hold_a,
  input  logic [47:0]     out_hold_b,
  input  logic            out_parity,
  input  logic            crossing_tick,   // high in side phase 0, from clock_gen
  input  logic            gear_ready,
  input  logic            bus_clk,
  input  logic            clock_loss,      // crystal_flag of the supervisor, bus_clk
  input  logic            gear_unconfirmed, // clock_gen, bus_clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic            pipe_reset,      // rst_proc, clk_proc, synchronized here
  /* verilator lint_on SYNCASYNCNET */
  input  logic            pipe_running,    // schedule_running of deskew, clk_proc

  output logic [3:0][3:0] oddr_data,       // registered in out_io
  output logic            tick_aligned
);

  localparam int SETTLE = 4;     // crossings after the tick before the read choice
  localparam int MISSES = 4;     // parity misses before a new choice
  localparam int PIPE_SETTLE = 8; // crossings after a processing reset before its frames are used
  localparam int MARK_WINDOW = 127; // crossings of own marking after the mark rises or the side starts
  localparam int ORBIT = 3564;

  // SIDE PHASE
  // clock_gen raises gear_ready only with the divider phase fixed, and its
  // tick falls in the side cycle that starts on the reference crossing edge.
  logic [1:0] side_phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      side_phase   <= '0;
      tick_aligned <= 1'b0;
    end else if (!gear_ready) begin
      tick_aligned <= 1'b0;
    end else if (crossing_tick) begin
      side_phase   <= 2'd1;
      tick_aligned <= 1'b1;
    end else begin
      side_phase <= (side_phase == 2'd2) ? 2'd0 : side_phase + 2'd1;
    end
  end

  // PARITY SYNCHRONIZER
  // out_parity changes on the processing edge in the middle of a crossing.
  // parity_sync[0] takes it on every side edge, and the sample used is the
  // one taken on the crossing edge, 12.5 ns from either change, which sits
  // in parity_sync[1] during side phase 1.
  logic [1:0] parity_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      parity_sync <= '0;
    else
      parity_sync <= {parity_sync[0], out_parity};

  // READ CHOICE
  // read_b names the register of the crossing whose phase 0 comes next or is
  // in progress. It turns at the end of phase 1, is chosen once from the
  // parity, and is chosen again only if the framer's alternation moves.
  logic [2:0] settle_count;
  logic [2:0] parity_misses;
  logic       read_b;
  logic       chosen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle_count  <= '0;
      parity_misses <= '0;
      read_b        <= 1'b0;
      chosen        <= 1'b0;
    end else if (!tick_aligned) begin
      settle_count  <= '0;
      parity_misses <= '0;
      chosen        <= 1'b0;
    end else if (side_phase == 2'd1) begin
      if (!chosen) begin
        if (settle_count == 3'(SETTLE)) begin
          chosen <= 1'b1;
          read_b <= ~parity_sync[1];
        end else begin
          settle_count <= settle_count + 3'd1;
          read_b       <= ~read_b;
        end
      end else if (parity_sync[1] != read_b) begin
        parity_misses <= parity_misses + 3'd1;
        if (parity_misses == 3'(MISSES - 1)) begin
          read_b        <= ~parity_sync[1];
          parity_misses <= '0;
        end else begin
          read_b <= ~read_b;
        end
      end else begin
        parity_misses <= '0;
        read_b        <= ~read_b;
      end
    end
  end

  // CAPTURE
  // Each hold register bit goes straight into a register of its own, so the
  // crossing nets end on registers and their routed delay can be checked.
  // The framer writes bits 11-8 of every pair on the processing edge in the
  // middle of the crossing before, and bits 7-0 on the crossing edge. Bits
  // 11-8 are taken on the next crossing edge (phase 2 to 0), 12.5 ns after
  // their write, and bits 7-0 one side cycle later (phase 0 to 1), 8.3 ns
  // after theirs. Nibble 0 is then at the serializer in phase 0, with no
  // side cycle added to the latency.
  logic [15:0] high_a, high_b;   // bits 11-8 of the four pairs
  logic [31:0] low_a, low_b;     // bits 7-0 of the four pairs
  logic        take_high;
  logic        take_low;

  assign take_high = side_phase == 2'd2;
  assign take_low  = side_phase == 2'd0;

  always_ff @(posedge clk)
    for (int pair = 0; pair < 4; pair++) begin
      if (take_high && !read_b) high_a[4*pair +: 4] <= out_hold_a[12*pair+8 +: 4];
      if (take_high && read_b)  high_b[4*pair +: 4] <= out_hold_b[12*pair+8 +: 4];
      if (take_low && !read_b)  low_a[8*pair +: 8]  <= out_hold_a[12*pair +: 8];
      if (take_low && read_b)   low_b[8*pair +: 8]  <= out_hold_b[12*pair +: 8];
    end

  // WORD IN PROGRESS
  // word_b and word_valid follow read_b at the crossing edge, so they stay
  // on the crossing being sent while read_b has already turned to the next.
  logic word_b;
  logic word_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_b     <= 1'b0;
      word_valid <= 1'b0;
    end else if (!tick_aligned) begin
      word_valid <= 1'b0;
    end else if (side_phase == 2'd2) begin
      word_b     <= read_b;
      word_valid <= chosen;
    end

  // CLOCK LOSS AND ALIGNMENT MARKS
  // Both marks are registered again on the bus clock beside their
  // synchronizers, so that the crossing nets stay short although the
  // supervisor and clock_gen are placed far from the output side.
  logic       loss_held;
  logic       unconfirmed_held;
  logic [1:0] mark_sync;
  logic [1:0] unconfirmed_sync;
  logic       mark;
  logic       mark_any;

  always_ff @(posedge bus_clk) begin
    loss_held        <= clock_loss;
    unconfirmed_held <= gear_unconfirmed;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mark_sync        <= '0;
      unconfirmed_sync <= '0;
    end else begin
      mark_sync        <= {mark_sync[0], loss_held};
      unconfirmed_sync <= {unconfirmed_sync[0], unconfirmed_held};
    end

  // MARK WINDOW
  // The side marks only the frames that leave in the first MARK_WINDOW
  // crossings of a clock loss mark, which covers the events in flight until
  // the PLL reset. Every later event is processed with the crystal flag and
  // marked by the sorter. Past the window the side forwards the framer's
  // frames unchanged, because the framer moves its grid by one crossing at
  // a slip of the lanes on the crystal, and marks or own frames placed on
  // the old grid would cut the frames around the move. Own frames, sent
  // while the framer is not trusted, carry the mark for as long as it is set.
  logic [6:0] mark_age;
  logic       window_over;        // mark_age has reached MARK_WINDOW

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mark_age    <= '0;
      window_over <= 1'b0;
    end else if (!tick_aligned || !mark_sync[1]) begin
      mark_age    <= '0;
      window_over <= 1'b0;
    end else if (side_phase == 2'd2 && !window_over) begin
      mark_age    <= mark_age + 7'd1;
      window_over <= mark_age == 7'(MARK_WINDOW - 1);
    end

  assign mark     = mark_sync[1] && !window_over;
  assign mark_any = mark || unconfirmed_sync[1];

  // PROCESSING STATE
  // While the processing domain is in reset, for PIPE_SETTLE crossings after
  // it, and while its schedule is not running, its hold registers carry no
  // frame that can be trusted.
  logic [1:0] pipe_sync;
  logic [1:0] running_sync;
  logic [3:0] pipe_quiet;
  logic       untrusted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pipe_sync    <= '1;
      running_sync <= '0;
      pipe_quiet   <= '0;
    end else begin
      pipe_sync    <= {pipe_sync[0], pipe_reset};
      running_sync <= {running_sync[0], pipe_running};
      if (pipe_sync[1] || !running_sync[1])
        pipe_quiet <= '0;
      else if (side_phase == 2'd2 && pipe_quiet != 4'(PIPE_SETTLE))
        pipe_quiet <= pipe_quiet + 4'd1;
    end

  // FRAMER POSITION
  // The output side learns the word number of the framer's frames from the
  // alignment word 0xBC5 on all four pairs, seen twice 26 crossings apart. A
  // crossing number of 3013 also reads 0xBC5 on every pair, but never in two
  // frames running. An alignment word missing where it is due drops the
  // position. The framer is followed whatever the side sends.
  logic [11:0]      word_now;              // pair 0, complete in phases 1 and 2
  logic             alignment_seen;
  logic [4:0]       alignment_gap;
  logic [4:0]       framer_position;
  logic             framer_known;

  // Both registers are compared and the result picked after, which keeps
  // the register choice out of the compare.
  logic alignment_a;
  logic alignment_b;

  always_comb begin
    alignment_a = 1'b1;
    alignment_b = 1'b1;
    word_now    = word_b ? {high_b[3:0], low_b[7:0]} : {high_a[3:0], low_a[7:0]};
    for (int pair = 0; pair < 4; pair++) begin
      if ({high_a[4*pair +: 4], low_a[8*pair +: 8]} != 12'hBC5) alignment_a = 1'b0;
      if ({high_b[4*pair +: 4], low_b[8*pair +: 8]} != 12'hBC5) alignment_b = 1'b0;
    end
    alignment_seen = word_valid && (word_b ? alignment_b : alignment_a);
  end

  // The compare is registered at the end of phase 1, and the position and
  // gap follow at the end of phase 2, where the own frames are decided on
  // their new values.
  logic       alignment_match;
  logic       set_position;                // a sighting fixes the position at 24
  logic [4:0] gap_next;
  logic [4:0] framer_plus;
  logic [4:0] framer_next;
  logic       framer_at_end;               // word 25 of the framer, after a sighting
  logic       known_next;

  always_ff @(posedge clk)
    if (side_phase == 2'd1)
      alignment_match <= alignment_seen;

  assign set_position  = word_valid && alignment_match && alignment_gap == 5'd25;
  assign framer_plus   = (framer_position == 5'd25) ? '0 : framer_position + 5'd1;
  assign framer_next   = set_position ? 5'd25 : framer_plus;
  assign framer_at_end = !set_position && framer_position == 5'd25;

  always_comb begin
    gap_next   = alignment_gap;
    known_next = framer_known;
    if (!word_valid) begin
      gap_next   = '1;
      known_next = 1'b0;
    end else if (alignment_match) begin
      gap_next = '0;
      if (alignment_gap == 5'd25) known_next = 1'b1;
    end else begin
      if (alignment_gap != '1) gap_next = alignment_gap + 5'd1;
      if (framer_position == 5'd24) known_next = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      alignment_gap   <= '1;
      framer_position <= '0;
      framer_known    <= 1'b0;
    end else if (!tick_aligned) begin
      alignment_gap   <= '1;
      framer_position <= '0;
      framer_known    <= 1'b0;
    end else if (side_phase == 2'd2) begin
      alignment_gap   <= gap_next;
      framer_known    <= known_next;
      framer_position <= framer_next;
    end

  assign untrusted = pipe_sync[1] || pipe_quiet != 4'(PIPE_SETTLE) || !chosen;

  // OWN FRAMES
  // Without trusted frames from the processing domain the side sends empty
  // frames of its own: every candidate word the affected bit alone, flags
  // 0x011, the missing mask 0xFF, the alignment word and a CRC of the words
  // sent, numbered as the event due in the slot. They start on the frame
  // grid of the framer, whose word count runs from the first tick and on
  // when its alignment word is missed, and keep that grid while the framer
  // is relearned. The rest of a frame cut short is sent as zero words, which
  // never form a frame.
  // Once the framer's position is known and differs from the grid of the
  // own frames, as after a start or a relock, zero words fill the time from
  // the end of an own frame up to the framer's next word 0, so no frame is
  // cut, and the own frames go on from there on the framer's grid. The side
  // goes back to the framer at the end of one of its frames, once the
  // framer has been trusted again for PIPE_SETTLE crossings. A framer that moves its grid while trusted
  // (its first event) is followed at once, so the event goes out whole.
  // With a mark set the side goes to its own frames instead, because marks
  // put on a grid that has moved would break the framer's frames.
  // A schedule that stops outside a processing reset (a pipeline restart)
  // leaves the framer sending, so the side forwards the frame in progress to
  // its end and starts its own frames at the framer's next word 0.
  logic        own;                      // own frames are sent
  logic        framer_finish;            // the framer's frame in progress goes out whole
  logic        own_started;              // the own frame in progress began at word 0
  logic        fill;                     // zero words up to the framer's word 0
  logic [4:0]  own_position;
  logic [4:0]  word_position;
  logic        sending;                  // the word has a known position in a frame
  logic [11:0] frame_number;             // crossing number of the latest frame sent
  logic [11:0] own_number;

  // own_number is registered, because frame_number changes only at word 8
  // and own_number is used only at word 8 of the next frame.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      own_number <= 12'd26;
    else
      own_number <= (frame_number >= 12'(ORBIT - 26)) ? frame_number - 12'(ORBIT - 26)
                                                      : frame_number + 12'd26;

  function automatic logic [11:0] own_word(input logic [4:0] position, input logic [11:0] number);
    case (position)
      5'd0:    return 12'h800;
      5'd2:    return 12'h008;
      5'd5:    return 12'h080;
      5'd8:    return number;
      5'd9:    return 12'h011;
      5'd11:   return 12'h0FF;
      5'd24:   return 12'hBC5;
      default: return 12'h000;
    endcase
  endfunction

  // NEXT CROSSING
  // The state of the next crossing is formed here and taken at the end of
  // phase 2, also into registers of the position and the sending state, so
  // the serializer input only picks between ready values.
  logic [4:0]  own_plus;
  logic        own_next;
  logic        fill_next;
  logic        started_next;
  logic [11:0] own_upcoming;
  logic [11:0] own_value;
  logic        output_on;                // the pairs carry words, not zeros

  assign own_plus     = (own_position == 5'd25) ? '0 : own_position + 5'd1;
  assign own_upcoming = own_word(own_plus, own_number);

  // Taken from framer_known and set_position rather than known_next, on
  // which yosys-abc aborts in &mfs in the out-of-context synthesis. They
  // differ only at a missed alignment word, where the frame is broken anyway.
  assign framer_finish = !pipe_sync[1] && chosen && (framer_known || set_position) && !framer_at_end;

  always_comb begin
    own_next     = own;
    fill_next    = fill;
    started_next = own_started;
    if (own && own_position == 5'd25) begin
      started_next = 1'b1;
      fill_next    = known_next && !framer_at_end;
      own_next     = !fill_next && (untrusted || !known_next);
    end else if (!own && (untrusted || (mark_any && !known_next)) && !framer_finish) begin
      started_next = framer_at_end;
      own_next     = 1'b1;
      fill_next    = 1'b0;
    end else if (fill && framer_at_end) begin
      fill_next = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      own           <= 1'b0;
      own_started   <= 1'b0;
      fill          <= 1'b0;
      own_position  <= '0;
      own_value     <= '0;
      word_position <= '0;
      sending       <= 1'b0;
      output_on     <= 1'b0;
    end else if (!tick_aligned) begin
      own           <= 1'b0;
      fill          <= 1'b0;
      word_position <= '0;
      sending       <= 1'b0;
      output_on     <= 1'b0;
    end else if (side_phase == 2'd2) begin
      own           <= own_next;
      fill          <= fill_next;
      own_position  <= own ? own_plus : framer_next;
      own_started   <= started_next;
      own_value     <= !started_next ? 12'h000 : own ? own_upcoming : 12'h800;
      word_position <= (own && own_next) ? own_plus : framer_next;
      sending       <= (chosen || own_next) && (own_next || known_next) && !fill_next;
      output_on     <= (chosen || own_next) && !fill_next;
    end

  // MARKING
  // With the mark set, every nibble not yet sent gets the affected bit of its
  // candidate (word 0 bit 11, word 2 bit 3, word 5 bit 7) and flag bits 0 and
  // 1 (word 9). Word 25 then carries the CRC of the words actually sent. A
  // frame that gets a mark bit after its word 0 left unmarked would carry
  // unmarked candidates, so its CRC is sent inverted and the receiver drops
  // the frame. A mark that arrives after word 9 changes nothing.
  function automatic logic [11:0] crc_nibble(input logic [11:0] crc, input logic [3:0] nibble);
    logic [11:0] value;
    value = crc;
    for (int index = 3; index >= 0; index--)
      value = (value[11] ^ nibble[index]) ? {value[10:0], 1'b0} ^ 12'h80F : {value[10:0], 1'b0};
    return value;
  endfunction

  logic [3:0]       mark_bits;
  logic             substitute;
  logic             frame_marked;
  logic             frame_marked_first;    // the mark was set at word 0
  logic             frame_partial;         // marked after a mark position left unmarked
  logic             mark_frame;            // the frame being sent takes the mark
  logic             frame_started;         // the CRC has seen the frame from word 0
  logic [3:0][3:0]  nibble_out;
  logic [3:0][11:0] frame_crc;

  assign substitute = sending && word_position == 5'd25 && frame_started && (frame_marked || own) &&
                      !(own && !own_started);

  // Own frames carry the mark for as long as it is set.
  assign mark_frame = mark_any || (own && mark_sync[1]);

  always_comb begin
    mark_bits = '0;
    if (mark_frame && sending)
      case ({word_position, side_phase})
        {5'd0, 2'd0}: mark_bits = 4'b1000;
        {5'd2, 2'd2}: mark_bits = 4'b1000;
        {5'd5, 2'd1}: mark_bits = 4'b1000;
        {5'd9, 2'd2}: mark_bits = (mark || (own && mark_sync[1])) ? 4'b0011 : 4'b0001;
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      frame_number <= '0;
    else if (sending && word_position == 5'd8 && side_phase == 2'd2)
      frame_number <= own ? own_number : word_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_marked  <= 1'b0;
      frame_marked_first <= 1'b0;
      frame_partial <= 1'b0;
      frame_started <= 1'b0;
    end else if (!sending) begin
      frame_started <= 1'b0;
    end else if (word_position != 5'd25) begin
      if (word_position == 5'd0 && side_phase == 2'd0) begin
        frame_started      <= 1'b1;
        frame_marked_first <= mark_frame;
        frame_partial      <= 1'b0;
      end else if (mark_bits != '0 && !frame_marked_first) begin
        frame_partial <= 1'b1;
      end
      frame_marked <= (word_position == 5'd0 && side_phase == 2'd0) ? mark_frame : frame_marked || mark_frame;
    end

  // CRC OF THE NIBBLES SENT
  // The CRC register runs one nibble behind. Each nibble is registered as
  // sent and taken in the next cycle, which keeps the CRC steps out of the
  // path to the serializer, and crc_now adds the last nibble back.
  logic [3:0][3:0]  sent_nibble;
  logic             crc_take;
  logic             crc_first;
  logic [3:0][11:0] crc_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sent_nibble <= '0;
      crc_take    <= 1'b0;
      crc_first   <= 1'b0;
      frame_crc   <= '1;
    end else begin
      sent_nibble <= nibble_out;
      crc_take    <= sending && word_position != 5'd25;
      crc_first   <= sending && word_position == 5'd0 && side_phase == 2'd0;
      frame_crc   <= crc_now;
    end

  always_comb
    for (int pair = 0; pair < 4; pair++)
      crc_now[pair] = crc_take ? crc_nibble(crc_first ? 12'hFFF : frame_crc[pair], sent_nibble[pair])
                               : frame_crc[pair];

  // Word 25 is substituted only after an alignment word sent as 0xBC5, so
  // the CRC of the frame is formed from its last two nibbles as constants
  // while they leave, and held in a register through word 25.
  logic [3:0][11:0] crc_final;

  always_ff @(posedge clk)
    if (word_position == 5'd24 && side_phase == 2'd2)
      for (int pair = 0; pair < 4; pair++)
        crc_final[pair] <= crc_nibble(crc_nibble(frame_crc[pair], 4'hC), 4'h5);

  // SERIALIZER INPUTS
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      logic [3:0]  nibble;
      logic [3:0]  marked;
      logic [11:0] crc_word;
      crc_word = crc_final[pair] ^ {12{frame_partial}};
      case (side_phase)
        2'd0:    nibble = word_b ? high_b[4*pair +: 4] : high_a[4*pair +: 4];
        2'd1:    nibble = word_b ? low_b[8*pair+4 +: 4] : low_a[8*pair+4 +: 4];
        default: nibble = word_b ? low_b[8*pair +: 4] : low_a[8*pair +: 4];
      endcase
      if (own)
        case (side_phase)
          2'd0:    nibble = own_value[11:8];
          2'd1:    nibble = own_value[7:4];
          default: nibble = own_value[3:0];
        endcase
      if (substitute)
        case (side_phase)
          2'd0:    nibble = crc_word[11:8];
          2'd1:    nibble = crc_word[7:4];
          default: nibble = crc_word[3:0];
        endcase
      marked           = nibble | mark_bits;
      nibble_out[pair] = marked;
      oddr_data[pair]  = output_on ? {marked[0], marked[1], marked[2], marked[3]} : 4'h0;
    end
  end

endmodule
