// Frame tracking and buffer port of one deskew lane.
module deskew_lane (
  input  logic        clk,
  input  logic        rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] word,            // early bit 17 is used by the numbering only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        word_valid,      // phase 0

  input  logic        sched_active,
  input  logic        count_idle,      // no bunch-clock schedule runs
  input  logic        header_inside,   // a header now is inside the start window
  input  logic        window_open,     // next event released 1 to 15 crossings ahead
  input  logic [3:0]  release_slot_next, // slot after that release
  input  logic [3:0]  slot_next,
  input  logic        next_parity,     // event slot of that release
  input  logic [11:0] compare_value,   // last released event in phase 0
  input  logic        flush,

  input  logic [3:0]  port_slot,       // release slot in phase 0, read slot in phase 1
  output logic        buffer_write,
  output logic [3:0]  buffer_slot,
  input  logic        read_parity,
  output logic        tower_valid,

  input  logic        emit_parity,
  input  logic        clear_en,
  output logic        present,
  output logic        crc_error,
  output logic        mismatch,
  output logic        rx_match,        // last header equals compare_value
  output logic        outside,
  output logic        anchor,          // ring 0 of the next scheduled event, last phase 0
  output logic        stray            // ring 0 of another label, last phase 0
);

  localparam logic [1:0] TYPE_NONE   = 2'd0;
  localparam logic [1:0] TYPE_RING   = 2'd1;
  localparam logic [1:0] TYPE_RING0  = 2'd2;
  localparam logic [1:0] TYPE_HEADER = 2'd3;

  // The ring count steps through a maximal 5-bit LFSR, which needs no carry
  // chain. Ring 24 is the state 23 steps after ring 1.
  localparam logic [4:0] RING_FIRST = 5'b00001;
  localparam logic [4:0] RING_LAST  = 5'b01110;

  logic [11:0] data;
  logic        crc_checked, crc_failed, locked;
  logic        ring0, ring, header, idle, lost;

  assign data        = word[11:0];
  assign crc_checked = word[14];
  assign crc_failed  = word[15];
  assign locked      = word[16];

  assign ring0  = word_valid && locked && word[13:12] == TYPE_RING0;
  assign ring   = word_valid && locked && word[13:12] == TYPE_RING;
  assign header = word_valid && locked && word[13:12] == TYPE_HEADER;
  assign idle   = word_valid && locked && word[13:12] == TYPE_NONE;
  assign lost   = word_valid && !locked;

  // FRAME STATE
  logic        in_frame;
  logic [4:0]  ring_count;     // next ring as an LFSR state, RING_LAST once ring 23 is in
  logic [3:0]  write_slot;     // slot of the next ring's release
  logic        frame_parity;
  logic [1:0]  good;           // per event slot: accepted, no ring missed
  logic        header_wait;    // header in, verdict not yet
  logic        header_parity;
  logic        label_valid;
  logic        label_pass;     // last header passed its CRC
  logic        tracking;       // label equals the scheduled event
  logic [11:0] rx;             // crossing number of the last header
  logic        verdict_in;     // verdict of the last header
  logic        verdict_bad;

  logic rx_equal, expecting, current_good;
  logic verdict, pass_now, matched, accept;
  logic write_ring, overdue, cut;

  assign rx_equal     = rx == compare_value;
  assign expecting    = in_frame && ring_count != RING_LAST;
  assign current_good = good[frame_parity];

  assign verdict  = word_valid && locked && crc_checked && (header || header_wait);
  assign pass_now = verdict ? !crc_failed : label_pass;
  assign matched  = sched_active && (pass_now ? rx_equal : tracking);
  assign accept   = matched && window_open;

  // A ring word keeps the distance to its release, and a crossing without
  // one shortens it, so a ring is late only after a gap found here.
  assign write_ring = ring && expecting && current_good;
  assign overdue    = idle && expecting && current_good && write_slot == slot_next;
  // a frame cut off before its header, or running past ring 23
  assign cut        = ((ring0 || lost) && in_frame) || (header && expecting)
                      || (ring && in_frame && !expecting);

  // BUFFER PORT
  // An entry is valid while its frame holds good for its event slot, so the
  // entries carry no tag. Ring 0 goes to the release slot, and in phase 1
  // the port reads the next ring.
  assign buffer_write = (ring0 && accept) || write_ring;
  assign buffer_slot  = (word_valid && !ring0) ? write_slot : port_slot;
  assign tower_valid  = good[read_parity];

  // EVENT VERDICTS
  assign present   = good[emit_parity] && verdict_in && header_parity == emit_parity;
  assign crc_error = present && verdict_bad;
  assign mismatch  = present && !rx_equal;
  assign rx_match  = rx_equal;

  // ACCEPTANCE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      good <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (ring0 && sched_active && next_parity == 1'(i))
          good[i] <= accept;
        else if ((overdue || cut) && frame_parity == 1'(i))
          good[i] <= 1'b0;
        else if ((clear_en && emit_parity == 1'(i)) || flush)
          good[i] <= 1'b0;
      end
    end
  end

  // FRAME
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame     <= 1'b0;
      ring_count   <= 5'd0;
      write_slot   <= 4'd0;
      frame_parity <= 1'b0;
    end else if (ring0) begin
      in_frame     <= 1'b1;
      ring_count   <= RING_FIRST;
      write_slot   <= release_slot_next;
      frame_parity <= next_parity;
    end else begin
      if (ring && expecting)
        ring_count <= {ring_count[3:0], ring_count[4] ^ ring_count[2]};
      if (write_ring)
        write_slot <= write_slot + 4'd1;
      if (header || lost || (ring && !expecting))
        in_frame <= 1'b0;
    end
  end

  // HEADER AND VERDICT
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx            <= 12'd0;
      header_wait   <= 1'b0;
      header_parity <= 1'b0;
      verdict_in    <= 1'b0;
      verdict_bad   <= 1'b0;
      label_pass    <= 1'b0;
    end else begin
      if (header) begin
        rx            <= data;
        header_parity <= frame_parity;
      end

      if (header)
        verdict_in <= crc_checked;
      else if (verdict)
        verdict_in <= 1'b1;
      if (verdict)
        verdict_bad <= crc_failed;

      if (ring0 || lost)
        header_wait <= 1'b0;
      else if (header)
        header_wait <= !crc_checked;
      else if (verdict)
        header_wait <= 1'b0;

      if (ring0 || lost)
        label_pass <= 1'b0;
      else if (verdict)
        label_pass <= !crc_failed;
      else if (header)
        label_pass <= 1'b0;
    end
  end

  // LABEL
  // The label is kept only as its match with the schedule, because a frame
  // is placed only when its label is the next scheduled event. A passed CRC
  // takes the match from the header, a failed one keeps the last match.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      label_valid <= 1'b0;
      tracking    <= 1'b0;
    end else if (lost || flush) begin
      label_valid <= label_valid && !lost;
      tracking    <= 1'b0;
    end else if (ring0) begin
      label_valid <= label_valid || pass_now;
      tracking    <= matched;
    end
  end

  // FRAMES OUTSIDE THE WINDOW AND CRYSTAL ANCHOR
  // Without a schedule, a ring 0 after a passed header outside the start
  // window is outside.
  logic start_outside;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_outside <= 1'b0;
      outside       <= 1'b0;
      anchor        <= 1'b0;
      stray         <= 1'b0;
    end else begin
      if (header)
        start_outside <= !header_inside;
      outside <= (ring0 && sched_active && (label_valid || pass_now) && !accept) || overdue
                 || (ring0 && count_idle && start_outside && pass_now);
      anchor <= ring0 && matched;
      stray  <= ring0 && sched_active && !matched;
    end
  end

endmodule
