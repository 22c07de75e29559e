// Bunch clock supervision and switch-over between the bunch clock and the crystal.
module clock_supervisor #(
  parameter int MISSING_CYCLES = 6,        // bus cycles without a bunch clock transition
  parameter int COARSE_BITS    = 6,        // coarse window of 64 bus cycles
  parameter int COARSE_LOW     = 17,
  parameter int COARSE_HIGH    = 24,
  parameter int FINE_BITS      = 12,       // fine window of 4096 bus cycles
  parameter int FINE_LOW       = 1300,
  parameter int FINE_HIGH      = 1326,
  parameter int RETURN_BITS    = 17,       // return window of 2^17 bus cycles
  parameter int RETURN_LOW     = 42019,
  parameter int RETURN_HIGH    = 42034,
  parameter int RETURN_WINDOWS = 10,
  parameter int DRAIN_CYCLES   = 125,      // 1 us with the link PLLs still running
  parameter int RESET_CYCLES   = 125,      // link PLL reset pulse
  parameter int SETTLE_CYCLES  = 96        // crystal_flag kept after the relock
) (
  input  logic        clk,                 // clk_bus
  input  logic        rst,                 // control reset: board reset or bus PLL unlocked

  input  logic        bunch_toggle,        // asynchronous, from clock_toggle on the bunch clock
  input  logic [1:0]  pll_lock,            // asynchronous LOCK of PLL_UL and PLL_UR
  input  logic        link_pll_locked,     // both link PLLs steady, from clock_gen

  input  logic        auto_switch,         // CLOCK_CONTROL bit 0
  input  logic        force_crystal,       // CLOCK_CONTROL bit 1

  output logic        select_crystal,
  output logic        link_pll_reset,
  output logic        crystal_flag,        // also the clock loss mark of the output side

  output logic [7:0]  switch_count,
  output logic [2:0]  state_code,
  output logic [4:0]  switch_cause,        // missing, lock, coarse, fine, host
  output logic [3:0]  good_windows,
  output logic [6:0]  coarse_count,
  output logic [12:0] fine_count,
  output logic [17:0] return_count
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    PLL_RESET,
    RELOCK
  } state_t;

  state_t state;

  // BUNCH CLOCK TRANSITIONS
  logic [1:0] bunch_meta;
  logic       bunch_last;
  logic       transition;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bunch_meta <= '0;
      bunch_last <= 1'b0;
    end else begin
      bunch_meta <= {bunch_meta[0], bunch_toggle};
      bunch_last <= bunch_meta[1];
    end

  assign transition = bunch_meta[1] ^ bunch_last;

  // MISSING EDGES
  localparam int QUIET_BITS = $clog2(MISSING_CYCLES + 1);

  logic [QUIET_BITS-1:0] quiet;
  logic                  missing;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      quiet <= '0;
    else if (transition)
      quiet <= '0;
    else if (quiet != QUIET_BITS'(MISSING_CYCLES))
      quiet <= quiet + 1'b1;

  assign missing = !transition && quiet >= QUIET_BITS'(MISSING_CYCLES - 1);

  // PLL LOCK
  logic [1:0] lock_meta [2];
  logic       lock_low;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lock_meta[0] <= '0;
      lock_meta[1] <= '0;
    end else begin
      lock_meta[0] <= pll_lock;
      lock_meta[1] <= lock_meta[0];
    end

  assign lock_low = !(&lock_meta[1]);

  // FREQUENCY WINDOWS
  // Each window counts transitions, including one in its last cycle. Its
  // count is registered at the end and judged in the next cycle, which keeps
  // the adders and compares out of the switch decision.
  logic [COARSE_BITS-1:0] coarse_cycle;
  logic [COARSE_BITS:0]   coarse_edges;
  logic [COARSE_BITS:0]   coarse_total;
  logic                   coarse_fault;
  logic [FINE_BITS-1:0]   fine_cycle;
  logic [FINE_BITS:0]     fine_edges;
  logic [FINE_BITS:0]     fine_total;
  logic                   fine_fault;
  logic [RETURN_BITS-1:0] return_cycle;
  logic [RETURN_BITS:0]   return_edges;
  logic [RETURN_BITS:0]   return_total;
  logic                   return_missing;
  logic                   return_end;
  logic                   return_good;
  logic                   window_missing;
  logic [2:0]             judge;           // coarse, fine, return window just ended

  assign coarse_total = coarse_edges + (COARSE_BITS+1)'(transition);
  assign fine_total   = fine_edges + (FINE_BITS+1)'(transition);
  assign return_total = return_edges + (RETURN_BITS+1)'(transition);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      coarse_cycle   <= '0;
      coarse_edges   <= '0;
      coarse_count   <= '0;
      fine_cycle     <= '0;
      fine_edges     <= '0;
      fine_count     <= '0;
      return_cycle   <= '0;
      return_edges   <= '0;
      return_missing <= 1'b0;
      return_count   <= '0;
      coarse_fault   <= 1'b0;
      fine_fault     <= 1'b0;
      return_end     <= 1'b0;
      return_good    <= 1'b0;
      window_missing <= 1'b0;
      judge          <= '0;
    end else begin
      judge        <= {&return_cycle, &fine_cycle, &coarse_cycle};
      coarse_fault <= judge[0] &&
                      (coarse_count < 7'(COARSE_LOW) || coarse_count > 7'(COARSE_HIGH));
      fine_fault   <= judge[1] &&
                      (fine_count < 13'(FINE_LOW) || fine_count > 13'(FINE_HIGH));
      return_end   <= judge[2];
      return_good  <= !window_missing &&
                      return_count >= 18'(RETURN_LOW) && return_count <= 18'(RETURN_HIGH);

      coarse_cycle <= coarse_cycle + 1'b1;
      fine_cycle   <= fine_cycle + 1'b1;
      return_cycle <= return_cycle + 1'b1;

      coarse_edges <= coarse_total;
      if (&coarse_cycle) begin
        coarse_edges <= '0;
        coarse_count <= 7'(coarse_total);
      end

      fine_edges <= fine_total;
      if (&fine_cycle) begin
        fine_edges <= '0;
        fine_count <= 13'(fine_total);
      end

      return_edges <= return_total;
      if (missing)
        return_missing <= 1'b1;
      if (&return_cycle) begin
        return_edges   <= '0;
        return_missing <= 1'b0;
        return_count   <= 18'(return_total);
        window_missing <= return_missing || missing;
      end
    end

  // SOURCE WANTED
  // With automatic switch-over off, force_crystal alone chooses the source.
  logic bunch_armed;
  logic lock_armed;
  logic fault;
  logic go_crystal;
  logic go_bunch;
  logic switching;
  logic returned;

  assign switching   = state == DRAIN || state == PLL_RESET;
  assign bunch_armed = !select_crystal && !switching && auto_switch;
  assign lock_armed  = bunch_armed && state == RUN;
  assign fault       = missing || coarse_fault || fine_fault || (lock_armed && lock_low);

  assign go_crystal = !select_crystal && !switching &&
                      (force_crystal || (bunch_armed && fault));
  assign returned   = good_windows == 4'(RETURN_WINDOWS);
  assign go_bunch   = select_crystal && !switching && !force_crystal &&
                      (!auto_switch || returned);

  // GOOD WINDOWS ON THE CRYSTAL
  always_ff @(posedge clk or posedge rst)
    if (rst)
      good_windows <= '0;
    else if (!select_crystal || switching)
      good_windows <= '0;
    else if (return_end)
      good_windows <= return_good ? (returned ? good_windows : good_windows + 1'b1) : '0;

  // LINK PLL STATUS
  // clock_gen sits at the far side of the die, so its status is registered
  // here before it reaches the step logic.
  logic link_locked;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      link_locked <= 1'b0;
    else
      link_locked <= link_pll_locked;

  // SWITCH STEPS
  localparam int TIMER_BITS = $clog2(DRAIN_CYCLES + RESET_CYCLES + SETTLE_CYCLES + 1);

  logic [TIMER_BITS-1:0] timer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= PLL_RESET;
      timer          <= '0;
      select_crystal <= 1'b1;
      link_pll_reset <= 1'b1;
      crystal_flag   <= 1'b1;
      switch_count   <= '0;
      switch_cause   <= '0;
    end else begin
      timer <= timer + 1'b1;

      if (go_crystal) begin
        state          <= DRAIN;
        timer          <= '0;
        select_crystal <= 1'b1;
        crystal_flag   <= 1'b1;
        switch_count   <= switch_count + 1'b1;
        switch_cause   <= {force_crystal, fine_fault, coarse_fault, lock_armed && lock_low, missing};
      end else if (go_bunch) begin
        // Every event on the crystal is marked already, so the PLLs are reset
        // at once, with no drain time.
        state          <= PLL_RESET;
        timer          <= '0;
        select_crystal <= 1'b0;
        link_pll_reset <= 1'b1;
        crystal_flag   <= 1'b1;
        switch_count   <= switch_count + 1'b1;
        switch_cause   <= {!auto_switch, 4'b0000};
      end else begin
        case (state)
          DRAIN:
            if (timer == TIMER_BITS'(DRAIN_CYCLES - 1)) begin
              state          <= PLL_RESET;
              timer          <= '0;
              link_pll_reset <= 1'b1;
            end
          PLL_RESET:
            if (timer == TIMER_BITS'(RESET_CYCLES - 1)) begin
              state          <= RELOCK;
              timer          <= '0;
              link_pll_reset <= 1'b0;
            end
          RELOCK:
            if (link_locked) begin
              state <= RUN;
              timer <= '0;
            end
          default: begin
            if (!link_locked)
              timer <= '0;
            else if (timer == TIMER_BITS'(SETTLE_CYCLES)) begin
              timer <= timer;
              if (!select_crystal)
                crystal_flag <= 1'b0;
            end
          end
        endcase
      end
    end

  assign state_code = state;

endmodule
