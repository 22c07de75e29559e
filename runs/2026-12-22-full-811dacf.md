# Full-device run of commit 811dacf

The netlist of the final RTL (commit 811dacf, 62,038 LUT4 equivalents,
47,952 flip-flops, 108 block RAMs, 65 multipliers) was placed and routed
with the flow of commit 1d4c901, started as

```
make -j4 BUILD=<build> full
```

on four seeds at once: the static placer for wire length (`TMDRIV` off),
the six widest resets on global buffers before packing, the output side and
the deskew in their regions, router1. The flow printed

```
reset_globals: 4446 LSR pins of rst_bus (clk_bus) behind a DCCA
reset_globals: 3190 LSR pins of rst_sclk_l (sclk_l) behind a DCCA
reset_globals: 3190 LSR pins of rst_sclk_r (sclk_r) behind a DCCA
reset_globals: 2797 LSR pins of u_proc_core.restart[1] (clk_proc) behind a DCCA
reset_globals: 1949 LSR pins of rst_proc (clk_proc) behind a DCCA
reset_globals: 991 LSR pins of u_readout.rst_write (clk_proc) behind a DCCA
floorplan: 850 cells in region output_side
floorplan: 6465 cells in region deskew
```

and packed 67,924 logic cells (81 %). Each placement took about 9 minutes.

## Routing

Seed 3 routed in 4,763 s of router1 (282,399 arcs). Seeds 1, 2 and 4 had
41,595, 51,967 and 73,662 arcs left after 7,969, 7,969 and 7,301 s of
routing when this landed, falling by about 12 arcs per second, so `make
full` had not reached its checks. Its check
commands were run by hand on seed 3: `tools/check_crossing_nets.py`,
`tools/check_hold.py`, `tools/pnr_summary.py`, `tools/placement_png.py` and
`ecppack`.

```
Info: Routing complete.
Info: Router1 time 4762.79s
ERROR: Max frequency for clock                  '$glbnet$sclk_r': 62.49 MHz (FAIL at 120.25 MHz)
ERROR: Max frequency for clock                  '$glbnet$sclk_l': 92.17 MHz (FAIL at 120.25 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_bus': 60.86 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_proc': 51.78 MHz (FAIL at 80.16 MHz)
```

| Clock | Target MHz | Placement estimate | Routed |
|---|---|---|---|
| clk_proc | 80.16 | 46.82 | 51.78 |
| clk_bus | 125.00 | 45.71 | 60.86 |
| sclk_l | 120.24 | 85.66 | 92.17 |
| sclk_r | 120.24 | 45.86 | 62.49 |
| rgmii_rxc | 125.00 | 163.27 | 187.79 |

Hold is met on every clock (worst 0.363 ns on sclk_l) and on every crossing
with a hold window. The bitstream packs (ecppack, 1,665,071 bytes, not
kept).

## Crossing nets

This is the first run of the crossing-net check on a routed design of the
full RTL. Of the 41 rows, 33 are within their budgets, among them the input
hold registers (3.876 and 3.364 ns against 4.0) and the output hold
registers (2.868 against 3.0), and the two RAM rows have no routed net. Six
rows fail, with eight errors:

```
ERROR: left crossing reference: net u_clock_gen.g_side[0].crossing_toggle to u_clock_gen.g_side[0].sample_fall_TRELLIS_FF_Q.M is 2.084 ns, budget 1.50 ns
ERROR: left crossing reference: net u_clock_gen.g_side[0].crossing_toggle to u_clock_gen.g_side[0].sample_rise_TRELLIS_FF_Q.M is 1.926 ns, budget 1.50 ns
ERROR: right crossing reference: net u_clock_gen.g_side[1].crossing_toggle to u_clock_gen.g_side[1].sample_fall_TRELLIS_FF_Q.M is 4.945 ns, budget 1.50 ns
ERROR: right crossing reference: net u_clock_gen.g_side[1].crossing_toggle to u_clock_gen.g_side[1].sample_rise_TRELLIS_FF_Q.M is 4.742 ns, budget 1.50 ns
ERROR: clock loss mark: net crystal_flag to u_output_side.mark_sync_TRELLIS_FF_Q.M is 8.800 ns, budget 8.00 ns
ERROR: unconfirmed mark: net gear_unconfirmed to u_output_side.unconfirmed_sync_TRELLIS_FF_Q.M is 8.888 ns, budget 8.00 ns
ERROR: listed crossing side resets matched no routed net
ERROR: listed crossing processing resets matched no routed net
```

- The crossing reference toggles and their sampling registers were placed
  apart, because the placement is not timing-driven and nothing binds them.
  They need a binding beside each other, or a region.
- The two marks run from the bus domain across the die to the output side
  at the lower right, 0.8 and 0.9 ns over one bus cycle.
- The side and processing reset synchronizers take an OR of their sources
  in a LUT, so the routed net into them has no clock and the check does not
  match it to its row; the synthesized netlist check finds them (1,788
  crossing register inputs). The check would have to follow such an OR back
  to its registers, but the report's net timings list only register and
  RAM pins, not LUT inputs, so the path into the OR is not in it. Read from
  the report by hand, the nets from those LUTs alone
  take 9.076 to 11.149 ns into the side synchronizers and 8.310 and 10.276
  ns into the processing ones, over the 8 ns of their rows before the nets
  into the LUTs are added, so these rows would fail too.

## Placement

![placement of seed 3](placement_811dacf.png)

The cluster engine (green) takes the top half, the sorter (red) and the
output framer (purple) sit at the right, the deskew (blue) in its region on
row 70, and the link receivers (orange, yellow) along the bottom with the
spy (pale yellow) between them.
