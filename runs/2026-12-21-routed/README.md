# First routed whole design

The whole design was synthesized with `flow/synth.tcl` from the RTL of
commit b8a4629 and placed and routed with the place-and-route rule of the
Makefile (`make seeds`, nextpnr-ecp5 0.11.1, static placer, router2, the
floorplan of commit 36bc2d4) on seeds 1 to 4. Seeds 1 and 4 routed. Seeds 2
and 3 did not and were stopped. No option allows a failure, so nextpnr ends
each routed seed with errors for the clocks it misses. `ecppack --compress`
packed the bitstream of seed 1 (1,627,171 bytes). The tables below come
from `scripts/pnr_report.py` and `scripts/crossing_check.py` on the seeds'
folders and from `scripts/run_record.py`, whose record was written to a
scratch folder and is summarized here.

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
  and lays out the RAMs of a bank group by RAM (commit 36bc2d4).

| Netlist and floorplan | Seeds | Lowest overused wires (iteration) | Outcome |
| --- | --- | --- | --- |
| 4dc75ad, earlier floorplan | 1 to 4 | 16,693 to 17,537 (8 or 9) | stalled |
| b8a4629, earlier floorplan | 1 to 4 | 1,886 (21), 5,622 (16), 4,753 (14), 2,442 (24) | stalled, rising |
| b8a4629, lanes off the middle blocks | 1 | 235 (33) | stalled, rising |
| b8a4629, banks spread over the whole row | 1 | 6,740 (15, still falling slowly) | stopped |
| b8a4629, committed floorplan | 1 | 0 (98) | routed |
| b8a4629, committed floorplan | 2 | 452 (31), 1,336 at 55 | stopped |
| b8a4629, committed floorplan | 3 | 466 (35), 1,278 at 59 | stopped |
| b8a4629, committed floorplan | 4 | 0 (111) | routed |

Seed 1 took 416 s of annealing placement and 337 s of router2.

## Utilisation, seed 1

| Resource | Used | Device | Estimate |
| --- | --- | --- | --- |
| LUT4 positions (TRELLIS_COMB) | 56,069 (67.0 %) | 83,640 | 45,200 |
| FF (TRELLIS_FF) | 41,552 (49.7 %) | 83,640 | |
| block RAM (DP16KD) | 164 (78.8 %) | 208 | 166 |
| multiplier (MULT18X18D) | 93 (59.6 %) | 156 | 93 |
| IO (TRELLIS_IO) | 85 | 365 | |
| PLL (EHXPLLL) | 2 | 4 | |

## Clocks

Fmax from the routed delays. Hold slack is computed by `pnr_report.py` from
the routed SDF, because nextpnr prints only the count of hold violations,
which is 0 on both seeds.

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 4 (MHz) | Worst hold slack, seed 1 (ns) |
| --- | --- | --- | --- | --- |
| search_clock | 75 | 58.11 FAIL | 56.10 FAIL | 0.394 |
| rgmii_a_rx_clk | 125 | 102.82 FAIL | 125.02 | 0.394 |
| rgmii_b_rx_clk | 125 | 119.50 FAIL | 130.53 | 0.394 |
| tx_clock | 125 | 158.23 | 160.75 | 0.394 |
| hram_clock | 100 | 108.79 | 95.95 FAIL | 0.228 |
| hram_clock_90 | 100 | 323.21 | 718.39 | 6.150 |
| ft_clk | 100 | 101.25 | 101.78 | 0.394 |

    ERROR: Max frequency for clock '$glbnet$rgmii_b_rx_clk$TRELLIS_IO_IN': 119.50 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock '$glbnet$rgmii_a_rx_clk$TRELLIS_IO_IN': 102.82 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$hram_clock': 108.79 MHz (PASS at 100.00 MHz)
    ERROR: Max frequency for clock                 '$glbnet$search_clock': 58.11 MHz (FAIL at 75.00 MHz)
    Info:     iter=98 wires=1176881 overused=0 overuse=0 archfail=0

## Worst paths, seed 1

| Clock | Slack (ns) | Delay (ns) | Path |
| --- | --- | --- | --- |
| search_clock | -3.877 | 17.210 | the front's query count compare, through the scan reader's take_word and response_ready, to the clock enables of the HyperRAM response FIFO's read queue, 67 rows apart (13.9 ns of routing) |
| rgmii_a_rx_clk | -1.726 | 9.726 | port A's ARP crossing source reset to the packet writer's pending register |
| rgmii_b_rx_clk | -0.368 | 8.368 | port B's configuration pending flag to the enables of its configuration register |
| ft_clk | 0.123 | 9.877 | the result FIFO's read pointer to its own enables |
| hram_clock | 0.808 | 9.192 | the write queue's fetch to the request queue's enables |
| tx_clock | 1.680 | 6.320 | port B's ARP responder field counter |

On seed 4 the worst search path runs from the result FIFO's write state in
the host port to the same response FIFO enables (-4.492 ns), and the worst
HyperRAM path from the write queue's fetch to its own queue enables
(-0.422 ns).

## Clock crossings, seed 1

`crossing_check.py` ran on a whole routed design for the first time. It
found and bounded 101 rows of crossings (handshake data, levels, Gray
pointers, toggles, resets and the unit FIFOs' RAMs). At first 100 passed.
It failed the scan store's request queue, whose distributed RAM is written
on search_clock and read on hram_clock, because yosys had merged the
queue's write_pointer with committed_pointer, which always equal it when
every word ends a unit, and nextpnr kept only the second name. It also
found no path for nextpnr's 1.97 ns `<async> -> <async>` report, the pin
ft_rst_n following rst_n. Neither was an unsafe crossing. The check now
takes the merged register's second name from its hdlname attribute and
times pin-to-pin paths, with flow tests that fail without the change and a
new one in which an unsafe RAM crossing still fails (commit ae977ca). Run
again on both routed seeds:

    crossings: 899 endpoints and 52 memory cells pass

## Not checked

The delays are nextpnr's own model for speed grade 7 at one corner, without
clock network skew. Seeds 2 and 3 have no routed figures. The bitstream was
packed but not loaded into a device. Timing does not close: the search
clock misses 75 MHz by 17 MHz to 19 MHz, the receive clocks miss on seed 1
and the HyperRAM clock on seed 4.
