# Electron/photon trigger processor

Production image of an electron/photon trigger processor on a Lattice
LFE5U-85F, speed grade 7, CABGA554. Each event arrives time-multiplexed over
26 crossings on 32 LVDS lanes, one per phi column of a 32 x 24 hexagonal
tower grid. The image calibrates the towers, finds six-neighbour local maxima,
forms clusters with a pileup-corrected isolation, and sends the 12 most
energetic candidates on four LVDS pairs at a fixed latency. The flow is
SystemVerilog, Yosys (read_slang, synth_ecp5), nextpnr-ecp5 and ecppack.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | frames, algorithms, latency, link receiver rules, readout record |
| [doc/interface.rst](doc/interface.rst) | ports, register map, outcomes where requests meet |
| [doc/pin_plan.rst](doc/pin_plan.rst) | pin, bank, VCCIO and standard of every port (board hand-off) |
| [doc/clock_reset.rst](doc/clock_reset.rst) | clocks, PLL settings, crossings, resets, clock supervision (board hand-off) |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | unit boundaries and the signals between units |
| [doc/link_receiver.rst](doc/link_receiver.rst) | alignment, eye scan, tracker, lock times |
| [doc/control_protocol.rst](doc/control_protocol.rst) | control port packets, session rules and their model checks |
| [doc/model.rst](doc/model.rst), [doc/efficiency.rst](doc/efficiency.rst) | bit-exact model, case-set formats, efficiency from the model |
| [doc/testbench.rst](doc/testbench.rst) | top-level test plan |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the covering tests |
| [runs/](runs/) | records of the runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make -j6 -O test

It lints the RTL, runs the model and script tests, the pin-plan check, the
unit testbenches, the short top-level testbench against the model,
synthesizes the whole design, checks that every clock crossing of the
netlist is listed and starts on a register, packs it for the device with
nextpnr and runs the planted-bug check. `build/` may be a link to a cache
folder, and every stage is keyed on the content of its inputs. On this
machine `.ci/run` passed in 12 minutes (715 s) from a clean clone of
commit 6ee00b5 with an empty HOME, while four place-and-route runs and a
netlist simulation build shared the machine.

Outside CI:

| Command | What it does |
|---|---|
| `make full` | synthesis, place and route on the committed seed and three others (static placer for wire length, widest resets on global buffers, router1), bitstream, crossing completeness, crossing-net and hold checks, utilization by unit |
| `make pnr-raised` | the in-context run with every frequency raised by a third |
| `make sim-full` | 20,000 full-rate events and every other scenario in Verilator, with the line coverage of the whole testbench |
| `make xcheck` | the four-state run of the top level in Icarus |
| `make sim-netlist` | the smoke scenario and a bad expectation on the synthesized netlist in Verilator (model build about 30 minutes, runs under a minute) |
| `make rate`, `make burst` | readout at 10,000 accepted events per second, and derandomizer bursts, through the MAC |
| `make bus-mutants` | broken variants of the control unit and the bridge, each caught by its case |
| `make flash-image` | golden and user images and the flash file from the routed design |
| `make host-model` | the host model's own testbench (its build takes over 20 minutes) |
| `make model` | both Murphi model checks of the control protocol (needs the Debian package rumur) |

Tools: the OSS CAD tools on PATH (Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator
5.046, Icarus 13), Python 3 with pytest and numpy from Debian.

## Status

Each figure names the commit or run it comes from, and each run that decided
something has its record in `runs/`. The final RTL is that of commit
cfe4030 (the deskew start window on one carry chain per lane, the eye-scan
and tracker rules after bad scan frames, and the output framer across a
pipeline restart; e99908b before it); later commits change only the
committed seed (3, the first seed of the final RTL that routed), tests,
documents and records.

### Met

- Pin, bank, clock and reset plan: 73 ports on 110 of the 259 pins, all 37
  LVDS pairs on banks 2, 3, 6 and 7 at 2.5 V with the outputs on true A/B
  pairs. `make pins` passes and its tests show it failing on 16 bad
  constraint files. The hand-off documents are the pin plan and the clock
  and reset plan.
- Specification, interface note, microarchitecture note, control protocol
  note and review table (R1 to R11, C1 to C3, S1 to S5, the gearing review
  F1 to F7, the sorter review V1 and V2, M1, and the crystal-mode review).
- Bit-exact Python model with 135 unit tests, a shower generator and eight
  committed case sets. Efficiency tables come from the model.
- Control protocol model checks (`make model`, rumur 2025.02.02, record
  `runs/murphi_control.md`). Every case of the control protocol note runs in
  the control unit's testbench, and all 14 broken variants of the two models,
  applied to the RTL, and both bridge variants are caught
  (`make bus-mutants`, 18 of 18, commit 1f59baa).
- Every unit is in the top level at full count: 32 link receivers, 32 spy and
  playback buffers, deskew, cluster engine, sorter and output, readout, MAC
  with the control port and register bus, monitoring with clock supervision
  and flash update. The top-level testbench configures the board only through
  its RGMII port with a host model (ARP, sync, sequenced register access).
- Crystal mode: without a timing system, after a loss of the bunch clock and
  with BC0 still present on the crystal, every event equals the model with
  the crystal flag (`crystal_no_bc0`, `crystal_low_latency`,
  `crystal_clock_lost`, `crystal_lost_late`, `crystal_bc0_present`,
  `crystal_skew_15`, `crystal_latency_30`). On the crystal BC0 is ignored,
  and the crossing count is numbered so that the release follows the latest
  lane's ring 0 by one crossing when that ring 0 reached the receiver in the
  first two unit intervals of its crossing (hold word bit 17) and by two
  otherwise. While the reference is the lane measured on the bunch clock,
  the release keeps the lead it had there on that lane's ring 0. The latency
  from the last bit of the latest lane then spans 10.87 to 11.87 crossings
  over the sender phase (11.04 to 12.04 before; `crystal_phase_early`,
  `crystal_phase_edge`, `crystal_phase_late`, `crystal_phase_mixed`). Lanes
  three crossings apart from power-up all reach the candidates
  (`crystal_skew_power_up`, 11.025 crossings), a lane outside the window at
  a clock loss no longer takes the other 31 lanes with it
  (`crystal_lost_late_lane`, 11.291 crossings on the crystal against 11.072
  on the bunch clock), a clock loss while half the lanes relock keeps that
  latency (`crystal_lost_in_relock`, `crystal_lost_skew_7`, review row X4),
  a change of the reference lane no longer counts a stray ring 0 of the old
  lane with one of the new (`crystal_reference_move`, row X5), and a slip
  of the senders against the crystal moves the count by one crossing
  without a restart: no event lost with senders 100 ppm slow, one with
  senders 100 ppm fast, latency 10.873 to 11.826 and 10.906 to 11.895
  crossings (`crystal_slip_slow`, `crystal_slip_fast`, run of cfe4030). Records
  `runs/2026-12-21-crystal-811dacf.md` and
  `runs/2026-12-22-crystal-early.md`.
- WINDOW_ERRORS counts every frame outside the deskew window
  (`window_errors`, 88 of 88 on the late lane, 0 elsewhere), also while no
  schedule runs.
- On the bunch clock the event schedule starts only from a header whose
  label puts the lane's next frame inside the deskew window, and a running
  schedule that takes no lane while a lane has frames outside the window
  restarts the pipeline. A lane numbered 20 crossings off the count that
  locks first no longer takes the schedule: it is missing in every event
  and the other 31 lanes are used (`misnumbered_first_lane`, 40 of 40
  equal, 98 of 98 of its frames counted outside), also across a processing
  reset (`misnumbered_lane_reset`), and a sender train that moves by 13
  crossings is followed (`train_phase_jump`, 79 events after the move
  equal). The three fail on the RTL of 5d69e6c (record
  `runs/2026-12-22-schedule-start-e99908b.md`) and pass on cfe4030, whose
  lanes judge the window with one carry chain each instead of two
  compares, the same rule checked over every bound and valid label (record
  `runs/2026-12-25-deskew-window-7e8d441.md`).
- A failing eye-scan point is judged once more on the next frame, and the
  first point of a side ends it only when the next point fails too, so one
  bad frame at a scan point, or two at the first one, no longer cut the
  passing run. After a scan that found a narrow eye, the first three
  counted probe failures of the locked lane move the centre without
  changing the drift rate. Link unit tests: `scan_biterror` locks at tap 15
  with and without one bad frame; `tracker_off_centre` (two bad frames at
  the first point on lanes 6, 8 and 11) locks at taps 15, 15 and 13 as at
  the first lock, with rate 0 and nothing flagged in 640 frames;
  `tracker_narrow_eye` (four bad frames at the first two points) locks off
  centre from a narrow run, makes one correction, keeps rate 0 and flags 3
  frames per lane. On the controller of e99908b the last two learned a rate
  of -4 and swept a unit interval 117 to 184 us after the lock.
- A pipeline restart (a BC0 that moves the count, a crystal reference on
  other labels, an empty bunch-clock schedule) no longer cuts the output
  frame being sent: the framer takes the restart only on its list intake,
  and the output side forwards the frame in progress to its end. In
  `restart_mid_frame` two BC0s a crossing late restart the pipeline at
  words 6 and 8 of an output frame, both frames leave whole, the slots of
  the events in flight carry the empty frame and the other 238 events are
  equal. `clock_stop_event`, which lost two slots this way, passes. Both
  fail on the RTL of e99908b.
- A lost bunch clock with the automatic switch-over off no longer makes the
  input handoff read a stopped side (`manual_clock_stop_1` to `_4`).
- The MAC drops frames under 64 bytes (DROP_UNKNOWN) and counts a frame cut
  by a stopped receive clock once (DROP_OVERFLOW); the spy region judges the
  whole written word; a flash read leaves the refused bit. Each has a unit
  test that fails on the earlier RTL.
- Short top-level run (`make sim-smoke` in CI, from the clean clone of
  6ee00b5, final RTL): 98 of 102 scenarios pass (a bad-input scenario
  passes when it fails for its named reason), and the 4 that fail are
  listed in `tests/known_misses.txt` with the failure each must show, which
  `tools/check_misses.py` compares. The clock switch scenarios pass: the
  board switches to the crystal, marks every affected event at the output
  side within 110 ns and relocks every lane, and the pairs are silent for
  about 17.5 us, inside the stated bound of 24 us. Playback loaded over
  Ethernet, readout records, and an access in the first bus cycle after
  each domain reset (left, right, processing, readout, bus, RGMII receive)
  pass.
- Smoke test on the synthesized netlist (`make sim-netlist`, final RTL of
  cfe4030, record `runs/2026-12-25-netlist-smoke-cfe4030.md`): all 40
  events equal to the model at the latency of the RTL run (11.326
  crossings), and the bad expectation fails as it must. The fabric cells
  use the installed Yosys models, DP16KD and MULT18X18D the project's own.
  A few checks that read internal names are left out of the netlist run
  (testbench note).
- Full run (`make sim-full` on the final RTL of cfe4030, record
  `runs/2026-12-25-sim-full-cfe4030.md`): every one of 20,000 events equal
  to the model, latency 282,551.4 ps (11.326 crossings) on every event
  against the limit of 12, and 1,000 L1As with 1,000 readout records equal
  to their events. The same run then takes every other scenario (105 of 109
  pass, the four listed misses fail with their listed failures), and the
  line coverage of the whole testbench is 96.5 % (5,358 of 5,550 RTL lines)
  against 90 %.
- The flash update region (identification, page read, erase and program of
  the user slot, refusals outside it, the refused bit, reboot key), the
  I2C and MDIO masters with device models, every board, processing and
  readout register, spy record and playback of several events, and held
  readout records are checked over the control port against the interface
  note (`flash_update`, `sensor_bus`, `register_files`, `spy_record`,
  `readout_held`), each with a bad-expectation copy that must fail.
- LATENCY is taken into the release logic only while the processing domain
  is in reset, as the interface note says (`latency_running`, which lost all
  40 events when the deskew and framer read it in every cycle).
- Four-state run (`make xcheck`, Icarus 13, on the final RTL of cfe4030,
  306 s, record `runs/2026-12-25-sim-full-cfe4030.md`): no unknown value on
  any output in 205,854 samples from 0.2 us to 200 us after the board reset,
  every domain out of reset and every lane locked; a forced unknown is
  caught.
- Readout rate (`make rate`, commit 811dacf, whose MAC, readout and rate
  testbench sources are those of the final tree): 2,000 accepted events at
  10,008 Hz with random spacing,
  every record received over UDP equal to the model's word for word, BUSY
  never set. `make burst`: every record equal, BUSY set at 6 records held
  and released below, high 199.3 us in six periods; the overflow run
  passes. Planted faults in both are caught.
- Clock crossings: every crossing of the synthesized netlist has a row with
  its budget in `flow/crossings.csv` and starts on a register (`make
  crossings` in CI on the final tree). The register bridges now take the bus
  reset register into a synchronizer of their own and join it with the
  domain reset on the domain clock. On the routed seeds 3, 2 and 6 of the
  final RTL (record `runs/2026-12-25-full-cfe4030.md`) every row passes
  except the CLKOS2 rows and, on seed 6, the processing crossing reference
  (known issues), among them both input holds (2.6 to 3.8 ns against 4.0),
  the output hold (2.4 to 2.8 ns against 3.0) and, on seed 3, the bridge
  half resets (4.2 ns against 8.0) and the processing state into the output
  side (1.6 ns against 8.0). The
  crossing references are judged on the SDF: the routed net alone against
  1.5 ns, and the CLKOS2 routing to the toggle against 1.0 ns. Rows that
  fail are under known issues.
- RGMII: the clock and reset plan gives a receive and a transmit budget with
  the PHY strapped for receive clock delay on and transmit delay off; the
  receive inputs pass a DELAYG (SCLK_CENTERED). The device figures in the
  budget are assumed, because the ECP5 data sheet's generic DDR table was not
  found; they are marked as such.
- Flash: `make flash-image` (commit 54677a1, on the routed design of that
  time) packs the golden image (boot address 0x200000) and the user image
  with ecppack and assembles a 4 MiB flash file, checked
  by `tools/check_flash_image.py` (its tests reject eleven bad files). The
  monitor testbench cuts an update at eight points, each followed by a
  reboot, and the golden 2 MiB stays byte for byte unchanged. The
  configuration engine's fallback to the golden image is not simulated.
- Out of context at a third above their clocks (107 MHz processing, 160 MHz
  link, 167 MHz bus), on seed 1 and at least one other, except the link
  side and the deskew, which miss (known issues):

  | Unit | Seeds 1 to 4, MHz | Commit |
  |---|---|---|
  | cluster engine | 119.46, 115.81, 118.65, 121.15 | 4a13b14 |
  | sorter and framer | 113.71, 112.54, 111.23, 108.67 | 811dacf |
  | spy and playback | 107.42, 111.37, 103.70, 107.04 | cd64a77 |
  | readout, clk_proc | 121.79, 106.83, 112.47, 120.99 | d5851d1 |
  | readout, clk_bus | 181.49, 214.00, 206.44, 212.81 | d5851d1 |
  | link side (160) | 158.10, 158.96, 152.86, 167.20 | cfe4030 |
  | output side (160) | 165.62, 175.59, 168.78, 171.59 | b4f4729 |
  | deskew | 104.29, 101.52, 102.19, 104.30 | 7e8d441 |

  The figures before the size reduction and the equivalence runs of each
  change are in `runs/2026-12-21-area-b158de3.md`.

- Memories: 108 of 208 block RAMs (plan 112, synthesis of cfe4030). The
  readout uses 27 DP16KD, within the budget of review fault R9 (28), the
  deskew buffers 16, the link receivers 30 and the spy buffers 32.

### Results of the short top-level run

The scenarios that fail stay in the run and are named with the failure they
show and their reason in `tests/known_misses.txt`. Any other failure, a
listed miss that fails with another message, or a listed miss that starts to
pass, fails the target.

- `relock_bc0`: the gearing start may now be repeated, so the relock that
  the testbench times to end just before a BC0 ends 16 to 17 crossings after
  it. The latency stays 10.837 crossings before and after both relocks, and
  `relock_bc0_swap`, with the other start phases, passes.
- `bad_divider_phase` fails as it must, but its first error is the affected
  bit that the unconfirmed gearing start sets, not the message it names.
- `crystal_stray_restart` allows no restart of the pipeline in the relock
  after a clock loss, and the deskew restarts it once: the schedule that
  lane 3 started is never numbered, so lane 0, which becomes the reference
  as it locks, gives two stray ring 0s in a row (known issues).
- `restart_earlier_count` restarts the pipeline with two BC0s a crossing
  early. The frames in progress leave whole, but the count has moved one
  crossing ahead, so the first event of the new schedule starts one
  crossing before the end of the empty frame in progress, which loses its
  last word, and one slot carries no valid frame. After the second move the
  slot of event 216 carries the empty frame, which the scenario does not
  expect; whether its estimate of the events in flight or the RTL is wrong
  there is not yet known.

## Known issues

Missed targets and failing tests:

- The layout of the final RTL routes, but slower than that of 5d69e6c.
  `make -j4 full` on cfe4030 and runs of seeds 5 to 11 on the same netlist
  placed every seed; seeds 3 (the committed seed), 6 and 2 routed in
  11,633, 10,440 and 14,003 s of router1, with hold met and the bitstream
  packed, and the others still had 18,378 to 75,795 of 286,627 arcs left
  when the runs were stopped (record `runs/2026-12-25-full-cfe4030.md`).
  Timing is missed: clk_proc 38.24, 39.24 and 45.53 MHz against 80.16,
  clk_bus 67.78, 65.68 and 64.18 against 125, sclk_l 86.65, 94.40 and 80.33
  and sclk_r 56.68, 56.01 and 68.77 against 120.24 (seeds 3, 2, 6). clk_bus
  is slower than on every seed of 5d69e6c (70.01 to 78.03), clk_proc on
  seeds 3 and 2 (43.64 to 53.04) and sclk_l on seeds 3 and 6 (90.19 to
  100.32; sclk_r 53.75 to 57.81, record `runs/2026-12-22-full-5d69e6c.md`). On seeds 3 and
  2 the clk_proc critical path is the deskew window check, from a handoff
  parity register through the playback multiplexer, a lane's carry chain
  and range test to its `header_inside` register (26.15 and 25.48 ns,
  mostly routing across the die). The window check costs 880 LUT4
  equivalents over 5d69e6c (62,995 against 62,115, 75.3 % of the device).
- The crossing-net check fails on every routed seed: the CLKOS2 routing to
  the crossing reference toggles is 1.056 to 2.646 ns on the left and 1.491
  to 2.889 ns on the right against 1.0 (0.781 to 1.214 on 5d69e6c), and on
  seed 6 the processing crossing reference is 4.111 ns against 3.0. This
  routing is part of the delay `D` that decides the divider phase. The
  output hold registers, which missed on seeds 2 to 4 of 5d69e6c, pass on
  all three (2.384 to 2.766 against 3.0). Placement for wire length is what
  makes the design route at all, and it costs timing; timing closure has
  been missed by nine full-size runs with different fixes.
- Size. Synthesis of commit cfe4030 gives 62,995 LUT4 equivalents (75.3 %
  of the device; 64,703 in the hierarchical netlist, whose unit figures
  follow), 48,357 flip-flops and 108 block RAMs, against 51,000 LUT4
  equivalents in the plan. By unit (hierarchical, LUT4 equivalents, plan in
  brackets): link receiver 10,908 (9,600), spy and playback 5,998 (2,600),
  deskew 5,949 (3,500), cluster engine 17,437 (21,000), sorter and output
  11,185 (6,000), readout 4,324 (2,500), Ethernet and register bus 6,507
  (4,000), monitoring 1,695 (1,800). The
  sorter's stages each run once per ring in back-to-back cycles, so its
  multiplexers cannot be shared without a further processing cycle, which
  would add a crossing to the latency (`runs/2026-12-21-area-b158de3.md`).
- Out of context: the MAC reaches 165.18, 164.80, 159.54 and 170.39 MHz
  on seeds 1 to 4 against 167 (commit e714698), so seed 1 misses; the
  register bus 151.13 and 154.25 MHz on two seeds and the monitor 157.46
  and 166.78 MHz (commit b158de3) against 167. The spy misses 107 MHz on seed 3 (103.70)
  and the readout on seed 2 (106.83); each passes its script on seed 1 and
  another seed. The link side (commit cfe4030) reaches 158.10, 158.96,
  152.86 and 167.20 MHz against 160, so seed 1 misses; with the tracker
  change alone, before the eye-scan first-point rule, a copy met 160 on all
  four seeds (167.28 to 184.95), and the paths that miss are the controller's
  stage 1 and stage 6 arithmetic. The deskew (commit 7e8d441, RTL of
  cfe4030) reaches 104.29, 101.52, 102.19 and 104.30 MHz against 107 on
  seeds 1 to 4. Its critical path runs from the input handoff's parity
  register through the lane word multiplexer, the window carry chain and a
  range test that ABC maps in four LUT levels, to `header_inside`
  (`runs/2026-12-25-deskew-window-7e8d441.md`).
- After a pipeline restart that moves the count one crossing ahead, the
  first event of the new schedule moves the output grid one crossing
  earlier and cuts the last word of the empty frame in progress, so one slot
  carries no valid frame (`restart_earlier_count`, a listed miss). The
  frame in progress at the restart itself leaves whole.
- A locked lane can still learn a false drift rate on a static link when
  sender bit errors hit a probe frame and its retry on the same side: the
  counted failure changes the rate by the gain of 4, and nothing takes it
  back while the other side's probes pass (a correct drift rate passes on
  both sides too). The exception for the first three corrections after a
  narrow scan does not cover a lock from a wide scan. Found by reasoning
  and a probe testbench, not by a committed test.
- The host model's own testbench takes over 20 minutes to build, because
  Verilator copies the host's large tasks into every caller. It runs
  outside CI (`make host-model`) and was not run on the final host model,
  which the top-level testbench and the rate testbench use.
- The soft-error monitor (SEDGA) is not built, because nextpnr 0.11.1 cannot
  write it into a bitstream (assertion in its bitstream writer).
- The RGMII budget rests on assumed device figures (setup and hold of the
  IDDRX1F with SCLK_CENTERED, ODDRX1F output skew, clock network skew), and
  nextpnr 0.11.1 does not time I/O against external figures, so no tool
  checks it.
- With drifting senders on the crystal the latency reaches 11.895
  crossings (`crystal_slip_fast`), past the 11.87 of the phase sweep,
  because the phase tracker moves a word end only at the ends of its tap
  range. The testbench allows 0.09 crossings for this (at most 11.96); that
  allowance is worked out from the tap range and not measured, and leaves
  0.04 crossings to the limit.

Design limits and open points:

- With the golden image at address 0, every power-up loads the golden image,
  and the host starts the user image with a REBOOT. On a 32 Mbit flash the
  jump record at 0x3FFF00 lies inside the writable user slot. The boot
  address bits that the layout check reads were found by experiment on
  ecppack 1.4, and the device's fallback to the golden image is not
  simulated or tried on hardware.
- The gearing status words and the lane alignment are not yet in the
  register map (ALIGNMENT reads zero and the realign bit does nothing). A
  second BC0 sampling phase chosen by a register is not built.
- The decision of the gearing phase check still needs the delay from the
  PLL reference to the side clock within about 2 ns of 1 ns, which no tool
  checks, and the PLL dynamic phase step size is an assumed figure.
- Configuring the board over Ethernet takes about 240 us, most of it the 768
  gains at about 270 ns per bridged write.
- A host write to word 2 of a lane's last spy event in the cycle after that
  lane finishes can meet the lane's own word-2 write on the same address.
- The register bridge rule holds for a domain clock period of at least 3/7
  of the bus clock period; every bridge of this design meets it.
- A sender 100 ppm off makes the DELAYF setting cross the transition region
  tap by tap at each unit-interval move, which damages about two frames in
  32 per lane; they are flagged with a CRC error, as every crystal-mode
  event is marked. With every sender off, most events carry such a lane
  (317 and 214 of 424 in `crystal_slip_slow` and `crystal_slip_fast`).
- After power-up on the crystal, with no bunch-clock measurement, the
  reference is the lowest-numbered locked lane, so a lowest lane far from
  the others takes them out of the window (flagged) while the board stays on
  the crystal (`crystal_lowest_apart`, 40 events equal to the model with
  lanes 1 to 31 missing).
- When a crystal schedule is started by a lane that stops being the
  reference before its next ring 0 numbers the count, the release follows
  the unnumbered count, no ring 0 of the new reference matches the released
  event, and two of them in a row restart the pipeline, as specified.
  `crystal_stray_restart` allows no restart in the relock after a clock
  loss and fails on this one (listed); no event that it judges is lost.
  Starting a crystal schedule only from a reference lane that stays the
  reference would avoid the restart, and is not built.
- With senders faster than the crystal each move of the count loses the
  event whose frame the move cuts (at 100 ppm about once in 10,000
  crossings). With slower senders the pairs carry one extra word between two
  frames at the move.
- The output side marks frames itself only in the first 127 crossings of a
  clock loss mark, which covers the events in flight until the PLL reset;
  every later event carries the crystal flag from the sorter.
- Configuration registers changed while events are in flight give
  undefined results for those events, as the interface note says.
- The spy and playback buffers and the cluster engine rely on a lane strobe
  or a ring strobe never coming in two consecutive processing cycles, which
  the input handoff and the deskew guarantee; a simulation assertion checks
  the lane strobes.
- A transmit request with no payload would never be answered as done by the
  MAC. The control unit and the readout always send a payload.
- Read from the RTL and not simulated: a lane that loses lock on a header
  strobe while a spy stop is pending, followed at once by a play command,
  writes word 2 of the interrupted record during the playback.
- The interface note leaves open whether the wrapped bit of a spy lane
  status survives a play command (the RTL clears it) and whether I2C_DATA
  keeps the data of the last read after a write (the RTL reads zero).
- The planted-bug table holds twelve rows: one in the constraints, two in
  the deskew unit, one each in the calibration, MAC, register bus and
  readout, three in the spy unit and two in the monitor. Three of them are
  equivalent (the reasons are in the testbench note), and `make test` runs
  the other nine.
