Design review
=============

The architecture plan was reviewed against the requirements before design
work started, by working concrete cases through it and recomputing its
budgets. Every fault below was shown with a failing case. The plan was then
corrected, and the last column names the test or run that covers the fix.
Rows R1 to R11 come from that review, rows C1 to C3 from a second reading of
the plan, and rows S1 to S5 were found while the specification was written.
Rows F1 to F7 come from the same kind of review of the changed gearing start,
rows V1 and V2 from a review of the rebuilt sorter, row M1 was found
while the flash tests were written, rows X1 to X5 come from a review of
the crystal-mode numbering, and rows X6 to X9 from failures of that
numbering with skewed lanes, a lane outside the window and slipping
senders.

The last column says what has been run and how it came out. "Planned"
means the unit is not built yet and the test is only specified.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The release was timed from the latest lane's frame boundary, measured
       again at every relock. A lane whose word ends in the last unit
       interval of a crossing lands one crossing later after a relock that
       picks the other DELAYF and bit-slip solution, CLKDIVF phase or handoff
       sample, and the latency moves from 10 to 11 crossings unflagged.
     - critical
     - Ring 0 of event N is released at crossing N + LATENCY of a
       BC0-aligned counter. Lane arrivals only check the deskew window.
     - Top-level testbench: ``realign`` (each lane relocks on its other
       DELAYF and bit-slip solution) passes with the latency unchanged.
       ``relock_bc0_swap`` (the other CLKDIVF start phase) passes with the
       latency unchanged; ``relock_bc0`` fails its relock timing, see R2.
   * - R2
     - A right link reset restarted ECLKSYNCB and CLKDIVF, which restarts on
       either of two edge-clock edges, so the output words moved by two bits
       and the output pairs went silent during one lane's recovery.
     - critical
     - A link reset clears alignment, tracker and hold registers only.
       Gearing restarts only with a PLL relock. The side clock phase is
       then checked against a 40.08 MHz reference from its PLL and the
       whole gearing start is repeated until it is confirmed (rows F1 and
       F2). Side ticks and the counter phase come from that reference, and
       a BC0 only numbers crossings.
     - Top-level testbench: ``reset_left``, ``reset_right``, ``reset_proc``
       and ``bc0_late`` pass. ``relock_bc0`` fails its own relock timing
       since the gearing start may be repeated (see F1), with the latency
       unchanged. The clock insertion difference between the reference and
       the side clock is not checked by any tool.
   * - R3
     - After a domain reset the register bridge saw request differ from
       acknowledge and executed the last write again.
     - major
     - Both halves of a bridge are reset together, the held access is
       dropped, acknowledge follows request until the synchronizer settles.
     - Bus unit test: bridge cases with the domain, the bus side or both
       reset at every bus cycle from three before to forty after a write,
       and domain reset pulses of one to six cycles ending at every bus
       phase, each with an access in the first bus cycle after it, at four
       domain clocks. Both broken variants of the bridge are caught
       (``make bus-mutants``). Top-level ``reset_left_access``,
       ``reset_right_access`` and ``reset_proc_access``: the access in the
       first bus cycle after the reset is answered with an error and has no
       effect, and a later one is carried out.
   * - R4
     - An asynchronous FIFO reset on one side only resent stale readout
       records or held BUSY, and the pointer jump changed several Gray bits.
     - major
     - A reset of either side resets both, and no port accepts a transfer
       until both sides have left reset.
     - Readout unit test ``reset_proc``, ``reset_bus`` and ``reset_request``
       (no record duplicated or stale, BUSY back to its true value, no port
       open before both sides), and top-level ``reset_readout_access`` and
       ``reset_bus_access``, passing.
   * - R5
     - After a golden-image boot the board's sequence number was at its reset
       value and every request was rejected, while accepting any number let a
       late duplicate run twice.
     - major
     - Session epoch, new after every bus reset and boot, and a sync request.
     - Murphi message and pipeline models (``make model``). The control
       unit's testbench runs every case of the control protocol note, and
       each of the 14 broken variants of the models, applied to the RTL, is
       caught by a named case (``make bus-mutants``), including
       ``duplicate_after_reset``. Top-level ``reset_bus_access``: the cut
       request gets STALE_EPOCH, the host syncs again and the write runs
       once.
   * - R6
     - Shifting three empty rings into the window made an event take 27 slots
       against 26 crossings, and letting the next ring 0 in put the next
       event's towers into ring 23's annulus.
     - critical
     - Window rows carry event and ring, and rows of another event read as
       zero.
     - Model test of back-to-back events, cluster-engine unit test and the
       ``back_to_back`` case set in the top-level testbench, all passing.
   * - R7
     - With lanes 16 to 31 fourteen crossings late, deskew modulo 26 mixed
       events N and N+1 with every CRC passing.
     - major
     - Frames labelled with their expected crossing number and placed by it.
     - Deskew unit test and top-level testbench with skews of 0, 12 and 14
       crossings between the sides, all passing.
   * - R8
     - The CRC verdict went only to the trailer, so a bit error making a false
       4095 seed went out unflagged.
     - major
     - The OR of the lane verdicts sets the affected bit of all 12
       candidates.
     - ``crc_error`` and ``crc_error_long`` in the top-level testbench,
       passing.
   * - R9
     - The readout memories needed 36 blocks against a budget of 28.
     - major
     - 32 events in three rows of six 512 x 36 blocks, one derandomizer row,
       one block of headers, 25 blocks. The quotient table of the L1A match
       (4096 x 7) adds two blocks, 27 in all, within the plan's 28.
     - The readout synthesized alone uses 27 DP16KD (18 latency buffer,
       6 derandomizer, 1 header block, 2 quotient table), 24 of them with
       the output register.
   * - R10
     - Out-of-context runs cannot pack DELAYF and IDDRX2F, and the handoffs
       and the phi seam exist only at top level.
     - major
     - Out-of-context timing only for fabric units. I/O paths and handoffs
       are checked in the full-device run with raised frequencies.
     - Out-of-context run records per unit and the full-device run record.
   * - R11
     - Four blocks in 512 x 36 give 16 gains per cycle only if a gain has 9
       bits or fewer.
     - major
     - Gains are 9 bits with unity at 256.
     - ``gains`` case set in the cluster-engine unit test and the top-level
       testbench, passing.
   * - C1
     - With a zero CRC seed a frame seen one bit late is the valid codeword
       times x and passes whenever both edge bits are zero, and so does a
       dead lane of zeros. A lane could lock one bit late and stay there,
       reading every tower doubled.
     - critical
     - CRC seed 0xFFF, and lock only after 4 frames whose crossing numbers
       advance by 26, lost after 3 bad frames.
     - Model test of the shifted frame. Link unit test: no false lock on
       zero-valued ring 0 words, no lock on zeros or noise. Both pass.
   * - C2
     - A bunch clock at 20 MHz or a noisy open input never stops for 1 us,
       so the board never switches to the crystal. A clean stop right after
       an event lets its candidates leave unflagged within 450 ns.
     - major
     - The supervisor also switches on PLL unlock and on frequency out of
       tolerance, detects missing edges within three periods and sets the
       affected flag at the output stage.
     - Monitor unit test (switch times against their bounds) and top-level
       ``clock_stop``, ``clock_slow``, ``clock_noise`` and
       ``clock_stop_event``, passing: the switch to the crystal, the mark at
       the output side within 110 ns and the relock of every lane.
   * - C3
     - A sender 100 ppm fast completes two words in one crossing once every
       10,000 crossings, and a hold register passing one word per crossing
       loses one after the CRC has accepted it.
     - major
     - The CRC word never crosses, so each frame needs 25 of its 26
       crossings, and a small elastic store per lane absorbs the gained word.
     - Link unit test at +100 and -100 ppm across a full word wrap, every
       ring word compared with the sent stream, passing. Frames damaged
       while the tap crosses a unit interval are flagged, which crystal mode
       does for every event anyway.
   * - S1
     - A single hold register stable for one crossing and read in one of
       two processing cycles: when the write lands just after a processing
       edge, the synchronized write flag can be seen one cycle early or late,
       and one of the two choices reads within 4 ns of the next write.
     - major
     - Two hold registers written in alternate crossings, each still for two
       crossings, with the read register chosen once and stored.
     - Deskew unit test with a swept phase between a 3:2 clock pair
       (passing), and the crossing-net delay check on the routed design.
   * - S2
     - A phi-cyclic tie rule (strict towards higher phi) gives no seed at all
       on a ring of equal towers, since every tower loses to its neighbour.
     - minor
     - A total order on (Et, index), so every plateau has exactly one seed.
     - Model test of a plateau and of a uniform ring.
   * - S3
     - When no lane is locked the release, timed from lane labels, stops, and
       the output pairs go silent.
     - major
     - An event schedule that runs on from the first label, and empty frames
       with the lane-missing flag before the first event.
     - Top-level testbench ``all_unlocked``: the output frames continue
       with the lane-missing flag, and every event after the relock equals
       the model. Passing.
   * - S4
     - LATENCY is a whole number of crossings while lane arrivals are not,
       which the plan's budget of 10 crossings leaves out.
     - minor
     - Up to one more crossing of rounding, 10 to 11 crossings against 12.
     - Latency measured on every event of the top-level testbench (10.17 to
       10.66 crossings, depending on the lane phases).
   * - S5
     - The first BC0 after a relock moves the crossing counter, but the deskew
       schedule started earlier from lane labels on the old count, so no
       event was released again after a bunch-clock stop.
     - major
     - A BC0 that moves the counter restarts deskew and sorter as a
       processing reset does. The output framer drops the lists that wait
       for their slot and finishes the frame it is sending.
     - Top-level testbench ``relock``: events are released again, but the
       scenario still fails because the output pairs are silent while the
       link PLLs relock without the clock supervisor.
   * - F1
     - After a relock the side clock was moved into the target phase with an
       ALIGNWD slip of the CLKDIVF. The slip moves the side clock by one
       edge-clock period but leaves the update strobe of every IDDRX2F and
       ODDRX2F where the gearing start put it, so after a slip the strobe
       falls on the side clock edge and the serializer words can be wrong.
     - critical
     - ALIGNWD stays low. The whole gearing start (edge clock stopped,
       divider and gearing cells released, edge clock started) is repeated
       until the phase check confirms the target phase, at most eight
       times. The primitive models give the gearing cells a strobe counted
       from their release, and the ECLKSYNCB starts on either of two edges.
     - Primitive model test: a run that slips the divider with ALIGNWD and
       does not start again fails on the lane bits, under Verilator and
       Icarus, and the normal run passes with both start edges. Unit test
       ``sim/gear``: both forced start edges end on the target edge, after
       one to four starts. Top-level ``relock_bc0_swap`` (start edges 0 and
       1 forced on both sides) passes. ``relock_bc0`` (edges 1 and 0) fails
       its own relock timing, because a repeated start ends the relock after
       the BC0 it was timed for, with the latency at 10.837 crossings before
       and after both relocks (see the known misses). The
       device documents found do not say how the strobe follows an ALIGNWD
       slip, so the model takes the safe reading.
   * - F2
     - The phase decision sampled a CLKOS2 toggle about 2 ns from a side edge
       on a delay (clock to output, routing and clock insertion) that is not
       known. A toggle near a side edge gave a marginal decision and a side
       tick in either cycle, which corrupts the output words.
     - critical
     - CLKOS2 is swept with the PLL dynamic phase shift over one side clock
       period, the window of positions seen first by a rising sample is
       found and CLKOS2 is put on its centre. The crossing tick comes from
       a counter loaded once from the centred toggle, which afterwards only
       checks it. The EHXPLLL model implements PHASESEL, PHASEDIR, PHASESTEP
       and PHASELOADREG.
     - Primitive model test: three steps later and one earlier move CLKOS2
       by two eighths of a VCO cycle, PHASELOADREG returns it. Unit test
       ``sim/gear``: window -5 to 17 steps (simulated delay zero), tick in
       the cycle from 12,474 ps, a run that expects the other phase fails.
       The decision still needs the delay within about 2 ns of 1 ns, and
       the clock insertion difference is not checked by any tool.
   * - F3
     - ``phase_tries`` and an alignment that ran out of tries were neither
       readable nor flagged, so events processed on an unconfirmed divider
       phase left unmarked.
     - major
     - ``clock_gen`` gives ``gear_status_l`` and ``gear_status_r`` (starts,
       confirmed, check miss, window edges) for a register, and
       ``gear_unconfirmed``, with which the output side sets the affected
       bit and flag bit 0 of every frame.
     - Unit test ``sim/gear`` case ``blocked``: no toggle edge, eight
       starts, unconfirmed, ``gear_unconfirmed`` high. Top-level
       ``bad_divider_phase`` (every start taken as the last try) is caught.
       The status words are not yet in the register map.
   * - F4
     - No BC0 timing window was specified. A BC0 that reaches the input
       register near the processing edge is seen in either cycle and moves
       the crossing numbering, and with it every release, by one crossing.
     - major
     - The window is stated in the clock and reset plan: BC0 rises between
       10.5 ns and 2.0 ns before the bunch clock edge of its crossing at the
       pins, with its assumed terms. A second sampling phase chosen by a
       register is not built.
     - Top-level ``bc0_sweep``: BC0 at 12.0, 9.0, 6.2, 3.0 and 0.5 ns before
       the edge on successive orbits, one latency throughout, passes.
       ``bad_bc0_window`` (BC0 1.0 ns after the edge) fails as it must.
   * - F5
     - While the processing domain was in reset or its schedule restarted,
       the output side sent zero words, so the receiver lost frame
       alignment.
     - major
     - The output side sends empty frames of its own (affected candidates,
       flags 0x011, missing mask 0xFF, 0xBC5 and a CRC of the words sent)
       whenever it has no trusted frame from the processing domain, with
       ``rst_proc`` and ``schedule_running`` synchronized into ``sclk_r``,
       and keeps the frame grid it had.
     - Sorter unit test: the pairs are checked crossing by crossing against
       the own-frame rule through processing resets and clock loss marks, and
       a side that never sees the processing reset is caught. Top-level
       ``reset_proc``, ``reset_proc_access``, ``reset_proc_long``,
       ``reset_left``, ``reset_right``, ``all_unlocked`` and the clock switch
       scenarios pass. The switch itself is silent for about 17.5 us against
       a bound of 24 us, checked by the testbench (``bad_switch_gap`` shows
       the check failing).
   * - F6
     - The margins of the phase-fixed crossings were nominal: ``proc_toggle``
       2.98 ns worst case, the output parity 1.4 ns after its budget, bits
       7-0 5.9 to 11.3 ns against 3.7 ns needed, and the offset between
       PLL_UL and PLL_UR not budgeted.
     - minor
     - A margin table in the clock and reset plan with every assumed figure
       marked, a PLL offset of 3 ns assumed, ``proc_toggle`` moved to CLKOS3
       midway between processing edges, the parity budget cut to 5 ns and
       the verdict and output-side synchronizers added to the crossing list.
     - Crossing list rows updated. No full-device run has checked them yet.
   * - F7
     - ``tick_aligned`` stayed high during a link reset, ``rst_proc`` and
       ``rst_count`` were released before the gearing start was done, and the
       testbench note described the old scheme.
     - minor
     - ``tick_aligned`` is low while the link side is in reset. The
       processing resets wait for both sides to run. The testbench note
       needs the new relock and gap rules.
     - Unit test ``sim/gear`` and the top-level testbench check both
       processing resets against the gearing and ``tick_aligned`` against
       the link reset in every scenario. ``reset_left`` and ``reset_right``
       pass. The link unit testbench still counts hold writes only while
       ``tick_aligned`` is high and so fails its ``reset`` case until its
       write-spacing check restarts when ``tick_aligned`` falls. Neither that
       testbench nor the testbench note is updated here.
   * - V1
     - A verdict bundle inside the written deadline (phase 1 of crossing
       N + LATENCY + 29) made the sorter hold the list. The framer then
       dropped the held list and sent an empty frame while the readout kept
       it, and with the next event's rings early a held list lost its
       candidates or vanished without a count.
     - minor
     - The bundle time is exact (phase 0 of N + LATENCY + 26) and the hold
       is gone. Every list is announced in cycle 2 of ring 23, and an event
       without verdicts gives the all-missing list, as the model does.
     - Sorter unit case ``verdict_timing``: fails on the previous design,
       passes.
   * - V2
     - A pipeline restart in the cycle between ``list_strobe`` and
       ``list_cand`` gave the readout zero candidates without the affected
       bit.
     - minor
     - The registers behind ``list_cand`` take the reset at the clock edge.
     - Sorter unit case ``reset_after_list``: fails on the previous design,
       passes.
   * - M1
     - A bus reset cut an erase and the host sent REBOOT at once, so
       ``reboot_n`` pulled PROGRAMN while the flash was still erasing and
       the configuration engine would read a busy flash.
     - major
     - A reboot polls the flash status and pulls ``reboot_n`` only when the
       flash is ready.
     - Monitor unit scenario ``flash`` (updates cut at eight points, each
       followed by a reboot), passing.
   * - X1
     - Power-up on the crystal with ``LATENCY`` at its reset value of 20 (or
       any value of 19 or more): the count was numbered so that the
       reference lane's ring 0 arrived 3 crossings after its label, so the
       release came 17 crossings after the arrival, outside the 15-crossing
       window, and every lane read missing for good. At 30 or more the ring
       0 came before the previous release and the pipeline restarted every
       two frames.
     - major
     - Until an offset has been measured on the bunch clock, and whenever a
       measured one would put the release outside 1 to 15 crossings after
       the arrival, the offset is ``LATENCY - 2``, so the release follows
       the reference lane's ring 0 by two crossings.
     - Top-level scenarios ``crystal_skew_15`` (both sides 15 crossings
       late, ``LATENCY`` 20) and ``crystal_latency_30``, both failing on the
       previous design.
   * - X2
     - A lane that is locked but 16 crossings behind the others becomes the
       reference lane on the crystal when it is the lowest-numbered locked
       lane, and the other 31 lanes then read missing (flagged) for as long
       as the board stays on the crystal.
     - major
     - On the bunch clock the reference is the lowest-numbered lane taken in
       the window for the last event, and the crystal keeps that lane while
       it is locked (row X7).
     - Top-level scenario ``crystal_lost_late_lane``, failing on the previous
       design, passing.
   * - X3
     - The synchronizer of the clock source into the processing domain was
       reset to the crystal with ``rst_proc``. The count leaves its reset one
       or two cycles after ``rst_proc``, so a BC0 in the first cycle was
       masked and the count ran unnumbered for an orbit after a relock.
     - minor
     - The synchronizer has no reset.
     - Shown with a small Icarus testbench of the synchronizer and
       ``bx_counter``; the relock scenarios pass.
   * - X4
     - The arrival offset can be measured on a lane that is the reference
       only while a lower lane relocks on the bunch clock. If the bunch
       clock is lost before the lower lane is measured again, the lanes
       later than the offset allows read missing on the crystal. Storing
       the lane with its offset ``E`` kept them in the window, but ``E``
       depended on the lanes locked during the measurement, so with the
       left lanes 3 and 7 crossings later the latency on the crystal was
       14.291 and 17.291 crossings against 11.072 on the bunch clock.
     - major
     - The bunch clock measures the release's lead on the reference lane's
       ring 0 itself and stores it with the lane. On the crystal, while the
       reference is that lane, the count is numbered to keep that lead,
       whichever lanes are locked.
     - Top-level scenarios ``crystal_lost_relocked``, ``crystal_lost_in_relock``
       and ``crystal_lost_skew_7``, passing at 11.291 crossings on the
       crystal; the last two failed on the design with ``E``.
   * - X5
     - One stray ring 0 of a lane that stopped being the reference, and one
       of the new reference lane, counted as two in a row and restarted the
       pipeline once more. The first clear of the count came a cycle after
       the first ring 0 of a lane that becomes the reference as it locks.
     - minor
     - The count of stray ring 0s is cleared in the crossing that changes
       the reference lane.
     - Top-level scenario ``crystal_reference_move``, passing with no
       restart and failing with two when the clear is removed.
       ``crystal_stray_restart`` no longer pairs ring 0s of two lanes, but
       still fails: the schedule that lane 3 started is never numbered,
       because the reference moves before lane 3's next ring 0, so the
       release follows the unnumbered count and lane 0, the new reference,
       gives stray ring 0s, two of which in a row restart the pipeline as
       the specification's rule for a reference lane on other labels says.
       The scenario allows no restart.
   * - X6
     - From power-up on the crystal the release followed the lowest-numbered
       locked lane's ring 0 by two crossings, so with lanes 16 to 31 three
       crossings after lane 0 (``LATENCY`` 9) those lanes read missing on
       every event.
     - major
     - The release follows by two crossings the latest ring 0 of any locked
       lane in the 13 crossings after the reference lane's, measured on
       every frame, and by one when those ring 0s are early (lane word
       bit 17). The latency from the latest lane then spans 10.87 to 11.87
       crossings over the sender phase. With a lead of two crossings alone
       it spanned 11.04 to 12.04, above the limit for about 4 % of the
       phases.
     - Top-level scenario ``crystal_skew_power_up``, passing at 11.025
       crossings, and a sweep of its sender phase; deskew unit scenarios
       ``crystal_early`` and ``crystal_early_mixed``.
   * - X7
     - After a loss of the bunch clock with lane 0 17 crossings behind the
       others, lane 0 became the reference on the crystal, and lanes 1 to 31
       read missing on every event.
     - major
     - Rows X2 and X4. The lead of the release on the latest lane is
       measured on the bunch clock with the reference lane and kept for the
       crystal, so the latency stays within a crossing.
     - Top-level scenario ``crystal_lost_late_lane``, passing.
   * - X8
     - Every slip of the senders against the crystal (at 100 ppm about once
       in 10,000 crossings) moved the count and restarted deskew, sorter and
       output framer, and five events were lost.
     - major
     - A numbering one crossing off moves the count after ring 8 of a
       release without a restart. The output frames keep the old count for
       26 crossings, and the framer alternates its hold registers on its own
       toggle instead of ``bx[0]``.
     - Top-level scenarios ``crystal_slip_slow`` (no event lost) and
       ``crystal_slip_fast`` (one event lost at the move); deskew unit
       scenario ``crystal_slip``.
   * - X9
     - Found with X8: at a move of the framer's grid the output side lost
       the framer's position, which the clock loss mark needs, and sent its
       own frames until it had seen two alignment words again, so two
       events were lost at every move even with slow senders.
     - major
     - The output side marks only in the first 127 crossings of the mark,
       which covers the events in flight until the PLL reset, and then
       forwards the framer's frames, which carry the crystal flag.
     - Top-level scenario ``crystal_slip_slow`` and the clock switch
       scenarios, passing.
