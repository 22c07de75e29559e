// Output frames of the four candidate pairs, written into the A/B hold registers.
module output_framer (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_grid,       // rst_count, the frame grid survives rst
  input  logic              rst_intake,     // rst_pipe, rst or a pipeline restart, list intake only

  input  logic              list_strobe,
  input  logic [11:0]       list_event,
  input  logic [11:0][31:0] list_cand,      // valid in the cycle after list_strobe
  input  logic [11:0]       list_flags,
  input  logic [31:0]       list_crc_mask,
  input  logic [31:0]       list_missing_mask,

  input  logic [11:0]       bx,
  input  logic              bx_strobe,
  input  logic              shift_ahead,    // the frames are due one crossing behind bx
  input  logic              shift_behind,   // one crossing ahead of it
  input  logic [11:0]       latency,

  output logic [47:0]       out_hold_a,
  output logic [47:0]       out_hold_b,
  output logic              out_parity,
  output logic              late_error
);

  import crc12_pkg::*;

  localparam int ORBIT        = 3564;
  localparam int OUTPUT_DELAY = 31;
  localparam int FRAME_WORDS  = 26;
  localparam int EARLY_WINDOW = 13;    // crossings a list may wait for its slot

  // value modulo the orbit for value below three orbits; both subtractions
  // run side by side
  function automatic logic [11:0] orbit_mod(input logic [13:0] value);
    logic [11:0] minus_one, minus_two;
    minus_one = 12'(value - 14'(ORBIT));
    minus_two = 12'(value - 14'(2 * ORBIT));
    if (value >= 14'(2 * ORBIT))
      return minus_two;
    else if (value >= 14'(ORBIT))
      return minus_one;
    else
      return value[11:0];
  endfunction

  // Word w of pair k. An empty frame carries twelve empty slots with the
  // affected bit, flags 0x011 and every lane missing.
  function automatic logic [11:0] frame_word(
      input int                k,
      input logic [4:0]        word,
      input logic              carries_list,
      input logic [11:0][31:0] cand,
      input logic [11:0]       event_number,
      input logic [11:0]       flags,
      input logic [31:0]       crc_mask,
      input logic [31:0]       missing_mask,
      input logic [11:0]       crc);
    logic [95:0] packed_cand;
    logic [11:0] result;
    if (carries_list)
      packed_cand = {cand[k], cand[k+4], cand[k+8]};
    else
      packed_cand = {3{32'h8000_0000}};
    case (word)
      5'd0:    result = packed_cand[95:84];
      5'd1:    result = packed_cand[83:72];
      5'd2:    result = packed_cand[71:60];
      5'd3:    result = packed_cand[59:48];
      5'd4:    result = packed_cand[47:36];
      5'd5:    result = packed_cand[35:24];
      5'd6:    result = packed_cand[23:12];
      5'd7:    result = packed_cand[11:0];
      5'd8:    result = event_number;
      5'd9:    result = carries_list ? flags : 12'h011;
      5'd10:   result = carries_list ? {4'h0, crc_mask[8*k +: 8]} : 12'h000;
      5'd11:   result = carries_list ? {4'h0, missing_mask[8*k +: 8]} : 12'h0FF;
      5'd24:   result = 12'hBC5;
      5'd25:   result = crc;
      default: result = 12'h000;
    endcase
    return result;
  endfunction

  // SCHEDULE
  // due_event is the event whose word 0 belongs to the next crossing. The
  // sums are formed in phase 0 and reduced modulo the orbit in phase 1, and
  // the result is used through the following crossing.
  // After a move of the count on the crystal the frames keep the old count
  // for a while, which the shift puts back.
  logic [11:0] delay_total;
  logic [13:0] due_sum, window_sum;
  logic [11:0] due_event;
  logic [11:0] window_last;      // event due EARLY_WINDOW crossings after due_event
  logic [13:0] due_base, window_base;

  always_comb begin
    due_base    = 14'(2 + ORBIT);
    window_base = 14'(2 + EARLY_WINDOW + ORBIT);
    if (shift_ahead) begin
      due_base    = 14'(1 + ORBIT);
      window_base = 14'(1 + EARLY_WINDOW + ORBIT);
    end else if (shift_behind) begin
      due_base    = 14'(3 + ORBIT);
      window_base = 14'(3 + EARLY_WINDOW + ORBIT);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_total <= 12'(OUTPUT_DELAY);
      due_sum     <= '0;
      window_sum  <= '0;
    end else begin
      delay_total <= orbit_mod(14'(latency) + 14'(OUTPUT_DELAY));
      due_sum     <= 14'(bx) + due_base - 14'(delay_total);
      window_sum  <= 14'(bx) + window_base - 14'(delay_total);
    end
  end

  // A restart parks both numbers on 0xFFF, which no list carries, so no
  // list is taken until the next phase 1 sets them from the running sums.
  // A list announced in the cycle of the restart has no candidates behind it.
  always_ff @(posedge clk or posedge rst_intake) begin
    if (rst_intake) begin
      due_event   <= '1;
      window_last <= '1;
    end else if (!bx_strobe) begin
      due_event   <= orbit_mod(due_sum);
      window_last <= orbit_mod(window_sum);
    end
  end

  // LIST INTAKE
  // A list is sent if its word 0 is due 1 to 14 crossings ahead and the
  // frame registers are free; any other list counts as late and is dropped.
  // The candidates arrive one cycle after the rest of the list.
  // The window is kept as its first and last event number, so that the
  // check is two compares rather than a subtraction modulo the orbit.
  logic        frame_list;       // the frame being sent carries a list
  logic        cand_due;         // list_cand carries the list of the last cycle
  logic [4:0]  word_next;        // word written in the next phase 0
  logic        frame_pending;
  logic [11:0][31:0] frame_cand;
  logic [11:0] frame_event, frame_flags;
  logic [31:0] frame_crc_mask, frame_missing_mask;
  logic [11:0] empty_start;      // crossing before the empty frame's word 0
  logic [13:0] empty_base;
  logic        grid_odd;         // bx[0] while the count is not renumbered
  logic [13:0] empty_sum;
  logic [11:0] empty_event;

  logic        in_window;
  logic        pending_in_window;
  logic        registers_free;
  logic        list_now;         // word 0 goes out at the next crossing
  logic        list_later;
  logic        pending_now;
  (* keep *) logic start_list;   // a net of its own, so that it only picks the final nibble

  function automatic logic in_range(input logic [11:0] number, input logic [11:0] first,
                                  input logic [11:0] last);
    if (!(last < first))
      return number >= first && !(last < number);
    else
      return number >= first || !(last < number);
  endfunction

  assign in_window         = in_range(list_event, due_event, window_last);
  assign pending_in_window = in_range(frame_event, due_event, window_last);
  assign registers_free = !frame_list || (word_next >= 5'd12) || (word_next == 5'd0);
  assign list_now       = list_strobe && bx_strobe && (list_event == due_event);
  assign list_later     = list_strobe && in_window && (list_event != due_event) && registers_free;
  assign pending_now    = frame_pending && (frame_event == due_event);
  assign start_list     = bx_strobe && (list_now || pending_now);

  // A restart drops a waiting list, but the registers of a frame in
  // progress keep their list, so the frame leaves whole.
  always_ff @(posedge clk or posedge rst_intake) begin
    if (rst_intake) begin
      frame_pending <= 1'b0;
      late_error    <= 1'b0;
    end else begin
      late_error <= list_strobe && !list_now && !list_later;
      if (list_strobe)
        frame_pending <= list_later;
      else if (start_list || !pending_in_window)
        frame_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cand_due           <= 1'b0;
      frame_cand         <= '0;
      frame_event        <= '0;
      frame_flags        <= '0;
      frame_crc_mask     <= '0;
      frame_missing_mask <= '0;
    end else begin
      // Every list is stored, so that only the two flags above depend on
      // the window compare. A list that arrives while a frame still reads
      // its registers can only come from a broken schedule and is flagged.
      cand_due <= list_strobe;
      if (cand_due)
        frame_cand <= list_cand;
      if (list_strobe) begin
        frame_event        <= list_event;
        frame_flags        <= list_flags;
        frame_crc_mask     <= list_crc_mask;
        frame_missing_mask <= list_missing_mask;
      end
    end
  end

  // WORD ORDER
  // Nibble 0 of the word for crossing c+1 is written at the end of phase 0
  // of crossing c and bits 7-0 at the end of phase 1. The side clock takes
  // nibble 0 within 4.2 ns after crossing c+1 starts, too soon for a write
  // at that edge, while bits 7-0 are taken a side cycle later. A word that
  // continues a frame is formed a cycle early, in phase 1 of the crossing
  // before, so that the start decision only picks between ready nibbles.
  // Word 0 of a list is the exception. Its nibble 0 is the affected bit and
  // zeros, which is bit 0 of the flags, and its bits 7-0 come from the
  // candidates, straight from list_cand when the list starts in the cycle
  // of its strobe.
  logic [4:0]  early_word;
  logic        early_list;
  logic [4:0]  late_word;
  logic        late_start;       // word 0 of a list
  logic        late_fresh;       // and its candidates arrive now
  logic [11:0] next_word [4];
  logic [7:0]  low_byte [4];
  logic        write_b;
  logic [3:0][11:0] crc;

  assign early_word = (start_list || word_next == 5'd0) ? 5'd0 : word_next;
  assign early_list = start_list || (frame_list && word_next != 5'd0);
  assign write_b    = ~grid_odd;    // crossing c+1 even: A, odd: B

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_list  <= 1'b0;
      late_word   <= '0;
      late_start  <= 1'b0;
      late_fresh  <= 1'b0;
    end else if (bx_strobe) begin
      frame_list <= early_list;
      late_word  <= early_word;
      late_start <= start_list;
      late_fresh <= list_now;
    end
  end

  // FRAME GRID
  // The word count runs on through a processing reset, which leaves the
  // crossing count and the senders' numbering alone, so the empty frames
  // after it stay on the grid of the event frames and the output side can
  // hand back from its own frames without cutting one.
  // The A/B alternation follows the crossings and not bx[0], so that a
  // renumbering of the count never writes one register twice in a row.
  always_ff @(posedge clk or posedge rst_grid) begin
    if (rst_grid) begin
      word_next   <= '0;
      empty_start <= '0;
      empty_base  <= 14'(1 + ORBIT);
      grid_odd    <= 1'b0;
    end else if (bx_strobe) begin
      word_next <= (early_word == 5'(FRAME_WORDS - 1)) ? 5'd0 : early_word + 5'd1;
      if (!start_list && word_next == 5'd0) begin
        empty_start <= bx;
        empty_base  <= due_base - 14'd1;
      end
    end else begin
      grid_odd <= ~grid_odd;
    end
  end

  // An empty frame is numbered as the event that would be due in its slot.
  // Word 8 is eight crossings away, so the number is worked out meanwhile.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      empty_sum   <= '0;
      empty_event <= '0;
    end else begin
      empty_sum   <= 14'(empty_start) + empty_base - 14'(delay_total);
      empty_event <= orbit_mod(empty_sum);
    end
  end

  // HOLD REGISTERS
  // Pair k sits in bits 12k+11 to 12k of each register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_hold_a <= '0;
      out_hold_b <= '0;
      out_parity <= 1'b0;
      crc        <= {4{CRC12_INIT}};
      for (int k = 0; k < 4; k++) begin
        next_word[k] <= '0;
        low_byte[k]  <= '0;
      end
    end else if (bx_strobe) begin
      // The CRC takes in the word of this crossing from its hold register.
      out_parity <= write_b;
      for (int k = 0; k < 4; k++) begin
        logic [11:0] word;
        logic [11:0] current;
        logic [11:0] crc_next;
        logic [3:0]  nibble;
        current  = grid_odd ? out_hold_b[12*k +: 12] : out_hold_a[12*k +: 12];
        crc_next = crc12_word((late_word == 5'd0) ? CRC12_INIT : crc[k], current);
        crc[k]  <= crc_next;
        word = next_word[k];
        low_byte[k] <= (word_next == 5'd0) ? 8'h00 : word[7:0];
        if (start_list)
          nibble = {list_now ? list_flags[0] : frame_flags[0], 3'b000};
        else if (word_next == 5'd0)
          nibble = 4'h8;          // empty frame, word 0
        else
          nibble = word[11:8];
        if (write_b)
          out_hold_b[12*k+8 +: 4] <= nibble;
        else
          out_hold_a[12*k+8 +: 4] <= nibble;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        // verilator lint_off UNUSEDSIGNAL
        logic [31:0] fresh_cand, stored_cand;
        // verilator lint_on UNUSEDSIGNAL
        logic [7:0]  low;
        fresh_cand  = list_cand[k];
        stored_cand = frame_cand[k];
        low = late_start ? stored_cand[27:20] : low_byte[k];
        if (late_fresh)
          low = fresh_cand[27:20];
        if (write_b)
          out_hold_b[12*k +: 8] <= low;
        else
          out_hold_a[12*k +: 8] <= low;

        // The inputs of the next word are still at the next phase 0, except
        // the candidates of a list that starts now, which arrive only in
        // list_cand. The CRC of word 25 is predicted from 0xBC5, the word
        // 24 that the CRC takes in at that edge.
        if (late_fresh)
          next_word[k] <= fresh_cand[19:8];
        else
          next_word[k] <= frame_word(k, word_next, frame_list, frame_cand,
                                     frame_list ? frame_event : empty_event,
                                     frame_flags, frame_crc_mask, frame_missing_mask,
                                     crc12_word(crc[k], 12'hBC5));
      end
    end
  end

endmodule
