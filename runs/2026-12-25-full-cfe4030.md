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

Seed 3 routed in 11,633 s of router1. The bitstream of seed 3 packs
(`ecppack --compress`, 1,689,692 bytes, not kept). The other seeds were
still routing when the runs were stopped:

| Seed | Arcs left of 286,627 | Router1 time s |
|---|---|---|
| 1 | 22,215 | 11,906 |
| 2 | 21,258 | 11,905 |
| 4 | 83,707 | 11,791 |
| 5 | 61,905 | 8,238 |
| 6 | 22,429 | 8,269 |
| 7 | 76,949 | 8,288 |
| 8 | 36,107 | 7,371 |
| 9 | 37,633 | 7,478 |
| 10 | 35,157 | 7,511 |
| 11 | 82,290 | 7,509 |

The runs were stopped there. Only seed 3 has timing, hold and crossing-net
figures.

## Seed 3

| Clock | Target MHz | Seed 3 | 5d69e6c, seeds 1 to 4 |
|---|---|---|---|
| clk_proc | 80.16 | 38.24 | 43.64 to 53.04 |
| clk_bus | 125.00 | 67.78 | 70.01 to 78.03 |
| sclk_l | 120.24 | 86.65 | 90.19 to 100.32 |
| sclk_r | 120.24 | 56.68 | 53.75 to 57.81 |

Hold is met on every clock and on every crossing with a hold window
(`tools/check_hold.py`). clk_proc, clk_bus and sclk_l are slower than on any
seed of 5d69e6c. The clk_proc critical path (26.15 ns, 11 levels, 23.18 ns
of routing) is the new window check: from the right handoff's parity
register through the playback multiplexer to a lane word, then the lane's
carry chain and range test, to `header_inside` of lane 21 and its
`start_outside` register, with 5.06 ns and 4.50 ns nets across the die.

```
Info:    routing  5.06  8.55 Net u_proc_core.u_deskew.header_start_..._D[1] (91,80) -> (32,90)
Info:    routing  4.50  25.82 Net u_proc_core.u_deskew.header_inside[21] (57,76) -> (80,75)
Info:      setup  0.00  26.15 Source u_proc_core.u_deskew.g_lane[21].lane.header_inside_LUT4_D_Z_TRELLIS_FF_DI.DI
```

The crossing-net check fails on both crossing references' CLKOS2 routing
to the toggle, 2.646 ns on the left (toggle at X5/Y41) and 1.491 ns on the
right, against 1.0. Every other row is within its budget, among them the
output hold (2.384 ns against 3.0, which missed on seeds 2 to 4 of
5d69e6c), the input holds (2.645 and 3.421 against 4.0) and the routed
crossing reference nets (0.661 against 1.5).

## Placement

![placement of seed 3](placement_cfe4030.png)

Seed 3, colours as in the earlier records.

## Not done

- Seeds other than 3 did not finish, so the layout has no second routed seed.
- `make full` waits for all four of its seeds, so its summary step did not
  run; the checks of seed 3 were run by hand with the same scripts
  (`check_crossing_nets.py --sdf`, `check_hold.py --crossings`,
  `pnr_summary.py`, `placement_png.py`) and `ecppack`.
