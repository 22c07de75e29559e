Link receiver
=============

Each side of the board has one ``link_side``. It holds sixteen
``link_receiver`` lanes, one ``link_control`` shared by them, the sample
history of all sixteen lanes in block RAM (``link_history``), the side
crossing tick, the A/B hold registers and the counters. A lane takes the four
samples per side cycle of its IDDRX2F, finds the bit offset and the frame
position at once with a sliding CRC check, drives its DELAYF, counts its own
lock and loss of lock and hands one 18-bit lane word per crossing to the hold
register. Everything that acts once per frame (search, pre-track, eye scan,
confirmation and the phase tracker) runs in the controller, which serves the
lanes one after another. The lane frame, the lock rules and the lane word are
those of the specification (section Link receiver) and the microarchitecture
note (section Side to processing handoff). This note gives the choices inside
the receiver and the numbers behind them.

We use these figures throughout:

- A crossing is 24.95 ns, three side cycles of 8.32 ns, 12 unit intervals of
  2.079 ns.
- A frame is 26 words, 312 samples, 78 side cycles.
- The DELAYF step is taken as 25 ps, so one unit interval is
  ``UI_TAPS = round(2079 / 25) = 83`` taps. Both figures are parameters
  (``UI_PS``, ``TAP_PS``).
- A sender 100 ppm off the local clock moves by 2.5 ps per crossing, 0.1 tap
  per crossing, 2.6 taps per frame. It gains or loses one unit interval every
  832 crossings (32 frames) and one word every 10,000 crossings.

Frame check
-----------

The lane keeps the zero-seeded CRC-12 of the last 312 samples in a 12-bit
window register. Each new sample is shifted in as in the sender, and the sample
that leaves the window is removed by adding the polynomial shifted through 312
steps (0xCE0). A frame that ends on the newest sample passes its check when the
seeded remainder is zero, which is when the window equals the seed 0xFFF
shifted through 312 zero bits (0x7CE). The window is stepped four times per
side cycle, so every sample position is checked, and the result is four flags
per cycle. Both constants are computed from ``crc12_pkg`` at elaboration.

The samples that leave the window are the samples of 78 cycles earlier. All
sixteen lanes of a side step together, so their samples are delayed together
in ``link_history``: four block RAMs of 16 samples each, written every cycle and
read a few cycles ahead, so that each lane receives its four samples from a
register next to its window. The RAM has no reset. Its output is held at zero
until it has been written through once, and until then the window holds the CRC
of the samples seen so far.

Because a pass can occur at any of the 312 positions, the bit offset (0 to 11,
the sample position of the word end within the crossing) and the word position
in the frame are found together, within one frame, at any tap. When the words at
both edges of the window are zero, a window shifted by ``s`` samples passes only
if ``0xFFF * x^312 * (x^s + 1)`` is a multiple of the polynomial. The polynomial
is ``(x + 1)(x^11 + x^2 + 1)`` with a primitive second factor of order 2047, and
0xFFF is not a multiple of it, so this never holds for ``s`` below 2047 and zero
towers in consecutive frames cannot move the lock. With a zero seed every such
shift would pass.

Word delivery
-------------

After lock, a frame counter marks the cycle of every word end (cycle
``3w + 2`` of the frame) and the sample ``end_q`` in it. Every cycle the four
samples that end at ``end_q`` are selected from this cycle and the last one,
and a word is the last three of these groups, so one four-way selection of four
bits serves all twelve. The word is typed (ring 0, ring 1 to 23, crossing
number) and written to the hold register in the next side phase 0. The CRC word
is never written. Its verdict is set in the first write after the frame is
checked, which is the write with ring 0 of the next frame or a write with type
0. Bit 16 is set in every write of a locked lane and in the write that carries
the verdict of the last frame delivered before a loss of lock. The early bit
(bit 17) is decided when ring 0 ends, from ``side_phase`` and ``align_q``, and
is stored with the word. Only a ring 0 that waits 10 or 11 unit intervals
carries it, the two longest waits of the twelve bit offsets a lane can take.
The deskew needs it on the crystal only.

The elastic store is one word deep. A word waits at most until the next side
phase 0, two cycles, and two delivered words end at least three cycles apart,
so the store is always empty when the next word arrives. A fast sender gains a
word every 10,000 crossings, but the lane places every sample it gains or
loses in the CRC word (next sections), so the crossing that sees two word ends
sees word 24 and the CRC word, and the CRC word is not stored. A slow sender
leaves one crossing without a word end, which is written as type 0. No tower
word is lost, repeated or delayed by a wrap.

The latency from the start of the last bit of a word at the IDDRX2F input to the
hold write is at most 4.25 side cycles, as before the controller was shared:

=================================================  ============
Step                                               Side cycles
=================================================  ============
Bit start to its sampling edge                     up to 0.25
Sample to ``rx_bits`` (IDDRX2F, assumed)           1
Word end to the end of the next side phase 0       up to 3
Total                                              up to 4.25
=================================================  ============

This is 35.4 ns or 1.42 crossings. The DELAYF before it adds the tap delay,
at most 2.5 ns at the highest tap the tracker uses (about 100), so from the pin the
figure is 1.52 crossings against the 1.5 crossings left when the handoff and
deskew take 1 crossing of the specification's 2.5. Each further cycle of
IDDRX2F latency adds a third of a crossing.

Shared controller
-----------------

A lane reports every frame it has checked, and the controller answers with the
settings for the frame in progress. The controller visits the lanes in a fixed
round of 16 cycles and serves a lane that has a waiting report. The per-lane
state (128 bits: state, centre, drift rate and gain, search, scan and
pre-track counts, expected crossing number) fills eight 16-bit block RAMs,
addressed two slots ahead, and passes through a pipeline of nine cycles, so a
lane is never in it twice. A cycle without a write-back writes entries 16 to
31, which are never read. The report waits at
most 16 cycles, and the command reaches its lane by cycle 26 of the frame.
After a reset the first round writes the reset state into every entry.

==================  =====  ===================================================
Report field        Width  Meaning
==================  =====  ===================================================
pass                1      the CRC of the frame passed
crossing_ok         1      its crossing number was the expected one
crossing            12     its crossing number
candidate           1      the frame was a search candidate
settled_scan        1      the tap was still for a scan point
settled_search      1      the tap was still for a search or confirmation
exempt              1      a move by one unit interval touched the frame
moved               1      the centre moved by one unit interval in the frame
wrapping            1      the move goes on into the next frame
lost                1      the lane lost lock or pre-track at this frame
locked              1      the lane is locked
cflag               1      a refused DELAYF move was seen
==================  =====  ===================================================

==================  =====  ===================================================
Command field       Width  Meaning
==================  =====  ===================================================
target              7      tap of the frame
alternate           7      probe tap, tap after a move, or next search tap
action              2      probe, load or sweep
cycle               7      frame cycle of the action
explained           1      a failure of this frame is explained by the tracker
arm                 1      lock if this frame passes both checks
step                1      take the next search tap if this frame is settled
                           and no candidate
hunt                1      search mode
pretrack            1      count failing frames without delivering
start               1      clear the counts of failing frames
reposition          1      restart the settle count and drop the candidate
drop                1      drop the candidate
clear               1      clear the refused move
expected            12     crossing number of the next frame
status              4      acquiring, slip waiting, silent, narrow eye
==================  =====  ===================================================

Whatever must happen at a fixed point of the frame stays in the lane: the
probe, the load and the sweep at their cycles, the skip or duplicate at the
frame end, the verdict, and the decisions that stop or start delivery. A lane
counts its own failing frames and loses lock at once, and it locks itself on
the fourth confirmation frame, which the controller arms after the third. It
also takes its own search steps when the controller has armed them, so a new
search tap does not wait for the controller. Because of this the controller's
latency costs nothing at the word level, and only steps that start a move
(scan points, the centring after the scan) can take a frame longer than when
every lane had its own control.

Lock
----

A lane moves through five states:

- Search. The tap is set to 49, 21 and 77 in turn, the middle of the centre
  range and a third of a unit interval (28 taps) either side, so every eye of
  at least 28 taps contains one of them. At each tap the lane waits until the
  tap has been still for 21 ticks of four cycles, at least 81 cycles and so a
  full window, and then for up to 6 frames for a frame that passes its check
  three times at the same position.
- Pre-track. The tracker below runs with corrections of 8 taps and a rate gain
  that starts at 64 (one tap per frame) and halves whenever the correction
  changes sign. It ends after 16 passing probes, after 4 passing probes once
  the gain is down to 8, or after 127 frames.
- Eye scan. Points 4 taps apart are set relative to the tracked centre, which
  keeps moving with the drift estimate, first downwards and then upwards, one
  frame per point. A point counts when the tap has been still for 10 ticks (37
  to 40 cycles) before the frame ends. A failing point is judged once more on
  the next frame at the same tap, as a failing probe is retried, so a bit
  error in one scan frame does not end the run. A side ends at the first point
  that fails twice in a row or at the end of the tap range, and the centre
  moves to the middle of the run. The first point of a side, 4 taps from a
  centre that the pre-track has just probed 8 taps out, ends it only when the
  next point fails as well, so two bad frames there leave a gap in the run
  instead of cutting it.
- Confirmation. Four frames must pass their CRC, the first of them after the
  tap has been still for 21 ticks, and the last three must carry crossing
  numbers that advance by 26 modulo 3564. A failure returns to search. The lane
  locks itself on the fourth.
- Locked. Words are delivered. Three consecutive frames that fail the CRC or the
  crossing-number check lose lock, and the lane returns to search at once.
  Frames whose failure the tracker explains (a failing probe, its retry and
  the return after a correction) are left out of that count, and six failing
  frames in a row lose lock whatever their kind. Without this rule the
  tracker's own probe, retry and return could end a lock at the edge of the
  eye. A cut line loses lock after at most six frames.

The scan covers the run around the tap where the frame was found. The other
runs inside the 128 taps are copies of the same eye one unit interval away,
so this run is the widest one except where the ends of the tap range cut it.
We scan around the tracked centre rather than over all 128 taps because a
fixed scan of 32 points takes 32 frames, in which a 100 ppm drift moves the eye
by 83 taps.

The expected crossing number of the next frame is the received one plus 26
when the CRC passed, and the previous expectation plus 26 otherwise, so a
sender that jumps costs one mismatch and not three.

Phase tracker
-------------

The lane has one sampler, so the margin is probed by moving the sampling
point itself. In a probe frame the target moves 8 taps (200 ps) to one side in
cycle 57 and the tap reaches it before word 25 and stays there until the frame
ends. The CRC check of the frame is the result of the probe. The tap returns
during the first 16 cycles of the next frame, which is a gap frame without a
probe. Probe and gap frames alternate and the probe side alternates, so each
side is probed every four frames. A failing probe is retried on the same side
in the next frame, and only a failing retry counts. It moves the centre 4 taps
(8 in pre-track) away from that side, and the frame after it is not probed. A
bit error in one frame therefore moves nothing, because the retry passes.

Drift is followed by a rate, in units of 1/64 tap per frame, that moves the
centre by its integer part every frame and keeps the fraction. Once locked,
every counted failure changes the rate by the gain of 4 (1/16 tap per frame),
except the first three after a scan that found a narrow eye (status bit 6).
In pre-track the gain starts at 64 and a second counted failure on the same
side within 255 frames is needed, so that a start near the eye edge does not
bend the rate.

The exception keeps a static lane from learning a drift. A run that is not
narrow leaves both probes at least 4 taps inside points that passed the
scan, so on a static link only a lock from a narrow scan can fail a probe.
Such a lock can sit off centre, for example when bad frames at a scan point
beyond the first end a side of the run early, and its failures come from one side until
the centre has moved away from that edge. Three corrections of 4 taps bring
that probe 4 taps inside the centre at lock, which lies within the run. A
drift keeps failing after them and is learned from the fourth failure on, so
a narrow lock under drift pays three corrections once.

The rate survives a loss of lock, so a relock under the same drift starts with
the gain at 16. A loss of lock from the locked state returns the rate to its
value at the lock, because the failing frames of a dead line before the loss
count as failed probes, and the rate they leave behind would walk a relocked
lane across its eye, with failing probes and flagged frames until it is
corrected.

========================  ==========================  =========================
Setting                   Normal mode                 Crystal mode, 100 ppm
========================  ==========================  =========================
Probe offset              8 taps                      8 taps
Probe interval per side   4 frames                    4 frames
Rate                      near 0                      about 166 (2.6 taps)
Centre motion             corrections only            2 to 3 taps every frame
Frames flagged by probes  none seen in simulation     1 to 6 in 100
========================  ==========================  =========================

A failing probe corrupts the CRC word of its frame, and the return through the
failing region can corrupt the first words of the next frame. These frames
carry CRC errors.

Moves by one unit interval
--------------------------

The centre is kept between 4 and 90. The upper end is handled by LOADN, which
returns the DELAYF to tap 0 at once. When the centre reaches 91, LOADN is
issued so that it takes effect on sample 304 of the frame, inside
the CRC word for every ``end_q`` with four samples to spare on each side. It is
decided in cycle 72, LOADN is low in cycle 75, and the samples of that cycle
reach ``rx_bits`` in cycle 76 as samples 304 to 307. The
centre drops by 83 taps, the tap climbs from 0 to it in the next 16 to 50
cycles, and the frame end of the next frame is taken one sample earlier. The
towers and the crossing number are unchanged. The CRC word of that frame has
lost a sample and fails, which flags the event, and this failure is not
counted.

The lower end has no such jump, because LOADN only returns to tap 0. When the
centre falls below 4, the tap is swept up by 83 taps at the full rate of one tap
per two cycles, 166 cycles in all. The sweep starts in cycle ``77 - W`` of a
frame, where ``W`` is the eye width found by the scan, so that it leaves the eye
near the start of the next frame, and the extra sample is taken out at the end
of that frame. The start is never earlier than cycle 32, after the command for
the frame has arrived, so an eye wider than 45 taps leaves a few cycles later.
The samples taken in the transition region are wrong, so the frame in the
middle of the sweep is corrupted, and its verdict is always set to CRC error,
because its check is one sample off its true end and would otherwise pass once
in 4096. Three frames around a sweep and the LOADN frame do not count towards
a loss of lock.

Neither direction can be free of errors for a sender that is not locked to the
local clock:

- A fast sender sends more bits than the IDDRX2F takes samples, one more every
  832 crossings, so one bit is lost whatever the receiver does. The LOADN move
  puts that loss in the CRC word, and no tower word is lost, repeated or
  changed.
- For a slow sender the move must increase the delay by a unit interval, which
  DELAYF can only do one tap at a time through the transition region. The
  towers of about one frame in 32 are corrupted at 100 ppm and flagged.

The direction that is served by LOADN depends on the DELAYF ``DEL_VALUE`` of
``lane_io``, which must be 0 for this receiver. With ``DEL_VALUE`` near 127 the
roles would swap. In crystal mode every event carries the affected flag anyway.

Lock and relock times
---------------------

In normal mode, with a static phase, the worst case is a lane whose first two
search taps lie in the transition region:

==========================================================  ========
Step                                                        Frames
==========================================================  ========
Two failing search taps (move, settle, 6 frames each)       16
Third search tap (move, settle, candidate, 3 passes)        6
Pre-track, 16 passing probes with their gap frames          32
Eye scan, at most 31 points, two retries and the turn       37
Centring move, settle and four confirmation frames          8
Total                                                       99
==========================================================  ========

That is 2,574 crossings or 64 us. A typical lane finds its frame at the first
tap and scans a 50-tap eye in about 18 frames, 60 frames in all (39 us). After
a loss of lock the failing frames before it add 78 to 156 crossings. The
controller serves all sixteen lanes in every frame, so a side relocks in the
time of its slowest lane. After a PLL relock the tick is placed first (16
cycles and 32 crossings per try, at most four tries, about 130 crossings), so
all sixteen lanes are delivering again within 2,750 crossings (69 us) in
normal mode.

Under 100 ppm drift the pre-track runs longer (up to 127 frames) and a search
tap can be passed by the moving eye before it is confirmed, so the time has no
tight bound. In simulation, over 20 sets of lane phases with 8 lanes at +100 ppm
and 8 at -100 ppm, the slowest lane of a set locked after 4,786 to 7,907
crossings (up to 197 us), and the lanes locked after 3,891 crossings on average.

Side crossing tick
------------------

``bx_marker`` is high in processing phase 0 and is sampled by a two-register
synchronizer. After ``gear_ready`` and 16 settling cycles, ``link_side`` records
for 32 crossings, for each of the three side cycles, whether the marker was seen
high, low or both. The expected pattern is one cycle always high and two always
low. Any other pattern pulses ``alignwd`` for one cycle, which slips CLKDIVF by
one edge-clock cycle, and the measurement repeats, up to three times. Side phase
0 is then placed on the cycle in which the marker is first seen high, the tick
runs freely from there and ``tick_aligned`` is set. Status bit 7 tells whether
the expected pattern was reached.

One side-clock edge per crossing always falls on a marker transition, the rise
with one CLKDIVF phase and the fall with the other. Which of the two phases gives
the expected pattern depends on the sign of the marker's clock-to-output and
routing delay minus the skew between the side and processing clock trees. With
a delay of 700 ps and no skew the expected pattern is the phase in which the
side clock rises with the crossing start. If the side clock lags by more than
the marker delay, the other phase is chosen. The tools do not bound this skew,
so the CLKDIVF phase cannot be told reliably from ``bx_marker`` alone. The
choice moves the hold write by half a side cycle (4.2 ns), which stays inside
the handoff window, but it need not be the same after every gearing start. When
the marker transition lies within its jitter of the edge, the pattern never
settles and the tick is placed after three pulses with status bit 7 low.

Once placed, the tick is checked against every marker rise. When eight rises in
a row fall on another side phase, which happens when BC0 moves the crossing by
one processing cycle, phase 0 is placed on the new rise without ALIGNWD,
``tick_aligned`` is low for four crossings so that ``handoff_in`` can choose its
register again, and status bit 7 is cleared. The lanes stay locked but deliver
nothing in the frame in which the tick is low.

The tick logic is cleared asynchronously while ``gear_ready`` is low, so
``tick_aligned`` falls even when the side clock has stopped for a relock.

Link reset
----------

``rst`` clears the lanes, the controller and the hold registers. The tick, its
measurement, ``hold_parity`` and the A/B alternation are cleared only while
``gear_ready`` is low, so a link reset leaves the gearing and its phase alone
and never pulses ``alignwd``. During the reset the hold registers read zero
while ``hold_parity`` keeps alternating. Afterwards they are written with lane
words of type 0 and bit 16 low until each lane locks again.

Registers of the lane logic that have a clear of their own take ``rst`` at the
clock edge, so that reset and clear share the flip-flop's set/reset input.
``rst`` comes from a reset synchronizer and a further register, so it is high
across at least one rising edge of the side clock.

Status byte
-----------

=====  ===================  ====================================================
Bit    Name                 Meaning
=====  ===================  ====================================================
0      locked               words are being delivered
1      acquiring            a frame was found and pre-track, scan or
                            confirmation is running
2      in slip              a move by one unit interval is waiting or running
3      CRC error            the last frame checked while locked failed its CRC
4      mismatch             the last frame passed its CRC with an unexpected
                            crossing number
5      silent               a full search round found no frame
6      narrow eye           the last scan found fewer than 24 error-free taps
7      expected phase       the tick was set on the expected marker pattern
                            (the same in all lanes of a side)
=====  ===================  ====================================================

Counters
--------

``counter_value`` holds the counters of the lane chosen by ``counter_sel``:

=====  ===================================  =====================================
Entry  Counter                              Counted
=====  ===================================  =====================================
0      CRC errors                           a locked frame fails its CRC, except
                                            the frame of a LOADN move
1      crossing-number mismatches           a locked frame passes its CRC with an
                                            unexpected crossing number
2      losses of lock                       a locked lane loses lock
3      frames outside the deskew window     reads zero; deskew keeps this count
4      bit-slip wraps                       a move by one unit interval carries
                                            the word end across a crossing
                                            boundary
=====  ===================================  =====================================

The counters are 16 bits and saturate. The 64 counters of a side sit in one
block RAM that a scan visits one entry per cycle, reading it and writing it
back three cycles later with any pending event added. Each entry is served
within 64 cycles, and two events of one kind on one lane are at least a frame
(78 cycles) apart, so none is lost. The same scan refreshes ``counter_value``,
so a new ``counter_sel`` shows within 68 cycles, and performs
``counter_clear`` over the next 64 cycles. The counters are not cleared by
``rst``. They start from zero after configuration.

Affected events
---------------

From this unit an event is affected when its frame on some lane:

- has bit 16 low (lane not locked, searching or just lost),
- carries a CRC error in its verdict, which includes failing probes, the frame
  of a LOADN move and the frames corrupted by a sweep, or
- has a crossing number that deskew finds different from its label.

The receiver has no crystal-mode input. It behaves the same in both modes and
the crystal flag is added downstream.

DELAYF and IDDRX2F use
----------------------

- The tap moves on the falling edge of MOVE, one tap per pulse. DIRECTION is 1
  for less delay, set one cycle before the pulse and held through it. The
  lane keeps its own count of the tap.
- LOADN returns the tap to ``DEL_VALUE``, which must be 0. A target of tap 0
  (a probe below tap 8) is reached by LOADN one cycle after it is set.
- Tap 0 is reached only by LOADN and tap 127 never, because a move into either
  end sets CFLAG and blocks further moves. CFLAG high stops the lane and issues
  LOADN, and the controller sends it back to search.
- ``IO_DELAY`` (1) is the number of side cycles from a change of the delay
  outputs to the ``rx_bits`` it affects. The LOADN placement has a margin of
  one cycle either way.

Block RAM
---------

``link_ram`` is one PDPW16KD in 512 x 36 mode with its output register, read
two cycles after the address. Each side uses thirteen: four for the sample
history, one for the counters and eight for the lane state, 26 for the board. Yosys infers block RAM only
without the output register, and the read path without it (5 ns clock to
output) does not meet 160 MHz, so the block is instantiated for synthesis
(``SYNTHESIS`` defined) and replaced by an equivalent memory in simulation.
Yosys and nextpnr place the two halves of a 36-bit read on opposite output
ports of the DP16KD, so each block stores its 16 bits in both halves of the
word and reads the lower half, which is then the same in either case. With an
explicit instance nextpnr reports the blocks as DP16KD, while the synthesis
statistics list them as PDPW16KD.

Size and timing
---------------

One side out of context takes 5,264 LUT4 equivalents with ``synth_ecp5
-nowidelut`` as in the project flow (5,474 logic cells after packing, commit
cfe4030), about 343 per lane including the lane's share of the controller,
and thirteen DP16KD. Before the controller was shared it took 16,540 cells, 1,034 per lane.
``sim/link/ooc.sh`` places and routes one side at 160 MHz on four seeds and
fails unless seed 1 and one other meet it. On the controller of cfe4030 it
reached 158.10, 158.96, 152.86 and 167.20 MHz, so the script fails; the
paths that miss are the controller's stage 1 decision and its stage 6 tap
arithmetic. The run record (Link side out of context) has the earlier runs
and their critical paths.

Verification
------------

The unit testbench (``sim/link/run.sh``, Verilator) drives all 16 lanes from a
behavioural sender and channel. Each lane has its own unit interval, start time,
eye width (1,250 ps, 60 % of a unit interval) and jitter (40 ps peak), and the
DELAYF model follows the testbench's reading of MOVE, DIRECTION and LOADN. Every
test runs twice, once with the simulation memory of ``link_ram`` and once
(names starting with ``ram_``) with ``SYNTHESIS`` defined and a model of the
PDPW16KD (``sim/link/PDPW16KD.sv``), so that the wiring of the block RAM
instance is simulated too. The results below are from the committed seeds and
are the same in both runs.

==================  ==================================================  ====================
Test                Checks                                              Result
==================  ==================================================  ====================
offsets             lock at all 12 bit offsets, at a transition on      pass, lock in 1,536
                    tap 0, at the edges of the centre range, with       to 2,083 crossings,
                    zero towers; every word equal to the sent one;      latency 1.32 to
                    one hold write per crossing; latency; the early     4.12 cycles; early
                    bit only on ring 0, every early ring 0 waiting      ring 0 from 3.824,
                    longer than every other ring 0 and within 2.5       others up to 3.622
                    unit intervals of the longest wait                  cycles
noise               no lock on constant zeros or noise, status bit 5    pass
relock              loss of lock on a cut line, relock, one loss        pass, relock after
                    counted                                             1,853 crossings
relock_all          all 16 lines cut for 30 frames: every lane          pass, relock in
                    relocks, and no frame is flagged in the next        1,490 to 1,854
                    600 frames of a clean channel                       crossings
biterror            one flipped bit flags one frame, keeps the lock,    pass
                    counts one CRC error, readout through
                    ``counter_sel``
errors              one bit flipped in every third to eighteenth        pass
                    frame of a static lane for 600 frames: exactly
                    those frames flagged, no loss of lock
drift               8 lanes at +100 ppm and 8 at -100 ppm from          pass, see below
                    acquisition on, then 10,500 crossings: no loss
                    of lock, every frame complete and in order,
                    every wrong frame flagged, a word wrap on every
                    lane
reset               link reset in mid-traffic: hold registers           pass
                    cleared, tick and parity kept, no ALIGNWD,
                    counters kept, counter read right after the
                    reset, clear
tick_a/b            both CLKDIVF start phases end on the same side      pass, write 24,248 ps
                    phase                                               after the marker
tick_late           side clock 1.5 ns late: the other phase             pass
tick_jitter         marker transition on the edge: three pulses,        pass
                    status bit 7 low
tick_move           marker moved by one processing cycle after          pass
                    lock: tick follows without ALIGNWD, no loss of
                    lock, clean frames after
gear_restart        ``gear_ready`` low in mid-traffic: tick cleared     pass
                    at once, set again, lanes relock
early               twelve lanes on the twelve bit offsets and four     pass, bit 17 on every
                    more on offsets 6 to 9 at 0.8 unit interval: bit    ring 0 of lanes 8, 9,
                    17 on every ring 0 that waits 10 or 11 unit         13 and 14, on no
                    intervals for its hold write, counted from the      other word
                    shortest wait of the twelve, and on no other word
scan_biterror       lane 6 relocks after a 30-frame cut, once clean     pass, lock at tap 15
                    and once with one CRC bit flipped in the frame of   both times, rate 0
                    the first scan point: the lock within 2 taps of
                    the clean one, drift rate 0, no move by a unit
                    interval, no other frame failing in 600 frames
tracker_off_centre  after a link reset, one CRC bit flipped in the      pass, lock at taps
                    frame of the first scan point and in its retry on   15, 15 and 13, as
                    lanes 6, 8 and 11 (eyes open from tap 0 to 29, 32   at the first lock,
                    and 25): every lane locks, and in the 640 frames    rate 0
                    (415 us) after its lock the rate stays 0, no move
                    by a unit interval, no frame flagged, damaged or
                    skipped, no CRC error counted
tracker_narrow_eye  after a link reset, one CRC bit flipped in the      pass, lock at taps
                    frames of the scan points 4 and 8 taps below the    25, 25 and 19, rate
                    centre and in their retries on lanes 6, 8 and 11    0, one correction
                    (eyes as in tracker_off_centre): every lane locks   per lane, 3 frames
                    with status bit 6 and makes a correction, and in    flagged per lane,
                    the 640 frames after its lock the rate stays 0, no  none after frame 5
                    move by a unit interval, no loss of lock, at most
                    9 frames flagged or CRC errors counted (probe,
                    retry and return of three corrections), none after
                    frame 30 (19.5 us)
bad_input           a tower changed together with its CRC must be       caught
                    reported by the word check
==================  ==================================================  ====================

In the drift test the lanes locked after 2,134 to 5,255 crossings, and over
the 10,500 crossings each lane wrapped its word boundary at least once. The
fast lanes flagged 14 to 24 of 403 frames, of which 2 to 8 had wrong towers.
The slow lanes flagged 24 to 34 frames, 21 to 30 of them with wrong towers,
mostly at the sweeps. A damaged frame passes a CRC-12 with a probability of
1/4096, so the test accepts one such escape plus one per 1,024 damaged frames.
None of the 246 damaged frames passed its CRC. The CRC-12 of the specification
has short codewords of weight four (errors at bits 0, 2, 9 and 13 of a frame
give a zero remainder), so a burst in the first words after a probe can pass.

In the tracker_narrow_eye test the failing second point ends the downward
side of the scan, so lanes 6, 8 and 11 lock at taps 25, 25 and 19, 4 to 6 taps
above the tracked centre, with status bit 6 set. The upper probe of each lane
then fails together with its retry, and the correction of 4 taps flags those
two frames and the return after them. A correction flags at most three
frames, and the failing side is probed again five frames after it, so the
three corrections that a narrow lock may make end within 15 frames of the
lock. The test allows 9 flagged frames and no failing frame after frame 30.
