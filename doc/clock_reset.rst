Clock and reset plan
====================

All trigger clocks come from one 40.08 MHz reference, the bunch clock or the
local crystal, selected by a DCSC. Two PLLs multiply it into the edge clocks of
the two sides, and the left one also gives the processing clock. A third PLL
makes the bus clock from a 25 MHz board oscillator, so supervision, register
access and the sequencing of everything else run from a clock that does not
depend on the timing system. ``clock_gen`` holds all of this, together with the
gearing start of both sides and the reset of every domain.

Clocks
------

============== ========== ================================================ ===============================================
Clock          Frequency  Source                                           Users
============== ========== ================================================ ===============================================
``clk_ref``    40.08 MHz  DCSC, bunch clock or crystal, global network     reference of PLL_UL and PLL_UR
``eclk_l``     240.48 MHz PLL_UL CLKOP, ECLKBRIDGECS, bridge ECLKSYNCB,    IDDRX2F of lanes 0 to 15, left CLKDIVF
                          edge clock of banks 7 and 6
``sclk_l``     120.24 MHz left CLKDIVF, edge clock divided by 2            IDDRX2F of lanes 0 to 15, ``link_side`` left
``eclk_r``     240.48 MHz PLL_UR CLKOP, same structure, banks 2 and 3      IDDRX2F of lanes 16 to 31, ODDRX2F, right
                                                                           CLKDIVF
``sclk_r``     120.24 MHz right CLKDIVF                                    ``link_side`` right, ``output_side``, gearing
                                                                           cells of the right side
``clk_proc``   80.16 MHz  PLL_UL CLKOS                                     ``proc_core``, BC0 input register
``clk_bus``    125 MHz    PLL_LL CLKOP, 25 MHz oscillator on its own       gearing sequencer, reset sequencing, clock
                          input pin                                        supervisor, MAC transmit, register bus
``clk_bus_90`` 125 MHz    PLL_LL CLKOS, 90 degrees after ``clk_bus``       RGMII transmit clock through ODDRX1F
``clk_rx``     125 MHz    RGMII receive clock pin                          MAC receive
============== ========== ================================================ ===============================================

The LPF gives every clock pin and every generated clock net its frequency, so
nextpnr times each of them at the plan value.

PLL settings
------------

The feedback path of every PLL is the internal CLKOP path (``INT_OP``), so
CLKOP runs at the input frequency times CLKFB_DIV over CLKI_DIV, and the VCO at
CLKOP times CLKOP_DIV. Every other output is the VCO over its own divider.

========  =========  ========  =========  =========  ==========  =========  ==========  ==========
PLL       Input      CLKI_DIV  CLKFB_DIV  CLKOP_DIV  CLKOP       CLKOS_DIV  CLKOS       VCO
========  =========  ========  =========  =========  ==========  =========  ==========  ==========
PLL_UL    40.08 MHz  1         6          3          240.48 MHz  9          80.16 MHz   721.44 MHz
PLL_UR    40.08 MHz  1         6          3          240.48 MHz  off                    721.44 MHz
PLL_LL    25 MHz     1         5          5          125 MHz     5          125 MHz     625 MHz
========  =========  ========  =========  =========  ==========  =========  ==========  ==========

- Link PLLs: 40.08 MHz times 6 is 240.48 MHz. The VCO must stay within 400 to
  800 MHz and also give 80.16 MHz with a whole divider. Two settings do that,
  480.96 MHz with dividers 2 and 6, and 721.44 MHz with 3 and 9. We use the
  second.
- Ethernet PLL: 25 MHz times 5 is 125 MHz, and the VCO runs at 625 MHz.
- Phases: CPHASE is DIV minus 1 and FPHASE is 0 on every output except
  CLKOS2 of both link PLLs (CPHASE 17, FPHASE 6), CLKOS3 of PLL_UL (CPHASE
  20, FPHASE 6) and CLKOS of PLL_LL. The first two are the crossing
  references described below. CLKOS of PLL_LL has CPHASE 5 and FPHASE 2
  against CPHASE 4 of its CLKOP, which is 1.25 VCO periods (2 ns) later, or
  90 degrees of 125 MHz, because the PHY adds no transmit delay (see RGMII
  timing).
- The two link PLLs see the same reference and have the same settings, but
  their output phases are not tied to each other. The handoffs do not need
  them to be.
- ``BEL`` attributes place the three PLLs on PLL_UL, PLL_UR and PLL_LL.
  PLL_LR is spare.

The PFD of the link PLLs runs at 40.08 MHz, so every reference edge is
compared. Their reference reaches them from the DCSC over the global network.

Edge clocks and gearing
-----------------------

On each side CLKOP drives an ECLKBRIDGECS (CLK0, select low, CLK1 open), whose
bridge ECLKSYNCB feeds the edge clock trees of both banks of the side. In the
feasibility build nextpnr placed the left bridge in the middle of the left
edge and drove ECLK1 of banks 7 and 6, and the right one drove ECLK0 of banks 2
and 3. The CLKDIVF of the side (DIV 2.0) takes the edge clock from the same
ECLKSYNCB, so the side clock and both banks share one source.

Each IDDRX2F delivers 4 bits per side clock cycle, Q0 first, and each ODDRX2F
sends D0 first. The word alignment of the lanes is done in fabric, so the
ALIGNWD input of the IDDRX2F stays low.

Gearing start
~~~~~~~~~~~~~

A CLKDIVF that starts at a random moment against its edge clock leaves the
gearing cells and the divider out of step. The sequencer of each side, clocked
by ``clk_bus``, therefore starts them together:

#. While the PLL is not steadily locked, CLKDIVF RST and the RST of every
   IDDRX2F and ODDRX2F of the side are held high, with STOP of the ECLKSYNCB
   low. Steady means LOCK seen high, through a two-register synchronizer, for
   1024 bus cycles (8.2 us).
#. STOP goes high and the edge clock stops.
#. RST goes low while the edge clock is stopped.
#. STOP goes low. The divider and the gearing cells start on the same edge.
#. The side clock phase is checked and the crossing tick aligned (next
   section). If the side clock is in the other phase, RST goes high again and
   the sequence repeats from step 2.
#. ``gear_ready`` goes high and the side reset is released with it.

Each of steps 2 to 4 lasts 16 bus cycles (128 ns, about 31 edge clock
periods). The sequencer and its lock filters have their own control reset,
taken from the board reset and the lock of PLL_LL only, so a bus reset never
restarts the gearing.

The restart edge of the ECLKSYNCB follows the moment STOP falls, which comes
from the bus clock and has no fixed relation to the edge clock. The divider
then starts on one of the two edge-clock edges of a side-clock period, and
which one is not known. We could not consult the part of the ECP5 and
ECP5-5G High-Speed I/O Interface technical note that gives the start sequence
of the gearing, so the order above is the plan's, and the CLKDIVF start edge
and the ECLKSYNCB stop latency are not taken from a Lattice document. The
phase is therefore measured after every start instead of predicted.

Only the whole start moves the side clock. The ALIGNWD input of the CLKDIVF
stays low. A slip of the divider alone moves the side clock by one edge-clock
period while the update strobe of every IDDRX2F and ODDRX2F of the side stays
where the start put it, so the strobe then falls on the side clock edge and
the words of the gearing cells are no longer reliable. The documents we found
do not say how the strobe of the gearing cells follows an ALIGNWD slip of the
CLKDIVF, so we take the safe reading, and the primitive models follow it (a
model test fails with a slip, see the primitive model note).

A start that is repeated lands on either phase. The STOP edge comes from
``clk_bus``, which runs from its own oscillator, so every try lands on the
target phase with a probability of about one half. After ``GEAR_TRIES`` (8)
tries the side runs in whatever phase it has, and the start is reported
unconfirmed (below). That happens once in 256 relocks if the two clocks are
unrelated. The expected number of tries is two.

Loss of lock
~~~~~~~~~~~~

A PLL that loses its reference keeps its outputs running for a while at the
last rate. This is an assumed figure: the documents we have do not state how
an ECP5 PLL behaves without a reference, and the PLL model runs on at the last
rate. The sequencer therefore does not stop a running side when LOCK falls.
It keeps the side, the output pairs and the processing domain running for
``LOST_CYCLES`` (200 bus cycles, 1.6 us) so that the events in flight leave
marked, and then starts the gearing again, also if LOCK has come back in the
meantime, because a relock can move the PLL outputs. The processing reset is
raised on the bus edge that ends ``LOST_CYCLES``, one bus cycle before the
gearing stops, because the PLL may still drive ``clk_proc`` then. A PLL reset
from the supervisor (``link_pll_reset``) restarts the gearing at once. During
the gearing start itself any loss of lock goes back to step 1.

Phase check and crossing tick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every side clock must end each start on the same edge-clock edge of the
reference crossing, or the output words move by two bits (one edge-clock
period, 4,158 ps) and the latency with them. The side logic cannot find the
phase from ``bx_marker``, because both divider phases give three side cycles
per crossing. A reference finer than one side-clock cycle is needed.

We use CLKOS2 of the side's own link PLL. It runs at 40.08 MHz, and its
static phase (CLKOS2_CPHASE 17, CLKOS2_FPHASE 6) is 1,040 ps after the
reference edge. A register on it (``crossing_toggle``) changes once per
crossing. The side clock samples the toggle on its rising edge
(``sample_rise``) and on its falling edge (``sample_fall``). Times below are
taken from the reference edge, with the side clock at its target phase:

========================  ==========================  ==========================
Event                     Target phase                Other phase
========================  ==========================  ==========================
side clock rising edges   4,158, 12,474, 20,790 ps    0, 8,316, 16,632 ps
side clock falling edges  0, 8,316, 16,632 ps         4,158, 12,474, 20,790 ps
toggle edge, window       0 to 4,158 ps               0 to 4,158 ps
first edge that sees it   rising, at 4,158 ps         falling, at 4,158 ps
========================  ==========================  ==========================

The toggle edge lands at 1,040 ps plus a delay ``D`` made of the
clock-to-output time, the routed delay and the difference in clock insertion
between CLKOS2 and the side clock. ``D`` is not known. A toggle edge that
lands within a setup or hold time of a side edge gives either answer, so a
single sample cannot be trusted. The alignment therefore measures the window
instead of sampling at one place, using the dynamic phase shift of the PLL
(PHASESEL 01 selects CLKOS2, each PHASESTEP pulse moves it by 1/8 VCO period,
173 ps, later with PHASEDIR low and earlier with it high, and PHASELOADREG
returns it to its static phase):

#. Settle for 16 side cycles and return CLKOS2 to its static phase.
#. Judge 4 toggle edges at the static phase. If every one is seen first by a
   falling sample, the side clock is in the other phase and the start is
   repeated at once. So it is if no toggle edge comes within 48 side cycles.
#. Otherwise sweep CLKOS2 over one side-clock period, from 24 steps early to
   22 steps late in strides of 2 steps (24 positions). A position passes when
   4 toggle edges in a row are seen first by a rising sample, and it ends at
   the first edge seen first by a falling sample.
#. In the target phase the passing positions form one window of about 24
   steps (4,158 ps). The start is confirmed if exactly one window is found,
   inside the sweep, at least 16 steps wide, and its centre lies within 12
   steps (2,079 ps) of the reference centre. The reference centre is zero
   until the first confirmed start after the board reset, and that start's
   centre from then on, so later relocks decide against the same place.
#. In the other phase the passing positions lie at both ends of the sweep,
   and the start is repeated.
#. CLKOS2 is moved to the centre of the window. Every toggle edge then lands
   about 2 ns from both side edges whatever ``D`` is.
#. The crossing tick counter is loaded once from the next toggle edge, and
   ``gear_ready`` rises. From then on the counter gives the tick, and each
   toggle edge only checks that it comes in the cycle before a tick and first
   to a rising sample. A miss sets the check bit of the status.

A try in the other phase costs about 0.9 us, a confirmed one about 3.7 us
from the start of the alignment to ``gear_ready``. On the last try without a
window CLKOS2 goes back to its static phase, and without any toggle edge the
tick counter starts after 48 side cycles on its own. The
decision between the two phases still rests on ``D``: a start is taken as the
target phase when its window centre lies within 2,079 ps of the reference
centre. ``D`` must therefore lie within about 2 ns of the 1 ns we assume for
it, and the window edges are reported so that the first board shows where it
lies (status below). The crossing-net check reads the toggle nets from the
SDF of the routed design: their routed delay is held to 1.5 ns, and the
routing of CLKOS2 to the toggle register, which is fabric routing and part of
``D``, to 1.0 ns. The insertion of the side clock through the edge clock and
CLKDIVF is not reported by nextpnr, so the difference between the two is not
checked. The placement step before routing (``flow/crossing_place.py``) keeps
the toggle where the placer put it, next to its PLL, and brings its samples
to it. The PHASESEL encoding, the step of 1/8 VCO period and the action on
the falling edges of PHASESTEP and PHASELOADREG are those used by public ECP5
designs of the sysCLOCK PLL/DLL Design and Usage Guide (dynamic phase
adjustment). We could not consult the guide itself, so they must be checked
on the first board. We also assume that a PLL reset returns CLKOS2 to its
static phase; the alignment returns it with PHASELOADREG anyway.

In the simulation ``D`` is zero. The window then runs from -6 to 17 steps,
the sweep finds it from -4 to 18 (its even positions, the last one a toggle
edge exactly on the side edge), and CLKOS2 is centred 7 steps (1,213 ps)
after its static phase.

The counter puts ``crossing_tick`` high in the side cycle from 12,474 ps to
20,790 ps. That is side phase 0 of the crossing. ``link_side`` and
``output_side`` take their side phase from it.

Alignment status
~~~~~~~~~~~~~~~~

``clock_gen`` gives one status word per side (``gear_status_l`` and
``gear_status_r``, ``clk_bus`` for bits 5 to 0 and the side clock for the
window, all static while the side runs):

=======  ====================================================================
Bits     Content
=======  ====================================================================
3-0      gearing starts of the last relock, 1 when the first was confirmed
4        confirmed: the last start found its window
5        check: a toggle edge disagreed with the tick counter since the start
11-6     lower window edge, steps from the static phase, two's complement
17-12    upper window edge, steps, two's complement
=======  ====================================================================

``gear_unconfirmed`` is high while either side runs unconfirmed or with the
check bit set. The output side takes it through a two-register synchronizer
and then sets the affected bit of every candidate and flag bit 0 of every
frame it sends, as it does for the clock loss mark.

Processing crossing
~~~~~~~~~~~~~~~~~~~

Phase 0 of the processing crossing starts at 12,474 ps as well. ``clock_gen``
samples a toggle on CLKOS3 of PLL_UL (``proc_toggle``) with the processing
clock. CLKOS3 rises 5,198 ps after the reference edge (CLKOS3_CPHASE 20,
CLKOS3_FPHASE 6), about midway between the processing edges at 0 and
12,474 ps, so the toggle edge is seen at 12,474 ps with about 5 ns of margin
on either side once its routed delay (3 ns at most) is counted.
The crossing counter reset ``rst_count`` is released on the processing edge
that starts the cycle at 12,474 ps. From then on the counter runs freely and
a BC0 only sets its number. The three crossings then line up as follows:

============================  =============================================
Instant from the reference    Event
============================  =============================================
0 ps                          processing edge, the framer writes bits 11-8
                              of the output hold register of the next
                              crossing and turns ``out_parity``
12,474 ps                     processing phase 0 and side phase 0 start, the
                              framer writes bits 7-0 of that register, the
                              output side takes bits 11-8 and samples
                              ``out_parity``
20,790 ps                     the output side takes bits 7-0, the ODDRX2F
                              takes nibble 0
============================  =============================================

Bits 11-8 are taken 12.5 ns after their write and bits 7-0 8.3 ns after
theirs. Both stay still for two crossings after their write. ``out_parity``
changes with bits 11-8 and is sampled 12.5 ns from either change.

The left and right PLLs see the same reference, so the two side ticks and
the processing crossing agree to within the offset of the two PLLs given
under margins below. ``handoff_in`` does not depend on that, because it picks
its read register from the parity. The output side does, through the margins
below.

BC0 timing window
~~~~~~~~~~~~~~~~~

BC0 is taken by a register in its I/O cell on the processing clock, whose
edges lie at 0 and 12,474 ps from the reference edge. The crossing that starts
after the processing edge that first sees BC0 high gets ``BC0_BX``. A BC0
that rises in the half crossing before the bunch clock edge of crossing ``c``
is seen at 0 ps and numbers crossing ``c``. One that rises after that edge is
seen at 12,474 ps and numbers ``c + 1``, which moves every release by one
crossing. So BC0 must rise, at the board pins, inside this window before the
bunch clock rising edge of the crossing that it marks:

=========================================  =============  ==========
Term                                       Early end      Late end
=========================================  =============  ==========
processing edge that samples BC0           -12,474 ps     0 ps
input register hold and setup (assumed)    +500 ps        -500 ps
clock phase at the register against the    +1,500 ps      -1,500 ps
bunch clock pin (assumed, see margins)
window                                     -10,474 ps     -2,000 ps
=========================================  =============  ==========

The window is 8.5 ns wide and its centre lies 6.2 ns before the bunch clock
edge, where the testbench drives BC0. A timing system that changes BC0 on the
bunch clock edge itself lands it on the sampling edge, so it must be delayed
by about half a crossing on the board or in the timing system. The image
samples BC0 at one phase only. A second sampling phase chosen by a register
would widen what the board accepts, and is not built.

The testbench scenario ``bc0_sweep`` moves BC0 from 12.0 ns to 0.5 ns before
the edge, one place per orbit, and the latency must stay the same.
``bad_bc0_window`` puts BC0 1.0 ns after the edge and must fail.

Margins
~~~~~~~

The crossings inside the clock tree are fixed by phases, not by the timer.
Assumed figures are marked; every routed delay named here is bounded by the
crossing-net check.

===============================  =========  ====================================================  ==========
Crossing                         Spacing    Deducted                                              Margin
===============================  =========  ====================================================  ==========
``crossing_toggle`` to the side  2,079 ps   routed delay and insertion difference cancelled by    2.0 ns
clock, after centring            each side  the sweep, setup and hold 0.1 ns (assumed)            each side
phase decision against ``D``     2,079 ps   ``D``: routed delay (at most 1.5 ns), clock to Q      unknown
                                            0.3 ns (assumed), insertion difference (CLKOS2
                                            routing at most 1.0 ns, side clock not
                                            reported, assumed 1 ns either way)
``proc_toggle`` to ``clk_proc``  5,198 ps   routed delay at most 3 ns, clock to Q 0.3 ns,         1.9 ns
                                 before,    setup 0.1 ns, skew of the PLL_UL outputs              before,
                                 7,276 ps   0.5 ns (assumed)                                      3.9 ns
                                 after                                                            after
``out_hold`` bits 11-8 to        12,474 ps  routed delay at most 3 ns, clock to Q 0.3 ns,         5.6 ns
``sclk_r``                                  setup 0.1 ns, PLL_UL to PLL_UR offset 3 ns
                                            (assumed, below)
``out_hold`` bits 7-0 to         8,316 ps   the same                                              1.9 ns
``sclk_r``
``out_parity`` to ``sclk_r``     12,474 ps  routed delay at most 5 ns, clock to Q 0.3 ns,         4.1 ns
                                            setup 0.1 ns, PLL offset 3 ns
BC0 pin to ``clk_proc``          12,474 ps  see the BC0 window                                    8.5 ns
                                                                                                  window
===============================  =========  ====================================================  ==========

The offset between the outputs of PLL_UL and PLL_UR is assumed to be at most
3 ns: the static phase error of each PLL (0.5 ns each, assumed, since both
use internal feedback and compensate no clock tree), the skew of their shared
reference on the global network (0.5 ns, assumed) and the difference between
the insertion of ``clk_proc`` on the global network and of ``sclk_r`` through
the edge clock and CLKDIVF (1.5 ns, assumed). nextpnr does not report clock
insertion, so none of these is checked by a tool. The tightest entry is bits
7-0 of the output hold register, 1.9 ns after every deduction.

RGMII timing
------------

The PHY must be strapped with its receive clock delay on and its transmit
clock delay off. In both directions the clock then arrives centred in the data
at the receiving pins. The PHY delays RXC against RXD and RX_CTL, and the FPGA
sends TXC from ``clk_bus_90``, a quarter period after TXD and TX_CTL. The board
adds no clock delay. Each data bit lasts half a period (4 ns), and the figures
below hold for both clock edges.

The RGMII figures are those of the RGMII version 2.0 timing table as
reproduced in the KSZ9031RNX data sheet (section 7.1, RGMII timing). The ECP5
figures for the GDDRX1 interfaces are given in the External Switching
Characteristics of the ECP5 and ECP5-5G Family Data Sheet, which we could not
consult. They are marked as assumed and must be replaced by the data sheet
values for grade 7.

Receive
~~~~~~~

RXC enters on PCLKT0_0 and reaches the IDDRX1F of the five receive inputs
through a DCCA and a primary clock network. That path is longer than the one
from a data pad to its IOLOGIC, so every input passes a DELAYG with DEL_MODE
SCLK_CENTERED. This is the centred receive interface of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note (External Interface Description),
where the delay balances the clock and data paths to the first register so
that the centring at the pins is kept.

==========================================================  =========  =========
Term                                                        Setup      Hold
==========================================================  =========  =========
PHY output with its clock delay (TsetupT, TholdT, minimum)  1.20 ns    1.20 ns
trace mismatch of RXD and RX_CTL against RXC (assumed)      -0.10 ns   -0.10 ns
window at the FPGA pins                                     1.10 ns    1.10 ns
GDDRX1_RX.SCLK.Centered setup and hold (assumed)            -0.60 ns   -0.60 ns
39 taps in nextpnr against 35 in the Lattice library        -0.10 ns   +0.10 ns
margin                                                      0.40 ns    0.60 ns
==========================================================  =========  =========

- The 0.6 ns is ours. The technical note's own example, a GDDRX2_RX.ECLK
  centred interface at 400 MHz, constrains 0.32 ns (Receive Centered
  Interface).
- nextpnr 0.11.1 sets 39 taps for SCLK_CENTERED. The DELAYG model of the
  Lattice Diamond ECP5U simulation library gives 35, at 25 ps per tap. We take
  the data sheet figures to belong to the library value, so our 4 extra taps
  move the sampling point 0.1 ns towards the earlier bit.
- The synthesized netlist carries the default DEL_VALUE of 0 of the cell
  library with every DELAYG, and nextpnr lets an integer DEL_VALUE replace the
  tap count of DEL_MODE. ``eth_mac`` therefore states DEL_VALUE 39. A test
  build of these pins without it configured 0 taps on all five inputs.

A PHY without its receive delay changes the data within TskewT (0.5 ns) of
each RXC edge, plus the trace mismatch, and the centred capture would then
sample in the transition. Without the DELAYG the IDDRX1F samples one clock
insertion after the pin edge. If that insertion is close to the 1 ns that
SCLK_CENTERED puts in, the 1.1 ns hold window leaves nothing for the register,
so the delay is needed.

Transmit
~~~~~~~~

TXD and TX_CTL leave from ODDRX1F cells on ``clk_bus`` and TXC from an ODDRX1F
on ``clk_bus_90``, which runs 2.0 ns (1.25 VCO periods) later. This is the
centred transmit interface of the technical note (Transmit Centered
Interfaces). The PHY receives it without a clock delay of its own.

==========================================================  =========  =========
Term                                                        Setup      Hold
==========================================================  =========  =========
CLKOS of PLL_LL after CLKOP                                 2.00 ns    2.00 ns
ODDRX1F output skew within bank 0, GDDRX1_TX (assumed)      -0.30 ns   -0.30 ns
static phase error of CLKOS against CLKOP (assumed)         -0.10 ns   -0.10 ns
insertion of ``clk_bus_90`` against ``clk_bus`` at bank 0   -0.20 ns   -0.20 ns
(assumed)
PLL jitter and duty cycle difference of the two outputs     -0.10 ns   -0.10 ns
(assumed)
window at the FPGA pins                                     1.30 ns    1.30 ns
trace mismatch of TXD and TX_CTL against TXC (assumed)      -0.10 ns   -0.10 ns
window at the PHY pins                                      1.20 ns    1.20 ns
PHY input without its clock delay (TsetupR, TholdR,         -1.00 ns   -1.00 ns
minimum)
margin                                                      0.20 ns    0.20 ns
==========================================================  =========  =========

The window at the FPGA pins also meets TsetupT and TholdT (1.2 ns) of a
transmitter with integrated delay, with 0.1 ns to spare. A PHY that adds its
own transmit delay would need CLKOS at CPHASE 4 and FPHASE 0 and the data
within TskewT (0.5 ns) of TXC at its pins. The deductions above add up to
0.8 ns, so that strap is not used.

Routed figures
~~~~~~~~~~~~~~

nextpnr times neither direction against the PHY, and its delay model has no
clock insertion. In a test build of these pins it gave fixed values: 250 ps
from the ``rgmii_rxc`` pad to its DCCA, 0 ps from a DCCA to every IOLOGIC
clock pin, 150 ps from PLL_LL to each DCCA, 50 ps from a pad to its IOLOGIC
and 100 ps from an IOLOGIC to its pad. The full-size run is read as follows:

- ``routed.config``: the IOLOGIC of A13, E11, D11, C11 and B11 carries
  ``DELAY.DEL_VALUE 0100111`` (39 taps), and no other IOLOGIC of bank 0 has a
  delay.
- ``routed.sdf``: the INTERCONNECT entries from the DCCA of ``rgmii_rxc``
  (``$gbuf$`` and the net name) to the CLK pins of the five receive IOLOGIC,
  from the DCCA of ``clk_bus`` to the five transmit data IOLOGIC and from the
  DCCA of ``clk_bus_90`` to the ``rgmii_txc`` IOLOGIC. They show that every
  clock reaches its cells over one global network with no fabric routing.
  Their values are the model's constants, so the insertion terms of both
  tables stay assumed.
- ``report.json``: ``detailed_net_timings`` lists the net from INDD to DI of
  each receive IOLOGIC and nothing of the clock insertion.

Clock crossings
---------------

====================================  =========================  ==================================================================
Crossing                              Signals                    Method
====================================  =========================  ==================================================================
side clock to ``clk_proc`` (x2)       ``hold_a``, ``hold_b``,    hold registers A and B written in alternate crossings and read 12
                                      ``hold_parity``,           to 38 ns after the write, on a parity chosen once after the tick
                                      ``tick_aligned``           alignment through a two-register synchronizer. The delay of these
                                                                 nets is held to 4 ns by the crossing-net check of the nextpnr
                                                                 report, because the timer does not check them
``clk_proc`` to ``sclk_r``            ``out_hold_a``,            each bit captured straight into a register, bits 11-8 12.5 ns and
                                      ``out_hold_b``,            bits 7-0 8.3 ns after their write, on a parity chosen once and
                                      ``out_parity``             checked every crossing. Routed delay held to 3 ns, parity to 5 ns
CLKOS2 to side clocks                 ``crossing_toggle``        sampled on both side clock edges about 2 ns from its edge once
                                                                 CLKOS2 is centred, decides the divider phase and loads the tick
                                                                 counter. Routed delay held to 1.5 ns
CLKOS3 to ``clk_proc``                ``proc_toggle``            sampled about 7 ns after its edge, times the release of
                                                                 ``rst_count``. Routed delay held to 3 ns
side clocks to ``clk_bus``            gearing verdict, check     two-register synchronizers, the verdict's good bit settles long
                                                                 before its done bit
side clocks to PLL                    PHASESTEP, PHASEDIR,       registers of the side clock, each pulse two side cycles long and
                                      PHASELOADREG               the direction set before it
``clk_bus`` to side clocks            ``last_try``               register of ``clk_bus`` into a two-register synchronizer. It
                                                                 changes only on the bus edge that raises ``align_stop`` and stops
                                                                 the divider, so it is still whenever the alignment runs
``clk_proc`` to ``sclk_r``            ``rst_proc``,              two-register synchronizers in the output side
                                      ``schedule_running``
``clk_bus`` to ``sclk_r``             ``gear_unconfirmed``       bus-clock register and two-register synchronizer in the output side
``clk_bus`` to side clocks            ``gear_ready``, side       reset synchronizers fed by registers of ``clk_bus``
                                      resets                     (``align_stop``, ``hold``), asserted at once and released on the
                                                                 side clock
``clk_bus`` to ``clk_proc``           processing reset           reset synchronizers fed by registers of ``clk_bus`` (``hold_proc``,
                                                                 ``hold_count``)
``clk_bus`` to ``clk_rx``             receive reset              reset synchronizer, following every bus reset
``clk_bus`` to ``clk_bus_90``         ``rst_bus_90``             reset synchronizer in front of the RGMII transmit clock register
PLL LOCK to ``clk_bus``               lock of PLL_UL, PLL_UR     two-register synchronizer and the 1024-cycle steadiness filter
                                                                 and, for the supervisor and the lock-loss counters, two more
                                                                 two-register synchronizers on the raw LOCK
``clk_bus`` to the gearing cells      STOP, CLKDIVF RST,         registers that change only in the gearing start, 128 ns apart
                                      IDDRX2F and ODDRX2F RST
BC0 pin to ``clk_proc``               ``bc0``                    register in the I/O cell, so the input delay is the same in every
                                                                 build. Its margin belongs to the timing-system budget
bunch clock to ``clk_bus``            supervisor detector        toggle register on the bunch clock, two-register synchronizer
measured clocks to ``clk_bus``        meter toggles              ``clock_toggle`` on each clock (``bunch_global`` and
                                                                 ``crystal_global`` for the two pins), two-register synchronizer.
                                                                 Only transitions are counted
side clocks to ``clk_bus``            lanes locked               one register per side, two-register synchronizer per side, joined
                                                                 after the synchronizers
PLL_LL LOCK to ``clk_bus``            ``eth_pll_locked``         two-register synchronizer, LED and lock status
pins to ``clk_bus``                   ``slot_id``                two registers, read as a static value
``clk_bus`` to DCSC select            ``select_crystal``         not synchronized. A runt pulse at the switch is harmless because
                                                                 the link PLLs are reset after every switch
``clk_bus`` to ``sclk_r``             clock loss mark            bus-clock register and two-register synchronizer in the output side
``clk_bus`` to ``clk_proc``           ``crystal_flag``           two-register synchronizer
``clk_bus`` to the register domains   ``request``, ``held_*``    request toggle into a two-register synchronizer. The held access
(five bridges)                                                   is copied straight into the domain registers once the toggle is
                                                                 seen
register domains to ``clk_bus``       ``acknowledge``,           acknowledge toggle and ``domain_open`` into two-register
(five bridges)                        ``domain_open``,           synchronizers. The response is copied unchanged into ``reply_*``
                                      ``response_*``             once the toggle is seen and judged after the copy. Both halves of
                                                                 a bridge are reset together
``clk_proc`` and ``clk_bus``          ``commit_gray``,           Gray pointers of the derandomizer and one ready register per side,
(readout)                             ``free_gray``,             each into a two-register synchronizer. The read side's ready is
                                      ``write_running``,         formed by logic, so it is registered once more before it crosses.
                                      ``read_ready_launch``      The derandomizer blocks are written on ``clk_proc`` and read on
                                                                 ``clk_bus``. A reset of either side resets both
``clk_rx`` and ``clk_bus``            ``write_gray``,            Gray pointers and one alive register per side, each into a
(Ethernet receive FIFO)               ``read_gray``,             two-register synchronizer. The LUT RAM is written on ``clk_rx``
                                      ``write_alive``,           and read on ``clk_bus``. A reset of either side resets both
                                      ``read_alive``
status bits and counters              lock flags, counters       two-register synchronizers for bits, handshake snapshots for
                                                                 counters
====================================  =========================  ==================================================================

The LED outputs are driven straight from registers of their own domains and
cross nothing inside the FPGA.

Crossing list
~~~~~~~~~~~~~

Every crossing above has a row in the crossing list with the pattern of its
nets, its two clocks, the routed delay it may take and its method. Two checks
read the list:

- ``make crossings`` follows the data, enable and reset inputs of every
  register, block RAM and I/O register of the synthesized netlist back
  through logic to registers of other clocks. It fails on a crossing without
  a row and on one that passes logic after its source register. Clocks carry
  the names that nextpnr gives them, so the same rows serve both checks.
- The crossing-net check of ``make full`` holds the routed delay of every
  crossing net in the nextpnr report to the budget of its row. The report's
  figure counts from the launching clock at its source, so it includes the
  clock-to-output time and any fabric routing of that clock. A row with a
  value in the column ``insertion_ns`` (the two crossing references) is
  judged on the SDF instead: the budget bounds the net's routed interconnect
  alone, and ``insertion_ns`` bounds the routing from the PLL output to the
  source register's clock pin.

An OR of resets in front of a reset synchronizer is the one place where logic
may follow the source register, because the OR can never assert a reset by
itself. The register bridges do not use it: the bus reset register feeds a
reset synchronizer of the domain clock alone, and its output is joined with
the domain reset in front of a second synchronizer of the same clock. Rows whose method starts with "reset synchronizer" allow it, and only
on asynchronous reset inputs. The two RAM rows have no budget, because the
word crosses inside the RAM and no routed net carries it. Their pointers are
bounded instead.

The budgets follow from the receiving logic. ``T_bus`` is 8 ns and ``T_dom``
the period of a bridge's domain, which must be at least 3/7 of ``T_bus``
(3.43 ns). Clock to output and setup are taken as 0.5 ns and 0.1 ns
(assumed).

=================================  ======  ==============================================================
Rows                               Budget  Derivation
=================================  ======  ==============================================================
bridge held access                 8 ns    written one bus cycle before the request toggles and taken by
                                           the domain half two domain cycles after the toggle is first
                                           caught, so no earlier than ``T_bus + 2 T_dom`` after the write
                                           (14.9 ns at the limit, 24.6 ns on the side clocks, 33.0 ns on
                                           ``clk_proc``). 8 ns leaves 6.3 ns at the limit
bridge response                    8 ns    written one domain cycle before acknowledge toggles and copied
                                           two bus cycles after the toggle is first caught, so no earlier
                                           than ``T_dom + 2 T_bus`` after the write (19.4 ns at the limit)
bridge request, acknowledge, open  8 ns    single bits into synchronizers, one bus cycle. A faster toggle
                                           only brings the sampling closer, which the rows above allow for
readout pointers and ready         8 ns    the pointers move once per record, hundreds of cycles apart, so
                                           the skew of their bits does not matter. One bus cycle, below
                                           the ``clk_proc`` period, bounds when the other side learns of a
                                           move
Ethernet receive pointers          6 ns    a pointer can move on every cycle of its 125 MHz clock, so the
                                           skew of its bits must stay below 8 ns less clock to output and
                                           setup (7.4 ns). 6 ns leaves 1.4 ns for clock jitter
Ethernet receive side alive        8 ns    levels into synchronizers, one bus cycle
reset rows                         8 ns    a reset synchronizer asserts at once, and the bound keeps its
                                           release within one cycle of the fastest receiving clock after
                                           the source register moves
=================================  ======  ==============================================================

Resets
------

Every domain has one reset made by ``reset_sync``. It is asserted
asynchronously from any of its sources and released after three registers on
the clock of its domain. The board reset pin asserts every reset at once and
also resets all three PLLs. The side and processing synchronizers take one
register of ``clk_bus`` each (``hold``, ``align_stop``, ``hold_proc``,
``hold_count``), which the control reset presets asynchronously, so the board
reset reaches them at once and the crossing net starts on a register.

===============  ============  ==========================================  ====================================  =====================================
Reset            Clock         Asserted by                                 Clears                                Keeps
===============  ============  ==========================================  ====================================  =====================================
``rst_sclk_l``   ``sclk_l``    board reset, gearing not running, left      word and frame alignment, phase       gearing and divider phase, DELAYF
                               link reset request                          tracker, hold registers               settings in hardware, counters,
                                                                                                                 configuration
``rst_sclk_r``   ``sclk_r``    the same for the right side                 the same for lanes 16 to 31           the same, and the output side
``rst_out_r``    ``sclk_r``    board reset, gearing not running            output side state                     nothing else. Link and processing
                                                                                                                 resets do not reach it
``rst_proc``     ``clk_proc``  board reset, relock of either link PLL,     pipeline, deskew read side, sorter,   crossing counter (see below),
                               processing reset request                    readout write side, spy and playback  configuration, tables in EBR
                                                                           control
``rst_bus``      ``clk_bus``   board reset, loss of lock of PLL_LL, bus    MAC, UDP, control session (new        gearing sequencer, configuration
                               reset request                               epoch), bus side of bridges and       held in other domains
                                                                           FIFOs
``rst_rx``       ``clk_rx``    every bus reset                             MAC receive side, receive FIFO write  nothing
                                                                           side
control reset    ``clk_bus``   board reset, loss of lock of PLL_LL         gearing sequencers, lock filters      everything else
===============  ============  ==========================================  ====================================  =====================================

A relock of the link PLLs (a loss of lock, or a PLL reset by the supervisor)
holds ``rst_sclk_l``, ``rst_sclk_r``, ``rst_out_r`` and ``rst_proc`` until both
PLLs are steady and both gearing starts are done, and the divider phase is
aligned again afterwards. The crossing counter is cleared only by a relock or
the board reset and is aligned again at the next BC0. A processing reset
request alone leaves it running, so ``bx_counter`` must take only the relock
part of the processing reset.

A reset request is a level in the bus domain. The reset it asserts lasts while
the request is high, and ends at most one bus cycle and three cycles of the
domain clock after the request falls.

Six resets drive most of the set/reset pins: ``rst_bus`` (4,446 pins in its
own domain), ``rst_sclk_l`` and ``rst_sclk_r`` (3,190 each), ``rst_proc``
(2,668), the pipeline restart of ``proc_core`` (2,177) and the readout write
reset (991). The full-size flow puts the pins of each that lie in its own
clock domain behind a DCCA on the global network (``flow/reset_globals.py``,
run by nextpnr before packing), and leaves the pins in other domains on the
fabric net, where the crossing-net check times them. Whether nextpnr times
the release through the DCCA against the domain clock has not been checked.

No transfer while in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port between domains refuses transfers while the logic on either side is
in reset:

- A side in reset holds ``tick_aligned`` low and the lane locked bit of every
  hold word low, and ``handoff_in`` takes nothing from it.
- ``handoff_in`` never reads a side whose gearing has stopped, because the
  processing domain is in reset by then. At the end of ``LOST_CYCLES`` the
  processing reset is raised one bus cycle before the gearing stops, since
  the PLL still drives ``clk_proc``. A PLL reset stops ``clk_proc`` with the
  side clocks, and the processing reset is raised on the bus edge that stops
  the gearing. The control reset asserts both at the same instant.
- While the processing domain is in reset its output hold registers carry no
  frame and ``out_parity`` stops. The output side then takes nothing from them
  and sends empty frames of its own (every candidate 0x8000_0000, flags 0x011,
  missing mask all ones) with unchanged word timing, on the grid of the
  framer, which keeps its frame grid through a processing reset. After a
  start or a relock the own frames have a grid from the first side tick, and
  the side moves to the framer's grid through zero words after a complete
  own frame, never by cutting one. In the first 127 crossings of the clock
  loss mark, with the framer's position unknown, the side sends own frames.
- A pipeline restart is not a reset of the processing domain. The framer
  finishes the frame it is sending, and the output side, which sees only
  the schedule stop, forwards that frame to its end before it sends own
  frames.
- A register bridge answers with an error while its domain is in reset, drops
  the held access with the domain reset and holds acknowledge equal to request
  until its synchronizer has settled, so no access is replayed.
- The receive FIFO is reset from both sides, because the receive reset follows
  every bus reset. The readout FIFO must combine the processing and bus resets
  in the same way, and neither port accepts a transfer until both sides have
  left reset.
- The gearing cells keep running through a link reset, so the DELAYF and
  IDDRX2F of a lane never see a reset of the link alone.

Clock supervisor
----------------

The supervisor (``clock_supervisor`` in ``rtl/monitor/``) runs on ``clk_bus``
and follows these rules. The bunch clock is measured through a toggle register
(``clock_toggle``) on a global copy of the bunch clock and a two-register
synchronizer into the bus domain. Each rising edge of the bunch clock is one
transition there, 24.95 ns apart, which is 3.12 bus cycles. The supervisor is
reset by the control reset only (board reset or the bus PLL unlocked), so a bus
reset never moves the reference.

Normal operation
~~~~~~~~~~~~~~~~

After the board reset the crystal is selected, and the bunch clock is taken by
the return rule below. While the bunch clock is selected, the supervisor
switches to the crystal when any of three detectors fires:

========================  ==============================================  ========================================
Detector                  Fires when                                      Time to switch
========================  ==============================================  ========================================
missing edges             no transition for 6 bus cycles (48 ns)          at most 80 ns (3.2 crossings) after the
                                                                          last rising edge
PLL lock                  LOCK of PLL_UL or PLL_UR low at the             3 bus cycles (24 ns) after LOCK falls
                          synchronizer output while the gearing runs
coarse frequency          the count of rising edges in a window of 64     at most two windows and three bus
                          bus cycles (512 ns) is outside 17 to 24         cycles, 1.05 us
                          (nominal 20.5)
fine frequency            the count in a window of 4096 bus cycles        at most two windows and three bus
                          (32.768 us) is outside 1300 to 1326 (nominal    cycles, 65.6 us
                          1313.3, plus or minus 1 %)
========================  ==============================================  ========================================

The missing-edge time is made of up to 3 bus cycles of synchronizer and edge
detection, 6 cycles of count and 1 output register, so 10 cycles. A clock
below about 21 MHz can also trip it, which the frequency check would act on
anyway. The coarse window resolves one count in 20.5, so its band leaves three
counts of margin on either side for a good clock and catches any gross fault
within a microsecond. The fine tolerance of 1 % is far outside the 100 ppm
that any sender or the crystal may be off, and its count resolution is
760 ppm. A window count is registered in the last cycle of its window and
judged in the next, which keeps the adders and compares out of the switch
decision and adds two bus cycles to the frequency detectors. The PLL lock
detector is armed once the supervisor has seen both PLLs steady on the bunch
clock, and stays armed until the next switch.

A switch to the crystal goes as follows:

#. At the moment of detection the supervisor sets the clock loss mark and
   selects the crystal on the DCSC.
#. The mark reaches the output side through a bus-clock register and a
   two-register synchronizer on ``sclk_r``, both placed in the output side, at
   most 110 ns (4.4 crossings) after the last bunch clock edge.
   For the next 127 crossings (3.2 us) the output side sets the affected
   bit (bit 31) of every candidate word and flag bits 0 and 1 of every flags
   word that it has not sent yet, and sends a CRC of the words it actually
   sends. That covers the events in flight until the PLL reset. Every later
   event is processed with the crystal flag and leaves marked by the sorter,
   so the side then forwards the framer's frames as they are.
#. The link PLLs run on at their last rate for 1 us, and ``clock_gen`` keeps
   the gearing, the output pairs and the processing domain running through
   it although LOCK has fallen (Loss of lock above), so that the events
   already in the pipeline leave with the mark.
#. Both link PLLs are reset for 1 us. The 40.08 MHz domains stay in reset
   until both PLLs are steady on the crystal and the gearing has started
   again, and the lanes then relock by themselves. The length of the PLL reset
   pulse is an assumed figure and must be checked against the device data
   sheet.

Silence during a switch
~~~~~~~~~~~~~~~~~~~~~~~

The right side clock that drives the ODDRX2F of the output pairs comes from
PLL_UR, so the output pairs are silent from the PLL reset until the right
gearing runs again. The requirement asks for a switch that marks every
affected event and relocks every lane without host action, so the outputs
may stop while the PLL has no output, as long as the silence is bounded and
every event around it is marked or absent. We bound it from the start of the
last frame before the PLL reset to the start of the first frame after it:

===========================================================  ==========
Step                                                         Time
===========================================================  ==========
last frame started before the PLL reset, at most one frame   0.65 us
PLL reset, twice when the host takes the bunch clock back    2.0 us
during the switch
PLL lock, 64 reference periods (assumed, the PLL model)      1.6 us
steady lock filter, 1,024 bus cycles                         8.2 us
gearing start, four steps of 128 ns                          0.5 us
seven starts in the other phase, 0.9 us each (worst case)    6.3 us
confirmed alignment, sweep and centring                      3.7 us
own frame grid reached by the output side, at most a frame   0.65 us
bound                                                        24 us
===========================================================  ==========

With one try the silence is about 17 us. The top-level testbench measures
17.4 to 17.7 us in ``relock_bc0``, ``clock_stop``, ``clock_slow`` and
``clock_stop_event`` and 21.1 us in ``relock``, where the two sides needed
three and four starts. The testbench checks every gap that
overlaps a PLL reset or a reset of the output side against the 24 us bound
(``switch_gap``) and every other gap against two frame periods. The PLL lock
time of the device is not known to us and must be checked against the data
sheet, which moves the bound with it. While the outputs are silent no event
is sent, and events whose frames arrive then are absent or marked.

The frame that is leaving when the mark reaches the output side has sent
part of its words already. If a mark bit is due after an earlier mark bit of
the same frame went out unmarked, the frame would carry unmarked candidates,
so its CRC is sent inverted and the receiver drops it. Its slot stays empty.

``crystal_flag`` (flag bit 1) is high while the crystal is selected and from
the start of any switch until 26 crossings after the processing domain leaves
the reset of that switch. The supervisor clears it 96 bus cycles (768 ns)
after it sees ``link_pll_locked`` on the bunch clock. That covers the register
in ``clock_gen``, the three-register release of ``rst_proc`` and the 26
crossings (648.5 ns). The clock loss mark is ``crystal_flag`` itself. The
output side registers it again on ``clk_bus`` and takes it through its own
two-register synchronizer on ``sclk_r``, and the processing domain takes it
through another on ``clk_proc``. The bus-clock register sits in the output
side so that the crossing net is short, which costs one bus cycle of the mark
bound.

The unit testbench (``sim/monitor/run.sh``) measures the switch against these
bounds with a behavioural model of the PLL lock:

=================  ===============================  ==========================
Scenario           Switch after the fault           Bound
=================  ===============================  ==========================
clock stopped      65.1 to 71.9 ns (8 phases),      80 ns (mark 110 ns)
                   mark at the output side 88.7
                   to 88.8 ns
PLL lock lost      20.7 ns                          24 ns
20 MHz             65.1 ns (missing edges)          1.05 us
noise              73.1 ns                          1.05 us
2 % fast           45.3 us (fine window)            65.6 us
=================  ===============================  ==========================

Host control
~~~~~~~~~~~~

``CLOCK_CONTROL`` bit 0 (automatic switch-over) must reset to 1. While it is
set the rules above choose the source. While it is clear, bit 1 (force
crystal) alone chooses it: the crystal when set, the bunch clock when clear,
and no detector acts. Bit 1 set with bit 0 set holds the crystal and stops the
return. A switch to the crystal by the host uses the same steps as a detected
loss, and a switch back uses the return steps without the 10 ms wait.
``CLOCK_STATUS`` counts every change of the DCSC select.

Clock lost cleanly
~~~~~~~~~~~~~~~~~~

When the bunch clock stops right after the last bit of an event, that event is
still processed on a PLL that has lost its reference. Its first candidate bit
leaves 10 to 11.5 crossings after its last input bit, and its last candidate
word about 19.5 crossings (490 ns) after it. A timeout of 1 us would therefore
mark none of its candidates. The missing-edge detector above fires within
80 ns and does not depend on the lost clock, and the mark is applied at the
output side at most 110 ns after the last edge. So:

- The event whose last bit arrived just before the stop, and every event after
  it, carries the affected bit in all 12 candidates and flag bits 0 and 1 in
  its trailer.
- An event whose flags word left before the mark arrived was received and
  processed completely while the bunch clock ran. It is not marked.
- The trailer of the last complete event ends 37.5 crossings (936 ns) after its
  last bit, within the 1 us before the PLLs are reset, and the gearing keeps
  running until that reset. Events whose frames were still arriving at the
  stop are never sent, because their candidates would leave after that reset.

Clock that keeps running wrong
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the bunch clock drops to 20 MHz, or an open input picks up noise, edges
keep coming, and a missing-edge detector alone would never switch although the
crystal is good. The PLL lock and frequency detectors cover this case:

- At 20 MHz the link PLLs would need a VCO of 360 MHz, below their range, so
  they lose lock. The coarse window counts about 10 edges instead of 20.5.
- Noise gives counts outside the coarse band in nearly every window, and the
  link PLLs cannot hold lock on it.

The switch then happens at most 1.02 us after the fault, or 24 ns after the
loss of lock when that comes first, and follows the same steps as above. Words
that leave the output pairs between the fault and the arrival of the mark are
not marked. For a gross fault that time is bounded by the coarse window, and a
slow drift of less than 17 % is bounded by the fine window (65.6 us). This is
a known limit of the supervision.

Taking the bunch clock back
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the crystal is selected the supervisor keeps measuring the bunch clock
in windows of 2^17 bus cycles (1.049 ms, nominal 42,026.9 edges). The bunch
clock is taken back after 10 consecutive windows (10.5 ms) with a count within
plus or minus 8 of nominal (190 ppm, inside the 200 ppm of the rule) and no
missing-edge event. The supervisor then selects the bunch clock and resets both
link PLLs at once, with no drain time, because every event on the crystal is
marked anyway. The accepted counts are 42,019 to 42,034. Windows run without a
break, so the first good window after the bunch clock comes back may be a
partial one that fails, and the return comes 10 to 11 windows after it. In the
unit testbench a bunch clock at +100 ppm (count 42,031) is taken back 11.41 ms
after it returns, and one at +300 ppm (count 42,040) is not taken back. These
runs use the full 2^17-cycle windows.

The counts are taken against the bus clock, so the accuracy of the 25 MHz
oscillator adds to the measurement. With an oscillator within 50 ppm, an
assumed figure for the board part, a bunch clock within 240 ppm of nominal can
be accepted.
