# Release 1.4 runs from clean checkouts

Release 1.4 takes the edge marker last in the bridge bus, so that the
marker's sample no longer heads the bridge's strobe paths, and keeps the
packer, the host port's search flip-flops and the result FIFO's search side
in one floorplan region. Commit 1a3c7dc is the release: VERSION and the
VERSION register read 1.4. Two clean checkouts were run.

- `make full` of 2086c55, the release RTL with the floorplan of release 1.3,
  ran every stage. Its place and route missed the search clock on all four
  seeds (runs/2026-12-23-pnr-2086c55), and its other stages are the figures
  of this release, since 1a3c7dc changes only `flow/floorplan.py`, the
  Makefile's committed seed and documents.
- On 1a3c7dc, `make synth`, `make -k -j4 seeds`, `scripts/run_record.py`,
  `make bitstream` and `make release` were run by hand in that order, the
  steps of `make full-implementation` without the units alone and
  `make outputs`, whose inputs did not change.

| Run | Command | Commit | Result |
| --- | --- | --- | --- |
| Place and route, seeds 1 to 4 | `make -k -j4 seeds`, `scripts/run_record.py` | 1a3c7dc | seeds 2 (committed) and 4 meet every clock, hold too; seeds 1 and 3 miss the search clock (73.15 and 72.30 MHz); every crossing passes on all four; runs/2026-12-23-pnr-1a3c7dc |
| Place and route, seeds 1 to 4 | `make full` | 2086c55 | every seed misses the search clock, 64.51 to 74.42 MHz; runs/2026-12-23-pnr-2086c55 |
| Bitstream and hand-off | `make bitstream`, `make release` | 1a3c7dc | seed 2 packs with `ecppack --compress`, 1,694,888 bytes, USERCODE 0x00010004 |
| Units alone | `make ooc-units` | 2086c55 | every unit meets a third above its clock on seeds 1 and 2 but search_back (99.9 and 108.6 MHz against 100); host_port's bridge clock 146.7 and 143.5 MHz against 133, its search clock 115.0 and 110.9 against 100 |
| Unit outputs | `make outputs` | 2086c55 | every unregistered output of 31 of 31 units is listed with its reason |
| Bridge protocol model | `make model` | 2086c55 | 13 of 13 Murphi runs end as expected |
| Bridge bus equivalence | `make bridge-equivalence` | 2086c55 | control outputs proved equal to release 1.3, data words equal over 20 cycles, the planted copy fails |
| Full-length runs | `make -C tb full` | 2086c55 | 23 of 23 pass with every record exact |
| Line coverage | `make coverage` | 2086c55 | 95.6 % (4,086 of 4,275 lines), 3,338 of 3,493 points, 48 of 48 tests passed |
| Four-state run (Icarus) | `make smoke` | 2086c55 | no unknown control output or data bus from the end of reset to 664.389 us, 264 HyperRAM transactions checked |
| Netlist run (Verilator) | `make -C tb gate` | 2086c55 | the same run on the synthesized netlist, every record judged against the model |
| Study | `make study` | 2086c55 | runs/study/figures.md regenerated; only its commit line changed |

`make full` of 2086c55 ended with two misses listed: "place and route: a
target was missed" and "units alone: a unit missed its clock".

## Bridge clock

The bridge bus now computes every register's next value as if the edge
came and applies the marker last, in a clock enable or in the one LUT in
front of the register. The read permissions select among compares of the
registered command count, where three carry chains ran in series, two of
them 32 bits wide because of the casts in the compare. The command parser
decodes the RESET_CONTROL address when the command word is taken.

| Figure | Release 1.3 (74ba9ad) | Release 1.4 |
| --- | --- | --- |
| host_port alone, bridge clock, seeds 1 and 2 | 123.5, 114.0 MHz | 146.7, 143.5 MHz |
| host_port alone, search clock, seeds 1 and 2 | 102.2, 111.2 MHz | 115.0, 110.9 MHz |
| full device, bridge clock, seeds 1 to 4 | not routed, 100.54, 112.79, 107.92 MHz | 111.53, 112.32, 113.52, 109.36 MHz |
| worst bridge path starts at | `host.bridge.bus.toggle_seen` on every routed seed | the ft_txe_n I/O register on seed 2 |

The release 1.3 figures of host_port alone were measured again before the
change, on accc959, whose RTL is that of 74ba9ad, with the same result. The intermediate
form, with the marker taken last but the 32-bit compares kept, reached 114.1
and 113.3 MHz alone, which is how the compares were found.

## Search clock and the host region

On 2086c55 every seed missed the search clock on the same path, from a
register of the packer's record writer through two LUTs that the placer put
at X = 118 beside the result FIFO's registered ready, and back to the
packer's word counters at X = 44 to 73 (seed 3: 15.12 ns, 2.94 and 3.72 ns of
it in the two long routes). The packer spread from the dump buffer by the
scan reader on the left of the die to the FIFO on the right. Seed 2 of
release 1.3 missed on a path of the same logic into the host port's dump pop
(14.58 ns). `flow/floorplan.py` now keeps every
search flip-flop of `result_packer.sv` and `host_port.sv` and the search side
of `host.result_fifo.` (about 1,470) in X = 72 to 124, Y = 56 to 94.

| Seed | search_clock, 2086c55 | search_clock, 1a3c7dc | rx_a_clock, 1a3c7dc | Result, 1a3c7dc |
| --- | --- | --- | --- | --- |
| 1 | 72.59 | 73.15 | 148.46 | misses search |
| 2 | 64.51 | 77.71 | 137.65 | every clock met |
| 3 | 66.14 | 72.30 | 125.60 | misses search |
| 4 | 74.42 | 75.15 | 147.10 | every clock met |

Figures in MHz from the nextpnr logs. With the region every seed was placed
and routed within 35 minutes of its start, four seeds side by side. Seeds 1 and 3
now miss on the front's tail room register through the scheduler's queue
pop and back (seed 3: 13.83 ns, two routes of 3.2 and 4.5 ns), a path the
release did not touch and that keeps under 0.5 ns on the seeds that meet
(seed 2: 0.464 ns). Seed 2 has the larger search margin and is now the
committed seed. The same floorplan was placed and routed first on the
netlist of 2086c55 outside the repository, and gave the same figures on
every seed.

```
Info: Max frequency for clock   '$glbnet$search_clock': 77.71 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock           'bridge_clock': 112.32 MHz (PASS at 100.00 MHz)
```

## Interface budgets

`scripts/interface_budget.py` was run on all four seeds of 1a3c7dc, with
and without `--phase-sweep`. Each gives 160 pin paths, 18 budgets and 0
margins below zero at both ends of the assumed 1.5 to 2.5 ns clock network
delay at the bridge phase of 39 eighths. Every seed took the short route
from the ft_clk pad to PLL C (2.03 to 2.40 ns), so every FT601 budget keeps
0.87 ns of setup and 0.70 ns of hold, and 39 eighths is the best phase on
each.

| Seed | Edge marker setup at 2.5 ns (ns) | Edge marker hold at 1.5 ns (ns) |
| --- | --- | --- |
| 1 | 4.47 | 2.29 |
| 2 | 4.42 | 2.32 |
| 3 | 4.49 | 2.27 |
| 4 | 4.56 | 2.20 |

The script looked up the marker's sample by its net name and failed on
every seed ("0 registers drive toggle_seen"), because nextpnr had named the
net after another alias. It now also reads the hdlname attribute, as the
crossing check does, and the figures above come from that version.

## Full-length runs

Every record of every pass matched the model. Every pass time and tail
equals release 1.3 (runs/2026-12-23-release-1.3) to the microsecond: pass
times at 150 MB/s 7.870 to 9.828 ms, tails 0.003 to 0.437 ms, street_80 14.615
to 14.729 ms with tails at most 0.420 ms. The bridge bus change is
cycle-exact, as the equivalence run shows, so no figure was expected to move.

## Not checked

The units alone and `make outputs` were not run on 1a3c7dc. Their inputs,
the RTL and the synthesis and cut scripts, are those of 2086c55. The edge
marker's budget rests on the assumed network delay of its own primary clock
net. The data task of the bridge equivalence is bounded at 20 cycles.
