# Routed whole design

The whole design was synthesized with `flow/synth.tcl` and placed and
routed with the place-and-route rule of the Makefile (`make seeds`,
nextpnr-ecp5 0.11.1, static placer, router2, the hand floorplan of
`flow/floorplan.py`) on seeds 1 to 4. The final run used the RTL of commit
e34ff1c with the floorplan of commit 825b691. Seeds 1, 2 and 4 routed, and
seed 3 stalled and was stopped. No option allows a failure, so nextpnr ends
each routed seed with errors for the clocks it misses. `ecppack --compress`
packed the bitstream of seed 1 (1,631,304 bytes). The tables below come
from `scripts/pnr_report.py` and `scripts/crossing_check.py` on the seeds'
folders and from `scripts/run_record.py`, whose record was written to a
scratch folder and is summarized here. The first routing, of the RTL of
commit b8a4629 with the floorplan of commit 36bc2d4, is kept at the end.

## Cause and fix

The earlier netlists placed legally but router2 stalled at about 16,000
overused wires (runs/2026-12-21-pnr). The congestion sat in the middle of
the die, on the reference store's crossbar, the front's batch buses and the
lanes of the two middle streams. Three changes were made.

- The store combines the eight banks of a group per port instead of per
  stream, so a bank word has one sink instead of two, and a port serves one
  read per bank group a cycle (commit b8a4629, *Design review*, section
  Store crossbar and query loads). The store alone went from 4,755 to 2,719
  LUT4 and from 2,005 to 957 flip-flops.
- The front sends a batch one query a cycle to a query queue in each
  streamer, and each query reaches its lane in a load word, so the four
  per-stream batch registers and the 28 lane query buses are gone.
- The floorplan keeps the lanes off the two middle DSP blocks of each row
  and lays out the RAMs of a bank group by RAM (commit 36bc2d4). The later
  netlist of commit e34ff1c routed on none of four seeds with it, and
  routed on seeds 1, 2 and 4 once the groups of rows 22 and 70 moved left
  of the middle and those of rows 46 and 82 right (commit 825b691).

| RTL and floorplan | Seeds | Lowest overused wires (iteration) | Outcome |
| --- | --- | --- | --- |
| 4dc75ad, earlier floorplan | 1 to 4 | 16,693 to 17,537 (8 or 9) | stalled |
| b8a4629, earlier floorplan | 1 to 4 | 1,886 (21), 5,622 (16), 4,753 (14), 2,442 (24) | stalled, rising |
| b8a4629, lanes off the middle blocks | 1 | 235 (33) | stalled, rising |
| b8a4629, banks spread over the whole row | 1 | 6,740 (15, still falling slowly) | stopped |
| b8a4629, groups centred | 1 | 0 (98) | routed |
| b8a4629, groups centred | 2 | 452 (31), 1,336 at 55 | stopped |
| b8a4629, groups centred | 3 | 466 (35), 1,278 at 59 | stopped |
| b8a4629, groups centred | 4 | 0 (111) | routed |
| e34ff1c, groups centred | 1 to 4 | all rising past 2,900 when stopped | stalled |
| e34ff1c, groups shifted (committed) | 1 | 0 (84) | routed |
| e34ff1c, groups shifted (committed) | 2 | 0 (179) | routed |
| e34ff1c, groups shifted (committed) | 3 | 368 (33), 3,353 at 61 | stopped |
| e34ff1c, groups shifted (committed) | 4 | 0 (80) | routed |

On commit e34ff1c seed 1 took 228 s of annealing placement and 333 s of router2.

## Utilisation, seed 1

| Resource | Used | Device | Estimate |
| --- | --- | --- | --- |
| LUT4 positions (TRELLIS_COMB) | 56,197 (67.2 %) | 83,640 | 45,200 |
| FF (TRELLIS_FF) | 41,636 (49.8 %) | 83,640 | |
| block RAM (DP16KD) | 164 (78.8 %) | 208 | 166 |
| multiplier (MULT18X18D) | 93 (59.6 %) | 156 | 93 |
| IO (TRELLIS_IO) | 85 | 365 | |
| PLL (EHXPLLL) | 2 | 4 | |

## Clocks

Fmax from the routed delays. Hold slack is computed by `pnr_report.py` from
the routed SDF, because nextpnr prints only the count of hold violations,
which is 0 on every routed seed.

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 4 (MHz) | Worst hold slack, seed 1 (ns) |
| --- | --- | --- | --- | --- | --- |
| search_clock | 75 | 58.83 FAIL | 51.32 FAIL | 48.54 FAIL | 0.363 |
| rgmii_a_rx_clk | 125 | 125.87 | 122.68 FAIL | 107.81 FAIL | 0.394 |
| rgmii_b_rx_clk | 125 | 146.48 | 107.69 FAIL | 141.62 | 0.394 |
| tx_clock | 125 | 172.47 | 155.88 | 164.58 | 0.394 |
| hram_clock | 100 | 104.99 | 98.02 FAIL | 115.62 | 0.228 |
| hram_clock_90 | 100 | 340.37 | 718.39 | 378.79 | 6.074 |
| ft_clk | 100 | 107.14 | 112.70 | 98.98 FAIL | 0.400 |

    Info: Max frequency for clock '$glbnet$rgmii_a_rx_clk$TRELLIS_IO_IN': 125.87 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$hram_clock': 104.99 MHz (PASS at 100.00 MHz)
    ERROR: Max frequency for clock                 '$glbnet$search_clock': 58.83 MHz (FAIL at 75.00 MHz)
    Info:     iter=84 wires=1181641 overused=0 overuse=0 archfail=0

On seed 1 every clock but the search clock is met.

## Worst paths, seed 1

| Clock | Slack (ns) | Delay (ns) | Path |
| --- | --- | --- | --- |
| search_clock | -3.665 | 16.998 | the synchronized HyperRAM ready flag, through the scan reader's abort, take_word and response_ready, to the clock enables of the HyperRAM response FIFO's read queue |
| rgmii_a_rx_clk | 0.055 | 7.945 | port A's parser window to its ARP target flag |
| hram_clock | 0.475 | 9.525 | the write queue's fetch to its own queue |
| ft_clk | 0.666 | 9.334 | the sampled ft_txe_n to ft_rd_n |
| rgmii_b_rx_clk | 1.173 | 6.827 | port B's point FIFO write state to its RAM address |
| tx_clock | 2.202 | 5.798 | port A's ARP responder field select |

The worst search path of the first routing, from the front's query count
through the scan reader into the same FIFO (17.2 ns), is gone since the
reader's ready is registered (commit 2b69804). The reader's abort, which
follows the HyperRAM ready flag in the same cycle, now leads the same chain.

## Clock crossings

`crossing_check.py` ran on a whole routed design for the first time on the
first routing. It found and bounded 101 rows of crossings (handshake data,
levels, Gray pointers, toggles, resets and the unit FIFOs' RAMs). At first
100 passed. It failed the scan store's request queue, whose distributed RAM
is written on search_clock and read on hram_clock, because yosys had merged
the queue's write_pointer with committed_pointer, which always equal it
when every word ends a unit, and nextpnr kept only the second name. It also
found no path for nextpnr's 1.97 ns `<async> -> <async>` report, the pin
ft_rst_n following rst_n. Neither was an unsafe crossing. The check now
takes the merged register's second name from its hdlname attribute and
times pin-to-pin paths, with flow tests that fail without the change and a
new one in which an unsafe RAM crossing still fails (commit ae977ca). On
seeds 1, 2 and 4 of the final run:

    crossings: 899 endpoints and 52 memory cells pass

## First routing, RTL of commit b8a4629

With the floorplan of commit 36bc2d4 seeds 1 and 4 routed (table above).

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 4 (MHz) |
| --- | --- | --- | --- |
| search_clock | 75 | 58.11 FAIL | 56.10 FAIL |
| rgmii_a_rx_clk | 125 | 102.82 FAIL | 125.02 |
| rgmii_b_rx_clk | 125 | 119.50 FAIL | 130.53 |
| tx_clock | 125 | 158.23 | 160.75 |
| hram_clock | 100 | 108.79 | 95.95 FAIL |
| hram_clock_90 | 100 | 323.21 | 718.39 |
| ft_clk | 100 | 101.25 | 101.78 |

Its seed 1 used 56,069 LUT positions and 41,552 flip-flops, and its
bitstream packed too.

## Not checked

The delays are nextpnr's own model for speed grade 7 at one corner, without
clock network skew. Seed 3 has no routed figures. The bitstream was packed
but not loaded into a device. Timing does not close: the search clock
misses 75 MHz by 16 MHz to 26 MHz on every seed, and seeds 2 and 4 also
miss a receive clock and the HyperRAM or bridge clock.
