# Full-device run of the RTL of e99908b (not routed)

`make -j4 full` ran on the tree of a7f6168 (RTL of e99908b: the deskew
schedule start window and the eye-scan retry; flow unchanged since 6398d67).
Synthesis gave 63,819 LUT4 equivalents (76.3 %, 62,115 on 5d69e6c),
48,424 flip-flops and 108 block RAMs. Placement (static placer, for wire
length) and the pre-route step finished on all four seeds in about 20
minutes, and router1 started on 289,012 arcs at 18:50. When the run was
stopped, about four hours later, no seed had routed:

| Routing time s | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1,000 | 189,271 | 199,434 | 204,252 | 192,481 |
| 2,000 | 162,575 | 175,518 | 189,536 | 171,898 |
| 4,000 | 116,207 | 150,132 | 168,138 | 144,911 |
| 6,000 | 83,708 | 128,429 | 156,983 | 118,883 |
| 8,000 | 62,557 | 103,623 | 139,101 | 101,836 |
| 10,000 | 50,728 | 87,696 | 125,552 | 92,176 |
| 12,000 | 42,530 | 80,605 | 111,076 | 84,038 |
| 14,000 | 38,949 | 73,132 | 99,827 | 73,920 |
| last | 35,805 at 14,448 s | 73,031 at 14,350 s | 95,779 at 14,425 s | 73,664 at 14,468 s |

The layout of 5d69e6c, with 2.7 % fewer LUTs, routed on all four seeds in 4,244
to 5,892 s. The growth is in the deskew, 6,635 LUT4 equivalents in the
hierarchical netlist against 4,937 on 5d69e6c, placed beside its block RAM
row, where the routing study of 811dacf found the congestion. Most of it is
the window compare, two 12-bit compares of each lane's header against
registered bounds. A single 13-bit subtraction per lane was tried out of
context and gave more cells (6,981 LUT4s against 6,430 for the two
compares, seed 1) and 93.09 to 99.62 MHz against 107, so it was put back.
The runs were then stopped. No routed design, timing report,
crossing-net or hold result, placement picture or bitstream exists for
this RTL; the last routed layout is that of 5d69e6c
(`runs/2026-12-22-full-5d69e6c.md`).

Next run: make the window check cheaper before the layout, for example
judged once per frame on the label each lane already keeps, and route
again.
