# Deskew start window on one carry chain per lane (7e8d441)

The layout of e99908b did not route (`runs/2026-12-22-full-e99908b.md`), and
the deskew had grown by about 1,700 LUT4 equivalents with the schedule start
window. We synthesized the deskew out of context (`sim/deskew/ooc_top.sv`,
`synth_ecp5 -nowidelut`, hierarchy kept) with parts of the window removed,
to see where the cells went:

| Netlist | CCU2C | LUT4 | FF | LUT4 equivalents, whole block |
|---|---|---|---|---|
| 5d69e6c, no window | 197 | 4,628 | 2,941 | 5,022 |
| e99908b | 661 | 5,354 | 3,192 | 6,676 |
| e99908b, compares removed | 226 | 5,008 | 3,056 | 5,460 (inside the shared logic) |
| 7e8d441 | 451 | 5,064 | 3,093 | 5,966 |

The two 12-bit magnitude compares per lane (`label >= window_low`,
`label <= window_high`) cost 435 carry cells and 281 LUTs in the shared
logic, about 36 LUT4 equivalents per lane. The frames outside the window
while no schedule runs were tracked a second time in the shared logic (191
LUTs, 96 flip-flops), beside the CRC verdict tracking the lanes already had.

## Change

- Each lane adds its label to `window_negated`, the lower bound negated
  modulo 4096, on one carry chain without carry in, and tests the sum in
  plain logic: 0 to 14 is inside, and 532 to 546 while the window
  straddles the orbit wrap, where the labels from 0 land then. A script
  compared the rule with `(H - low) mod 3564 <= 14` for every bound and
  every valid label (3,564 x 3,564 cases) and found no difference. The
  bound and the split flag are formed from `latency_low - bx`, and the
  upper bound is gone.
- The lanes report a ring 0 that follows a passed header outside the window
  while no bunch-clock schedule runs, on their own `outside` output, using
  the verdict they already keep (`pass_now`).

The deskew unit tests pass in both builds, and the short top-level run gave
95 of 99 with the four listed misses, as before.

## Results

Whole design: 63,089 LUT4 equivalents against 63,819 on e99908b and 62,115
on 5d69e6c. Out of context at 107 MHz (`sim/deskew/ooc.sh`):

| Seed | 7e8d441 (MHz) | e99908b (MHz) |
|---|---|---|
| 1 | 104.29 | 108.90 |
| 2 | 101.52 | 103.50 |
| 3 | 102.19 | 102.73 |
| 4 | 104.30 | 103.51 |

The target is missed on every seed. The critical path now runs from the
input handoff's parity register through the lane word multiplexer, the new
carry chain and four LUT levels of the range test to `header_inside`:

```
Info:   clk-to-q  0.46  0.46 Source parity_chosen_l_TRELLIS_FF_Q.Q
Info:    routing  1.54  2.00 Net parity_chosen_l (33,9) -> (42,21)
Info:    routing  1.00  3.20 Net lane_word_l[75] (42,21) -> (41,20)
Info:      logic  0.35  4.02 Source u_deskew.g_lane[4].lane.header_inside_..._CCU2C_S0$CCU2_COMB1.F
Info:    routing  1.14  9.52 Net u_deskew.header_inside[4] (43,20) -> (33,21)
```

ABC maps the 13-input range test in four levels although two would do.

## Not done

- The per-lane judgement was not moved to a shared judge that visits the
  lanes' kept labels once per frame. It would have saved about the same
  again but would start a schedule on a verdict one frame old, which the
  unit and top-level tests do not expect.
- The range test was not written with LUT primitives to cut its depth.
