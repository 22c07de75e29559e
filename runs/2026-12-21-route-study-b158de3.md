# Why the layout of b158de3 does not route

The netlist of commit b158de3 (61,803 LUT4 equivalents, 47,817 flip-flops,
80 % of the logic cells after packing) was placed and routed again with
nextpnr-ecp5 0.11.1 to find where routing fails, using the placement of
seed 3 from `runs/2026-12-21-full-b158de3.md` and new placements. router2
was run with `--router2-heatmap`, and the hot tiles were mapped to units by
cell name.

## Where the overuse is

In router2's first pass every 8 x 8 block of tiles is overused (325 to
3,023 wires each), about 34,000 of them wires inside a tile (LUT, M, CE and
LSR inputs), and the logic fill is 75 to 100 % everywhere: 6,055 of 10,152
logic tiles have all eight LUTs in use. From the seventh pass the overuse
sits in a few regions, and they follow the units built around block RAM:

- Block RAM row 46 held 45 of its 52 blocks (spy 28, deskew 13, link 4), so
  about 9,500 LUTs of spy and deskew logic were drawn into one band across
  the die (y 40 to 55, 8 of 96 rows, 20 % of the overuse). The right halves
  of rows 70 and 82 held no block RAM at all.
- The bottom edge (output framer), the sorter at the lower right and the
  left link column.

Share of overuse over share of logic at pass 7:

| Deskew | Spy | Output framer | Spy bridge | Sorter | Cluster engine | MAC | Monitor |
|---|---|---|---|---|---|---|---|
| 2.19 | 1.98 | 1.94 | 3.0 | 1.02 | 0.66 | 0.21 | 0.16 |

Other placements put the block RAMs in other rows, and the hot spots moved
with them (spy 2.01, deskew 2.06, readout 2.11 on a placement that filled
row 70). No net dominates: the 40 most congested nets hold about 4 % of
the overuse. Six reset nets drive 16,535 LSR pins through the fabric
(`rst_bus` 4,457, `rst_sclk_l` and `rst_sclk_r` 3,190 each, the pipeline
restart 2,763, `rst_proc` 1,949, the readout write reset 991), because
nextpnr puts only clock nets on the global network. router2 doubles the
weight of shared wires after every pass, so by pass 10 routes grow by about
1 % per pass and the overuse rises again; a slower schedule stops at the
same level.

## Runs

Seed 3 and router2 with a bounding-box margin of 10 tiles unless the row
says otherwise. "Resets global" is a pre-pack script that puts the six
reset nets' LSR pins behind a DCCA; "deskew region" constrains the deskew
to x 56 to 124, y 60 to 80, which puts its 16 block RAMs on row 70.

| Placement | Router | Lowest overuse (pass) | Outcome |
|---|---|---|---|
| seed 3 of the committed flow | default | 36,374 (8) | as before |
| same | alternate weights | 35,822 (13) | flat |
| same | margin 10 | 33,242 (8) | rising from pass 10 |
| `--no-tmdriv`, 7 % less wire | margin 10 | 33,046 (7) | rising |
| resets global, timing-driven | margin 10 | 34,009 (6) | stopped |
| deskew region only, timing-driven | margin 10 | 60,254 (3) | stopped |
| `--no-tmdriv`, resets global, deskew region, 12 % less wire | margin 10 | 23,153 (8) | rising from pass 10 |
| same | weight growth 1.5 per pass | 22,588 (10) | rising from pass 12 |
| same | margin 20 | 24,001 (8) | stopped |
| same, seeds 1 and 2 | margin 10 or growth 1.3 to 1.5 | 23,560 to 24,656 | rising |
| same, timing-driven | margin 10 | 33,145 (7) | about 9,000 worse |
| same plus 2,000 unconnected LUTs in a region | margin 10 or 1.5 | 25,903 to 27,112 | the LUTs bunched in a corner; worse |
| regions for spy, deskew and readout | | | static placer stuck in its final legalisation for over 12 minutes |
| `--no-tmdriv`, resets global, deskew region | router1 | 0 arcs left after 9,158 s of routing | routed |

router1 on that placement routed the whole design, the first routed layout
of the complete design:

```
Info:     865372 |   298172     555202 |   74   250 |         0|       7.58    9157.76|
Info: Max frequency for clock                  '$glbnet$sclk_l': 85.03 MHz
Info: Max frequency for clock                  '$glbnet$sclk_r': 55.23 MHz
Info: Max frequency for clock                 '$glbnet$clk_bus': 67.57 MHz
Info: Max frequency for clock                '$glbnet$clk_proc': 53.99 MHz
```

The run was made from the placed netlist without a timing report, so its
crossing nets and hold were not checked, and the frequency targets were not
applied to it. The placement took 12 minutes with five runs sharing the
cores and left 576,881 of wire (the committed flow's seed 3: 654,943). Without timing
weights its estimates were clk_proc 51.05, clk_bus 60.38, sclk_l 79.83 and
sclk_r 45.56 MHz.

## What followed

The three changes that helped together (resets on global buffers, the
deskew on row 70, placement for wire length) went into the full-size flow
(`flow/reset_globals.py`, `flow/floorplan.py`, `TMDRIV` in the Makefile).
The committed script moves only the LSR pins in each reset's own clock
domain, so that reset crossings stay on fabric nets where the crossing-net
check finds them; the study's script moved all of them. router1 routes this
configuration in about two and a half hours, while router2 stops at
22,588 wires. For timing the design still has to shrink where the block
RAM units sit (spy, deskew, readout, output framer), or fewer data
registers must carry a reset, and the placement must become timing-driven
again. HeAP, which a floorplan with one block RAM
row per unit needs, was not run.
