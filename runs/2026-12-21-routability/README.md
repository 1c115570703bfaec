# Routability of the registered unit interfaces

The netlist of commit bbd05e8, which has the registered unit interfaces, the distance limit and the pass time bound but not yet the retimed FT601 bus, was placed with the Makefile's rule of that time (static placer, router2) on seeds 1 to 4. Every seed was stopped by `scripts/route_watch.py`: router2's overuse fell to a least value and then rose for good.

| Seed | Least overuse (iteration) | Overuse when stopped (iteration) | Search clock, placer's estimate |
| --- | --- | --- | --- |
| 1 | 316 (about 35) | 2,345 (65) | 51.96 MHz |
| 2 | 247 (about 50) | 1,583 (78) | 52.52 MHz |
| 3 | 671 (about 30) | 4,419 (55) | 44.97 MHz |
| 4 | 744 (about 30) | 4,678 (53) | 54.98 MHz |

The release 1.0 netlist routed seeds 1, 2 and 4 the same way with overuse below 50 by iteration 40. The new netlist is larger by 1,783 LUTs (3.6 %) and 2,244 flip-flops (5.1 %) before packing (49,839 to 51,622 LUTs, counting a CCU2C as two, and 43,918 to 46,162 flip-flops); 59,412 TRELLIS_COMB of 83,640 after packing. Most of the growth is in the lanes (about 50 LUTs and 50 flip-flops each), the census accumulator (404 to 1,325 LUTs), the scan writer (336 to 817) and the registered outputs of the streamers.

## Cause

nextpnr's congestion map of seed 1 (`--router2-heatmap`, iteration 44) put the overused wires at x 29 to 51, y 61 to 77: the left half of bank group 2's block RAM row (y = 70) and the lanes of stream 1 in the DSP row y = 58. The most congested nets were those of the store's group OR (`back.store.group_next`), stream 1's lanes and the search front's transform and probe engine.

## Attempts

| Attempt | Seeds | Result |
| --- | --- | --- |
| First multiplexer stage of each bank group in a region around its block RAM row (`flow/floorplan.py`, about 545 cells a group) | 1, 2 | seed 1: placer's estimate 59.92 MHz, least overuse 404, rising; seed 2: least 202 at iteration 45, 9,976 at 94 |
| Heap placer, density 0.7 and 0.8, with the regions | 1, 3 | least overuse 908 and 2,292, rising; the two densities gave the same placement |
| router2's alternate weights | 1 | 4,545 at iteration 31, stopped |
| router1 with the static placer and the regions | 1, 2 | both routed, in 976 and 737 s of routing |

| Clock (MHz) | Target | Seed 1, router1 | Seed 2, router1 |
| --- | --- | --- | --- |
| search_clock | 75 | 73.05 | 80.46 |
| hram_clock | 100 | 111.97 | 110.84 |
| ft_clk | 100 | 135.24 | 139.08 |
| rgmii_a_rx_clk | 125 | 153.78 | 149.61 |
| rgmii_b_rx_clk | 125 | 146.28 | 143.62 |
| tx_clock | 125 | 159.67 | 127.62 |

Lines from the nextpnr log of seed 2:

```
Info: Routing complete.
Info: Router1 time 737.04s
Info: Max frequency for clock                 '$glbnet$search_clock': 80.46 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock                   '$glbnet$hram_clock': 110.84 MHz (PASS at 100.00 MHz)
```

## Fix

The Makefile's rule routes with router1 (commit 8562f4b), and the floorplan keeps the regions of the bank groups' first stage. Commit 8562f4b then routed on all four seeds, with every clock but the search clock met on each. On every seed the worst search group ran from one port's fill count in the scan writer through both ports' take logic into the other count's enables, because the writer compared a 15-bit count with 16,384. Commit cad3d40 tests the count's top bit instead, which is exact because a count never passes 16,384.

| Search clock (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| 8562f4b | 67.23 | 64.69 | 66.47 | 68.71 |
| cad3d40 | 58.17 | 72.91 | 73.30 | 62.72 |

The scan writer's group is gone on seeds 1 to 3 of cad3d40 and down to 10 endpoints at -0.45 ns on seed 4. The worst group of seeds 1, 2 and 4 is now the scan reader's path from its pending words through logic that synthesis merged with the search front's read logic into the reader's output registers (70 endpoints at -3.86 ns on seed 1, 17 at -0.38 ns on seed 2), and seed 3 misses by 0.31 ns on 2 endpoints of the keyframe builder. The run of commit cad3d40 is in runs/2026-12-21-pnr-cad3d40.

![placement of seed 2 with router1](placement.png)

## Not checked

These runs were made to find a router that converges. They wrote no routed netlist or SDF, so hold, the crossings and the interface budgets were not checked on them, and their netlist lacks the FT601 retiming of commit be12f61. The runs with the placer's density and router2's alternate weights were stopped by hand once their overuse rose.
