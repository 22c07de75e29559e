Microarchitecture
=================

This note fixes the unit boundaries of the image, the signals between units
and the naming of clocks and resets. The data formats and algorithms are in
the specification. Every unit below has its own RTL file set under ``rtl/``
and its own unit testbench under ``sim/``.

Clocks and resets
-----------------

==============  =========  ====================================================
Name            Frequency  Meaning
==============  =========  ====================================================
``clk_ref``     40.08 MHz  DCSC output, bunch clock or crystal
``eclk_l``      240.48     left edge clock (ECLKSYNCB, bridged to both banks)
``sclk_l``      120.24     left side clock, CLKDIVF /2 of ``eclk_l``
``eclk_r``      240.48     right edge clock
``sclk_r``      120.24     right side clock
``clk_proc``    80.16      processing clock, left PLL CLKOS
``clk_bus``     125        bus clock, Ethernet PLL
``clk_rx``      125        RGMII receive clock
==============  =========  ====================================================

Each domain has one active-high reset named ``rst_<domain>`` (``rst_sclk_l``,
``rst_proc`` and so on), asserted asynchronously and released synchronously
to its own clock by ``reset_sync``. The domain resets are produced in
``clock_gen`` from the board reset, PLL lock and the per-domain reset
requests.

Top level
---------

``trigger_top`` (``rtl/trigger_top.sv``) has exactly these ports. No port is
added for testing.

==================  =====  ======  ================================================
Port                Width  Dir     Function
==================  =====  ======  ================================================
``lane_in``         32     in      LVDS25 lanes, bit p is phi column p
``bunch_clk``       1      in      LVDS25 bunch clock, 40.08 MHz
``crystal_clk``     1      in      LVCMOS25 local crystal, 40.08 MHz
``eth_osc_clk``     1      in      LVCMOS25 25 MHz Ethernet oscillator
``bc0``             1      in      LVCMOS25 orbit marker from the timing system
``l1a``             1      in      LVCMOS25 level-1 accept
``cand_out``        4      out     LVDS25 candidate pairs
``rgmii_rxc``       1      in      RGMII receive clock
``rgmii_rxd``       4      in      RGMII receive data
``rgmii_rx_ctl``    1      in      RGMII receive control
``rgmii_txc``       1      out     RGMII transmit clock
``rgmii_txd``       4      out     RGMII transmit data
``rgmii_tx_ctl``    1      out     RGMII transmit control
``phy_mdc``         1      out     MDIO clock
``phy_mdio``        1      inout   MDIO data
``phy_reset_n``     1      out     PHY reset
``i2c_scl``         1      inout   sensor I2C clock
``i2c_sda``         1      inout   sensor I2C data
``flash_cs_n``      1      out     SPI flash select (MCLK through USRMCLK)
``flash_mosi``      1      out     SPI flash data out
``flash_miso``      1      in      SPI flash data in
``board_reset_n``   1      in      board reset
``busy``            1      out     readout BUSY to the timing system
``reboot_n``        1      out     drives PROGRAMN to load the golden image
``led``             4      out     front-panel LEDs
``slot_id``         5      in      backplane slot number
==================  =====  ======  ================================================

Units
-----

=====================  ==================  ==========================================
Module                 Clock               Contents
=====================  ==================  ==========================================
``clock_gen``          all                 PLLs, DCSC, ECLKSYNCB, ECLKBRIDGECS,
                                           CLKDIVF, reset sequencing
``lane_io``            ``eclk``/``sclk``   DELAYF and IDDRX2F of one lane, and the
                                           register behind the IDDRX2F
``out_io``             ``eclk_r``/         register and ODDRX2F of one output pair
                       ``sclk_r``
``link_receiver``      ``sclk``            per-lane datapath: sliding CRC, word
                                           extraction, frame count, elastic store
``link_control``       ``sclk``            search, eye scan and tracker of the 16
                                           lanes of a side, one lane per cycle
``link_side``          ``sclk``            16 receivers, shared control and frame
                                           delay, counters, crossing tick, hold
                                           registers
``handoff_in``         ``clk_proc``        reads a side's hold register
``spy_playback``       ``clk_proc``        spy and playback buffer of every lane,
                                           between ``handoff_in`` and ``deskew``
``bx_counter``         ``clk_proc``        BC0-aligned crossing counter and phase
``deskew``             ``clk_proc``        labelled per-lane buffers and release
``cluster_engine``     ``clk_proc``        calibration, local maximum, cluster,
                                           pileup, isolation
``sorter``             ``clk_proc``        per-ring sort and running top 12
``output_framer``      ``clk_proc``        output frame and its hold register
``output_side``        ``sclk_r``          reads the output hold register, feeds
                                           ODDRX2F
``proc_core``          ``clk_proc``        wraps the processing units
``monitor``            ``clk_bus``         clock supervisor, frequency meters, lock
                                           counters, I2C, MDIO, flash update, LEDs
``clock_toggle``       measured clock      divided toggle of one clock for the
                                           frequency meters, no reset
=====================  ==================  ==========================================

Crossing marker
---------------

``bx_counter`` drives ``bx`` (12 bits, 0 to 3563), ``bx_phase`` (0 or 1, the
processing cycle within the crossing) and ``bx_marker``, a register that is
high in phase 0 and low in phase 1. ``bx_marker`` is the only signal from the
processing clock that the side clocks use to find the crossing. Each side
derives a side crossing tick and a side phase of 0 to 2 from it.

On the bunch clock a rising BC0 numbers the count. In crystal mode
(``select_crystal`` through its synchronizer) BC0 is ignored and ``deskew``
numbers the count instead with ``number``, a pulse in phase 0, and
``number_bx``, the number of that crossing. A numbering one crossing off the
count is kept as a pending move, which is made when ``deskew`` raises
``move_safe`` after ring 8 of a release. For 26 crossings after it
``shift_ahead`` or ``shift_behind`` tells ``output_framer`` to keep the old
count. Any other numbering that moves the count raises ``bx_jump``, and
``proc_core`` then restarts the pipeline for one cycle, two cycles later,
with ``rst_pipe``. It resets deskew and sorter, and only the list intake of
``output_framer`` (Sorter and output below). ``output_framer`` alternates
the hold registers on a toggle of its own rather than on ``bx[0]``, so a
renumbering never writes one register twice in a row. ``desync`` from
``deskew`` does the same when the reference lane brings two ring 0s in a row with
labels that are not the next of a crystal schedule, which happens when a
lower lane locks and becomes the reference or the lane relocks on other
labels, and when a bunch-clock schedule releases an event with no lane
present while a lane reports frames outside the window.

Side to processing handoff
--------------------------

Each side writes one lane word per lane into a hold register in side phase 0
of every side crossing. There are two hold registers, A and B, written in
alternate crossings, so each stays still for two crossings. Each lane word
has 18 bits:

=====  =====================================================================
Bits   Meaning
=====  =====================================================================
11-0   data
13-12  type: 0 none, 1 ring word of ring 1 to 23, 2 ring 0, 3 crossing number
14     a CRC word was checked in this crossing
15     CRC error, valid with bit 14
16     lane locked
17     early ring 0: set with type 2 when the word ended on sample 0 or 1 of
       side phase 1, so it waited 11 or 10 unit intervals for this write
=====  =====================================================================

The CRC word itself never crosses. A crossing can carry a ring or header word
and a verdict at once. ``handoff_in`` reads register A or B in phase 0 of
every processing crossing. Which of the two it reads is chosen once, after
the side's crossing tick is aligned, from the side's write-parity bit seen
through a two-register synchronizer, and stored. The read then lies between
about 12 and 38 ns after the write for any fixed phase between the clocks,
against a register that is stable for 49.9 ns. The routed delay of the hold
register nets is held to 4 ns by a check on the nextpnr report, because the
timer does not time these paths.

``handoff_in`` delivers to ``deskew`` one lane word per lane per crossing,
valid in phase 0, for all 32 lanes.

Deskew and release
------------------

``deskew`` keeps, per lane, the label of the frame in progress and a ring
count, and writes each ring word into a buffer of 16 words at the slot of its
release crossing. The ring count steps through a 5-bit LFSR, which needs no
carry chain. Slots are counted modulo 16 by a free-running counter, not from
the crossing number, because the orbit of 3564 is not a multiple of 16. An
entry is valid while its frame holds good for its event, so the entries carry
no tag.

The 32 buffers sit in 16 DP16KD in 1024 x 18 mode, two lanes per block, with
lane 2k on port A in words 0 to 15 and lane 2k + 1 on port B in words 16 to
31. A port writes in phase 0 and reads the slot of the next crossing in phase
1, so it never reads and writes at one edge. The output latch of the port is
the tower register, and its synchronous reset, applied with the read, clears
a tower that is not valid. The latch holds through phase 0 because the port
is disabled there except for a write, which leaves the output unchanged. The
release output to ``cluster_engine``, valid in phase 0 of every crossing, is:

====================  =====  ================================================
Signal                Width  Meaning
====================  =====  ================================================
``ring_valid``        1      a ring of an event is released in this crossing
``ring_index``        5      ring number 0 to 23
``ring_event``        12     crossing number ``N`` of its event
``ring_tower``        32x12  raw towers, phi 0 to 31, missing lanes zero
====================  =====  ================================================

In the crossings of words 24 and 25 of an event, ``ring_valid`` is low and
the towers are zero.

The release follows an event schedule, not the lanes. On the bunch clock the
first header of a locked lane whose label puts the lane's next frame inside
the window starts it, and from then on an event is released every 26
crossings at ``N + LATENCY`` with ``N`` advancing by 26 modulo 3564, whether or
not any lane delivers it. The labels that start a schedule in a crossing run
from ``bx - LATENCY - 23`` to ``bx - LATENCY - 9``. The negated lower bound
modulo 4096 (``window_negated``) and ``window_split``, set while the window
straddles the orbit wrap, are registered in the crossing before. Each lane
adds its header to ``window_negated`` on one carry chain and tests the sum
in plain logic: 0 to 14 is inside, and so is 532 to 546 while the window is
split, which is where the labels from 0 land then and no valid label outside
the window does. The lanes judge their headers in phase 0 and the start is made
in phase 1 of the same crossing, while the lane words hold, and the distance
of the next crossing is then taken from the start label. A lane whose label disagrees with the schedule is missing for
that event. A processing reset restarts the schedule from the next header
inside the window. An event released with no lane present, while some lane
reported a frame outside the window since the last one, raises ``desync``,
which restarts the pipeline. While no schedule runs, each lane reports a
ring 0 that follows a passed header outside the window as outside, at the
ring 0 like its reports against a running schedule. The per-event verdicts go to ``sorter`` on a separate
bundle, valid for one cycle in phase 0 of crossing ``N + LATENCY + 26``:
``event_flags_valid``, ``event_flags_bx`` (12), ``event_crc_mask`` (32),
``event_mismatch_mask`` (32), ``event_missing_mask`` (32).

In crystal mode the schedule follows the reference lane, kept as a one-hot
register loaded in every phase 0. On the bunch clock it is
``window_lane``, the lowest lane present in the last emitted event, and on
the crystal ``pair_lane``, the lane of the last bunch-clock measurement,
while they are locked. Otherwise it is the lowest locked lane,
``locked & (~locked + 1)`` on the carry chain. Only a header of the reference
lane starts a crystal schedule. A 4-bit count runs for 13 crossings after
each ring 0 of the reference lane and keeps ``latest_gap``, the last count in
which any locked lane showed a ring 0, and ``latest_early``, set when every
ring 0 of that crossing carried the early bit. Each lane registers in phase 0
that its ring 0 carries the next scheduled label (the match its acceptance
uses anyway). When the reference lane's does, phase 1 stores
``anchor_target``, the last released event plus ``LATENCY + 25``, which is
the count of the next crossing for a release two crossings after that
ring 0. Once ``latest_gap`` is known, ``number_bx`` is ``anchor_target``
plus ``lead_after`` and names the crossing after. ``lead_after`` is
``14 - latest_gap``, one more with ``latest_early``, and at least 1, or
``pair_lead`` while the reference is the lane measured on the bunch clock.
It is registered, so the choice stays off the numbering adder. On the bunch
clock the same pulse measures how many crossings later than the numbering
the release came (``number_bx`` minus ``bx``) and stores ``lead_after``
less that gap with the lane in ``pair_lead`` and ``pair_lane``. These registers and
``window_lane`` have no reset, so they keep the measurement through a switch
and every later reset. Nothing of this sits on the acceptance path, which
stays the critical path of the block. A schedule started on the bunch clock
never numbers the count, so the events in flight at a switch to the crystal
still leave. ``move_safe`` is a pulse in the phase 1 after ring 8 of every
release.

Every lane reports a frame outside the window for one cycle on
``frame_outside``. ``deskew_window_count`` in ``proc_core`` keeps the 32
counts in LUT RAM on ``rst_count``, so they survive a processing reset and a
restart. Its single read port serves the lane registers of both sides in
turn, the left side in two crossings and the right side in the next two.
The value read is held with a toggle for each side and taken by
``lane_regs`` when the synchronized toggle changes, at least two side cycles
after the value settled and 100 ns before it changes again. ``counter_sel``
goes the other way through two-register synchronizers. It changes only when
the host reads another lane, and ``lane_regs`` answers that read 72 side
cycles later. A counter clear reaches the counts as a toggle of each side.

Cluster engine
--------------

``cluster_engine`` calibrates each released ring and finishes one centre
ring per crossing, the ring three before the newest. Every ring is tagged
with its event and ring number, and a row whose event differs from the centre
row's event, or whose ring is outside 0 to 23, is read as zero.

The window holds only the two newest calibrated rings and the neighbour pairs
of the newest. Older rings are kept as annulus row sums. For each new ring the
row at distance one, two and three from a centre (``row1_sum``, ``row2_sum``
and ``row3_sum``, the second built on ``triple``, the towers ``p`` to
``p + 2``) is summed once and kept in a short history, one, two and three
rings deep. A row sum serves the centre that many rings after its ring from
the history, and at distances one and two also the centre that many rings
before it as it is formed. Row +3 is used in the cycle in which its ring
enters the window, so its two pairs go into the excess as they are. A row
taken for a centre of another event is cleared.

Most accumulations are sums of two words with a register behind them. Yosys
builds a sum of three or more words from carry-save logic at about twice the
size of a carry chain, and merges a partial sum into the adder it feeds
unless a register or a second load separates them. The cluster Et of a
position without a seed is cleared as it enters ``et_c``, one cycle before
the bundle register.

The gain table is written through a port (``gain_we``, ``gain_addr`` 10 bits
as ``32 r + p``, ``gain_data`` 9 bits) in the processing clock. The output to
``sorter``, valid in phase 0 of one crossing per centre ring, is:

====================  =====  ================================================
Signal                Width  Meaning
====================  =====  ================================================
``seed_valid``        1      this crossing carries a centre ring
``seed_ring``         5      its ring number
``seed_event``        12     its event
``seed_mask``         32     seeds on this ring, bit p for phi p
``seed_et``           32x14  cluster Et per position
``seed_iso``          32x2   isolation bits per position (bit 1 zero)
``seed_sat``          32     saturated bit per position
====================  =====  ================================================

The centre ring ``r`` of event ``N`` leaves ``cluster_engine`` no later than
crossing ``N + LATENCY + r + 6``.

The last data that the bundle of centre ring ``r`` needs is ring ``r + 3``,
whose pileup density ``P(r + 3)`` enters the isolation test. Counting cycle 0
as phase 0 of the release crossing of ring ``r + 3``, the work on that ring
is:

=====  ===============================================================
Cycle  Work
=====  ===============================================================
0      gain read, multiplier operand registers
1      multiplier, saturation to 4095 into the calibrated register
2      neighbour pairs into the window, capped towers reduced to ten
       words
3      density ``P(r + 3)``, excess ``E`` of centre ``r``
4      ``4 S P(r + 3)`` on its multiplier, ``E S``
5      isolation test, seed bundle register
=====  ===============================================================

The bundle is read in cycle 6, which is phase 0 of crossing
``N + LATENCY + r + 6``. Every cycle from the release to the bundle lies on
the path of the density, so the engine has no spare cycle, and a further
register on that path would move the total latency.

Sorter and output
-----------------

``sorter`` keeps the running top 12 of an event in a list register and
merges one ring into it per crossing. We sort each ring on its own first,
which does not depend on the list, and then merge two sorted lists. Slot
``k`` of the merged list then has only ``2(k+1)`` sources, and each of its
selects is one edge of a thermometer code.

Cycles below are counted from the cycle in which a ring's seed bundle
arrives, phase 0 of crossing ``N + LATENCY + r + 6``. Rings arrive every
second cycle.

=====  =====  ==============================================================
Cycle  Stage  Work
=====  =====  ==============================================================
0      A      Phi ``2j`` and ``2j+1`` form entry ``j`` (16 entries, the even
              one kept should both be set). 120 compares between entries.
              The 15 ahead bits of each entry are counted in five groups of
              three, and the seeds of the ring are counted. An entry that is
              not live gets all five counts at 3, which is rank 15.
1      B      The rank of each entry is decoded into ``pick[m][j]``, set
              when entry ``j`` has rank ``m < 12``.
2      C      Ring slot ``m`` takes the entry picked for it. Each ring slot
              is compared with each list slot, and ``holds[i][m]`` is set
              when list slot ``i`` stays ahead of ring slot ``m``.
3      D      Merge, written into the list register at the end of the
              cycle. The ring number is held in one register and ORed into
              every slot that takes a live ring seed.
=====  =====  ==============================================================

The list is read by the compare in cycle 2 and written at the end of cycle
3. The next ring reaches its compare two cycles later, so the loop through
the list is two cycles long, the spacing of the rings. Stage A holds 120
comparators and stage C 144, all on carry chains. Stage C also holds twelve
16-way selects, and the merge has 156 sources in all.

Ties are broken as the specification's sort requires:

- Inside a ring, entry ``k`` is ahead of entry ``j`` when its Et is higher,
  or equal and ``k < j``. Entries are in phi order, so a tie goes to the
  lower phi.
- A list slot stays ahead of a ring slot on equal Et, because it holds a
  seed of an earlier ring and so of a lower index. ``holds`` is therefore
  ``list Et >= ring Et``.
- An empty entry or slot is all zero. Every list slot holds against an
  empty ring slot, and an empty list slot holds against no seed, whose
  cluster Et is at least 1.

Both lists are sorted, so ``holds`` is a thermometer along ``i`` and along
``m``. List slot ``i`` moves down by the number of ring slots it does not
hold against, and ring slot ``m`` moves down by the number of list slots
that hold against it:

- list slot ``i`` goes to slot ``k >= i`` when ``holds[i][0]`` (``k = i``),
  or when ``holds[i][k-i-1]`` is clear and ``holds[i][k-i]`` is set;
- ring slot ``m`` goes to slot ``k >= m`` when ``holds[0][m]`` is clear
  (``k = m``), or when ``holds[k-m-1][m]`` is set and ``holds[k-m][m]`` is
  clear.

A source that would move to slot 12 or beyond is dropped. Without a ring
every ``pick`` bit is zero, every list slot holds, and the merge passes the
list through unchanged.

As an example, take a list of Et 900, 700 and 300 after ring 4, and seeds
of Et 700, 800 and 700 at phi 3, 10 and 20 of ring 5. The ranks are 1, 0
and 2, so the ring slots are 800 (phi 10), 700 (phi 3) and 700 (phi 20).
The rows of ``holds`` for ring slots 0 to 2 are 1 1 1 for list slot 0, 0 1 1
for list slot 1 and 0 0 0 for list slot 2. List slots 0, 1 and 2 go to
slots 0, 2 and 5, and ring slots 0, 1 and 2 go to slots 1, 3 and 4, which
gives 900, 800, 700 (ring 4), 700 (phi 3), 700 (phi 20) and 300.

The list of an event is announced in cycle 2 of ring 23, phase 0 of
crossing ``N + LATENCY + 30``, with ``list_strobe``, ``list_event``,
``list_flags``, ``list_crc_mask`` and ``list_missing_mask``. These leave
from registers, loaded in cycle 1 from stage A. ``list_cand`` follows in
cycle 3, phase 1 of the same crossing, straight from the merge. Unlike the
data beside other strobes, the candidates are valid in the cycle after
``list_strobe``. Every user of the list, the readout included, must take
``list_cand`` one cycle after ``list_strobe``. A list is only announced for
an event whose ring 0 was seen, and always in cycle 2.

The list, ring and ``holds`` registers and the affected bit of the
candidates take the reset at the clock edge, the ring-number register takes
none, and the rest of the sorter is reset asynchronously. A pipeline restart
that rises in cycle 3 therefore leaves ``list_cand`` of that cycle intact, so
a list once announced is always followed by its candidates. This matters to the readout, which runs on
``rst_proc`` and stores the list, and to ``output_framer``, which sends a
list that started in cycle 2 through a restart.

The flags and the affected bit join as follows:

- ``crystal_flag`` is sampled with every ring of the event, and the verdict
  bundle is stored when it arrives.
- The flags word carries the crystal flag (bit 1), the OR of the CRC
  verdicts (bit 2), of the crossing-number mismatches (bit 3) and of the
  missing lanes (bit 4), more than 12 seeds (bit 5), and the affected bit
  (bit 0), the OR of bits 1 to 4. The seed count saturates at 13.
- The affected bit is also bit 31 of every candidate word, so one lane in
  CRC error marks all 12 candidates of its event.
- The verdicts must be stored by cycle 1 of ring 23, so the bundle may
  arrive as late as phase 0 of crossing ``N + LATENCY + 29``. The deskew
  sends it three crossings earlier.
- An event whose verdicts are not stored in time is sent as an event with
  every lane missing. The list and ring registers are cleared at the end of
  cycle 2, so the merge gives twelve empty slots with the affected bit. The
  flags word is 0x011 (0x013 with the crystal flag), the CRC mask is zero and
  the missing mask all ones. The model gives this list for an event whose
  32 lanes are missing, because it reads their towers as zero. Apart from
  the crystal bit it is also what ``output_framer`` sends in an empty slot.

``output_framer`` loads the output frame of event ``N`` in phase 0 of crossing
``N + LATENCY + 31`` and writes 48 bits per crossing (12 bits per pair, word
``w`` of the frame in crossing ``N + LATENCY + 31 + w``) into a pair of hold
registers in the same scheme as the input handoff. ``output_side`` reads them
on the right side clock with a stored parity and shifts 4 bits per pair per
side cycle into ODDRX2F, most significant first, starting at side phase 0.
Before the first event, and after a processing reset until the schedule
restarts, it sends empty frames every 26 crossings, numbered as the event due
in that slot: every candidate word is the affected bit alone, the flags word
is 0x011 (affected, lane missing), the missing mask is 0xFF on every pair and
the CRC mask zero. A list is taken only if its word 0 is due 1 to 14
crossings after it is announced, and otherwise ``late_error`` pulses and the
list is dropped. With the timing above every list is announced one crossing
before its word 0, so ``late_error`` only shows a broken schedule. The first
nibble of each word is written half a crossing before the word's crossing,
and the first bit leaves 1.33 crossings after the load, plus the phase
offset of the right side clock. For word 0 of a list that nibble is the
affected bit, taken from ``list_flags`` at the end of cycle 2 of ring 23,
and bits 7 to 0 come from ``list_cand`` at the end of cycle 3.

A pipeline restart reaches ``output_framer`` only through ``rst_intake``
(``rst_pipe``). It drops a list that waits for its slot and holds
``due_event`` and the last event of the window at 0xFFF, which no list
carries, until the next phase 1 sets them from the crossing count again.
This matters because the sorter's list registers take the restart at the
clock edge, so a list can be announced in the restart cycle while its
candidates are already cleared. The frame in progress, its list registers,
the CRC and the hold registers run on ``rst_proc``, and the word count on
``rst_count``. The frame being sent therefore ends with its alignment word
and CRC, ``out_parity`` keeps alternating, and empty frames follow on the
same grid. The first list of the new schedule starts in its own slot, as
the first list after a start does, so after a restart that moved the count
it moves the grid and cuts the empty frame in progress.

Register bus
------------

The control unit is the only master. An access is a word address, a write flag
and write data, held from ``bus_valid`` until the cycle in which the slave
raises ``bus_ready``. The read data and the error flag are valid in that cycle
only. The master may drop ``bus_valid`` without ``bus_ready`` after its
time-out of 1,024 cycles. A slave then finishes the access on its own side,
answers nothing for it and takes no new access until it has finished, so a
late answer can never end a later access.

====================  =====  ====  ==============================================
Signal                Width  Dir   Meaning
====================  =====  ====  ==============================================
``bus_valid``         1      m>s   access requested, held until ``bus_ready``
``bus_write``         1      m>s   write (1) or read (0)
``bus_address``       32     m>s   word address
``bus_write_data``    32     m>s   write data
``bus_ready``         1      s>m   one cycle, ends the access
``bus_error``         1      s>m   with ``bus_ready``: bus error
``bus_read_data``     32     s>m   with ``bus_ready``: read data
====================  =====  ====  ==============================================

``reg_decode`` (``clk_bus``) routes an access by address to one of its region
ports and answers an unmapped address with an error in the next cycle. A
region in another clock domain is reached through ``reg_bridge``, which has a
slave port on ``clk_bus`` and a master port of the same signals on the domain
clock, a request and an acknowledge toggle with held data between them, and
both resets. Regions, their offsets and the registers are in the interface
note. Inside a region the unit decodes the low address bits itself.

``proc_regs`` (``clk_proc``) holds the configuration registers of the
processing region and drives them into ``proc_core`` as plain inputs
(``latency``, ``seed_threshold``, ``pu_tower_cap``, ``iso_wp1_fraction``,
``iso_wp2_fraction``, ``bc0_bx``), together with the gain write port
``gain_we``, ``gain_addr`` (10), ``gain_data`` (9). A copy of the gain table in
one block RAM answers host reads. ``proc_core`` loads its own copy of
``latency`` only while ``rst_proc`` is asserted and feeds ``deskew`` and
``output_framer`` from it, so a write of LATENCY in running traffic takes
effect at the next processing reset and never moves a release. ``lane_regs``
(one per side, on its ``sclk``) drives ``counter_sel`` and ``counter_clear``
of ``link_side`` and answers from ``lane_status`` and ``counter_value``.

Ethernet ports
--------------

The MAC (``eth_mac``, ``clk_bus`` with the receive front end on ``clk_rx``)
terminates RGMII, ARP and ICMP echo itself and exchanges UDP payloads with two
clients. All signals are on ``clk_bus``. The board's own MAC and IPv4
address come from the board region (``mac_address``, ``ip_address``).

Receive, one stream for datagrams to port 50000, one byte per cycle:

=======================  =====  ==================================================
Signal                   Width  Meaning
=======================  =====  ==================================================
``rx_valid``             1      ``rx_data`` carries a payload byte
``rx_data``              8      payload byte, in order
``rx_first``             1      with the first byte of a datagram
``rx_last``              1      with the last byte of a datagram
``rx_good``              1      with ``rx_last``: FCS, IPv4 and UDP checks passed.
                                A datagram without it must be discarded
``rx_source_ip``         32     source address, stable from ``rx_first`` to
                                ``rx_last``
``rx_source_port``       16     source UDP port, likewise
``rx_source_mac``        48     source MAC address, likewise
``rx_length``            16     UDP payload length in bytes, likewise
=======================  =====  ==================================================

A datagram with an empty payload is given as one cycle with ``rx_first``,
``rx_last`` and ``rx_valid`` low. The stream never waits, so a client that
cannot take a datagram drops it and counts it.

Transmit, one port per client (``ctl_`` for control replies, ``ro_`` for
readout records). The MAC pulls the payload with a read strobe, and the client
answers one cycle later, which suits a block RAM behind it:

=======================  =====  ====  ==============================================
Signal                   Width  Dir   Meaning
=======================  =====  ====  ==============================================
``*_tx_request``         1      c>m   a datagram waits; held until ``*_tx_done``
``*_tx_dest_mac``        48     c>m   destination, stable while requesting
``*_tx_dest_ip``         32     c>m
``*_tx_dest_port``       16     c>m
``*_tx_source_port``     16     c>m
``*_tx_length``          16     c>m   payload bytes, 1 to 1,472
``*_tx_checksum``        16     c>m   ones' complement sum of the payload; the
                                      readout client gives zero with
                                      ``*_tx_no_checksum``
``*_tx_no_checksum``     1      c>m   send a UDP checksum of zero
``*_tx_read``            1      m>c   payload byte wanted
``*_tx_data``            8      c>m   that byte, one cycle after ``*_tx_read``
``*_tx_done``            1      m>c   one cycle, the last byte has been taken
=======================  =====  ====  ==============================================

ARP replies and ICMP echo replies are formed inside the MAC. Every checksum
unit keeps a 16-bit sum and adds each carry back with the next word. The
transmit side forms the IPv4 header checksum and then the UDP checksum in one
such unit, and takes every header byte straight from its field instead of
shifting a header register. Between packets the MAC serves, in this order,
its own replies, a waiting control reply and a waiting readout record. A
packet in progress is always completed.

Taps for the readout and the spy buffers
----------------------------------------

The spy and playback unit (``spy_playback``, ``clk_proc``) sits between the two
``handoff_in`` and ``deskew``: it takes ``lane_word`` (32x18) and
``lane_strobe``, records them, and passes them on or replaces them with
playback words. Playback replaces only bits 11-0 of ring words, and the early
bit is neither recorded nor replaced. The test of a header against the start window is made once
per lane pair. The even lane is judged in the strobe cycle and the odd lane
in the next cycle, from a header that it holds, against the window of the
strobe cycle. The window is stored as ``SPY_START_BX - 26``, a signed number.
The unit relies on lane strobes never coming in two consecutive cycles.
``handoff_in`` gives them from ``bx_phase``, once per crossing, and a
simulation assertion checks it. The block of every lane but the selected one
holds its read port B cleared, so a host read is a plain OR of the 32 ports.

The readout (``readout``, ``clk_proc`` on its write side and ``clk_bus`` on
its read side) takes the released rings (``ring_*``), the event flag bundle,
the final lists (``list_*``), ``bx`` and an L1A pulse, and hands records to
the MAC through its ``ro_`` port. It drives ``busy``. The L1A match reads the
quotient by 26 of the distance between the named crossing and the newest
event, and whether that distance lies on the event schedule, from a 4096 x 7
table in two DP16KD.
``trigger_top`` samples ``l1a`` in its input register like ``bc0``, takes the
rising edge and delays it by two processing cycles, so that the pulse meets
the ``bx`` of the crossing that starts after the edge, the crossing that a
BC0 seen at the same time would number. The readout counts a sample in the
cycle after the start of an L1A as part of that L1A, also when it falls in
the next crossing, so a pin passed on without the edge detector still gives
one L1A per crossing, named by its first sample. The readout and
``proc_core`` are reached from the register bus through the regions of the
interface note, and the readout region is split at offset 0x1000 into a
processing half behind a bridge and a bus half.

Simulation models of the I/O primitives
---------------------------------------

The testbench does not toggle lane pins. The simulation models of DELAYF,
IDDRX2F and ODDRX2F under ``sim/primitives/`` work at the side-clock rate and
exchange bits with the testbench through the package ``lane_channel_pkg``:

- The testbench gives each lane its unit interval, the time of its first bit,
  a static phase, eye width and random jitter, and appends 12-bit words to the
  lane's stream.
- The DELAYF model keeps its tap count and reports it to the package.
- On every side-clock edge the IDDRX2F model asks the package for the four
  bits whose sampling instants (set by the edge-clock edges, the tap count and
  the lane's phase) fell in the last side-clock period. A sample inside the
  transition region is random.
- The ODDRX2F model appends its four bits per side-clock edge, with the time
  of the first one, to a per-pair output queue that the testbench reads.

A primitive finds its lane from its instance path, so the lane wrappers are
instantiated in generate blocks named ``g_lane[p]`` (inputs) and
``g_out[k]`` (outputs). The crossing is 24,948 ps in simulation, so that all
clocks have whole picosecond periods.

Unit ports
----------

Every unit has ``clk`` and an active-high ``rst`` of its own domain. Arrays
are packed, ``[N-1:0][W-1:0]``, indexed by lane, phi or pair. A strobe is a
one-cycle pulse in phase 0 of a crossing, and the data beside it are valid in
that cycle only.

``clock_gen`` has the clock outputs of the clock table, the domain resets and
the gearing signals. Its inputs from the supervisor and its status outputs:

======================  =====  ===  ===============================================
Port                    Width  Dir  Meaning
======================  =====  ===  ===============================================
``select_crystal``      1      in   DCSC select, ``clk_bus``, from the supervisor
``link_pll_reset``      1      in   reset of both link PLLs, ``clk_bus``
``reset_request_*``     1      in   left, right, processing and bus reset requests
``link_pll_locked``     1      out  both link PLLs steadily locked, ``clk_bus``
``link_pll_lock``       2      out  raw LOCK of PLL_UL and PLL_UR, asynchronous
``eth_pll_locked``      1      out  LOCK of PLL_LL, asynchronous
``rst_control``         1      out  control reset, ``clk_bus``, never a bus reset
``bunch_global``        1      out  bunch clock through a DCCA, for its meter
``crystal_global``      1      out  crystal through a DCCA, for its meter
``gear_reset_l/r``      1      out  CLKDIVF, IDDRX2F and ODDRX2F reset of a side
``gear_ready_l/r``      1      out  gearing started and divider phase aligned
``crossing_tick_l/r``   1      out  side crossing tick, high in side phase 0
======================  =====  ===  ===============================================

The supervisor registers ``link_pll_locked`` before its step logic, because
``clock_gen`` is placed at the far side of the die. Its relock and settle
steps therefore see the status one bus cycle later.

The bunch clock pin drives both the DCSC and a DCCA. nextpnr 0.11.1 accepts
this and puts the pin on a global buffer of its own that feeds both, so each
of the two clock pins takes two of the 56 DCCA sites. We checked this in a
trial placement of the pins, the DCSC and the two meter copies.

``link_side`` (``sclk``, parameter ``FIRST_LANE`` 0 or 16):

===================  =========  ===  ============================================
Port                 Width      Dir  Meaning
===================  =========  ===  ============================================
``rx_bits``          16x4       in   IDDRX2F Q3..Q0 per lane, Q0 earliest bit,
                                     through one register in ``lane_io``
``delay_move``       16         out  DELAYF MOVE per lane
``delay_direction``  16         out  DELAYF DIRECTION per lane
``delay_load_n``     16         out  DELAYF LOADN per lane
``delay_cflag``      16         in   DELAYF CFLAG per lane
``bx_marker``        1          in   from ``bx_counter``, asynchronous here
``alignwd``          1          out  CLKDIVF ALIGNWD request
``gear_ready``       1          in   gearing started (synchronous to ``sclk``)
``hold_a``           16x18      out  hold register A (see the lane word)
``hold_b``           16x18      out  hold register B
``hold_parity``      1          out  0 after a write of A, 1 after B
``tick_aligned``     1          out  side crossing tick aligned
``lane_status``      16x8       out  per-lane status bits (link receiver note)
``counter_sel``      4          in   lane for ``counter_value``
``counter_value``    5x16       out  the five counters of that lane
``counter_clear``    1          in   clears all counters of the side
===================  =========  ===  ============================================

``handoff_in`` (``clk_proc``): ``hold_a``, ``hold_b``, ``hold_parity``,
``tick_aligned`` from one side, ``bx_phase`` from ``bx_counter``; outputs
``lane_word`` (16x18), ``lane_strobe`` and ``parity_chosen``.

``bx_counter`` (``clk_proc``): inputs ``bc0`` (already through the input
register), ``bc0_bx`` (12), ``crystal``, ``number``, ``number_bx`` (12),
``move_safe``; outputs ``bx`` (12), ``bx_phase``, ``bx_marker``,
``bx_strobe`` (phase 0), ``bc0_error`` (pulse), ``bx_jump`` (pulse, the count
moved), ``shift_ahead`` and ``shift_behind`` (the output frames keep the
count before a move).

``deskew`` (``clk_proc``): inputs ``lane_word`` (32x18), ``lane_strobe``,
``bx``, ``bx_strobe``, ``latency`` (12), ``crystal``; outputs
``ring_strobe``, ``ring_valid``, ``ring_index``, ``ring_event``,
``ring_tower`` (32x12) and the event flag bundle ``event_flags_valid``,
``event_flags_bx``, ``event_crc_mask``, ``event_mismatch_mask``,
``event_missing_mask``, plus ``schedule_running``, ``frame_outside`` (32),
``number``, ``number_bx`` (12), ``move_safe`` and ``desync`` (pulse, the
schedule is on labels that no lane delivers).

``cluster_engine`` (``clk_proc``): inputs ``ring_strobe``, ``ring_valid``,
``ring_index``, ``ring_event``, ``ring_tower``, ``seed_threshold``,
``pu_tower_cap``, ``iso_wp1_fraction``, ``iso_wp2_fraction``, ``gain_we``,
``gain_addr``, ``gain_data``; outputs ``seed_strobe``, ``seed_valid``,
``seed_ring``, ``seed_event``, ``seed_mask``, ``seed_et`` (32x14),
``seed_iso`` (32x2), ``seed_sat`` (32).

``sorter`` (``clk_proc``): inputs the ``seed_*`` bundle, the event flag
bundle and ``crystal_flag``; outputs ``list_strobe``, ``list_event`` (12),
``list_cand`` (12x32), ``list_flags`` (12), ``list_crc_mask`` (32),
``list_missing_mask`` (32).

``output_framer`` (``clk_proc``): inputs the ``list_*`` bundle, ``bx``,
``bx_strobe``, ``shift_ahead``, ``shift_behind``, ``latency``; outputs ``out_hold_a`` (48), ``out_hold_b``
(48), ``out_parity``, ``late_error`` (a list that missed its load crossing).
The 48 bits are pair 3 in bits 47-36 down to pair 0 in bits 11-0.

``output_side`` (``sclk_r``): inputs ``out_hold_a``, ``out_hold_b``,
``out_parity``, ``crossing_tick``, ``gear_ready``, ``clock_loss``
(``crystal_flag`` of the supervisor, on ``clk_bus``), ``gear_unconfirmed``
(``clock_gen``, on ``clk_bus``), ``pipe_reset`` (``rst_proc``) and
``pipe_running`` (``schedule_running`` of the deskew block, on ``clk_proc``),
each synchronized inside; outputs ``oddr_data``
(4x4, D3..D0 per pair, D0 sent first) and ``tick_aligned``. ``out_io``
registers ``oddr_data`` beside the ODDRX2F, which adds one side cycle
(8.3 ns) between the output side and the pin.

The output side applies the clock loss mark itself, in the first 127
crossings after the mark rises or the side starts (``mark_age``). Past that
window every event carries the crystal flag from the sorter, and the side
forwards the framer's frames unchanged, so a move of the framer's grid by one
crossing on the crystal passes through whole. It finds the word number
of the frame from the alignment word 0xBC5, seen on all four pairs in two
frames 26 crossings apart, and until then it marks nothing. While the mark
is set it sets bit 11 of word 0, bit 3 of word 2 and bit 7 of word 5 (bit 31
of the three candidates of the pair) and bits 1 and 0 of word 9 in every
nibble that it has not yet sent. It keeps a CRC of the nibbles as sent, and
sends that CRC as word 25 of any frame in which the mark was set.
