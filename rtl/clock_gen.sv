// Clock sources, edge clock gearing with its start sequence, and the domain resets.
module clock_gen #(
  parameter int LOCK_STABLE_CYCLES = 1024, // bus cycles of steady PLL lock before a gearing start
  parameter int GEAR_STEP_CYCLES   = 16,   // bus cycles between the steps of a gearing start
  parameter int LOST_CYCLES        = 200,  // bus cycles a side keeps running after a loss of lock
  parameter int GEAR_TRIES         = 8,    // gearing starts before a side runs unconfirmed
  parameter int SETTLE_CYCLES      = 16,   // side cycles after a start before the first check
  parameter int SWEEP_POSITIONS    = 24,   // CLKOS2 positions of the sweep
  parameter int SWEEP_STRIDE       = 2,    // phase steps between positions, one side period in all
  parameter int STEP_SETTLE        = 3,    // side cycles after a phase step
  parameter int POSITION_EDGES     = 4,    // toggle edges judged at each position
  parameter int POSITION_CYCLES    = 48,   // side cycles before a position counts as empty
  parameter int WINDOW_MIN         = 16,   // positions the target window must span
  parameter int CENTRE_RANGE       = 12    // positions the centre may lie from the reference
) (
  // PINS
  input  logic bunch_clk,
  input  logic crystal_clk,
  input  logic eth_osc_clk,
  input  logic rgmii_rxc,
  input  logic board_reset_n,

  // SUPERVISOR AND RESET REQUESTS, BUS CLOCK
  input  logic select_crystal,
  input  logic link_pll_reset,
  input  logic reset_request_left,
  input  logic reset_request_right,
  input  logic reset_request_proc,
  input  logic reset_request_bus,

  // CLOCKS
  output logic clk_ref,
  output logic eclk_l,
  output logic sclk_l,
  output logic eclk_r,
  output logic sclk_r,
  output logic clk_proc,
  output logic clk_bus,
  output logic clk_bus_90,
  output logic clk_rx,
  output logic bunch_global,               // global copies for the frequency meters
  output logic crystal_global,

  // GEARING
  output logic gear_reset_l,               // IDDRX2F of lanes 0 to 15
  output logic gear_reset_r,               // IDDRX2F of lanes 16 to 31 and the ODDRX2F
  output logic gear_ready_l,               // sclk_l
  output logic gear_ready_r,               // sclk_r
  output logic crossing_tick_l,            // sclk_l, high in side phase 0
  output logic crossing_tick_r,            // sclk_r, high in side phase 0

  // STATUS
  output logic [17:0] gear_status_l,       // see the clock and reset plan, quasi-static
  output logic [17:0] gear_status_r,
  output logic gear_unconfirmed,           // clk_bus, a side runs without a confirmed phase
  output logic link_pll_locked,            // clk_bus, both sides geared and aligned
  output logic [1:0] link_pll_lock,        // raw LOCK of PLL_UL and PLL_UR, asynchronous
  output logic eth_pll_locked,             // straight from the PLL

  // DOMAIN RESETS
  output logic rst_control,                // clk_bus, board reset or bus PLL unlocked, never a bus reset
  output logic rst_sclk_l,
  output logic rst_sclk_r,
  output logic rst_out_r,                  // output side, sclk_r, cleared only with the gearing
  output logic rst_proc,
  output logic rst_count,                  // clk_proc, crossing counter, only with a relock
  output logic rst_bus,
  output logic rst_bus_90,                 // clk_bus_90, RGMII transmit clock register
  output logic rst_rx
);

  localparam int LOCK_BITS = $clog2(LOCK_STABLE_CYCLES);
  localparam int STEP_BITS = $clog2(GEAR_STEP_CYCLES);

  typedef enum logic [2:0] {
    WAIT_LOCK,
    STOP_CLOCK,
    RELEASE_DIVIDER,
    START_CLOCK,
    ALIGN,
    RUN
  } gear_state_t;

  typedef enum logic [3:0] {
    ALIGN_SETTLE,
    ALIGN_LOAD,
    ALIGN_STEP,
    ALIGN_WAIT,
    ALIGN_MEASURE,
    ALIGN_DECIDE,
    ALIGN_TICK,
    ALIGN_RUN,
    ALIGN_FAILED
  } align_state_t;

  logic rst_board;

  assign rst_board = !board_reset_n;

  // REFERENCE SELECT
  // The DCSC is a plain multiplexer (MODESEL high) because the glitchless mode
  // waits for an edge of the clock being left, which never comes once it has
  // stopped. SEL1..SEL0 of 01 pass CLK0 and 10 pass CLK1.
  // nextpnr 0.11.1 aborts in routing unless the DCSC output net is marked global.
  (* ECP5_IS_GLOBAL = 1 *) logic reference;

  DCSC #(
    .DCSMODE ("POS")
  ) u_reference_select (
    .CLK0    (bunch_clk),
    .CLK1    (crystal_clk),
    .SEL0    (!select_crystal),
    .SEL1    (select_crystal),
    .MODESEL (1'b1),
    .DCSOUT  (reference)
  );

  assign clk_ref = reference;

  // MEASUREMENT COPIES
  // nextpnr 0.11.1 puts each pin on a global buffer of its own that feeds
  // both the DCSC and these gates, so the DCSC input is not disturbed.
  DCCA u_bunch_global (
    .CLKI (bunch_clk),
    .CE   (1'b1),
    .CLKO (bunch_global)
  );

  DCCA u_crystal_global (
    .CLKI (crystal_clk),
    .CE   (1'b1),
    .CLKO (crystal_global)
  );

  // LINK PLLS
  // 40.08 MHz in, VCO 721.44 MHz, CLKOP 240.48 MHz, CLKOS 80.16 MHz and
  // CLKOS2 40.08 MHz. CLKOS2 is the crossing reference of the side. Its
  // static phase is 6/8 of a VCO cycle (1.04 ns) after the reference edge,
  // and the alignment moves it in dynamic steps of 1/8 VCO cycle (173 ps).
  // CLKOS3 of PLL_UL rises 3.75 VCO cycles (5.2 ns) after the reference
  // edge, midway between two processing edges, for the processing domain.
  logic       link_pll_rst;
  logic [1:0] pll_clkop;
  logic [1:0] crossing_clock;
  logic       proc_reference;
  logic [1:0] pll_lock;
  logic       feedback_left;
  logic       feedback_right;
  logic [1:0] phase_dir;
  logic [1:0] phase_step;
  logic [1:0] phase_load;

  assign link_pll_rst = rst_board || link_pll_reset;

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (6),
    .CLKOP_DIV    (3),
    .CLKOS_DIV    (9),
    .CLKOS2_DIV   (18),
    .CLKOS3_DIV   (18),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (2),
    .CLKOP_FPHASE (0),
    .CLKOS_CPHASE (8),
    .CLKOS_FPHASE (0),
    .CLKOS2_CPHASE (17),
    .CLKOS2_FPHASE (6),
    .CLKOS3_CPHASE (20),
    .CLKOS3_FPHASE (6),
    .FEEDBK_PATH  ("INT_OP"),
    .DPHASE_SOURCE ("ENABLED"),
    .PLLRST_ENA   ("ENABLED")
  ) u_pll_left (
    .CLKI         (reference),
    .CLKFB        (feedback_left),
    .CLKINTFB     (feedback_left),
    .RST          (link_pll_rst),
    .STDBY        (1'b0),
    .PHASESEL1    (1'b0),                  // CLKOS2
    .PHASESEL0    (1'b1),
    .PHASEDIR     (phase_dir[0]),
    .PHASESTEP    (phase_step[0]),
    .PHASELOADREG (phase_load[0]),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_clkop[0]),
    .CLKOS        (clk_proc),
    .CLKOS2       (crossing_clock[0]),
    .CLKOS3       (proc_reference),
    .LOCK         (pll_lock[0]),
    .INTLOCK      (),
    .REFCLK       ()
  );

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (6),
    .CLKOP_DIV    (3),
    .CLKOS2_DIV   (18),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (2),
    .CLKOP_FPHASE (0),
    .CLKOS2_CPHASE (17),
    .CLKOS2_FPHASE (6),
    .FEEDBK_PATH  ("INT_OP"),
    .DPHASE_SOURCE ("ENABLED"),
    .PLLRST_ENA   ("ENABLED")
  ) u_pll_right (
    .CLKI         (reference),
    .CLKFB        (feedback_right),
    .CLKINTFB     (feedback_right),
    .RST          (link_pll_rst),
    .STDBY        (1'b0),
    .PHASESEL1    (1'b0),                  // CLKOS2
    .PHASESEL0    (1'b1),
    .PHASEDIR     (phase_dir[1]),
    .PHASESTEP    (phase_step[1]),
    .PHASELOADREG (phase_load[1]),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_clkop[1]),
    .CLKOS        (),
    .CLKOS2       (crossing_clock[1]),
    .CLKOS3       (),
    .LOCK         (pll_lock[1]),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // ETHERNET PLL
  // 25 MHz in, VCO 625 MHz, CLKOP 125 MHz and CLKOS 125 MHz 1.25 VCO cycles
  // (90 degrees) later for the RGMII transmit clock.
  logic feedback_eth;

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (5),
    .CLKOS_DIV    (5),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_CPHASE (5),
    .CLKOS_FPHASE (2),
    .FEEDBK_PATH  ("INT_OP"),
    .PLLRST_ENA   ("ENABLED")
  ) u_pll_eth (
    .CLKI         (eth_osc_clk),
    .CLKFB        (feedback_eth),
    .CLKINTFB     (feedback_eth),
    .RST          (rst_board),
    .STDBY        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_bus),
    .CLKOS        (clk_bus_90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (eth_pll_locked),
    .INTLOCK      (),
    .REFCLK       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign clk_rx = rgmii_rxc;

  // CONTROL RESET
  // The gearing sequencer survives a bus reset and stops only with the bus clock.
  reset_sync u_rst_control (
    .clk       (clk_bus),
    .rst_async (rst_board || !eth_pll_locked),
    .rst       (rst_control)
  );

  // EDGE CLOCKS, GEARING START AND SIDE RESETS
  // Index 0 is the left side (PLL_UL, banks 7 and 6), 1 the right side
  // (PLL_UR, banks 2 and 3).
  localparam int TRY_BITS   = $clog2(GEAR_TRIES + 1);
  localparam int LOST_BITS  = $clog2(LOST_CYCLES + 1);
  localparam int WAIT_BITS  = $clog2(SETTLE_CYCLES + POSITION_CYCLES + 1);
  localparam int SWEEP_LOW  = -(SWEEP_POSITIONS * SWEEP_STRIDE / 2);
  localparam int SWEEP_HIGH = SWEEP_LOW + (SWEEP_POSITIONS - 1) * SWEEP_STRIDE;

  logic [1:0] reset_request_side;
  logic       eclk [2];
  logic       sclk [2];
  logic       gear_reset [2];
  logic       gear_ready [2];
  logic       crossing_tick [2];
  logic       rst_side [2];
  logic       rst_gear [2];
  logic [1:0] side_running;
  logic [1:0] side_stopping;
  logic [1:0] side_unconfirmed;
  logic [17:0] side_status [2];

  assign reset_request_side = {reset_request_right, reset_request_left};

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic                 bridged;
    logic                 stop;
    /* verilator lint_off SYNCASYNCNET */
    logic                 divider_reset;  // also the asynchronous reset of the gearing cells
    /* verilator lint_on SYNCASYNCNET */
    logic                 hold;
    logic                 side_hold;
    /* verilator lint_off SYNCASYNCNET */
    logic                 side_reset;     // taken at the clock edge by registers with a clear of their own
    /* verilator lint_on SYNCASYNCNET */
    logic                 tick;
    /* verilator lint_off SYNCASYNCNET */
    logic                 phase_done;     // also gear_ready, an asynchronous clear in the side units
    /* verilator lint_on SYNCASYNCNET */
    logic [1:0]           lock_meta;
    logic [LOCK_BITS-1:0] lock_count;
    logic                 steady;
    logic [STEP_BITS-1:0] step;
    gear_state_t          state;
    logic [TRY_BITS-1:0]  tries;
    logic                 confirmed;
    (* keep *) logic      last_try;       // changes only as align_stop rises
    (* keep *) logic      align_stop;     // registered, so the asynchronous alignment reset cannot glitch
    logic                 align_reset;
    logic [LOST_BITS-1:0] lost_count;
    logic [LOST_BITS-1:0] lost_next;
    logic                 restart;
    logic                 abort;
    logic                 stopping;       // a running side stops at the next bus edge
    logic                 verdict_done;
    logic                 verdict_good;
    logic [1:0]           done_sync;
    logic [1:0]           good_sync;
    logic                 check_miss;
    logic [1:0]           miss_sync;

    // The bridge carries CLKOP to both banks of the side through its own
    // ECLKSYNCB. CLK1 stays open because nextpnr cannot route a constant there.
    /* verilator lint_off PINCONNECTEMPTY */
    ECLKBRIDGECS u_bridge (
      .CLK0   (pll_clkop[side]),
      .CLK1   (),
      .SEL    (1'b0),
      .ECSOUT (bridged)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ECLKSYNCB u_edge_sync (
      .ECLKI (bridged),
      .STOP  (stop),
      .ECLKO (eclk[side])
    );

    // ALIGNWD stays low. A slip of the divider alone would leave the update
    // strobe of every IDDRX2F and ODDRX2F of the side on the wrong edge.
    CLKDIVF #(
      .DIV ("2.0")
    ) u_divider (
      .CLKI    (eclk[side]),
      .RST     (divider_reset),
      .ALIGNWD (1'b0),
      .CDIVX   (sclk[side])
    );

    // LOCK FILTER
    always_ff @(posedge clk_bus or posedge rst_control)
      if (rst_control) begin
        lock_meta  <= '0;
        lock_count <= '0;
        steady     <= 1'b0;
      end else begin
        lock_meta <= {lock_meta[0], pll_lock[side]};
        if (!lock_meta[1]) begin
          lock_count <= '0;
          steady     <= 1'b0;
        end else if (lock_count == LOCK_BITS'(LOCK_STABLE_CYCLES - 1)) begin
          steady <= 1'b1;
        end else begin
          lock_count <= lock_count + 1'b1;
        end
      end

    // LOSS OF LOCK WHILE RUNNING
    // The PLL keeps its outputs running for a while without a reference, so
    // the side goes on for LOST_CYCLES after a loss of lock and the events in
    // flight leave marked. The supervisor resets the PLL before then. Once
    // the count has started the gearing starts again, even if the lock comes
    // back, because a relock can move the outputs.
    always_comb
      if (state != RUN)
        lost_next = '0;
      else if ((!lock_meta[1] || lost_count != '0) && lost_count != LOST_BITS'(LOST_CYCLES))
        lost_next = lost_count + 1'b1;
      else
        lost_next = lost_count;

    always_ff @(posedge clk_bus or posedge rst_control)
      if (rst_control)
        lost_count <= '0;
      else
        lost_count <= lost_next;

    assign abort   = link_pll_reset || lost_count == LOST_BITS'(LOST_CYCLES) ||
                     (state != RUN && state != WAIT_LOCK && !steady);
    assign restart = state == ALIGN && done_sync[1] && !good_sync[1] && !last_try;

    // At the end of LOST_CYCLES the PLL still drives clk_proc, so the
    // processing reset is raised one bus edge before the side stops, and
    // handoff_in never reads a side whose clock has stopped.
    assign stopping = state == RUN && (abort || lost_next == LOST_BITS'(LOST_CYCLES));

    // GEARING START
    // Divider and IDDRX2F/ODDRX2F are held in reset until the PLL is steady.
    // Then the edge clock is stopped, the divider released while it is
    // stopped, and the edge clock started again, so the divider and the
    // gearing cells start on the same edge. Which edge of the reference
    // crossing that is cannot be chosen, so the whole start is repeated until
    // the alignment below finds the side clock in the target phase, at most
    // GEAR_TRIES times. The last try runs whatever it finds and is reported
    // unconfirmed.
    always_ff @(posedge clk_bus or posedge rst_control)
      if (rst_control) begin
        state         <= WAIT_LOCK;
        step          <= '0;
        stop          <= 1'b0;
        divider_reset <= 1'b1;
        tries         <= '0;
        last_try      <= GEAR_TRIES == 1;
        confirmed     <= 1'b0;
        align_stop    <= 1'b1;
      end else if (abort || restart) begin
        state         <= WAIT_LOCK;
        step          <= '0;
        stop          <= 1'b0;
        divider_reset <= 1'b1;
        tries         <= abort ? '0 : tries + 1'b1;
        last_try      <= abort ? GEAR_TRIES == 1 : tries == TRY_BITS'(GEAR_TRIES - 2);
        confirmed     <= 1'b0;
        align_stop    <= 1'b1;
      end else if (state == ALIGN) begin
        if (done_sync[1]) begin
          state     <= RUN;
          confirmed <= good_sync[1];
        end
      end else if (state != RUN) begin
        step <= step + 1'b1;
        if (step == STEP_BITS'(GEAR_STEP_CYCLES - 1)) begin
          step <= '0;
          case (state)
            WAIT_LOCK:
              if (steady) begin
                state <= STOP_CLOCK;
                stop  <= 1'b1;
              end
            STOP_CLOCK: begin
              state         <= RELEASE_DIVIDER;
              divider_reset <= 1'b0;
            end
            RELEASE_DIVIDER: begin
              state <= START_CLOCK;
              stop  <= 1'b0;
            end
            default: begin
              state        <= ALIGN;
              align_stop   <= 1'b0;
            end
          endcase
        end
      end

    // VERDICT AND CHECK SYNCHRONIZERS
    // verdict_good is set many side cycles before verdict_done.
    always_ff @(posedge clk_bus or posedge rst_control)
      if (rst_control) begin
        done_sync <= '0;
        good_sync <= '0;
        miss_sync <= '0;
      end else begin
        done_sync <= {done_sync[0], verdict_done};
        good_sync <= {good_sync[0], verdict_good};
        miss_sync <= {miss_sync[0], check_miss};
      end

    // CROSSING REFERENCE
    // A register on CLKOS2 toggles once per crossing. The toggle must never
    // be reset, only started in a known state, because its polarity does not
    // matter and its edges mark the reference crossing.
    /* verilator lint_off PROCASSINIT */
    logic crossing_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge crossing_clock[side])
      crossing_toggle <= !crossing_toggle;

    // PHASE DETECTOR
    // The toggle is sampled on both edges of the side clock. In the target
    // divider phase a toggle edge that lands between a falling and the next
    // rising side edge is seen first by the rising sample (rise_first), and
    // that rising edge is the first one after the reference edge.
    logic sample_rise;
    logic sample_fall;
    logic fall_held;
    logic rise_last;
    logic toggle_seen;
    logic rise_first;

    always_ff @(negedge sclk[side])
      sample_fall <= crossing_toggle;

    always_ff @(posedge sclk[side]) begin
      sample_rise <= crossing_toggle;
      fall_held   <= sample_fall;
      rise_last   <= sample_rise;
    end

    assign toggle_seen = sample_rise != rise_last;
    assign rise_first  = fall_held != sample_rise;

    // WINDOW SWEEP AND ALIGNMENT
    // After each start the toggle is first judged at the static phase of
    // CLKOS2. If every edge there is seen first by a falling sample, the
    // side clock is in the other phase and the start is repeated at once, as
    // it is when no toggle edge comes at all.
    // Otherwise CLKOS2 is swept over one side clock period, from SWEEP_LOW to
    // SWEEP_HIGH steps around its static phase. Every position
    // is judged on POSITION_EDGES toggle edges: all seen first by a rising
    // sample, or not, and a position ends at its first edge seen first by a
    // falling sample. In the target phase the positions that pass form one
    // window of about 24 steps around the static phase, and in the other
    // phase they lie at both ends of the sweep. The start is confirmed when
    // exactly one window is found, inside the sweep, at least WINDOW_MIN
    // wide, and its centre lies within CENTRE_RANGE of the reference centre
    // (zero, or the centre of the first confirmed start after the board
    // reset). CLKOS2 is then put on the centre, so every later sample sits
    // about half a window from a side edge, and the crossing tick counter is
    // loaded once from the next toggle edge. Afterwards the toggle only
    // checks the counter.
    align_state_t              align_state;
    align_state_t              after_step;
    logic signed [6:0]         position;
    logic [5:0]                steps_left;
    logic                      pulse_cycle;
    logic [WAIT_BITS-1:0]      wait_count;
    logic [2:0]                edges_rise;
    logic [2:0]                edges_fall;
    logic                      last_pass;
    logic [1:0]                windows;
    logic                      window_cut;
    logic signed [6:0]         window_low;
    logic signed [6:0]         window_high;
    logic signed [6:0]         centre;
    logic signed [6:0]         centre_ref;
    logic                      centre_known;
    logic signed [7:0]         centre_offset;
    logic                      window_good;
    logic                      position_pass;
    logic [1:0]                tick_phase;
    logic [5:0]                decide_steps;
    logic                      dir_out;
    logic                      step_out;
    logic                      load_out;
    logic                      quick;
    logic [1:0]                last_try_sync;

    assign phase_dir[side]  = dir_out;
    assign phase_step[side] = step_out;
    assign phase_load[side] = load_out;

    reset_sync u_align_reset (
      .clk       (sclk[side]),
      .rst_async (align_stop),
      .rst       (align_reset)
    );

    // last_try settles long before the alignment leaves reset. It goes
    // straight into a synchronizer so that the crossing-net check sees it.
    always_ff @(posedge sclk[side])
      last_try_sync <= {last_try_sync[0], last_try};

    assign position_pass = edges_rise == 3'(POSITION_EDGES);
    assign decide_steps  = window_good ? 6'(7'(SWEEP_HIGH) - centre) : 6'(SWEEP_HIGH);
    assign centre        = 7'((8'(window_low) + 8'(window_high)) >>> 1);
    assign centre_offset = 8'(centre) - 8'(centre_known ? centre_ref : 7'sd0);
    assign window_good   = windows == 2'd1 && !window_cut &&
                           8'(window_high) - 8'(window_low) + 8'sd1 >= 8'(WINDOW_MIN) &&
                           centre_offset <= 8'(CENTRE_RANGE) && centre_offset >= -8'(CENTRE_RANGE);

    // The reference centre is kept through every relock.
    always_ff @(posedge sclk[side] or posedge rst_board)
      if (rst_board) begin
        centre_ref   <= '0;
        centre_known <= 1'b0;
      end else if (align_state == ALIGN_DECIDE && window_good && !centre_known) begin
        centre_ref   <= centre;
        centre_known <= 1'b1;
      end

    always_ff @(posedge sclk[side] or posedge align_reset)
      if (align_reset) begin
        align_state           <= ALIGN_SETTLE;
        after_step            <= ALIGN_MEASURE;
        position              <= 7'(SWEEP_LOW);
        steps_left            <= '0;
        pulse_cycle           <= 1'b0;
        wait_count            <= '0;
        edges_rise            <= '0;
        edges_fall            <= '0;
        last_pass             <= 1'b0;
        windows               <= '0;
        window_cut            <= 1'b0;
        window_low            <= '0;
        window_high           <= '0;
        dir_out       <= 1'b0;
        step_out      <= 1'b0;
        load_out      <= 1'b0;
        quick                 <= 1'b1;
        verdict_good          <= 1'b0;
        verdict_done          <= 1'b0;
        phase_done            <= 1'b0;
        tick                  <= 1'b0;
        tick_phase            <= '0;
        check_miss            <= 1'b0;
      end else begin
        wait_count <= wait_count + 1'b1;

        case (align_state)
          ALIGN_SETTLE:
            if (wait_count == WAIT_BITS'(SETTLE_CYCLES - 1)) begin
              align_state      <= ALIGN_LOAD;
              wait_count       <= '0;
              load_out <= 1'b1;
            end

          // back to the static phase, then down to the first position
          ALIGN_LOAD:
            if (wait_count == WAIT_BITS'(3)) begin
              load_out <= 1'b0;
            end else if (wait_count == WAIT_BITS'(7)) begin
              align_state <= ALIGN_WAIT;
              after_step  <= ALIGN_MEASURE;
              wait_count  <= '0;
            end

          // one PHASESTEP pulse of one side cycle (8.3 ns) per step
          ALIGN_STEP: begin
            pulse_cycle <= !pulse_cycle;
            step_out    <= !pulse_cycle;
            if (pulse_cycle) begin
              steps_left <= steps_left - 6'd1;
              if (steps_left == 6'd1) begin
                align_state <= ALIGN_WAIT;
                wait_count  <= '0;
              end
            end
          end

          ALIGN_WAIT:
            if (wait_count == WAIT_BITS'(STEP_SETTLE - 1)) begin
              align_state <= after_step;
              wait_count  <= '0;
              edges_rise  <= '0;
              edges_fall  <= '0;
            end

          ALIGN_MEASURE: begin
            if (toggle_seen && rise_first)  edges_rise <= edges_rise + 3'd1;
            if (toggle_seen && !rise_first) edges_fall <= edges_fall + 3'd1;
            if (quick) begin
              if (edges_rise + edges_fall == 3'(POSITION_EDGES) ||
                  wait_count == WAIT_BITS'(POSITION_CYCLES - 1)) begin
                quick <= 1'b0;
                if ((edges_fall == 3'(POSITION_EDGES) || edges_rise + edges_fall == '0) &&
                    !last_try_sync[1]) begin
                  align_state <= ALIGN_FAILED;
                end else begin
                  align_state <= ALIGN_STEP;
                  after_step  <= ALIGN_MEASURE;
                  steps_left  <= 6'(-SWEEP_LOW);
                  dir_out     <= 1'b1;
                  pulse_cycle <= 1'b0;
                end
              end
            end else if (edges_rise + edges_fall == 3'(POSITION_EDGES) || edges_fall != '0 ||
                         wait_count == WAIT_BITS'(POSITION_CYCLES - 1)) begin
              // windows of passing positions, and whether one touches an end
              if (position_pass && (!last_pass || position == 7'(SWEEP_LOW))) begin
                windows    <= (windows == 2'd3) ? windows : windows + 2'd1;
                window_low <= position;
              end
              if (!position_pass && last_pass)
                window_high <= position - 7'(SWEEP_STRIDE);
              if (position_pass && position == 7'(SWEEP_HIGH))
                window_high <= position;
              if (position_pass && (position == 7'(SWEEP_LOW) || position == 7'(SWEEP_HIGH)))
                window_cut <= 1'b1;
              last_pass <= position_pass;

              if (position == 7'(SWEEP_HIGH)) begin
                align_state <= ALIGN_DECIDE;
              end else begin
                position        <= position + 7'(SWEEP_STRIDE);
                align_state     <= ALIGN_STEP;
                after_step      <= ALIGN_MEASURE;
                steps_left      <= 6'(SWEEP_STRIDE);
                dir_out <= 1'b0;
                pulse_cycle     <= 1'b0;
              end
            end
          end

          // to the centre, or on the last try without a window back to the
          // static phase
          ALIGN_DECIDE: begin
            verdict_good <= window_good;
            if (window_good || last_try_sync[1]) begin
              after_step      <= ALIGN_TICK;
              dir_out <= 1'b1;
              pulse_cycle     <= 1'b0;
              steps_left      <= decide_steps;
              align_state     <= align_state_t'((decide_steps == '0) ? ALIGN_WAIT : ALIGN_STEP);
              wait_count      <= '0;
            end else begin
              align_state  <= ALIGN_FAILED;
            end
          end

          // Without any toggle edge the last try starts its counter anyway.
          ALIGN_TICK:
            if (toggle_seen || wait_count == WAIT_BITS'(POSITION_CYCLES - 1)) begin
              align_state  <= ALIGN_RUN;
              tick         <= 1'b1;
              tick_phase   <= '0;
              phase_done   <= 1'b1;
              verdict_done <= 1'b1;
            end

          // The counter gives the tick, and each toggle edge must come in
          // the cycle before a tick, first to a rising sample.
          ALIGN_RUN: begin
            tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
            tick       <= tick_phase == 2'd2;
            if (toggle_seen != (tick_phase == 2'd2) || (toggle_seen && !rise_first))
              check_miss <= 1'b1;
          end

          ALIGN_FAILED:
            verdict_done <= 1'b1;

          default: ;
        endcase
      end

    // SIDE RESET
    // The synchronizer takes hold alone, so its input net starts on a
    // register. The board reset still reaches it at once, because
    // rst_control presets hold asynchronously.
    always_ff @(posedge clk_bus or posedge rst_control)
      if (rst_control)
        hold <= 1'b1;
      else
        hold <= state != RUN || reset_request_side[side];

    reset_sync u_rst_side (
      .clk       (sclk[side]),
      .rst_async (hold),
      .rst       (side_hold)
    );

    // The side leaves reset only with its crossing tick running.
    always_ff @(posedge sclk[side] or posedge side_hold)
      if (side_hold)
        side_reset <= 1'b1;
      else
        side_reset <= !phase_done;

    assign rst_side[side]         = side_reset;
    assign crossing_tick[side]    = tick;
    assign gear_reset[side]       = divider_reset;
    assign gear_ready[side]       = phase_done;
    assign rst_gear[side]         = !phase_done;
    assign side_running[side]     = state == RUN;
    assign side_stopping[side]    = stopping;
    assign side_unconfirmed[side] = state == RUN && (!confirmed || miss_sync[1]);
    assign side_status[side]      = {window_high[5:0], window_low[5:0], miss_sync[1], confirmed,
                                     4'(tries) + 4'd1};
  end

  assign eclk_l       = eclk[0];
  assign sclk_l       = sclk[0];
  assign eclk_r       = eclk[1];
  assign sclk_r       = sclk[1];
  assign gear_reset_l = gear_reset[0];
  assign gear_reset_r = gear_reset[1];
  assign gear_ready_l = gear_ready[0];
  assign gear_ready_r = gear_ready[1];
  assign crossing_tick_l = crossing_tick[0];
  assign crossing_tick_r = crossing_tick[1];
  assign rst_sclk_l   = rst_side[0];
  assign rst_sclk_r   = rst_side[1];
  assign rst_out_r    = rst_gear[1];
  assign gear_status_l    = side_status[0];
  assign gear_status_r    = side_status[1];

  // registered, because it crosses into the right side clock
  always_ff @(posedge clk_bus or posedge rst_control)
    if (rst_control)
      gear_unconfirmed <= 1'b0;
    else
      gear_unconfirmed <= |side_unconfirmed;

  // PROCESSING RESET
  // Held through any relock of either link PLL until both gearing starts and
  // alignments are done, so the crossing counter is aligned again at the
  // next BC0. It is raised no later than the bus edge that stops a running
  // side.
  logic hold_proc;

  assign link_pll_locked = &side_running;
  assign link_pll_lock   = pll_lock;

  always_ff @(posedge clk_bus or posedge rst_control)
    if (rst_control)
      hold_proc <= 1'b1;
    else
      hold_proc <= !link_pll_locked || |side_stopping || reset_request_proc;

  reset_sync u_rst_proc (
    .clk       (clk_proc),
    .rst_async (hold_proc),
    .rst       (rst_proc)
  );

  // CROSSING COUNTER RESET
  // A processing reset alone keeps the counter, so the release and the
  // output timing do not move with it. The counter leaves reset on the
  // processing edge half a crossing after a reference edge, so its phase 0
  // always starts there, on a side edge of the target divider phase. A
  // toggle on CLKOS3 of PLL_UL marks the reference crossing here, about
  // 6 ns from both processing edges around it.
  logic       hold_count;
  logic       count_hold;
  logic [2:0] proc_sample;

  /* verilator lint_off PROCASSINIT */
  logic proc_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge proc_reference)
    proc_toggle <= !proc_toggle;

  always_ff @(posedge clk_proc)
    proc_sample <= {proc_sample[1:0], proc_toggle};

  always_ff @(posedge clk_bus or posedge rst_control)
    if (rst_control)
      hold_count <= 1'b1;
    else
      hold_count <= !link_pll_locked;

  reset_sync u_rst_count (
    .clk       (clk_proc),
    .rst_async (hold_count),
    .rst       (count_hold)
  );

  // proc_sample[2:1] differ in the processing cycle that starts on a reference edge
  always_ff @(posedge clk_proc or posedge count_hold)
    if (count_hold)
      rst_count <= 1'b1;
    else if (proc_sample[2] != proc_sample[1])
      rst_count <= 1'b0;

  // BUS AND RGMII RECEIVE RESETS
  // The receive domain follows every bus reset, so both sides of the receive
  // FIFO are reset together.
  reset_sync u_rst_bus (
    .clk       (clk_bus),
    .rst_async (rst_board || !eth_pll_locked || reset_request_bus),
    .rst       (rst_bus)
  );

  reset_sync u_rst_rx (
    .clk       (clk_rx),
    .rst_async (rst_bus),
    .rst       (rst_rx)
  );

  // The RGMII transmit clock register runs on clk_bus_90, so the bus reset
  // reaches it through its own synchronizer.
  reset_sync u_rst_bus_90 (
    .clk       (clk_bus_90),
    .rst_async (rst_bus),
    .rst       (rst_bus_90)
  );

endmodule
