# Full-device run of commit 0122560

`make -j4 full` ran on commit 0122560 (RTL of 8586007: the crossing
changes of b4f4729 and the crystal release by the phase of the latest ring
0; flow with `flow/crossing_place.py` gathering each crossing reference
around its rising sample). Its netlist is the netlist of 16056f2 (same hash
with source attributes left out). The final RTL, 370ad72, changes only the
crystal numbering of the deskew (review rows X4 and X5); its own layout
(`make -j4 full`, same flow) was still routing when this landed, with 22,686
to 51,346 arcs left on its four seeds after about 10,300 s. A first layout
of b4f4729 with the earlier version of the placement step was stopped for
this one.

All four seeds routed (router1 10,776, 10,417, 10,766 and 9,432 s), hold is
met on every clock and every crossing with a hold window, and the bitstream
packs (1,673,994 to 1,677,776 bytes, not kept). Timing is missed as before:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_proc | 80.16 | 50.56 | 49.29 | 51.92 | 48.94 |
| clk_bus | 125.00 | 58.09 | 70.54 | 59.40 | 71.07 |
| sclk_l | 120.24 | 89.88 | 98.53 | 96.22 | 92.61 |
| sclk_r | 120.24 | 53.77 | 58.83 | 57.91 | 58.45 |

## Crossing nets

The rows that failed on 811dacf for lack of a register source or for
length now pass on every seed:

| Row (budget 8 ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 811dacf |
|---|---|---|---|---|---|
| side resets | 1.286 | 1.248 | 1.274 | 1.260 | no net matched |
| processing resets | 1.276 | 1.248 | 1.019 | 1.166 | no net matched |
| clock loss mark | 1.295 | 1.851 | 1.215 | 1.333 | 8.800 |
| unconfirmed mark | 1.356 | 1.160 | 1.288 | 1.454 | 8.888 |

The check still fails on every seed:

```
ERROR: right crossing reference: net u_clock_gen.g_side[1].crossing_toggle to u_clock_gen.g_side[1].sample_rise_TRELLIS_FF_Q.M is 4.366 ns, budget 1.50 ns
ERROR: left crossing reference: net u_clock_gen.g_side[0].crossing_toggle to u_clock_gen.g_side[0].sample_rise_TRELLIS_FF_Q.M is 1.785 ns, budget 1.50 ns
ERROR: output hold: net out_hold_b[16] to u_output_side.low_b_TRELLIS_FF_Q_11.M is 3.793 ns, budget 3.00 ns
ERROR: listed crossing bridge half resets matched no routed net
```

(seed 4). Seeds 1 and 2 also miss the left input hold (4.567 and 4.455
against 4.0), and seeds 2 and 3 the processing state into the output side
(8.635 and 8.819 against 8.0).

- Crossing reference. The report's delay of a net counts from the launching
  clock at its source, so for the toggle it includes the fabric routing of
  CLKOS2 to the toggle and the clock-to-Q. The SDF splits it:

  | Seed | Side | CLKOS2 to toggle (ps) | toggle to samples (ps) |
  |---|---|---|---|
  | 1 | left, right | 892, 3,608 | 670, 526 |
  | 2 | left, right | 793, 3,849 | 661, 764 |
  | 3 | left, right | 817, 1,789 | 666, 602 |
  | 4 | left, right | 658, 3,071 | 667, 835 |

  The toggle-to-sample interconnect is within 1.5 ns everywhere, but the
  placement step moved the right toggle away from its PLL to the samples,
  and the CLKOS2 insertion of up to 3.8 ns is part of the delay `D` that
  decides the divider phase, which the clock and reset plan assumes within
  1 ns either way. Commit e414d5c keeps the toggle next to its PLL and
  brings the samples to it; that ordering has not been routed. With the
  toggle near the PLL the left side shows what to expect: 1.785 to 2.022 ns
  in the report, above the row's 1.5 ns, which bounds the routed delay
  alone in the plan while the check reads insertion plus clock-to-Q plus
  routing. The check would have to take the routed delay from the SDF and
  bound the CLKOS2 insertion separately; that is not built.
- Output hold: 3.03 to 3.79 ns against 3.0 on every seed (2.868 on the
  single routed seed of 811dacf); the framer's hold registers are not
  placed next to the output side region.
- Bridge half resets: each synchronizer takes the OR of the bus reset and
  the domain reset in a LUT, so the routed net has no clock and the check
  matches none, as the side resets did before.

## Placement

![placement of seed 4](placement_0122560.png)

Seed 4, colours as in the earlier records.
