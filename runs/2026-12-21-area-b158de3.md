# Size reduction by unit, commits b9d255a to b158de3

The layout of commit 4825791 placed at 92 % of the logic cells and did not
route, while the smaller netlist of a159fae (79 %) had routed. Every unit
over its estimate was therefore made smaller without a change at its ports.
Each change was checked the same way:

- a Verilator co-simulation of the previous unit (from 59b8a59, renamed) and
  the new one side by side, with random and directed stimulus and resets in
  mid-traffic, comparing every output in every cycle, and seen to fail on a
  planted fault in the new unit;
- the unit testbench and the short top-level run (68 of 70, the two listed
  misses failing with their listed failures), and both again on b158de3
  with every change together (all unit testbenches pass; the short run,
  by then 77 scenarios, passes 75 and fails the two listed misses);
- the unit's out-of-context run at a third above its clock.

The harnesses were run in the build folder and are not committed.

## Synthesis of each unit alone

`synth_ecp5 -nowidelut`, LUT4 equivalents (LUT4 + 2 x CCU2C + 4 x
TRELLIS_DPR16X4).

| Unit | Before | After | Block RAM after | Main change |
|---|---|---|---|---|
| cluster engine with gain table | 22,207 | 17,434 | 0 | annulus row sums formed once and shared; two-word sums between registers |
| link receiver, both sides (hierarchical) | 11,858 | 10,770 | 26 (was 10) | lane state in block RAM; constant compares as decodes |
| spy and playback (flat) | 6,660 | 5,940 | 32 | window test shared by lane pairs; host read as an OR of cleared ports |
| deskew with its lanes (flat) | 4,202 | 3,588 | 16 (was 0) | lane buffers in block RAM instead of 96 DPR16X4 |
| MAC | 3,606 | 2,907 | 1 | one-carry checksum units; byte-picked headers |
| readout (flat) | 4,659 | 4,297 | 27 (was 25) | quotient table in block RAM instead of a divider |
| sorter | 9,718 | 9,396 | 0 | one ring-number register; no live registers |

The cluster engine gained most because Yosys merges a chain of additions
into one multi-word sum and builds it from LUT carry-save logic at about two
LUT4 per bit and word, against one for a carry chain. Its flip-flops rose
from 17,626 to 19,034.

## Equivalence runs

| Unit | Cycles compared | Planted faults caught |
|---|---|---|
| cluster engine | 2 x 10^7, and 4 x 5 x 10^5 from random register values | 2 |
| link side | 3,695,227 (both memory models) | 1, and SAT proofs of the rewritten compares |
| spy and playback | 4 x 10^6, with every RAM word compared every 4,096 cycles | 1 |
| deskew | 3.2 x 10^7 (both memory models) | 3 |
| MAC | 5 x 2 x 10^6 bus cycles | 3 |
| readout | 7.0 x 10^6 processing cycles; readout_l1a by SAT at depth 12, readout_proc_regs by equiv_induct | 1 |
| sorter | 4 x 10^6 | 3 |

The spy and cluster runs assume, as the design does, that a lane strobe or a
ring strobe never comes in two consecutive cycles.

## Out of context

MHz on seeds 1 to 4 at a third above the clock.

| Unit (target) | Before | After |
|---|---|---|
| cluster engine (107) | 114.51, 112.20, 107.65, 117.41 | 119.46, 115.81, 118.65, 121.15 |
| link side (160) | 173.82, 180.28, 178.44, 179.05 | 175.56, 174.25, 166.20, 171.03 |
| spy and playback (107) | 108.35, 109.45, 108.27, 105.98 | 107.42, 111.37, 103.70, 107.04 |
| deskew (107) | 107.03, 107.10, 112.21, 106.96 | 111.82, 108.37, 111.71, 111.27 |
| MAC (167) | 149.28, 166.39, 178.64, 162.68 | 165.18, 164.80, 159.54, 170.39 |
| readout, clk_proc (107) | 114.44, 108.01, 115.65, 108.58 | 121.79, 106.83, 112.47, 120.99 |
| sorter and framer (107) | 110.88, 107.26, 112.25, 111.82 | 111.61, 111.47, 110.46, 107.83 |

The link side, the spy and the readout lost speed on some seeds, and each
still passes its script (seed 1 and one other). The MAC still misses 167 MHz
on seed 1 and the register bus (151.13 and 154.25 MHz, not changed) misses
on both seeds run.

## Whole design

| Commit | LUT4 equivalents | TRELLIS_COMB after packing |
|---|---|---|
| 4825791 | 70,276 | 77,112 (92 %) |
| 4a13b14 (all but the link change) | 62,639 | 69,101 (82 %) |
| b158de3 | 61,803 | see the layout record |

## Not reached

The estimates of the plan are still missed by the sorter (9,396 against
about 4,200 of the 6,000 for sorter and output), the spy (5,940 against
2,600), the link receiver (10,770 against 9,600), the readout (4,297 against
2,500) and the MAC and register bus. In the sorter every stage runs once per
ring in back-to-back cycles, and sharing the pick multiplexer over two cycles
routed at 85 MHz; one more processing cycle would allow it, but it would
take the crystal-mode latency above 12 crossings. The readout could save
about 1,100 more LUT4 with 26 more block RAMs (CRC tables and a single
latency-buffer bank), which the plan's 28 blocks do not allow.
