# Full-device run of commit 5d69e6c

`make -j4 full` ran on the tree of commit 6398d67 (RTL of 5d69e6c, the
final RTL: each register bridge takes the bus reset into a synchronizer of
its own; `flow/crossing_place.py` of 6398d67, which keeps each crossing
reference toggle at its PLL and also moves the input capture, output hold
and processing-state registers beside their registers on the other clock).
The crossing-net check was run with the SDF (`--sdf`, commit 6398d67).

All four seeds routed (router1 4,997, 4,973, 4,244 and 5,892 s, about half
the time of the layout of 0122560), hold is met on every clock and every
crossing with a hold window, and the bitstream of seed 1 packs (1,675,037
bytes, not kept). Timing is missed as before:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_proc | 80.16 | 50.60 | 51.69 | 43.64 | 53.04 |
| clk_bus | 125.00 | 70.99 | 70.01 | 78.03 | 74.04 |
| sclk_l | 120.24 | 100.32 | 90.19 | 96.15 | 96.11 |
| sclk_r | 120.24 | 53.75 | 57.81 | 55.36 | 55.52 |

The pre-route step moved 555 to 618 registers toward their sources and 46
to 48 sources toward their registers on each seed; 202 to 274 found no free
place nearer.

## Crossing nets

| Row | Budget ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 0122560 |
|---|---|---|---|---|---|---|
| left crossing reference, routed net (SDF) | 1.5 | 0.614 | 0.632 | 0.437 | 0.598 | 0.661-0.670 |
| right crossing reference, routed net (SDF) | 1.5 | 0.661 | **1.735** | 0.833 | 0.592 | 0.526-0.835 |
| left CLKOS2 to toggle (SDF) | 1.0 | 0.781 | **1.208** | **1.214** | 0.887 | 0.658-0.892 |
| right CLKOS2 to toggle (SDF) | 1.0 | **1.209** | **1.138** | **1.088** | **1.026** | 1.789-3.849 |
| left input hold | 4.0 | 2.944 | 2.612 | 3.256 | 2.490 | up to 4.567 |
| right input hold | 4.0 | 2.956 | 2.721 | 2.649 | 3.421 | |
| output hold | 3.0 | 2.989 | **3.296** | **3.581** | **3.395** | 3.03-3.79 |
| processing state to output side | 8.0 | 2.083 | 2.387 | 1.820 | 1.860 | up to 8.819 |
| bridge half resets | 8.0 | 1.827 | 2.836 | 3.173 | 2.576 | no net matched |
| side resets | 8.0 | 1.507 | 1.519 | 2.277 | 1.263 | 1.248-1.286 |
| processing resets | 8.0 | 1.492 | 0.997 | 1.007 | 1.018 | 1.019-1.276 |

Every other row is within its budget on every seed. The check fails on
every seed: on seed 1 only on the right CLKOS2 routing (1.209 ns), on
seeds 2 to 4 also on the output hold, and on seed 2 on the right
reference's routed net to `sample_fall`.

```
ERROR: right crossing reference: clock u_clock_gen.u_pll_right/CLKOS2 to u_clock_gen.g_side[1].crossing_toggle_TRELLIS_FF_Q/CLK is 1.209 ns, budget 1.00 ns
```

(seed 1). The toggles sit 4 to 8 tiles from their PLLs (left PLL at X1/Y4,
toggle at X6-X9, Y2-Y4; right PLL at X125/Y4, toggle at X118-X123,
Y4-Y9), and the CLKOS2 routing does not follow that distance (0.781 ns at
X7/Y4, 1.208 ns at X8/Y4), so moving the toggle alone does not bound it.
A probe that placed a toggle at 16 tiles next to PLL_UL in a small design
gave 3.68 ns on every tile, with and without global promotion, and so did
not reproduce the full design's clock routing; it decided nothing.

The failing output hold nets come from framer hold registers that share
their LUT between the A and B words and so cannot move, into output side
registers that found no free tile of their clock nearer (seed 3: three of
the four failing sinks stayed). A version of the placement step that
empties a tile beside such a source for its register (commit dd1871e) was
not routed and is reverted in 4d8ab7d.

## Placement

![placement of seed 1](placement_5d69e6c.png)

Seed 1, colours as in the earlier records.
