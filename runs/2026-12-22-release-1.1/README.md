# Release 1.1 runs from a clean checkout

Commit d239360 is the release: VERSION and the VERSION register read 1.1.
It was cloned into an empty folder and run with `make full`, as a new user
would, with build/ linked to an empty folder. The run took 1 hour 13
minutes on the 15 cores of the machine, place and route of four seeds beside
the simulations. Every stage ran to its end.

| Run | Command inside make full | Result |
| --- | --- | --- |
| Place and route, seeds 1 to 4 | `make -k -j4 seeds`, `scripts/run_record.py` | all four seeds route; seeds 1 and 3 meet every clock, hold too; every crossing passes on every seed; runs/2026-12-22-pnr-d239360 |
| Bitstream | `make bitstream` (seed 1) | packs with `ecppack --compress`, 1,669,876 bytes |
| Units alone | `make ooc-units` | every clock of every unit meets a third above its design clock on seeds 1 and 2 |
| Unit outputs | `make outputs` | 15 unregistered outputs, each listed in doc/units.rst with its reason |
| Full-length runs | `make -C tb full` | 21 of 21 pass with every record exact |
| Line coverage | `make coverage` | 95.6 % (3,847 of 4,025 lines), 3,188 of 3,341 points, 31 of 31 tests passed |
| Four-state run (Icarus) | `make smoke` | power-up, training, points on each port, commit, build and one pass, every record judged against the model; no unknown control output or data bus from the end of reset to 663.9 us, 264 HyperRAM transactions checked |
| Netlist run (Verilator) | `make -C tb gate` | the same run on the synthesized netlist, every record judged against the model |
| Study | `make study` | runs/study/figures.md unchanged but for its header |

## Place and route

| Seed | search_clock | hram_clock | bridge_clock | rx_a_clock | rx_b_clock | tx_clock | Hold | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| target | 75 | 100 | 100 | 125 | 125 | 125 | | |
| 1 (committed) | 81.59 | 148.39 | 136.15 | 147.38 | 147.47 | 127.53 | 0 violations | pass |
| 2 | 75.74 | 133.82 | 128.68 | 120.66 | 143.27 | 152.91 | 0 violations | pass |
| 3 | 79.11 | 117.63 | 119.26 | 151.22 | 146.89 | 139.31 | 0 violations | pass |
| 4 | 78.63 | 125.38 | 125.09 | 152.86 | 146.74 | 124.38 | 0 violations | pass |

Figures in MHz from the nextpnr logs. Seed 2 misses the receive clock of
port A by 0.29 ns on 1 endpoint of its point FIFO's snapshot logic, and
seed 4 the transmit clock by 0.04 ns on port B's ARP responder. On the
committed seed the transmit clock keeps 0.16 ns on that same path. The
utilisation of seed 1 is 59,562 TRELLIS_COMB (71.2 %), 46,321 flip-flops,
164 DP16KD and 93 MULT18X18D.

## Interface budgets

`scripts/interface_budget.py` on each seed gives 160 pin paths, 17 budgets
and 0 margins below zero at both ends of the assumed 1.5 to 2.5 ns clock
network delay. `--phase-sweep` puts the best bridge phase at 35 eighths, the
phase of the design, on every seed.

| Seed | Worst FT601 setup (ns) | Worst FT601 hold (ns) | ft_wr_n path (ns) |
| --- | --- | --- | --- |
| 1 | 0.16 | 1.42 | 2.73 to 5.33 |
| 2 | 0.07 | 1.42 | 2.49 to 5.50 |
| 3 | 0.16 | 1.42 | 2.73 to 5.34 |
| 4 | 0.11 | 1.41 | 2.79 to 5.44 |

doc/timing_budgets.rst gives every table of seed 1.

## Full-length runs

Eleven runs went side by side; a run at 150 MB/s took 17 to 20 minutes.

| Test | Passes | Pass time | Last query to end | Raised and unsearched records a pass | Limits |
| --- | --- | --- | --- | --- | --- |
| street_150 | 8 | 7.911 to 7.971 ms | 0.445 to 0.453 ms | none | met |
| street_80 | 8 | 14.614 to 14.728 ms | 0.841 to 0.855 ms | none | 1 ms met |
| street_suburb | 8 | 7.997 to 8.063 ms | 0.446 to 0.455 ms | none | met |
| street_boulevard | 8 | 7.977 to 8.040 ms | 0.448 to 0.457 ms | none | met |
| street_junction | 8 | 8.050 to 8.108 ms | 0.435 to 0.442 ms | none | met |
| street_sparse | 8 | 8.008 to 8.070 ms | 0.462 to 0.467 ms | none | met |
| street_canyon_b | 8 | 7.898 to 7.960 ms | 0.426 to 0.440 ms | none | met |
| crowd_eight | 8 | 7.896 to 7.958 ms | 0.460 to 0.464 ms | none | met |
| crowd_block | 8 | 8.257 to 8.385 ms | 0.271 to 0.287 ms | none | met |
| crowd_centre | 8 | 7.940 to 8.353 ms | 0.470 to 0.476 ms | none | met |
| crowd_columns | 8 | 7.905 to 8.013 ms | 0.256 to 0.267 ms | none | met |
| corner_150 | 8 | 7.877 to 7.942 ms | 0.356 to 0.413 ms | none | met |
| corner_2000 | 8 | 8.682 to 8.746 ms | 0.286 to 0.297 ms | none | met |
| corner_2000_b | 8 | 8.699 to 8.766 ms | 0.289 to 0.297 ms | none | met |
| two_port_150 | 8 | 7.869 to 7.930 ms | 0.478 to 0.482 ms | none | met |
| full_scan_150 | 8 | 8.106 to 8.167 ms | 0.453 to 0.456 ms | none | met |
| census_object | 8 | 8.977 to 9.047 ms | 0.434 to 0.444 ms | raised 30,801 to 30,916, unsearched 0 | met |
| census_post | 8 | 8.977 to 9.225 ms | 0.482 to 0.488 ms | raised 31,881 to 31,903, unsearched 0 | met |
| voxel_spread | 8 | 9.775 to 9.827 ms | 0.469 to 0.475 ms | raised 3,837, unsearched 26,794 | met |
| street_limit | 8 | 7.911 to 7.971 ms | 0.445 to 0.453 ms | none | met |
| census_ground | 8 | 7.896 to 8.025 ms | 0.386 to 0.441 ms | none | met |

street_80 reads at 80 MB/s and is held to the 1 ms tail only. The pass
times differ from those of commit e2d3d26 (runs/2026-12-21-distance-limit)
by 3 microseconds at most. The register slices and the reader's staging add
a cycle or two to the reading of scan words and points between the two.

## What failed

`make full` ended with one line in build/full/misses.txt, "place and route:
a seed did not route or was stopped", and exited with an error. All four
seeds routed. The line came from the exit status of nextpnr, which ends
with an error on a seed that misses any clock (seeds 2 and 4 here), while
the run record, which judges the seeds against the release bar, passed.
Commit c287294 leaves the judgement of the seeds to the run record.

The run record says "Of the other seeds, 3 meet every clock", meaning seed
3; the same commit makes the sentence name a single seed as one.

## Repeat on commit 17e3436

Commit 17e3436 has the RTL, constraints and floorplan of d239360, the
judgement of the seeds by the run record and the documents of the release.
`make full` of a clean clone of it ended with "make full met every stage"
in 1 hour 21 minutes. Every seed's clocks, the bitstream (byte for byte),
the units alone, the full-length pass table and the coverage figure were
the same as those above. Its run record, which differs from
runs/2026-12-22-pnr-d239360 only in its commit and in naming seed 3 as one
seed, was not committed. The study's header still called that clean
checkout changed, because the run record lies under runs/; commit ed2a87c
no longer counts runs/.
