Top-level testbench
===================

The top-level testbench (``sim/top/tb_top.sv``) drives the whole image,
``trigger_top`` with the I/O primitive models, from a case set of the
reference model and checks every output frame against the model's expected
words. It runs in Verilator with ``--timing``. The lanes are never toggled.
Frames go to the lane channel of the primitive models and the candidate bits
come back from the ODDRX2F output queues, as described in the
microarchitecture note (Simulation models of the I/O primitives). A second,
short testbench (``sim/top/tb_xcheck.sv``) runs the image in Icarus with
four-state values.

Set-up
------

All times are in picoseconds and a crossing is 24,948 ps, so a unit interval
is 2,079 ps. The bunch clock starts at 10 ns and keeps its grid, also through
a stop. We call crossing ``c`` of the testbench the one that starts on bunch
clock edge ``c``.

============================  ==============================================
Input                         Drive
============================  ==============================================
``bunch_clk``                 24,948 ps, stopped, slowed to 20 MHz or noisy in
                              the clock scenarios
``crystal_clk``               24,948 ps, rising edges 3,000 ps after each crossing
``eth_osc_clk``               40,000 ps
RGMII receive pins            the host model (``sim/top/eth_host.sv``), 8,000 ps,
                              gated off while ``phy_reset_n`` is low
``board_reset_n``             low for the first 200 ns
``bc0``                       high for one crossing per orbit of 3,564
``l1a``                       low, or one crossing per L1A (``l1a_every``)
flash pins                    SPI flash model (``sim/monitor/spi_flash_model.sv``),
                              clocked from the pin of the USRMCLK model, 100 us
                              per erase and 5 us per page program
``i2c_scl``, ``i2c_sda``      pull-ups and the sensor model at device 0x48
                              (``sim/monitor/bus_models.sv``)
``phy_mdc``, ``phy_mdio``     pull-up and the PHY model at address 1
                              (``sim/monitor/bus_models.sv``)
``reboot_n``                  pull-up
``slot_id``                   7
============================  ==============================================

BC0 changes a quarter crossing before the bunch clock edge of its crossing,
and so does L1A.

The host
--------

The board is configured only through its RGMII pins. The host model
(``sim/top/eth_host.sv``) resolves the board's address with ARP, opens a
control session with a sync request and then sends sequenced requests of up
to 63 register operations, as the control protocol note describes. It checks
every frame the board sends (preamble, FCS, addresses, IPv4 and UDP
checksums, RGMII timing, gaps), and any fault it finds fails the run. One
process of the testbench talks to the host at a time, and every request goes
through one task, because Verilator copies a task into every place that calls
it and the host's request tasks are large.

The configuration follows what a user's host does after power-up:

#. ``CLOCK_CONTROL`` is cleared, which selects the bunch clock at once, and
   ``SUPERVISOR_STATUS`` and ``LOCK_STATUS`` are polled every microsecond
   until the link PLLs are steady on it. ``CLOCK_CONTROL`` is then set again.
   ``+board_start`` keeps the reset value instead.
#. ``LATENCY`` (from the scenario) and ``SEED_THRESHOLD``, ``PU_TOWER_CAP``
   and ``ISO_FRACTION`` (from the set's ``config.hex``) are written. A request
   that meets the processing domain in reset answers with a bus error and is
   sent again a microsecond later.
#. The gains that differ from the power-up value of 256 are written, in
   requests of 63 writes with two requests in flight, so that the next one
   waits in the board's second request slot.
#. The playback buffers are loaded and the readout is set up, where the
   scenario asks for it.
#. ``RESET_REQUEST`` starts a processing reset, which takes ``LATENCY`` into
   the release logic.
#. ``BC0_BX`` is written for a first BC0 that lies 200 crossings plus
   ``bc0_delay`` (2) ahead, and the registers are read back.

A register write through a bridge takes about 270 ns, so the 768 gains take
204 to 210 us and the whole configuration about 240 us. The lanes send 430
warm-up frames (280 us) so that the first event comes after it. The run
fails if the configuration does not finish, if ``BC0_BX`` lands after its
BC0, or if the registers read back differ.

The reset actions write ``RESET_REQUEST``, which holds a request for 16 bus
cycles. The host starts 868 ns ahead, so that the request reaches
``clock_gen`` at the time the action names. After a relock the host writes
``CLOCK_CONTROL`` as soon as it sees the switch, and the supervisor takes the
bunch clock back when its PLL reset ends.

The crossing counter of the processing domain starts its crossing 12,474 ps
(half a crossing) after the testbench crossing of the same number. Lane
offsets ``D`` in the specification's latency rule are counted from the
counter, so a lane that starts 0.508 crossings after the testbench crossing
has ``D = 0.008``, and ``LATENCY = ceil(D + 4.5) = 5``.

Lanes
-----

Each lane sends one frame per 26 crossings without gaps. The frame of the
event with crossing number ``N`` starts ``D_p`` crossings after the testbench
crossing numbered ``N``. Before the first event every lane sends 150 warm-up
frames (``warmup`` sets the number) with zero towers, a good CRC and the crossing numbers that lead into
the first event, and after the last event six more. The testbench fails if any
lane is unlocked one crossing before the first event arrives.

======================  ===================================================
Lane setting            Value
======================  ===================================================
static phase            700 ps on every lane unless the scenario says
spread ``random``       0 to 5 whole unit intervals and a random fraction of
                        one, per lane
spread ``ramp``         lane ``p`` at ``p / 32`` crossings, which puts lanes
                        on every bit position and on eight phases within a
                        unit interval
spread ``zero``         no spread
side skew               whole crossings for lanes 0 to 15 and 16 to 31
eye                     1,300 to 1,700 ps per lane
jitter                  Gaussian, 25 ps standard deviation
drift                   unit interval changed by ``drift_ppm``, even lanes
                        fast and odd lanes slow
sender offset           unit interval of every lane longer by ``sender_ppm``
                        (shorter when negative), from the first bit on
======================  ===================================================

A drifting lane starts half its wander over the run away from its place, so
that it passes its place in the middle of the run and stays inside the
deskew window.

A lane marked missing in ``lanes.hex`` cannot be produced at the pins. A
locked receiver keeps its frame position, so no single frame can be moved
out of the deskew window, and a lane needs three bad frames to lose lock,
which would also flag the events before. The testbench therefore changes the
lane's words at the deskew input into what a receiver delivers when it loses
lock at the end of the frame before: the crossing of ring 0 carries the
verdict of that frame with bit 16 set but no word (type 0), and rings 1 to 23
come with bit 16 low. An earlier version cleared bit 16 from ring 1 on only,
and then the image used the lane's ring 0, which was already released. That
changed one isolation bit in the full run, and it is not a fault of the
image.

Checks
------

The bits of every pair are shifted through a 312-bit window, and a frame is
found where word 24 is 0xBC5 and word 25 its CRC-12. The four pairs' frames
with one start time (within 100 ps) form a group. The group of the first
event sets the output grid, one slot per 26 crossings, and every later event
is looked for in its own slot.

- Every one of the 104 output words, the 12 candidates, the flags word, the
  CRC-error and missing masks and the mismatch flag must equal the model's.
- The latency of every event is measured from the last bit of word 25 on its
  latest lane to the first bit of word 0. It must equal the first event's
  latency within 100 ps, plus the wander of a drifting lane, and must not
  exceed 12 crossings.
- Every output frame must start on the word timing of the grid, and an event
  frame in its slot. A frame that leaves its slot fails as a latency change.
- An event that does not come out fails, and so does a gap of more than two
  frame periods without a valid frame.

Disturbances are judged from what the testbench sees at the interfaces: a
lane counts as unlocked while its hold register words carry bit 16 low, and
the domain resets are watched on ``rst_proc`` and ``rst_out_r``.

=========  ================================================  =================================
Class      An event is in it when                            It must
=========  ================================================  =================================
hit        a lane was unlocked while its words of the        carry the affected bit in all 12
           event were handed over, the processing domain     candidates and the flags word, or
           was in reset while the event was processed, or    be absent
           its frames were not sent
near       the same holds only with a margin of one to       equal the model, carry the
           four crossings, or a processing reset settles     affected bit, or be absent
           (until two frames after it ends, longer after
           a relock)
clean      neither                                           equal the model and be present
=========  ================================================  =================================

After a relock the schedule can restart only once the counter is aligned
again and the lanes are locked, so a relock settles two frames after the later
of the next BC0 and the lock of the last lane.

An event whose frames arrived while every lane was unlocked must be present
and carry exactly the empty frame with all lanes missing: every candidate
0x8000_0000, flags 0x011 and the missing mask 0xFF on every pair. While a
processing reset settles the output side may restart its empty frames at
another crossing, so frames may leave the grid, but they must keep the word
timing and carry flag bits 0 and 4. While senders drift, an event that
differs from the model must carry flag bit 2 with bit 4 clear.

Running
-------

::

    bash sim/top/run.sh smoke     # CI, every scenario but the two long ones
    bash sim/top/run.sh all       # smoke and the 3,000-event mixed run
    bash sim/top/run.sh full      # every scenario and 20,000 events, line coverage
    bash sim/top/run.sh icarus    # four-state run
    bash sim/top/run.sh relock    # one scenario by name

``BUILD`` names the build folder (``/var/cache/trigger-build`` by default),
and the script works in ``$BUILD/top``. The Verilator model is rebuilt only
when a source, a flag or the tool changes, and ``COVERAGE=1`` builds it with
``--coverage-line`` in any mode. ``JOBS`` scenarios run at once (2), and the
C++ build uses ``BUILD_JOBS`` (2). The last line is ``N passed, N failed`` and
the exit status is non-zero on any failure, a time-out or a missing tool.

The release figure is the line coverage of the whole testbench, so ``full``
runs the scenario ``full`` first and then every scenario of ``smoke`` and
``all``, each with coverage, and merges the data of those runs only.
``make sim-full`` judges its log with ``tools/check_misses.py`` as
``make sim-smoke`` does. A listed miss must fail with its listed failure and
does not fail the target, while any other failure does, and so does a
coverage below 90 %.

Each scenario is one file in ``tests/cases/top/``. ``modes``, ``set`` (a
committed set), ``generate NAME EVENTS SEED`` (written into the build folder
by the model), ``derive missing MASK`` (the set with more lanes missing on
every event, from ``sim/top/derive_set.py``), ``expect``, ``timeout`` and
``must_fail PATTERN`` are read by the script. Every other line ``key value``
reaches the testbench as ``+key=value``. Actions are
``name@event[:argument[:argument]]`` and start in the middle of that event's
frame:

================================  ================================================
Action                            Effect
================================  ================================================
``left_reset@E[:step]``           left link reset request, and optionally the
                                  left lanes' phase moved by ``step`` ps while
                                  they relock
``right_reset@E[:step]``          the same for the right side
``proc_reset@E``                  processing reset request
``relock@E:phase[:1]``            bunch clock stopped for 2 us, next CLKDIVF start
                                  phase forced. The supervisor switches to the
                                  crystal, and once its PLL reset is over the host
                                  takes the bunch clock back (``CLOCK_CONTROL`` 0,
                                  and 1 again 100 us later). With ``:1`` the stop
                                  is timed so that the processing domain leaves
                                  reset about ten crossings before a BC0, from
                                  1.07 us to the host's switch, 1 us of PLL reset,
                                  64 reference periods for PLL lock and 1,024 bus
                                  cycles of steady lock, and the run fails if the
                                  BC0 is missed
``stop@E[:us]``                   bunch clock stopped, for good or for that many
                                  microseconds, after which the host takes it back
``stop_after@E[:ps]``             bunch clock stopped 1 ps (or that many ps) after
                                  the last bit of event ``E`` on its latest lane,
                                  for good
``halt@E:ps``                     bunch clock frozen that many ps into its period
                                  in event ``E``, held high below half a period
                                  and low above, for good
``slow@E``                        bunch clock at 20 MHz from then on
``noise@E``                       bunch clock levels of 2 to 30 ns at random from
                                  then on
``unplug@E:frames``               every lane sends nothing for that many frames,
                                  then starts again on its old timing
``fake_unlock@E``                 lane 0 is recorded as unlocked without being
                                  so, for the bad-input test
``left_access@E``                 left link reset with an access in the first
                                  bus cycle after it (below); likewise
                                  ``right_access``, ``proc_access`` and
                                  ``readout_access``
``bus_reset@E``                   bus reset request forced onto ``clock_gen``
                                  for 200 ns, 0.8 us into a write request
``rx_reset@E``                    ``rst_rx`` forced for 200 ns, 0.3 us into the
                                  frame of a write request. In the design the
                                  receive reset follows every bus reset, and the
                                  testbench forces it alone
================================  ================================================

The clock settings of a scenario are ``clock_control`` (the value the host
leaves in ``CLOCK_CONTROL``; with 3 it waits until the PLLs are steady on
the crystal), ``no_timing`` (no bunch clock and no BC0 at all), ``bunch_ppm``
(bunch clock and BC0 that far off the crystal) and ``bc0_with_clock`` (BC0
stops when the bunch clock stops). With ``crystal_exact`` every event on the
crystal must equal the model's record with the crystal flag set: every event
while the crystal is held, and after a clock loss every event from two frames
after the last lane relocks. Such an event must also be present, and the run
fails as soon as one is a frame overdue while no frame on the crystal has
carried an event. The testbench applies the model's rule for that flag (flag
bits 0 and 1, bit 31 of every candidate, frames and CRC rebuilt).

On the crystal the latency is measured from the last bit of the latest lane
that is not missing in the model. After a start on the crystal the release
follows the latest ring 0 of the locked lanes by two crossings, or by one
after early ring 0s, so the latency must lie within 8.17 crossings (an early
ring 0 that reaches the deskew 10 unit intervals after its last bit) and
the 11.87 crossings that the specification gives, or 11.96 crossings with
``sender_ppm`` or ``drift_ppm``. It must not change from event to event while
the senders keep the crystal's rate. With ``sender_ppm`` or ``drift_ppm`` the
count moves by a crossing at each slip, and the latency must then stay within
a band of one crossing plus the drift of the latest lane over the events
judged. After events on the bunch clock it must stay within a crossing of
the latency measured there from the same lanes. ``crystal_limit`` adds the
limit of 12 crossings, or of ``latency_limit`` crossings when the scenario
sets it, and ``crystal_floor`` fails every crystal event below that many
crossings.

While the crystal is held the testbench follows the crossing count against a
free count of two processing cycles per crossing and reports every move. A
move of one crossing shifts the output grid with it, taken at the first
frame that shows the shift. ``crystal_move_loss`` lets one event per move of
one crossing be absent or differ from the model, if the move lies within one
and a half frame periods of the event's release. Each such event is counted
and reported, and a second one at the same move fails the run.
``require_moves N`` fails the run unless the count moved by one crossing at
least ``N`` times during the events, so that a slip scenario cannot pass
without a slip.

``bc0_offsets`` lists the arrival of successive BC0s in picoseconds from the
bunch clock edge of their crossing, and its last value repeats. A BC0 that
comes a whole crossing later than the one before numbers the next crossing,
so the count moves back by one crossing and deskew, sorter and output framer
restart. With ``follow_bc0`` the testbench follows the count on the bunch
clock as it does on the held crystal, the output grid moves with every move
of one crossing, and ``require_moves`` counts these moves. The latency is
then judged less the moves, against the first event and against the limit.
An event is in flight at a move when its frame had not started on the pins
and its header reached the deskew no later than about three crossings after
the move. Such an event may be absent, equal to the model or the empty frame
(every candidate 0x8000_0000, flags 0x011, missing mask 0xFF), and any other
frame in its slot must be that empty frame. Every other slot must carry a
whole frame as usual, so a frame that the restart cuts fails as an empty
slot. The move must meet the frame leaving the pins between its words 2 and
22, because a move at a frame boundary cuts nothing. With ``bc0_phase P``
the first BC0 comes on the first crossing after the usual margin that lies
``P`` crossings, modulo 26, after the crossing of the first event, so the
moves keep their place in the frames however long the configuration takes.

A sender off the local clock loses or corrupts a frame at some of its
receiver's moves by one unit interval, and the receiver flags it as a CRC
error (link receiver note, section Moves by one unit interval). With
``sender_ppm`` an event may therefore differ from the model when it carries
flag bit 2 and no lane is missing. Such events are counted in the summary.
An absent event is never excused by the drift.

``late_lane L:crossings`` starts lane ``L`` that many crossings late, so that
every one of its frames lies outside the deskew window, and its bits do not
count in an event's first and last bit, from which the classes, the stop
actions and the latency are timed. The host clears the counters of both
sides while the lane is still shown missing at the deskew input, and reads ``WINDOW_ERRORS`` of every lane after the last event. A
frame of the late lane must have counted when no lane was unlocked and no
processing reset or clock fault came from one frame before its deadline to
three frames after it, and it may have counted when the late lane was locked
at some point of that span. Any other lane may count only the frames near
such a disturbance in which it was locked, because the schedule restarts
there. Without a relock the late lane must count every frame from the clear
to the tail and every other lane none.

``lane_skew L:crossings`` moves lane ``L`` alone by that many crossings,
earlier when negative, and has no other effect. ``untimed_lanes MASK`` leaves
the lanes of the mask out of every event's first and last bit, as the late
lane is, for lanes that the deskew window must drop.

``label_offset L:crossings`` adds that many crossings, modulo the orbit, to
the crossing number of every frame of lane ``L`` and takes the CRC-12 over
the new word, keeping any CRC error of the set. The lane keeps its timing, so
its labels place its frames outside the deskew window. It is handled as the
late lane: its bits time no event, and the window count check above runs for
it.

``first_lane L:frames`` lets lane ``L`` send alone while the other lines are
idle. Once BC0 has numbered the counter, the host polls ``LANE_STATUS`` of
lane ``L`` every microsecond until bits 0 and 7 are set, and reads
``PROC_STATUS`` in the same request. Its bit 0 must be clear when ``L`` is the
late lane and set otherwise. The other lanes start ``frames`` frames after the
frame in progress, each with a fresh channel. Two frames after the last lane
has locked, the host reads ``LANE_STATUS`` of every lane and ``PROC_STATUS``,
and all must show lock and a running schedule. The window counters are
cleared only after this read, so a late lane that sent first must count
every frame from the clear to the tail.

``grid_shift E:crossings`` puts that many idle words (zeros) on every lane
before the frame of event ``E``. From there on the senders' train is that
many crossings later and carries the crossing numbers of its new place, so
each frame arrives where its label puts it, inside the window. The testbench
moves the crossing numbers of those events in the case set, together with
word 8 and the CRC of their expected output frames. A receiver finds its
frame boundary from the CRC alone and the format has no idle word, so every
lane fails its frames at the old position, loses lock after three to six of
them and locks again on the moved train. No lane can stay locked across such
a move, and the scenario tests the restart rule from the first lane that is
locked on the moved train.

With ``k`` the last frame before that lane's lock, frame ``k + 1`` is outside
the window of the old schedule, and the release after it has no lane taken
and restarts deskew, sorter and output framer. The header of frame ``k + 1``
starts the new schedule, or the header of frame ``k + 2`` when the restart
ends after the first one. Events of the moved train up to frame ``k + 2`` may
therefore be absent, and every later one must come out, flagged while other
lanes are still relocking. The first event frame found in its slot, moved by
the given crossings, moves the output grid. Until then output frames may
leave the old grid, where they must carry flag bits 0 and 4, and slots may
stay empty. The run fails when no event comes out on the moved grid, and
``shift_exact N`` (1 unless given) events after the move must equal the
model. The latency must stay that of the first event.

After the configuration the testbench reports every change of the deskew's
reference lane (``REFERENCE``), every bunch-clock measurement stored with its
lane (``MEASURED``, with the stored lead) and every restart of the pipeline for a lost
reference lane (``RESTART``). ``require_reference_changes N`` fails the run
unless the reference lane changed at least ``N`` times during the events, and
``max_restarts N`` fails it when the pipeline restarted for a lost reference
more than ``N`` times during them.

After a ``halt`` with ``CLOCK_CONTROL`` 0 no frame may leave once the right
gearing stops, and events that could not leave before may be absent.

An access action sends one request: the write of ``RESET_REQUEST``, one
padding read of the board, MAC or sensor region (whose answers take one, two
and three cycles) and the access under test. It is tried again six events
later, with the next padding region, until the access reaches its region in
the first bus cycle after the domain reset ends (for the readout, after both
halves have left reset), at most 12 times. That access must answer with an
error and have no effect (no lane counter clear, ``SPY_START_BX`` still 0),
and a second access 2 us later must be carried out. In the readout the status
read is answered and shows the read side ready. The bus and receive resets
come while the host waits for the reply to a write of ``SPY_START_BX``, which
must be carried out at most once and read back accordingly. After a bus
reset the host opens a new session and sets up the readout again.

With ``l1a_every`` set to ``K`` the timing system sends an L1A for every
``K``-th event, ``l1a_latency`` (160) crossings after its crossing, unless
BUSY is high. The host sets itself as the readout destination, and every
record it receives is compared with the event as it left the pairs (12
candidates, flags word) and, for an event equal to the model, with the
CRC-error, mismatch and missing masks and the 768 towers sent on the lanes.
A record is matched to the oldest L1A with its crossing number that has no
record yet. A record without such an L1A fails, and so does an L1A without its
record,
unless it came within 6 us after a reset that reaches the readout. In a run
without actions the readout counters must show every L1A accepted and none
missed, lost to overflow or for another crossing.

With ``lane_counters`` the host clears the counters of both sides at the end
of the configuration, because the lanes count CRC errors while they search
for lock, and reads ``LANE_STATUS`` and ``CRC_ERRORS`` of every lane one frame
after the last event. The tail is then 100 frames long, because a silent lane
counts an error in every frame. Every count must equal the number of events
whose frame on that lane has a CRC error in the model.

With ``playback`` the lanes send every event with zero towers, the host loads
the set's towers into the playback buffers (768 writes per event, about
210 us) and starts a single playback in the middle of the last warm-up
frame. Every candidate that equals the model was therefore played. At the
end the host reads ring 0 to 23 of the first event back from every lane.

Five settings make the host check registers against the interface note.
Each check has a name, and the run fails with ``check NAME:`` when a value
read differs from the note, when an access that the note refuses is carried
out, or when one that it allows is refused. ``bad_check NAME`` expects the
opposite answer for that one check, which must then fail the run. The run
ends only once the checks are done. All but ``hold_records`` run while the
lanes still send warm-up frames, so that a setting changed and restored
meets no event and a playback of recorded warm-up frames changes no tower.

===============  ==========================================================================
Setting          Checks
===============  ==========================================================================
register_test    every register of the board and processing regions and of both sides of
                 the readout region read against its reset or configured value, every
                 writable one written, read back and restored, writes to read-only
                 registers and accesses to unlisted offsets refused, gains 0, 400 and 767
                 read and words above the table refused, ``MAC_STATUS``, a cleared
                 ``DROP_FCS`` and one ICMP echo request
flash_test       ``FLASH_LAYOUT``, the identification of the model (0xEF4016), the page
                 buffer written and read, an erase at 0x21_8000 polled through
                 ``FLASH_STATUS`` while address, command, page buffer and reboot writes
                 are refused, a page program at 0x21_0140 read back over a cleared
                 buffer, an erased page read as ones, program and erase below 0x20_0000
                 and at 0x40_0000 refused with the refused bit set and kept through an
                 identification until the erase of the last user sector, unknown commands
                 refused, no golden sector touched in the model, ``REBOOT`` refused with
                 a wrong key and a 1 us pulse on ``reboot_n`` with the key
sensor_test      I2C reads of one and two bytes, writes of one and two bytes seen in the
                 model and read back, a read from device 0x50 that is not acknowledged,
                 I2C and MDIO writes refused while busy, MDIO reads of PHY registers 1
                 (status) and 2, register 16 written, seen in the model and read back,
                 0xFFFF from the absent PHY 5, ``LOCK_STATUS``, the supervisor state,
                 the lock loss counters cleared and ``SOFT_ERRORS``
spy_test         lanes 0 and 31 record free-running for 46 frames and wrap, accesses and
                 commands refused while they record, a stop, the newest and oldest slot
                 41 frames apart in word 0 and 1 with word 2 and the towers of the record
                 format, a playback loop of those frames with a read allowed and a write
                 refused while it plays, a stop, then every lane records events 2 to 4
                 from the crossing number of event 2, and lanes 0, 5 to 30 and 31 must
                 hold the towers sent, the crossing numbers and the verdicts
hold_records     the readout set up with ``RO_SEND_ENABLE`` clear (``l1a_every`` needed).
                 After the last L1A the records waiting, ``RO_STATUS`` and ``busy`` must
                 agree, the oldest record is read through ``RO_RECORD``, word 308 and a
                 free slot are refused, and once sending is enabled the first record
                 sent must equal the words read
===============  ==========================================================================

The flash model takes 100 us for an erase, so that the refusals of a running
command meet it, and 5 us for a page program.

The supervisor starts on the crystal and takes the bunch clock only after
10.5 ms of good windows, so every run starts as a host would: with
``CLOCK_CONTROL`` bit 0 clear, which selects the bunch clock at once, and set
again once the link PLLs are steady (``+board_start`` keeps the reset value
instead). A rise of ``crystal_flag`` after that opens a crystal interval, in
which an event whose flags word leaves more than 110 ns and one crossing
after the fault must carry flag bit 1 and the affected bit. Frames on the
crystal follow its word timing, so there they are placed to the nearest
crossing only. ``switch_bound`` (ns) bounds the switch after the fault, and
the arrival of the mark at the output side 30 ns later.
``require_event`` and ``require_after`` name events that must come out.

``+trace_resets`` logs every domain reset, side tick, BC0 and lane lock
change and every scheduled or stray ring 0 of the reference lane, and
``+show_frames`` every output frame.

Scenarios
---------

The review faults are those of the design review table. Every scenario runs
in ``smoke``, except ``mixed_long``, ``sensor_bus``, ``bad_sensor_bus``,
``flash_update`` and ``bad_flash_update`` (``all``) and ``full``
(``full``).

======================  ====================================  ===========================================  =========
Scenario                Set                                   Shows                                        Fault
======================  ====================================  ===========================================  =========
smoke                   smoke (40)                            every event kind, bit errors, missing lanes
showers_pileup          showers_pileup (128)                  showers over pileup, own thresholds
saturated               saturated (64)                        saturated towers, gains 0 and 511
plateaus                plateaus (64)                         ties and plateaus, threshold 0
seam_edges              seam_edges (96)                       phi seam and eta edges
back_to_back            back_to_back (96)                     energy on both sides of the event boundary   R6
crc_error               crc_error (96)                        affected bit on the event with the error,    R8
                                                              CRC counter of every lane read by the host
crc_error_long          crc_error, 720 events                 the same over a longer run                   R8
gains                   gains (96)                            distinct gains for all 768 towers            R11
skew_0                  showers_pileup                        both sides at the same crossing              R7
skew_12                 showers_pileup                        right side 12 crossings late, LATENCY 16     R7
skew_14                 showers_pileup, left lanes missing    right side 14 crossings late, LATENCY 18     R7
reset_left              showers_pileup, 300 events            left link reset alone in mid-traffic         R2
reset_right             showers_pileup, 300 events            right link reset alone in mid-traffic        R2
reset_proc              showers_pileup, 300 events            processing reset alone in mid-traffic        R2
realign                 seam_edges, 620 events                four link resets with half-unit-interval     R1
                                                              phase steps, ramp phases
relock                  showers_pileup, 400 events            bunch clock stop, CLKDIVF phase 1, BC0       R1, R2
                                                              when the orbit brings it
relock_bc0              showers_pileup, 720 events            two relocks with CLKDIVF phases 1 and 0,     R1, R2
                                                              BC0 right after the reset
bc0_late                smoke                                 first BC0 300 crossings after the reset
restart_mid_frame       showers_pileup, 240 events            BC0 a crossing late at the second and third
                                                              BC0, so the count moves back twice and the
                                                              pipeline restarts while words 6 and 8 of an
                                                              event frame leave: every slot with a whole
                                                              frame, the events in flight absent or
                                                              empty, every other event equal to the model
restart_earlier_count   showers_pileup, 240 events            as restart_mid_frame with the BC0s a crossing
                                                              early, so the count moves ahead twice
clock_stop              showers_pileup, 400 events            bunch clock stopped for good: switch within
                                                              80 ns, mark at the output side within
                                                              110 ns, lanes relock on the crystal, events
                                                              from 300 on out and flagged
clock_slow              showers_pileup, 400 events            bunch clock at 20 MHz: switch within two
                                                              coarse windows (1.05 us), then as
                                                              clock_stop
clock_noise             showers_pileup, 400 events            noise on the bunch clock input: as
                                                              clock_slow
clock_stop_event        showers_pileup, 120 events            stop right after the last bit of event 30,
                                                              which must come out with all 12 candidates
                                                              and its flags marked
crystal_no_bc0          showers_pileup, 120 events            no bunch clock or BC0, crystal held,
                                                              LATENCY 7: every event equal to the model
                                                              with flag bit 1, latency constant and as
                                                              the crystal rule gives
crystal_low_latency     showers_pileup, 120 events            the same with LATENCY 5, at most 12
                                                              crossings
crystal_clock_lost      showers_pileup, 260 events            bunch clock and BC0 stop 6 ns after the
                                                              last bit of event 30: that event out and
                                                              marked, lanes relock on the crystal, then
                                                              every event equal to the model with flag
                                                              bit 1
crystal_lost_late       showers_pileup, 260 events            the same with the stop 11.5 ns after the
                                                              last bit
crystal_bc0_present     showers_pileup, 720 events            crystal held, bunch clock and BC0 150 ppm
                                                              off: no BC0 moves the counter, BC0_ERRORS
                                                              0, every event as in crystal_no_bc0
crystal_skew_15         showers_pileup, 120 events            crystal held, both sides 15 crossings late,
                                                              LATENCY 20: every event as in
                                                              crystal_no_bc0
crystal_latency_30      showers_pileup, 120 events            crystal held, LATENCY 30: the same
crystal_skew_power_up   showers_pileup, 40 events             crystal held from power-up, no BC0, lanes
                                                              16 to 31 three crossings after lanes 0 to
                                                              15, LATENCY 9: every event from all 32
                                                              lanes and equal to the model with flag bit
                                                              1, latency constant and at most 12
                                                              crossings
crystal_phase_early     showers_pileup, 40 events             as crystal_skew_power_up with the senders
                                                              at 1,400 ps, where every ring 0 of lanes 16
                                                              to 31 waits 11 unit intervals for its hold
                                                              write: released a crossing sooner, at most
                                                              11.1 crossings
crystal_phase_edge      showers_pileup, 40 events             the same at 4,270 ps, about 230 ps inside
                                                              the wait of 10 unit intervals
crystal_phase_late      showers_pileup, 40 events             the same at 4,770 ps, about 270 ps into the
                                                              wait of 9 unit intervals: released two
                                                              crossings after the latest ring 0, at least
                                                              11.0 crossings
crystal_phase_mixed     showers_pileup, 40 events             ramp phases from 13,874 ps, so that lanes
                                                              16 to 31 reach one crossing with waits of
                                                              11 down to 5 unit intervals: released two
                                                              crossings after it, at least 11.0 crossings
crystal_lost_late_lane  showers_pileup, 260 events, lane 0    lane 0 late by 17 crossings, bunch clock
                                                              and
                        missing                               BC0 stop after event 30: lane 0 missing and
                                                              counted in WINDOW_ERRORS on both clocks,
                                                              lanes 1 to 31 equal to the model on the
                                                              crystal within a crossing of their latency
                                                              on the bunch clock
crystal_slip_slow       showers_pileup, 424 events            crystal held, every sender 100 ppm slow, at
                                                              least one move of the count by a crossing:
                                                              every event equal to the model with flag
                                                              bit 1, latency within the band
crystal_slip_fast       showers_pileup, 424 events            the same with the senders 100 ppm fast, at
                                                              most one event lost or wrong per move
crystal_lowest_apart    showers_pileup, 40 events, lanes 1    crystal held from power-up, lane 0 16
                        to 31 missing                         crossings before the others: lane 0 is the
                                                              reference, lanes 1 to 31 missing and
                                                              flagged on every event, latency from lane 0
                                                              as in crystal_no_bc0
crystal_reference_move  showers_pileup, 200 events            crystal held, every lane silent for 30       X5
                                                              frames from event 20: the reference moves
                                                              down as the lanes lock (lanes 19, 11, 1 and
                                                              0), no restart for a lost reference, every
                                                              event present and equal to the model or
                                                              flagged
crystal_lost_in_relock  showers_pileup, 260 events            left side 3 crossings late, LATENCY 8, left  X4
                                                              link reset at event 20 and bunch clock lost
                                                              after event 40 while the left lanes relock,
                                                              so E is stored with lane 16: events on the
                                                              crystal equal to the model within a
                                                              crossing of their latency on the bunch
                                                              clock
crystal_lost_skew_7     showers_pileup, 260 events            the same with the left side 7 crossings      X4
                                                              late, LATENCY 12
crystal_lost_relocked   showers_pileup, 300 events            as crystal_lost_in_relock with the loss      X4
                                                              after event 100, when a left lane has been
                                                              measured again
crystal_stray_restart   showers_pileup, 260 events            as crystal_lost_in_relock, no restart for a  X5
                                                              lost reference during the relock on the
                                                              crystal
window_errors           showers_pileup, 40 events, lane 20    lane 20 late by 9.6 crossings: missing in
                        missing                               every event, WINDOW_ERRORS counts each of
                                                              its frames and no other lane's
misnumbered_first_lane  showers_pileup, 40 events, lane 20    lane 20 numbered 20 crossings ahead and
                        missing                               sending alone, CLOCK_CONTROL 0: no schedule
                                                              until the others start 5 frames after its
                                                              lock, then lane 20 missing in every event,
                                                              WINDOW_ERRORS counts each of its frames and
                                                              no other lane's
misnumbered_lane_reset  showers_pileup, 80 events, lane 20    lane 20 numbered 20 crossings ahead and a
                        missing                               crossing before the others, lane 0 sending
                                                              alone first, processing reset of 0.5 us at
                                                              event 30: lane 20 missing before and after
train_phase_jump        showers_pileup, 180 events            every sender's train 13 crossings later
                                                              from event 20 with its own crossing
                                                              numbers, lanes relock: at most two events
                                                              lost after the first relock, the grid
                                                              moves, 30 events equal to the model
manual_clock_stop_N     showers_pileup, 80 events             automatic switch-over off, bunch clock
                                                              frozen 3, 9, 15 or 21 ns into its period
                                                              (N = 1 to 4): no assertion, events out
                                                              before the outputs stop equal the model,
                                                              no frame after
all_unlocked            showers_pileup, 260 events            every lane silent for 30 frames, frames
                                                              continue, then relock
sender_drift            showers_pileup, 150 events            senders at plus and minus 100 ppm
readout                 showers_pileup                        an L1A every 20 events, records over UDP
                                                              equal to the events
readout_busy            showers_pileup                        an L1A every 2 events, BUSY holds the
                                                              trigger, no record lost
playback                showers_pileup, 3 events              towers loaded over Ethernet and played at
                                                              full rate, read back
reset_left_access       showers_pileup, 300 events            left link reset, access in the first         R3
                                                              cycle after it, readout running
reset_right_access      showers_pileup, 300 events            the same for the right link                  R3
reset_proc_access       showers_pileup, 300 events            the same for the processing domain           R3, R4
reset_readout_access    showers_pileup, 300 events            readout reset, status read in the first      R4
                                                              cycle after it
reset_bus_access        showers_pileup, 300 events            bus reset in mid-request and mid-readout,    R4, R5
                                                              new session, request at most once
reset_rx_access         showers_pileup, 300 events            receive reset in a request frame, resend     R5
                                                              carried out once
register_files          smoke, 1,200 warm-up frames           ``register_test``
flash_update            smoke, 2,000 warm-up frames           ``flash_test``
sensor_bus              smoke, 5,000 warm-up frames           ``sensor_test``
spy_record              showers_pileup, 8 events, 1,000       ``spy_test``
                        warm-up frames
readout_held            showers_pileup, 40 events             ``hold_records``, an L1A every 5 events,
                                                              BUSY holds the later ones
mixed_long              full generator, 3,000 events          every kind with ramp phases
full                    full (20,000)                         full rate, constant latency, an L1A every
                                                              20 events, lane counters
======================  ====================================  ===========================================  =========

With 14 crossings between the sides no ``LATENCY`` puts both sides inside the
16-crossing deskew window, so the early side must be read as missing and
flagged on every event, never mixed with another event. The scenario
expects exactly that, from a set in which the model has the left lanes
missing.

``sender_drift`` stands in for the drift of crystal mode at the link
receiver.

Each check has a bad input that must make it fail. The coverage check's runs
with coverage, the four-state check's in ``icarus`` and all others in
``smoke``:

=====================  ========================================================  ================================
Scenario               Bad input                                                 Must report
=====================  ========================================================  ================================
bad_candidate          expect file with one candidate bit flipped                the candidate
                       (``bad_candidate_expect.hex``)
bad_short_run          run stopped before the last event can leave               the event missing
bad_latency            input times of events 4 on moved by one crossing          the latency change
bad_latency_limit      a limit of 9.5 crossings                                  the latency above the limit
bad_warmup             40 warm-up frames                                         a lane unlocked at the first
                                                                                 event
bad_unflagged          lane 0 recorded as unlocked during event 6                the event not flagged
bad_gap                three output frames thrown away                           the pairs sent no valid frame
bad_restart_empty      restart_mid_frame over 120 events with the empty frame    a frame in flight at a move of
                       expected with flags 0x015                                 the count
bad_word_timing        output frames from event 6 on moved by one bit            the word timing
bad_dark_frame         the frame with every lane missing expected with flags     the frame of an event with every
                       0x015                                                     lane unlocked
bad_switch_time        clock_stop with a switch bound of 20 ns                   the switch time
bad_unmarked           clock_stop with ``crystal_flag`` held from the            an event without flag bit 1
                       processing domain and the output side (``block_mark``)
coverage bad input     annotated unit with half its lines hit                    below the target
                       (``coverage_low/``), in coverage runs
bad_record             one tower of event 0 expected with its bit 0 flipped      the record of event 0
                       (``bad_tower``)
bad_lane_count         one more CRC error expected on lane 0 (``bad_count``)     the count of lane 0
bad_playback           playback without loading the buffers                      the candidates
                       (``playback_unloaded``)
bad_crystal_latency    crystal_no_bc0 with the crystal latency window four       the crystal latency
                       crossings higher (``bad_crystal_window``)
bad_crystal_limit      crystal_low_latency with a limit of 11 crossings          the latency above the limit
bad_crystal_floor      crystal_skew_power_up over 12 events with a floor of      the latency below the floor
                       12.1 crossings
bad_window_count       window_errors with one more window error expected          the count of the late lane
                       (``bad_window_count``)
bad_crystal_band       senders 100 ppm slow on the held crystal, with no          the latency outside the band
                       crossing and no drift in the band (``bad_crystal_band``)
bad_move_loss          crystal_slip_slow with a loss allowed per move and the     a second event at one move
                       frames of the events near the first move thrown away
                       (``bad_move_drop``)
bad_crystal_no_slip    crystal_no_bc0 over 40 events needing a move of the        the missing move
                       count (``require_moves``)
bad_lowest_apart       crystal_lowest_apart over 12 events with every lane       the missing lanes
                       expected present
bad_stop_time          manual_clock_stop_1 with the outputs taken as stopped     a frame after the stop
                       at the fault (``bad_stop_time``)
bad_register_files     register_files expecting a write of ``BOARD_ID`` to be      ``check BOARD_ID_WRITE``
                       carried out
bad_flash_update       flash_update expecting another identification             ``check FLASH_ID``
bad_sensor_bus         sensor_bus expecting other data from the two-byte read    ``check I2C_READ_TWO_DATA``
bad_spy_record         spy_record expecting bit 0 of word 0 of event 2 flipped   ``check SPY_RECORD_WORDS``
bad_readout_held       readout_held expecting bit 0 of word 7 of the record      ``check RO_RECORD_WORDS``
                       flipped
xcheck bad input       ``busy`` forced unknown (``xcheck_unknown_output.txt``)   ``busy``
=====================  ========================================================  ================================

Results
-------

The figures below are from the last runs of ``all`` and ``full``. The link
receiver was being changed while the testbench was written, and its
scenarios passed and failed in turn. The earlier failures are listed after
the table.

The latency is the same on every event of a run that is not disturbed. With
``LATENCY = ceil(D + 4.5)`` it is 10.17 to 10.66 crossings:

=====================  ============  =======  ============================
Lanes                  Latest ``D``  LATENCY  Latency
=====================  ============  =======  ============================
phase 0, no spread     -0.5          4        253,638 ps, 10.167 crossings
random spread          0.008         5        265,919 ps, 10.659 crossings
ramp                   0.497         5        253,718 ps, 10.170 crossings
ramp, CLKDIVF phase 0  0.497         5        257,876 ps, 10.337 crossings
right side 12 late     11.5          16       253,638 ps, 10.167 crossings
right side 14 late     13.5          18       253,638 ps, 10.167 crossings
=====================  ============  =======  ============================

The latency is ``LATENCY - D + 5 + T_out``, with ``T_out`` 0.67 crossings
(16.6 ns) from the output register to the first bit at the pin, or 0.83
crossings when the right CLKDIVF starts on the other edge. That difference of
one edge-clock period is fault R2 and shows in ``relock_bc0``. In ``realign``
and ``sender_drift`` the input moves and the output stays on its grid, so the
latency moves with the latest lane (10.09 to 10.17 and 10.87 to 11.24
crossings).

=================  =========================================================================
Scenario           Reason for the failure
=================  =========================================================================
bc0_late           ``handoff_in`` asserts that a hold register is read in the crossing of its
                   write. The first BC0 moves the crossing marker by one processing cycle
                   after the sides have aligned their ticks and ``handoff_in`` has chosen its
                   register, and neither is done again (``bx_counter``, ``link_side``,
                   ``handoff_in``)
relock             after the relock no event comes out again (37 absent, then every frame
                   with all lanes missing). The schedule restarts from the lane labels while
                   the crossing counter is not yet aligned, and when the next BC0 moves the
                   counter the schedule does not follow (``deskew``, ``bx_counter``)
relock_bc0         after the relock with the other CLKDIVF start phase every output frame
                   starts 4,158 ps (one edge-clock period, two bits) early. The divider
                   alignment does not bring the right side clock back to the same edge
                   (``output_side``, ``link_side``, fault R2)
all_unlocked       after every lane has relocked, events 183 and 255 carry a CRC error and
                   a crossing-number mismatch on one lane (0 and 11) that was sent clean
                   (``link_receiver``)
xcheck (Icarus)    Icarus 13 cannot compile ``cluster_engine.sv`` (packed array parameter,
                   assignment pattern), ``sorter.sv`` (two-dimensional packed array indexed
                   by loop variables) and ``trigger_top.sv`` (lane output connections)
=================  =========================================================================

Every other scenario passes, ``full`` included. The trace of the relocks
also shows that ``clock_gen`` releases ``rst_proc`` about 0.5 us before the
gearing start is done, against the clock and reset plan. No check fails on
it in the last runs.

On earlier receiver versions these scenarios failed too:

- ``crc_error_long``: lanes that carried real bit errors later flagged clean
  frames and delivered wrong towers, on 108 of 720 events. The phase tracker
  took the CRC errors for failed probes, two on one side changed its drift
  rate, and the centre walked off in a static channel. Without injected
  errors (``showers_pileup`` over 600 events) there were none. ``full`` had
  29 such events.
- ``realign``: lane 6 failed probe and gap frame pairs on 18 events after its
  relock on the other solution, with no injected error.
- ``relock`` and ``relock_bc0``: ``tick_aligned`` stayed high while the side
  clocks were stopped, so ``handoff_in`` read stale hold registers and
  asserted.

The full run of 20,000 events takes 189 s of wall time after a build of
about 80 s with coverage. All 20,000 events equal the model, with a latency of
265,919 ps (10.659 crossings) on every one. Line coverage of the RTL in that
run is 92.9 % (1,559 of 1,678 lines), against the release target of 90 %. The
lowest files are ``deskew_window_count.sv`` (74 %), ``link_delay_control.sv``
(79 %), ``link_crc_window.sv`` (84 %) and ``output_side.sv`` (84 %).

The Verilator model builds in 70 to 120 s with two jobs, depending on the
load. Each scenario takes 1 to 10 s of wall time (50 to 120 us of simulated
time per second), ``mixed_long`` 31 s, and ``smoke`` about 1 min after the
build.

Runs with the host
~~~~~~~~~~~~~~~~~~

These figures are from the runs on the change that configures the board
through its Ethernet port, with three scenarios at a time on a loaded
machine. The Verilator model builds in 171 to 244 s with three jobs, against
70 to 120 s with two before, because the host's tasks are large. The
configuration takes 232 to 239 us of simulated time (gains 204 to 210 us),
so each scenario simulates about 180 us more than before, and the scenarios
take 12 to 63 s of wall time.

- ``make sim-smoke`` before the reworked gearing start: 40 passed and 6
  failed, every failure a listed miss (``clock_noise``, ``clock_slow``,
  ``clock_stop``, ``clock_stop_event``, ``relock``, ``reset_proc_access``), in
  383 s after the build. Before the change the same scenarios ran in about
  170 s with two at a time.
- ``make sim-smoke`` with the reworked gearing start (54 scenarios, two at a
  time, 631 s): 49 passed and 5 failed. ``reset_proc``, ``reset_proc_access``
  and ``reset_proc_long`` leave the pairs without a valid frame for 1.67 to
  1.87 us after a processing reset, ``relock_bc0`` ends its relock 17
  crossings after the BC0 it aims at, and ``bad_divider_phase`` fails on an
  affected event before its divider check. ``clock_noise``, ``clock_slow``,
  ``clock_stop``, ``relock`` and ``relock_bc0_swap`` pass.
- ``readout``: 7 L1As, 7 records equal to the events. ``readout_busy``: 13
  L1As sent and 51 held by BUSY, 13 records. ``reset_bus_access``: the cut
  request is refused with a stale epoch, the host opens a new session, the
  write was carried out 0 times.
- ``reset_left_access``, ``reset_right_access``: the access reached the
  region in the first bus cycle after the reset on the first try.
  ``reset_proc_access``: on the second try. ``reset_readout_access``: on the
  second try, measured from the later of the two halves.
- ``full`` (``make sim-full``, 672 s after a build of 279 s with coverage):
  all 20,000 events equal to the model with a latency of 282,551 ps
  (11.326 crossings) on every one, 1,000 L1As and 1,000 records equal to
  their events, and the CRC counter of every lane equal to the model. Line
  coverage of the RTL is 84.8 % (4,225 of 4,985 lines) against the target of
  90 %, so the target fails. The full scenario does not use the flash update
  (31 %), the I2C master (31 %), the record modes of the spy buffers (46 and
  52 %) or ICMP echo. An earlier run of the same scenario matched a record to
  the newest L1A with its crossing number, which repeats every 1,782 events,
  and so failed 31 records that were correct.

Runs with the register checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are from one run of ``bash sim/top/run.sh full`` with four
scenarios at a time on a loaded machine (load 15 to 20), 1,154 s after a
build of 250 s with coverage. It ran 82 scenarios and the coverage check.
``full`` took 956 s, with all 20,000 events and 1,000 records equal to the
model. Every scenario passed except the two listed misses (``relock_bc0``
and ``bad_divider_phase``), which failed with their listed failures, so
``tools/check_misses.py`` accepted the log.

=====================  =================  ===========================================
Scenario               Wall time          Result
=====================  =================  ===========================================
register_files         53 s               119 checks, 40 events equal to the model
flash_update           112 s              57 checks, checks done 0.12 ms before the
                                          first event
sensor_bus             179 s              72 checks, checks done 0.13 ms before the
                                          first event
spy_record             61 s               101 checks, 8 events equal to the model
readout_held           37 s               6 L1As sent and 2 held by BUSY, the oldest
                                          record read through RO_RECORD equal to the
                                          one sent
=====================  =================  ===========================================

Each bad input failed with its own ``check NAME:`` message. The RTL line
coverage of the whole run against the same run without the ten new
scenarios (72 scenarios, as the ``all`` set had before) is:

==============================  ===================  ===================
File                            Before               After
==============================  ===================  ===================
``flash_control.sv``            68 of 220, 30.9 %    227 of 227, 100 %
``i2c_master.sv``               35 of 112, 31.2 %    116 of 116, 100 %
``mdio_master.sv``              18 of 45, 40.0 %     47 of 47, 100 %
``readout_bus_regs.sv``         50 of 83, 60.2 %     81 of 83, 97.6 %
``spy_lane.sv``                 65 of 97, 67.0 %     105 of 108, 97.2 %
``board_regs.sv``               55 of 76, 72.4 %     77 of 77, 100 %
``monitor.sv``                  66 of 84, 78.6 %     87 of 87, 100 %
``proc_regs.sv``                66 of 81, 81.5 %     82 of 83, 98.8 %
``eth_rx_parse.sv``             233 of 271, 86.0 %   248 of 272, 91.2 %
``readout_write.sv``            261 of 296, 88.2 %   261 of 296, 88.2 %
Total                           4,639 of 5,239,      5,110 of 5,289,
                                88.5 %               96.6 %
==============================  ===================  ===================

``full`` alone reaches 85.2 % (4,438 of 5,208 lines). The number of
annotated lines differs between merges, and each figure uses its own. The
lines still missed in ``readout_write.sv`` are mostly its CRC functions,
which are evaluated only when the model is elaborated.

``latency_running`` is ``register_files`` with ``LATENCY`` written as 0xABC
and written back to 5 about 1 us later, while the lanes still send warm-up
frames. The interface note copies ``LATENCY`` into the release logic only
when the processing domain leaves reset, so every event must come out as
before. The processing core now holds its own copy, loaded only in reset.
On the earlier RTL, where the deskew and the output framer took ``latency``
in every cycle, all 40 events were missing from the output.

Runs of the crystal review scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are from single runs of the scenarios of review rows X4 and X5
and of the lowest-lane limit after power-up on the crystal.

======================  ======  ===================================================
Scenario                Result  Figures
======================  ======  ===================================================
crystal_lowest_apart    pass    40 events equal to the model with lanes 1 to 31
                                missing, 11.025 crossings from lane 0
crystal_reference_move  pass    200 events present, the reference moves from lane
                                19 to 11, 1 and 0 a frame apart, no restart,
                                11.025 crossings
crystal_lost_relocked   pass    68 events on the crystal equal to the model,
                                11.291 crossings against 11.072 on the bunch clock
crystal_lost_in_relock  pass    11.291 crossings on the crystal (14.291 when the
                                crystal used the offset from the latest lane)
crystal_lost_skew_7     pass    11.291 crossings on the crystal (17.291 before)
crystal_stray_restart   fail    one restart for a lost reference, at 363.159 us
======================  ======  ===================================================

In ``crystal_lost_in_relock`` the left link reset makes lane 16 the reference
on the bunch clock, and the measurement is taken on it while lanes 0 to 15,
which are 3 crossings later, are unlocked. The stored lead is the release's
lead on lane 16 itself, so after the relock on the crystal the release
keeps its place although lanes 0 to 15 are locked again.

``crystal_stray_restart`` has the same stimulus, and the lines below come
from a run of it with ``+trace_resets``. Lane 3 locks first and starts a
schedule, and lane 2 locks at its next ring 0 and takes over, so the
schedule is never numbered and its release follows the unnumbered count.
The change to lane 0 clears the count of stray ring 0s, but no ring 0 of
lane 0 matches the released event, and the second of them in a row
restarts the pipeline:

::

    REFERENCE 361.849 us: lane 0, before lane 2, on the crystal
    TRACE 361.849 us:     stray ring 0 of reference lane 0, schedule 2, stray count 1, reference moved 1
    TRACE 362.497 us:     stray ring 0 of reference lane 0, schedule 2, stray count 0, reference moved 0
    TRACE 363.146 us:     stray ring 0 of reference lane 0, schedule 2, stray count 1, reference moved 0
    RESTART 363.159 us: two stray ring 0s of reference lane 0 restart the pipeline

The restart comes while lanes are still relocking, so no event that the
scenario judges is lost.

Each passing scenario was also run on a planted fault in a copy of the
tree, which was not kept:

- With the clear of the stray count on a change of the reference removed,
  ``crystal_reference_move`` restarts twice and fails on event 104, missing
  from the output on the crystal.
- With the offset stored two crossings high (on the design that stored
  ``E``), ``crystal_lost_relocked`` fails on a latency of 13.291 crossings
  on the crystal.

``bad_lowest_apart`` is the committed bad input of ``crystal_lowest_apart``.

Runs of the restart scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``restart_mid_frame`` the second BC0 moves the count back at 330.970 us
while word 6 of the frame of event 77 leaves the pins, and the third at
419.910 us while word 8 of the frame of event 214 leaves. Both frames leave
whole, the slots of the events in flight (78 and 215) carry the empty frame,
and the other 238 events equal the model at 11.326 crossings less the two
moves. The empty frame in the slot of event 78 carries crossing 2330 instead
of 2468, and the number of an empty frame is not judged. The gap check alone
would not find a cut frame, because the valid frames on either side of one
lost slot start two frame periods apart, which it allows, so the scenario
checks every slot. It takes 12 to 16 s of wall time for 438 us of simulated
time, and ``bad_restart_empty`` fails as it must.

``restart_earlier_count`` is the same scenario with the second and third BC0
a crossing early, so the count moves ahead. It fails and is a listed miss.
The frames in progress at both moves leave whole, but the first event of the
new schedule is due one crossing before the end of the empty frame in
progress, and the framer starts it there, so that empty frame loses its last
word and one slot carries no valid frame (first error at 332.089 us, 46.8
crossings after the move at 330.920 us). A grid that moves one crossing
earlier leaves one slot short whichever frame gives way. After the third BC0
the slot of event 216 carries the empty frame, which the scenario's
estimate of the events in flight, made for moves to a later count, does not
expect.

Open points
-----------

- The bus reset and the receive reset are forced in the testbench, because
  the board region has no request bit for them. No frame can arrive in the
  first cycle after a bus reset, because ``phy_reset_n`` follows it.
- The clock switch-over is tested by ``clock_stop``, ``clock_slow``,
  ``clock_noise``, ``clock_stop_event`` and the crystal scenarios. The gap
  rule allows 24 us without a valid frame across a gearing restart and two
  frame periods elsewhere. Only the crystal scenarios compare the events on
  the crystal with the model; the others check their marks, the relock and
  the events they require.
- The four-state run (``make xcheck``) runs on the whole top level in
  Icarus 13: no unknown value on any output from 0.2 us to 200 us after the
  board reset, with every domain out of reset and every lane locked, and
  ``busy`` forced unknown is caught.

Unit testbenches
----------------

Each unit has its own testbench in ``sim/<unit>/``, run by ``make units``
or one at a time by ``make unit-<unit>``. Its ``run.sh`` prints a line for
each step and fails on any error or a failed build. Some register
and frame rules of the interface note are checked only there:

============  ===============================================  ==============================================
Testbench     Input                                            It must
============  ===============================================  ==============================================
eth           frames of 58, 60 and 63 bytes with a good FCS:   count once in RX_FRAMES and once in
              a 12-byte control request, an ARP request for    DROP_UNKNOWN each, send no reply and end no
              the own address and a 4-byte UDP payload         datagram with ``rx_good``
eth           receive clock stopped 30 to 60 bytes into a      count once in RX_FRAMES and once in
              control request for 1 to 2 us, after a falling   DROP_OVERFLOW and in no other counter, end no
              or a rising edge, then running again with the    datagram with ``rx_good``, and take the next
              rest of the frame or with the line idle          request as usual
spy           single writes of SPY_START_BX 4101, 65536 and    answer with an error, leave the register at
              3564, SPY_EVENTS 261, 0x8000_0001, 43 and 0,     its value, and start or stop no lane
              and SPY_COMMAND 0x105 and 0x8000_0005
monitor       erase or program at 0x01_0000 refused, then a    run the read and keep FLASH_STATUS bit 1 set
              page read or an identification read              until the next accepted erase or program
              (``flash_refused``)
============  ===============================================  ==============================================

The MAC testbench has no control unit. The control unit acts only on a
datagram that ends with ``rx_good``, so the MAC tests check that no such
datagram is given. The spy commands are written once with every lane idle
and once with every lane in a free-running record, where a stop would end
the record.

Netlist run
-----------

``make sim-netlist`` runs the top-level testbench on the synthesized netlist
instead of the RTL. It runs outside CI, because the Verilator model of the
netlist takes over half an hour to build. Yosys writes the netlist of the
synthesis stage (``$(BUILD)/synth/trigger_top.json``) as Verilog with
``write_verilog -noattr``, which keeps every cell and net name of the JSON
netlist that the crossing and hold checks read. ``bash sim/top/run.sh
netlist`` then builds the testbench with ``NETLIST`` defined and runs the
scenarios whose ``modes`` line names ``netlist``:

- ``smoke``, the 40 events of the smoke set with ``LATENCY`` 5, which must
  pass.
- ``bad_candidate``, the first 8 events against an expectation with one
  wrong candidate, which must fail with that candidate's message.

A netlist verdict is reported as ``netlist_<scenario>``, and
``tools/check_misses.py --netlist`` judges the log against the list entries of
that form only, so a netlist miss and an RTL miss of one scenario stay apart.
The scenario time limits do not apply to the netlist, whose limit is 4 h
(``NETLIST_TIMEOUT``).

Cell models
~~~~~~~~~~~

The fabric cells take the Yosys simulation models from the installed share
folder (``yosys-config --datdir``) at run time. The ECP5 ``cells_sim.v``
declares DP16KD as an empty black box, so the testbench reads only the two
files that it includes for the fabric cells, with ``NO_INCLUDES`` set.

==========================================  ==========================================
Cell                                        Model
==========================================  ==========================================
LUT4, TRELLIS_FF, TRELLIS_DPR16X4           Yosys ``ecp5/common_sim.vh``
CCU2C                                       Yosys ``ecp5/ccu2c_sim.vh``
``$_TBUF_`` (the four open-drain pins)      Yosys ``simcells.v``
DP16KD                                      ``sim/netlist/DP16KD.sv``
MULT18X18D                                  ``sim/netlist/MULT18X18D.sv``
PDPW16KD                                    ``sim/link/PDPW16KD.sv``
EHXPLLL, DCSC, DCCA, ECLKSYNCB,             ``sim/primitives``, as in the RTL run
ECLKBRIDGECS, CLKDIVF, DELAYF, DELAYG,
IDDRX2F, ODDRX2F, ODDRX1F, USRMCLK
IDDRX1F                                     ``sim/eth/IDDRX1F.sv``, as in the RTL run
==========================================  ==========================================

Yosys has only black boxes for the clock and I/O primitives, MULT18X18D and
PDPW16KD, so no cell is modelled in both places except DP16KD, whose Yosys
declaration has no behaviour. The DP16KD model covers the widths of 1 to 36
bits, the three write modes, both reset modes and the output register. Ports
narrower than 9 bits use the 16 data bits of a word and never its two ninth
bits, which is the layout that the Yosys memory mapping assumes; the initial
values of the L1A quotient table (4 bits wide, written by the mapping from
the 18-bit words) decode to the RTL's table through it. In the 36-bit mode
port B reads onto both output buses with its own clock and REGMODE_B, as the
readout RAM expects. The multiplier model has no registers and refuses any
other setting.

Internal nets
~~~~~~~~~~~~~

The netlist keeps the nets of ``trigger_top`` under their own names with
packed arrays flattened (``hold_a_l[17 * lane + 16]``), and the nets of lower
units under their full path as one escaped name. The testbench reads the
hold registers, ``rst_proc``, ``bx``, the side clocks and their resets,
``gear_ready_r``, ``crystal_flag`` and ``select_crystal`` this way.

The RTL run presents a lane as missing by forcing the lock and type bits of
``lane_word_l`` and ``lane_word_r`` at the deskew input. In the netlist
those bits drive nothing (synthesis folds them into the deskew logic), so the
netlist run makes the same words one step earlier, in the lane's hold
registers. Each hold register takes a word every second crossing and is read
12.5 to 37.4 ns after the write, so a force that is set or released at the
side-clock edge after a write acts on that word alone. The register that
takes ring 0 gets type 0, and rings 1 to 23 get the lock bit cleared in
whichever register holds them. The testbench checks that each word arrives
in the expected register one crossing after the one before, and its lock
monitor ignores the lane while it is presented.

A force on a name that the netlist only assigns from another net does not
reach the cells. ``tools/netlist_probes.py`` therefore follows the
assignments in the written netlist from each forced bit (lock bit and the
two type bits of both hold registers of every lane) to the net that the cells
use, and writes the forces into ``netlist_probes.svh`` next to the netlist.
It stops with an error when a bit is a constant, a name is missing, or the
net reaches no cell.

Synthesis leaves no name, or no connected net, for ``gear_ready_l``, the
output side's ``mark`` and ``mark_any``, ``link_pll_reset``, ``spy_valid``,
``reset_request``, ``region_valid``, ``rst_rx`` and the deskew input. On the netlist the testbench therefore does
not make these checks of the RTL run:

- the divider phase at the left gearing start, and the left half of the
  check that ``rst_proc`` is released only after both gearing starts,
- the time from a clock fault to the mark at the output side, and the empty
  slots that a mark excuses,
- the link PLL resets that excuse a gap in the output frames.

In the smoke scenario each side starts its gearing once and the bunch clock
never stops, so on the RTL these checks only record a first value there. A scenario with actions, ``playback``,
``block_mark``, ``block_gear_retry``, ``trace_resets`` or ``late_lane``
needs a force or a watch on a missing net, and the netlist build refuses it
before the run.

What passes is the judgement of the output pairs, which is the same code as
in the RTL run: every event's frame on the four pairs equal to the model's
words, candidates, flags and lane masks, two events (8 and 27) with lanes
presented as missing, every event in its slot of the
output grid, and the latency from the last input bit to the first candidate
bit equal on every event to within 100 ps and below 12 crossings.

Results on the netlist
~~~~~~~~~~~~~~~~~~~~~~

On the netlist of the final RTL the 40 smoke events all equal the model,
with a latency of 282,551.4 ps (11.326 crossings) on every event, as in the
RTL run, and ``bad_candidate`` fails as it must. The model builds in about
29 min with 12 jobs on a shared machine and peaks at 13.6 GB, and each
scenario then runs in under 40 s (8 us of simulated time per second). The
zero-delay netlist showed no race at the derived and gated clocks: the
gearing starts, the 3:2 handoff and the output grid behave as in the RTL
run, so no model was changed for it. A LUT of the sorter set to its
complement in a copy of the netlist makes every event differ from the model.

``netlist_smoke`` still fails, on the testbench's own check of the
hold-register schedule at words 2 and 25 of each presented lane, and is a
listed miss. The record ``runs/2026-12-22-netlist-smoke-811dacf.md`` gives
the lines, the cause and the fix that is not yet built.

Planted bugs
------------

``make mutants`` plants each row of ``tests/cases/mutants/table.csv`` in a
copy of the tree and requires its check to fail. Three rows are equivalent
and stay in the table without being run:

- Row 6 makes the spy unit answer a write or an error with read data 1
  instead of 0. The bus protocol defines read data only for a read that is
  answered without an error, and the control unit and the bridges drop it in
  every other case, so no port can see the change.
- Row 9 resets the previous level of a frequency meter's toggle to 1, which
  counts one edge more in the first gate after a reset. A gated count has a
  resolution of one edge, set by the phase of the gate against the clock, so
  no reading can tell that count from a correct one.
- Row 11 resets the spy unit's start flag to 1. The flag is loaded with
  every access that the unit takes and read only in the cycle after, so its
  reset value is never used.

The spy unit test runs a second time on the DP16KD instance of its buffers,
with a model of the block's 1024 x 18 mode (``sim/spy/DP16KD.sv``), so that
a fault in the instance is seen.
