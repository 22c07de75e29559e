Electron/photon trigger processor specification
===============================================

The processor takes one time-multiplexed calorimeter event every 26 bunch
crossings on 32 LVDS lanes, finds electron and photon candidates on a 32 x 24
hexagonal tower grid and sends the 12 most energetic ones on four LVDS pairs at
a fixed latency. It is built on one LFE5U-85F, speed grade 7, in the CABGA554
package. This note gives every number and rule that verification needs. The
pin, bank, clock and reset plan is in the pin plan and the clock and reset
plan, the ports and registers in the interface document, the control protocol
in its own note, and the internal unit boundaries in the microarchitecture
note.

All counts of time are in crossings of 1/40.08 MHz (24.95 ns) unless a clock
is named.

Grid and coordinates
--------------------

A tower is addressed by its eta ring ``r`` (0 to 23) and its phi column ``p``
(0 to 31). Lane ``p`` carries phi column ``p``. Odd rings are offset by half a
tower towards higher phi, so tower ``(r, p)`` sits at phi ``p`` on even rings
and at ``p + 0.5`` on odd rings. Phi wraps around (column 31 is next to column
0). Eta does not wrap, and any tower outside rings 0 to 23 reads as zero.

The linear index of a tower is ``index = 32 r + p``. It orders towers wherever
two energies are equal.

The neighbours of a tower at hex distance ``k`` form its hex ring ``k``, with
``6 k`` towers. In offset coordinates they are found through axial
coordinates: ``q = p - (r - (r mod 2)) / 2``, and the hex distance between two
towers is ``(|dq| + |dr| + |dq + dr|) / 2``, with ``dp`` taken modulo 32 into
the range -16 to 15 before converting. The six neighbours (hex ring 1) are:

========  ===================================  ===================================
Ring dr   Even ring r                          Odd ring r
========  ===================================  ===================================
-1        (r-1, p-1), (r-1, p)                 (r-1, p), (r-1, p+1)
0         (r, p-1), (r, p+1)                   (r, p-1), (r, p+1)
+1        (r+1, p-1), (r+1, p)                 (r+1, p), (r+1, p+1)
========  ===================================  ===================================

The number of towers of hex rings 2 and 3 together on each relative ring
``dr`` is fixed:

====  ===  ===  ===  ===  ===  ===  ===
dr    -3   -2   -1   0    +1   +2   +3
n     4    5    4    4    4    5    4
====  ===  ===  ===  ===  ===  ===  ===

Lane frame
----------

Each lane runs at 480.96 Mb/s, 12 bits per crossing, with no line code. A
frame is 26 words of 12 bits, one word per crossing, and frames follow each
other with no gap, so ``TMUX_PERIOD`` is 26 and fixed in this release.

========  =============================================================
Word      Content
========  =============================================================
0 to 23   tower Et of ring 0 to 23 in this lane's phi column, unsigned
24        crossing number ``N`` of the event, 0 to 3563
25        CRC-12 of words 0 to 24
========  =============================================================

Bits are sent most significant first, word 0 first. The CRC uses the
polynomial x^12 + x^11 + x^3 + x^2 + x + 1 (0x80F), an initial value of 0xFFF,
no reflection and no final XOR, over the 300 bits of words 0 to 24 in wire
order. The non-zero initial value is required of the senders, because with a
zero seed a stream of zeros and a frame shifted by one bit both pass the
check. The CRC of 25 zero words is 0x8CE, which is a test vector of the
model.

The crossing numbers of successive frames on one lane differ by 26 modulo the
orbit of 3564 crossings. Since 3564 is not a multiple of 26, frames are timed
from their crossing numbers, never from BC0 modulo 26.

A tower value of 4095 means saturated.

Output frame
------------

The four output pairs run at the same rate and send one frame of 26 words per
event, back to back. Words 0 to 7 carry the candidate list, and words 8 to 25
the trailer.

Candidate ``i`` (0 is the highest) is sent on pair ``i mod 4``. On each pair
the three candidates ``k``, ``k + 4`` and ``k + 8`` are concatenated into 96
bits, most significant first, and cut into words 0 to 7.

======  ==================================================================
Word    Trailer content on every pair
======  ==================================================================
8       crossing number ``N`` of the event
9       event flags (below)
10      bits 7 to 0: CRC-error mask of lanes 8k to 8k+7 on pair k
11      bits 7 to 0: lane-missing mask of lanes 8k to 8k+7 on pair k
12-23   zero
24      alignment word 0xBC5
25      CRC-12 of words 0 to 24 of this pair, as in the lane frame
======  ==================================================================

Event flags word:

====  ==========================================================
Bit   Meaning
====  ==========================================================
0     affected (as bit 31 of every candidate)
1     crystal mode or clock switch-over during the event
2     CRC error on at least one lane
3     crossing-number mismatch on at least one lane
4     lane missing: unlocked or outside the deskew window
5     more than 12 local maxima were found
11-6  zero
====  ==========================================================

Candidate word:

=======  =====  ============================================================
Bits     Width  Field
=======  =====  ============================================================
13-0     14     cluster Et, saturating at 16383
18-14    5      phi column of the seed
23-19    5      eta ring of the seed
24       1      isolated at working point 1
25       1      isolated at working point 2 (zero in this release)
26       1      a tower of the cluster is saturated (4095)
27       1      valid
30-28    3      zero
31       1      affected
=======  =====  ============================================================

An empty slot (fewer than 12 candidates) is all zero except the affected bit.

Algorithms
----------

All arithmetic is unsigned integer arithmetic with the widths given. A tower
outside rings 0 to 23 of the event counts as zero and is not a member of any
sum.

Calibration
~~~~~~~~~~~

Each tower has its own gain ``g`` of 9 bits (0 to 511) with unity at 256. A
raw tower ``E`` of 12 bits becomes ``C = 4095`` if ``E = 4095``, and otherwise
``C = min(4095, (E * g) >> 8)``. Gains are limited to 9 bits (fault R11), the width at
which four 512 x 36 blocks could deliver a ring's gains in one crossing. The
table is built in distributed RAM instead, with all 32 gains of a ring read in
one cycle. Every gain is 256 after configuration, and a reset does not change
the table.

Local maximum
~~~~~~~~~~~~~

Tower ``A`` beats tower ``B`` if ``C_A > C_B``, or if ``C_A = C_B`` and
``index_A < index_B``. A tower is a seed when it beats all six neighbours and
``C >= max(1, SEED_THRESHOLD)``. Neighbours outside the grid are zero and
are always beaten by a seed. The rule is a fixed total order, so two
neighbours can never both be seeds and a plateau of equal towers yields
exactly one seed, the one with the lowest index. Across the phi seam the rule
is asymmetric: on a tie, tower ``(r, 0)`` beats ``(r, 31)``. At most 16 seeds
can occur on one ring.

Cluster
~~~~~~~

The cluster Et of a seed is ``min(16383, sum of C over the seed and its hex
ring 1)``. Its saturated bit is set when any of these seven towers has
``C = 4095``.

Pileup estimate
~~~~~~~~~~~~~~~

The pileup density of ring ``r`` of an event is
``P(r) = (sum over the 32 towers of min(C, PU_TOWER_CAP)) >> 5`` (12 bits), and
``P(r) = 0`` outside rings 0 to 23. The pileup term of a seed on ring ``r``
depends only on ``r``: ``PU(r) = sum over dr = -3..3 of n(dr) * P(r + dr)``
(17 bits, at most 122,850). It is computed once per ring and fanned out to all
32 positions.

Isolation
~~~~~~~~~

The isolation sum ``I`` of a seed is the sum of ``C`` over the towers of its
hex rings 2 and 3 that lie in rings 0 to 23 (17 bits). The number of such
towers is ``A(r) = sum of n(dr) over the dr with 0 <= r + dr <= 23``, which is
17, 21, 26 on rings 0, 1, 2 (and 23, 22, 21) and 30 elsewhere. The scale factor
is ``S(r) = floor((30 * 256 + floor(A(r) / 2)) / A(r))``, which is 452, 366, 295
and 256.

``net = max(0, I - PU(r))`` and ``Iso = min(131071, (net * S(r)) >> 8)``.
The seed is isolated at working point 1 when
``64 * Iso <= cluster_Et * ISO_WP1_FRACTION``, with the 8-bit fraction in
units of 1/64. Working point 2 uses ``ISO_WP2_FRACTION`` in the same way and
is filled by a later change. In this release bit 25 is zero.

Sort
~~~~

The seeds of an event are ordered by cluster Et, highest first, and on equal
cluster Et by index, lowest first. The first 12 form the candidate list.
Flag bit 5 is set when there are more than 12 seeds.

Affected bit
~~~~~~~~~~~~

The affected bit (bit 31 of all 12 candidate words and bit 0 of the flags
word) is the OR of flag bits 1 to 4 of the event. A lane counts for an event
when any of the following holds for its frame of that event: its CRC fails,
its crossing number differs from the expected one, the lane is not locked, or
the frame lies outside the deskew window. A lane that is not locked or lies
outside the window is read as zero for that event. A lane whose CRC or
crossing number fails is used as received, because its verdict arrives after
most of its rings have entered the pipeline (fault R8).

Configuration
~~~~~~~~~~~~~

==================  =====  =======  ===========================================
Name                Width  Reset    Meaning
==================  =====  =======  ===========================================
LATENCY             12     20       release of ring 0 of event N at crossing
                                    N + LATENCY
SEED_THRESHOLD      12     8        minimum seed Et (0 acts as 1)
PU_TOWER_CAP        12     32       cap of a tower in the pileup estimate
ISO_WP1_FRACTION    8      16       isolation fraction, units of 1/64
ISO_WP2_FRACTION    8      8        second working point (not yet used)
BC0_BX              12     0        crossing number given to the BC0 crossing
gain(r, p)          9      256      calibration gain, per tower
==================  =====  =======  ===========================================

Timing and latency
------------------

A crossing counter in the processing domain counts 0 to 3563. Its phase 0
starts half a crossing after an edge of the 40.08 MHz reference, from the
release of its reset on, and no BC0 ever moves it. A BC0 only numbers the
crossings: the first crossing that starts after a rising BC0 is seen after
the input register gets the number ``BC0_BX``. The crossing ticks of the
sides are taken from the same reference, so a first BC0 that arrives after
the sides are aligned moves neither them nor the read choice of the
handoffs. A BC0 that moves the running count (the first one after a relock,
or one that disagrees) restarts deskew, sorter and output framer, so the
events in flight are lost. Deskew and sorter restart as after a processing
reset. The output framer drops the lists that wait for their slot, and the
frame that it is sending at that moment goes out whole, with its alignment
word and CRC. The slots of the lost events carry empty frames. A
disagreeing BC0 also counts in BC0_ERRORS, except the first one after a
relock or a board reset, which renumbers the count without counting.
There are two processing cycles in every crossing, phase 0 and phase 1.

Ring ``r`` of the event with crossing number ``N`` is released into the
processing pipeline in crossing ``N + LATENCY + r`` (modulo 3564) of the
counter, for every lane at once. The release does not depend on when any lane
arrived, so nothing measured at lock (DELAYF setting, bit slip, CLKDIVF phase,
handoff cycle) moves it. Lane arrivals are only checked against the deskew
window. The output frame of event ``N`` is loaded into the output register in
phase 0 of crossing ``N + LATENCY + OUTPUT_DELAY``, where ``OUTPUT_DELAY`` is
31, a constant of the design.

Latency is measured from an event's last input bit, the last bit of word 25
on the latest lane, to the first bit of word 0 on the output pairs. The
design meets these two fixed delays, which the testbench checks:

- A word is in the deskew buffer at most 2.5 crossings after its last bit
  reached the pin (``T_in``).
- The first output bit leaves the pin 1.33 crossings after the output
  register is loaded (``T_out``), plus the phase offset of the right side
  clock against the processing clock. The testbench allows an offset of up
  to half an edge-clock period (0.08 crossing). Nibble 0 of a word is sent
  in side phase 0 of its crossing, registered beside the ODDRX2F and
  serialized two side cycles later.

If the latest lane's frame starts at crossing ``N + D`` (``D`` may be
fractional), the deskew margin of one crossing needs
``LATENCY >= D + 1 + T_in + 1 = D + 4.5``, so ``LATENCY`` is set to
``ceil(D + 4.5)`` at commissioning. The latency is then
``LATENCY - D - 26 + OUTPUT_DELAY + T_out``, at most
``5.5 + 5 + 1.33 = 11.83`` crossings, or 11.92 with the largest phase offset.

======================================================  =========
Step                                                    Crossings
======================================================  =========
Deserialize, word alignment, hold register              1.5
3:2 handoff into the processing clock                   1
Deskew margin above the latest lane (through LATENCY)   1
Rounding of LATENCY to a whole crossing                 up to 1
Ring 23 ends two words before the last bit              -2
Ring 23 is final three window slots after its release   3
Calibration, local maximum, isolation, pileup           3
Sort and merge of ring 23 into word 0 of the frame      2
2:3 handoff, output register, ODDRX2F                   1.33
Total                                                   10.83 to 11.83
======================================================  =========

The limit is 12 crossings. The value is identical across events, resets,
realignments and relocks because every term after the deskew buffer is a
fixed pipeline and the deskew buffer is read on the crossing counter alone.
The testbench measures it on every event and fails on any change.

Link receiver
-------------

Each lane passes through a DELAYF (128 taps) and an IDDRX2F clocked by the
240.48 MHz edge clock, which delivers 4 bits per 120.24 MHz side-clock cycle,
so 12 bits per crossing. Word and frame alignment, the CRC check, lock and
the phase tracker run in the side clock. The lock rules below are the ones
verification needs. Search order, dwell times and tracker steps are in the
link receiver note.

- Word alignment is a bit offset of 0 to 11 within the 12-bit crossing.
- Frame alignment is found by a sliding CRC check over the last 26 words.
- A lane is locked after 4 consecutive frames at the same alignment that pass
  the CRC and whose crossing numbers advance by 26 modulo 3564. A CRC pass
  alone never locks a lane. With a zero seed a frame seen one bit late would
  pass whenever both edge bits are zero, and with any seed a random position
  passes once in 4096, so the advancing crossing number is required too.
- A locked lane loses lock after 3 consecutive frames that fail either check
  and that the phase tracker's own probes do not explain, and always after 6
  failing frames in a row. It then searches again without host action. A
  single bad frame only flags its event. The tracker's probes are excluded
  because a probe at the eye edge would otherwise end a good lock.
- The eye is scanned over DELAYF taps with CRC-qualified frames and the
  sampling point is set in the middle of the widest error-free run.
- While locked, a phase tracker probes the margin on either side of the
  sampling point and follows a slow drift. When the setting runs out of range
  it moves by one unit interval with a compensating bit slip, so the word
  stream is not disturbed.

A lane can gain or lose a word against the local crossing count when its
sender runs on another clock (crystal mode). The CRC word never crosses into
the processing clock, so each frame needs only 25 of the 26 crossings in the
hold register, and a small elastic store per lane absorbs the word gained
when the bit slip wraps. No tower word is lost or repeated.

Per-lane counters (16 bits, saturating, cleared by a register write): CRC
errors, crossing-number mismatches, losses of lock, frames outside the deskew
window, bit-slip wraps.

Deskew window
-------------

Each frame is labelled with its expected crossing number, the previous
header plus 26 modulo 3564, and its words are placed in the deskew buffer by
that label. The buffer holds 16 crossings per lane. A word of ring ``r`` of
label ``N`` must be written at least one crossing before crossing
``N + LATENCY + r`` and no more than 15 crossings before it. A lane whose frame
misses either bound is missing for that event: it is read as zero and flags
the event. The crossing number in word 24 is compared with the label and a
disagreement flags the event (flag bit 3). The label of the next frame is
taken from the received crossing number when that frame's CRC passed, and from
the label plus 26 otherwise.

The events follow a schedule of labels 26 crossings apart. On the bunch clock
the schedule starts from the header of a locked lane whose label places the
lane's next frame inside the window. The ring 0 of that frame comes two
crossings after the header, and with the header's crossing number ``H`` it
must come 1 to 15 crossings before crossing ``H + 26 + LATENCY``. A header
that misses this bound starts nothing, so a lane whose crossing numbers are
off the BC0-numbered count cannot start the schedule and is missing in every
event. The headers of that start must agree, and one of them must pass its
CRC. In crystal mode the rules of the next section apply instead.

A schedule running on the bunch clock that releases an event with no lane
taken, while some lane had a frame outside the window since the event
before, restarts deskew, sorter and output framer as a moving BC0 does. The
next schedule starts from a lane inside the window. While no lane is inside
the window no schedule runs, and the output pairs carry empty frames.

Every frame that misses the window counts once in WINDOW_ERRORS of its lane:
a ring 0 with a known label that is not taken while a schedule runs, a frame
whose ring 0 came while no schedule ran and whose header passed its CRC but
missed the start bound on the bunch clock, or a taken frame with a ring that
came too late. The count saturates at 65,535
and keeps its value through a processing reset. The lane registers show it
at most 0.6 us after the frame.

Crystal mode and clock switching
--------------------------------

When the bunch clock is lost the board switches to the crystal, marks every
affected event and relocks every lane without host action. The clock
supervisor rules (detection, switching and return) are in the clock and reset
plan. Every event processed in crystal mode, overlapping a switch-over or
with any lane unlocked carries flag bit 1 or 4 and so the affected bit.

The processing domain is in crystal mode while the supervisor selects the
crystal (``select_crystal`` through its synchronizer). The mark
``crystal_flag`` stays high longer, until the PLLs are steady again, so that
the first BC0 after a return to the bunch clock is not lost. A free-running
local orbit stands in for BC0, which neither numbers the crossing counter, nor
counts in BC0_ERRORS, nor restarts the pipeline. The lanes number the counter
instead, so that the release follows their frames:

- The reference lane is the lowest-numbered lane taken in the window for the
  last event while on the bunch clock. On the crystal it is the lane last
  measured on the bunch clock while that lane is locked, and otherwise the
  lowest-numbered locked lane.
- ``K`` (0 to 13) is the number of crossings from a ring 0 of the reference
  lane at the deskew input to the last ring 0 of any locked lane in the 13
  crossings after it, measured on every frame of the reference lane.
- ``L`` is 1 when every ring 0 in the crossing of that last arrival is
  early (lane word bit 17), and 2 otherwise. An early ring 0 waited 10 or 11
  unit intervals for its hold write, so it reached the receiver in the first
  two unit intervals of its crossing.
- In crystal mode the counter is numbered from each ring 0 of the reference
  lane that carries the next label of the schedule, so that the release
  follows the latest of these ring 0s by ``L`` crossings. ``K + L`` is at
  most 14, because the release must come after the reference lane's ring 0.
- On the bunch clock the release's lead on the reference lane's ring 0 is
  measured on every frame. On the crystal, while the reference lane is the
  lane of the last measurement, the counter is numbered so that the release
  keeps that lead instead, whichever lanes are locked at the time. The
  release and the latency then stay where they were on the bunch clock,
  although lanes that were relocking during the measurement have locked
  since.
- Lane number and lead are kept together through every reset after
  power-up.

Word 8 and the release carry the labels, so on the crystal they follow the
senders' crossing numbers. LATENCY plays no part in the latency on the
crystal. The release is placed in whole crossings after a ring 0 reaches the
deskew input, so the latency depends on where the last bit falls within a
crossing. Over a sweep of the sender phase in ``crystal_skew_power_up`` the
latency from the last bit of the latest lane after power-up is 10.87 to
11.87 crossings. It steps by one crossing between 4,500 and 4,525 ps of
phase, where the latest ring 0 stops being early. After a switch it stays
within a crossing of the one on the bunch clock. Lanes that arrive more than
13 crossings after the reference lane, or more than 15 crossings before the
release, are missing. In particular a lowest-numbered lane far
from the others takes them out of the window after power-up on the crystal,
because it is the reference.

On the crystal the senders run on oscillators of their own, so their frames
slip a crossing against the crystal, at 100 ppm about once in 10,000
crossings. A numbering that is one crossing off the counter is such a slip,
or ``K`` or ``L`` changing by one, and it moves the counter by that crossing
without a restart. The move is made in the crossing after ring 8 of a
release, when the frame of the event before has started and no lane holds a
ring 0 of the next event. That is the next release, or the one after it when
the numbering comes later, which happens when the release follows the
reference lane's ring 0 by fewer than 7 crossings. The output frames keep the
old count for 26 more crossings. The release after the move follows the one
before it by 27
crossings when the senders are slower than the crystal, and no event is
lost. With faster senders it follows by 25 crossings, which cuts the frame
of the event before on the output pairs, so one event is lost per move. The
latency then changes by one crossing at each move and follows the drift
between moves.

``L`` keeps one move per crossing of drift, at another sender phase:

- With slower senders the latest ring 0 waits less for its hold write as the
  senders drift. When its wait falls from 10 to 9 unit intervals, ``L``
  grows to 2, a move of one crossing later with no event lost. The word
  leaves its crossing only ten unit intervals of drift later (about 8,300
  crossings at 100 ppm), long after the move. It then arrives in crossing
  ``c + 1`` with a wait of 11, so ``L`` is 1 and the release stays where it
  was.
- With faster senders the wait grows. From 9 to 10 unit intervals ``L`` falls
  to 1, a move of one crossing sooner that loses one event, as a slip does.
  From a wait of 11 in crossing ``c`` to a wait of 0 in crossing
  ``c - 1``, ``L`` grows to 2 and the release stays where it was.
- With several lanes in the latest crossing ``L`` is 1 only while all of them
  are early, so the move comes with the first of them to lose the bit, or
  the last to gain it.

The early bit changes only where a lane's word end moves by a unit interval,
at a frame end, so ``L`` does not follow jitter from frame to frame. With
senders off the crystal the tracker moves a word end only at the ends of its
tap range (taps 4 to 90), so a lane's centre can lie up to one unit interval
(83 taps) from where a lock at the same phase would place it, and the latest
lane by its last bit need not be the one with the shortest wait. The count
moves at most two events after ``L`` changes. The latency can then exceed
the sweep by up to 0.09 crossings, to at most 11.96 crossings.

The other rules of crystal mode:

- Only a header of the reference lane starts the schedule.
- The counter is numbered only from a ring 0 whose label is the next event
  of a schedule started in crystal mode. The events already in the pipeline
  when the bunch clock is lost are therefore sent before the PLL reset,
  with the mark.
- A numbering more than one crossing off the counter, the first one after a
  start among them, restarts deskew, sorter and output framer, as a moving
  BC0 does on the bunch clock, and the schedule starts again from the next
  header of the reference lane.
- A reference lane whose ring 0 carries another label than the next of the
  schedule is missing like any other lane, and two such ring 0s in a row
  restart the pipeline, so that the next schedule starts from the reference
  lane's header. This happens when the lane relocks on other labels, or when
  another lane becomes the reference.

Readout
-------

The readout keeps the last 32 released events in a latency buffer, ring by
ring as they leave the deskew, together with each event's final list and
flags. An L1A names its event by crossing number, the sampled crossing minus
the L1A latency register (modulo 3564). The named event is copied into a
derandomizer of 8 records, and each record leaves as one UDP datagram through
the MAC's readout port.

An L1A lasts one crossing, which is two processing cycles, so the readout
counts at most one L1A in any two consecutive cycles. An L1A starts in a
cycle in which ``l1a_sampled`` is high and the cycle before did not start
one, and it names the crossing of that cycle. The sample in the next cycle
belongs to the same L1A even when it falls in the next crossing, so a pulse
sampled in the second cycle of crossing N and the first cycle of N + 1 is
one L1A for crossing N. The readout sees only the rising edge of the input,
so a level held high for longer counts once.

Every L1A that the readout takes is counted in exactly one of four counters:

- accepted, when the named crossing is one of the 32 newest events, its list
  has been stored and the derandomizer has room;
- missed, when the crossing is on the board's event schedule but the event
  is no longer in the buffer, its list is not yet stored, it was overwritten
  while the L1A was matched, or the builder is still taken by the previous
  L1A. Until the first event after a reset has been released every L1A
  counts as missed, also while the readout is not yet ready, because no
  crossing can be placed on the schedule yet. L1As during the reset itself
  are not counted;
- overflow, when the derandomizer holds 8 records or the readout is not
  ready after a reset;
- other, when the crossing is not one of the board's events.

The L1A latency is bounded on both sides. The L1A must be sampled at least
two crossings after the event's list strobe, because the list is searched
and written in the 17 cycles after it and the builder checks it one cycle
before its decision. The builder decides 8 crossings after the L1A, and
the event's slot is reused when the event 32 periods later is released, 832
crossings after its own release. With the release offset ``LATENCY`` the L1A
latency must therefore not exceed ``LATENCY + 823`` crossings, which at the
reset value of 20 is 843 crossings and covers the 20 us (802 crossings) of
the requirement. The unit testbench checks both limits. With lists 31
crossings after ring 0 it accepts every L1A at 53, 160, 801 and 843 crossings
and misses every one at 40, 52, 844 and 860.

BUSY is asserted while the derandomizer holds 6 or more records, counting
the one being built, and released as soon as it holds 5. It is also
asserted while either side of the readout is in reset or waits for the other
side to leave reset. When BUSY rises one more L1A can already be in the
match pipeline, and a trigger that stops within one event period can send
one more, so the derandomizer then holds at most 8 records and never
overflows.

The builder takes one event period (52 processing cycles) per record. A
record occupies the link for about 10.4 us (1,298 byte times with the
Ethernet, IPv4 and UDP overheads, preamble and gap), so the readout sustains about 96,000 records per
second against the 10,000 required.

Record format
~~~~~~~~~~~~~

A record is 308 32-bit words (1,232 bytes), sent most significant byte
first.

=========  ===================================================================
Word       Content
=========  ===================================================================
0          0xE6 (31-24), format version 1 (23-16), record length 308 (15-0)
1          record counter (31-8), 1 for the first record after a readout
           reset, zero (7-0)
2          zero (31-28), crossing number (27-16), orbit of that crossing
           (15-0)
3          event flags word (11-0), an L1A missed since the previous record
           (12), an L1A lost to overflow since the previous record (13),
           zero (31-14)
4          CRC-error mask of lanes 31 to 0
5          crossing-number mismatch mask
6          lane-missing mask
7 to 294   the 768 raw towers of 12 bits, ring 0 phi 0 first, concatenated
           most significant first
295-306    candidates 0 to 11
307        CRC-32 (IEEE 802.3, as Ethernet) of words 0 to 306
=========  ===================================================================

The orbit is counted by the readout from the crossing counter wrapping
at 3564, from zero when the readout leaves reset, and wraps at 16 bits.

Resets
~~~~~~

The derandomizer is an asynchronous FIFO between ``clk_proc`` and
``clk_bus``. A processing reset, a bus reset or a readout reset request
resets both of its sides, and neither side moves a record until both have
left reset. We chose the rules below so that no record is sent twice and no
waiting record survives a reset:

- Records that are waiting or being built are discarded, and every readout
  counter restarts.
- A datagram that has already been requested from the MAC when a processing
  or readout reset arrives is completed from the derandomizer, because the
  MAC port has no way to withdraw it. It is not counted as sent, and the
  readout stays not ready (BUSY high) until it ends.
- A bus reset resets the MAC port too, so a datagram in progress is cut.
- Events released before the reset are gone, and an L1A for one of them is
  counted as missed.

Spy and playback
----------------

Each lane has one 1024 x 18 block. In spy mode it records the ring words of
42 consecutive events (1,008 words), event ``k`` from word ``24 k``, with the
tower of ring ``r`` in bits 11-0 of word ``24 k + r``. The crossing number
received in word 24 of the frame and the CRC verdict take 15 bits, more than
the upper 6 bits of words 0 and 1 can hold, so the verdict goes to word 2:

======  ================================================================
Word    Bits 17-12
======  ================================================================
0       crossing number, bits 11-6
1       crossing number, bits 5-0
2       zero (17-15), lane locked on every word of the frame (14), CRC
        error (13), verdict received (12)
3-23    zero
======  ================================================================

Words 0 to 2 are written again once the header and the verdict have arrived.
A frame whose verdict never arrives keeps bit 12 of word 2 clear. In playback
mode the stored words replace the tower bits of the lane's ring words at the
deskew input, with the labels of the live crossing counter. The register
interface and the modes are in the interface note.
