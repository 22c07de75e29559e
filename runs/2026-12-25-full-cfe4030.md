# Full-device run of the RTL of cfe4030

`make -j4 full` ran on the tree of cfe4030 (RTL with the deskew start window
on one carry chain per lane, the eye-scan and tracker rules after bad scan
frames, and the output framer across a restart; flow unchanged since
6398d67). Synthesis gave 62,995 LUT4 equivalents (75.3 %), 48,357
flip-flops and 108 block RAMs, against 63,819 on e99908b and 62,115 on
5d69e6c. Three more runs placed and routed the same netlist on seeds 5 to 7
and 8 to 11 (`make pnr` with `SEED` and `EXTRA_SEEDS` in folders of their
own), so that more placements had a chance to route in the time left.

An earlier run of the deskew change alone (7e8d441, 63,089 LUT4
equivalents) was stopped after about 3,150 s of router1 with 70,587,
109,232, 54,861 and 65,891 arcs left on seeds 1 to 4, to give its cores to
the runs of the final RTL. At 3,100 s the layout of e99908b had about 116,000
to 168,000 left.

## Routing

Seeds 3, 6 and 2 routed in 11,633, 10,440 and 14,003 s of router1, and
the bitstream of each packs (`ecppack --compress`, 1,689,692, 1,692,168
and 1,688,323 bytes, not kept). The other seeds were still routing when the
runs were stopped:

| Seed | Arcs left of 286,627 | Router1 time s |
|---|---|---|
| 1 | 18,378 | 14,558 |
| 4 | 65,798 | 14,522 |
| 5 | 48,086 | 10,859 |
| 7 | 62,211 | 10,820 |
| 8 | 21,349 | 10,136 |
| 9 | 22,029 | 10,096 |
| 10 | 21,115 | 10,129 |
| 11 | 75,795 | 10,062 |

## Routed seeds

| Clock | Target MHz | Seed 3 | Seed 2 | Seed 6 | 5d69e6c, seeds 1 to 4 |
|---|---|---|---|---|---|
| clk_proc | 80.16 | 38.24 | 39.24 | 45.53 | 43.64 to 53.04 |
| clk_bus | 125.00 | 67.78 | 65.68 | 64.18 | 70.01 to 78.03 |
| sclk_l | 120.24 | 86.65 | 94.40 | 80.33 | 90.19 to 100.32 |
| sclk_r | 120.24 | 56.68 | 56.01 | 68.77 | 53.75 to 57.81 |

Hold is met on every clock and on every crossing with a hold window on all
three (`tools/check_hold.py`). clk_bus is slower than on every seed of
5d69e6c, clk_proc on seeds 3 and 2 and sclk_l on seeds 3 and 6. On seeds 3
and 2 the clk_proc critical path (26.15 and 25.48 ns, 11 levels) is the new
window check. On seed 3 it runs from the right handoff's parity register
through the playback multiplexer to a lane word, then the lane's
carry chain and range test, to `header_inside` of lane 21 and its
`start_outside` register, with 5.06 ns and 4.50 ns nets across the die.

```
Info:    routing  5.06  8.55 Net u_proc_core.u_deskew.header_start_..._D[1] (91,80) -> (32,90)
Info:    routing  4.50  25.82 Net u_proc_core.u_deskew.header_inside[21] (57,76) -> (80,75)
Info:      setup  0.00  26.15 Source u_proc_core.u_deskew.g_lane[21].lane.header_inside_LUT4_D_Z_TRELLIS_FF_DI.DI
```

On seed 6 it starts at the left input handoff's capture register (21.97
ns).

## Crossing nets

| Row | Budget ns | Seed 3 | Seed 2 | Seed 6 |
|---|---|---|---|---|
| left CLKOS2 to toggle (SDF) | 1.0 | **2.646** | **1.654** | **1.056** |
| right CLKOS2 to toggle (SDF) | 1.0 | **1.491** | **1.552** | **2.889** |
| processing crossing reference | 3.0 | 2.052 | 2.722 | **4.111** |
| left crossing reference, routed net | 1.5 | 0.661 | 0.592 | 0.661 |
| right crossing reference, routed net | 1.5 | 0.661 | 1.123 | 0.711 |
| left input hold | 4.0 | 2.645 | 2.734 | 3.809 |
| right input hold | 4.0 | 3.421 | 3.331 | 2.654 |
| output hold | 3.0 | 2.384 | 2.457 | 2.766 |

The check fails on every routed seed, on the CLKOS2 routing to both
crossing reference toggles, and on seed 6 also on the processing crossing
reference. Every other row is within its budget; the output hold, which
missed on seeds 2 to 4 of 5d69e6c, passes on all three.

## Placement

![placement of seed 3](placement_cfe4030.png)

Seed 3, colours as in the earlier records.

## Not done

- Seeds 1, 4, 5 and 7 to 11 did not finish.
- `make full` waits for all four of its seeds, so its summary step did not
  run; the checks of seeds 3, 2 and 6 were run by hand with the same scripts
  (`check_crossing_nets.py --sdf`, `check_hold.py --crossings`,
  `pnr_summary.py`, `placement_png.py`) and `ecppack`.
