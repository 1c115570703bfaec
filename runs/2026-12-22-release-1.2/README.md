# Release 1.2 runs from a clean checkout

Commit 40b1870 is the release: VERSION and the VERSION register read 1.2.
It was cloned into an empty folder and run with `make full`, as a new user
would. The run took about 1 hour 25 minutes on the 15 cores of the machine,
place and route of four seeds beside the simulations, with a clean-clone CI
run of the same commit beside it for its last hour. Every stage ran to its
end.

| Run | Command inside make full | Result |
| --- | --- | --- |
| Place and route, seeds 1 to 4 | `make -k -j4 seeds`, `scripts/run_record.py` | all four seeds route; seeds 1, 2 and 3 meet every clock, hold too; seed 4 misses the search clock by 0.119 ns; every crossing passes on every seed; runs/2026-12-22-pnr-40b1870 |
| Bitstream | `make bitstream` (seed 1) | packs with `ecppack --compress`, 1,697,917 bytes |
| Hand-off | `make release` | failed, see below; passed on commit fc504d2 |
| Units alone | `make ooc-units` | every unit meets a third above its clock on seeds 1 and 2 but search_back, 102.8 and 96.6 MHz against 100 |
| Unit outputs | `make outputs` | 14 unregistered outputs, each listed in doc/units.rst with its reason; 31 of 31 units checked |
| Bridge protocol model | `make model` | 13 of 13 Murphi runs end as expected |
| Full-length runs | `make -C tb full` | 23 of 23 pass with every record exact |
| Line coverage | `make coverage` | 95.4 % (4,037 of 4,233 lines), 3,308 of 3,470 points, 42 of 42 tests passed |
| Four-state run (Icarus) | `make smoke` | power-up, training, points on each port, commit, build and one pass, every record judged against the model; no unknown control output or data bus from the end of reset to 665.3 us, 264 HyperRAM transactions checked |
| Netlist run (Verilator) | `make -C tb gate` | the same run on the synthesized netlist, every record judged against the model |
| Study | `make study` | runs/study/figures.md regenerated, with tail_late_u in its tables |

## Place and route

| Seed | search_clock | hram_clock | bridge_clock | rx_a_clock | rx_b_clock | tx_clock | Hold | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| target | 75 | 100 | 100 | 125 | 125 | 125 | | |
| 1 (committed) | 75.14 | 162.34 | 107.48 | 158.60 | 159.39 | 201.65 | 0 violations | pass |
| 2 | 77.78 | 136.97 | 131.70 | 149.19 | 153.14 | 198.41 | 0 violations | pass |
| 3 | 76.02 | 161.19 | 141.28 | 156.72 | 159.46 | 196.85 | 0 violations | pass |
| 4 | 74.34 | 153.78 | 122.35 | 162.97 | 156.05 | 204.79 | 0 violations | pass |

Figures in MHz from the nextpnr logs. Every 125 MHz clock meets on all four
seeds, where seeds 2 and 4 of release 1.1 missed by 0.29 and 0.04 ns. Seed
4 misses the search clock on the register file's port word multiplexer
(runs/2026-12-22-pnr-40b1870). The utilisation of seed 1 is 61,627
TRELLIS_COMB (73.7 %), 47,631 flip-flops, 164 DP16KD and 93 MULT18X18D.

## Interface budgets

`scripts/interface_budget.py` was run on each seed after `make full`, with
and without `--phase-sweep`. Each gives 160 pin paths, 17 budgets and 0
margins below zero at both ends of the assumed 1.5 to 2.5 ns clock network
delay at the design's bridge phase of 39 eighths.

| Seed | ft_clk, pad to CLKI (ns) | Worst FT601 setup at 39 (ns) | Worst FT601 hold at 39 (ns) | Best phase |
| --- | --- | --- | --- | --- |
| 1 | 2.03 to 2.40 | 0.87 | 0.70 | 39 |
| 2 | 2.54 to 3.05 | 1.38 | 0.05 | 35 |
| 3 | 2.37 to 2.84 | 1.21 | 0.26 | 36 |
| 4 | 2.03 to 2.40 | 0.87 | 0.70 | 39 |

The bar of 0.5 ns on every FT601 budget is missed on seeds 2 and 3, and no
single phase meets it on all four. The best common phase, 37 eighths, keeps
0.41 ns on seed 2. The cause is the router's route from the ft_clk pad to
PLL C, which differs by up to 0.65 ns between seeds (doc/timing_budgets.rst,
section Phase).

## Full-length runs

Eleven runs went side by side; a run at 150 or 200 MB/s took 19 to 23 minutes and street_80 35 minutes.
Every record of every pass matched the model. The columns of release 1.1
come from runs/2026-12-22-release-1.1.

| Test | Passes | Pass time | Last query to end | Raised and unsearched a pass | Tail raised, tail unsearched, stopped | Release 1.1, raised and unsearched | Limits |
| --- | --- | --- | --- | --- | --- | --- | --- |
| street_150 | 8 | 7.913 to 7.973 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | none | met |
| street_80 | 8 | 14.615 to 14.729 ms | 0.411 to 0.420 ms | none | 0, 0, 0 | none | 1 ms met |
| street_suburb | 8 | 7.998 to 8.064 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | none | met |
| street_boulevard | 8 | 7.978 to 8.041 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | none | met |
| street_junction | 8 | 8.050 to 8.108 ms | 0.221 to 0.223 ms | none | 0, 0, 0 | none | met |
| street_sparse | 8 | 8.010 to 8.071 ms | 0.223 to 0.226 ms | none | 0, 0, 0 | none | met |
| street_canyon_b | 8 | 7.900 to 7.961 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | none | met |
| crowd_eight | 8 | 7.897 to 7.960 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | none | met |
| crowd_block | 8 | 8.261 to 8.380 ms | 0.087 to 0.102 ms | none | 0, 0, 0 | none | met |
| crowd_centre | 8 | 7.942 to 8.353 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | none | met |
| crowd_columns | 8 | 7.906 to 8.015 ms | 0.004 to 0.006 ms | none | 0, 0, 0 | none | met |
| corner_150 | 8 | 7.879 to 7.943 ms | 0.103 to 0.160 ms | none | 0, 0, 0 | none | met |
| corner_2000 | 8 | 8.684 to 8.754 ms | 0.009 to 0.013 ms | none | 0, 0, 0 | none | met |
| corner_2000_b | 8 | 8.704 to 8.772 ms | 0.009 to 0.013 ms | none | 0, 0, 0 | none | met |
| two_port_150 | 8 | 7.870 to 7.932 ms | 0.224 to 0.227 ms | none | 0, 0, 0 | none | met |
| full_scan_150 | 8 | 8.108 to 8.169 ms | 0.220 to 0.221 ms | none | 0, 0, 0 | none | met |
| census_object | 8 | 8.977 to 9.048 ms | 0.219 to 0.222 ms | raised 30,801 to 30,916, unsearched 0 | 0, 0, 0 | raised 30,801 to 30,916, unsearched 0 | met |
| census_post | 8 | 8.979 to 9.226 ms | 0.221 to 0.225 ms | raised 31,881 to 31,903, unsearched 0 | 0, 0, 0 | raised 31,881 to 31,903, unsearched 0 | met |
| voxel_spread | 8 | 9.776 to 9.828 ms | 0.221 to 0.224 ms | raised 3,837, unsearched 26,794 | 0, 0, 0 | raised 3,837, unsearched 26,794 | met |
| street_limit | 8 | 7.913 to 7.973 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | none | met |
| census_ground | 8 | 7.899 to 8.031 ms | 0.190 to 0.208 ms | none | 0, 0, 0 | none | met |
| tail_late_150 | 8 | 9.027 to 9.109 ms | 0.003 to 0.007 ms | raised 65 to 70, unsearched 0 | 0, 0, 0 | not run | met |
| tail_late_200 | 8 | 8.197 to 8.420 ms | 0.241 to 0.437 ms | none | 0, 0, 0 | not run | met |

No record of any run was raised or answered unsearched by the tail switches
or stopped. The street scenes, the full scan and street_limit keep every
record of release 1.1 (`no_bound`), and street_80 takes no switch. The last
query now comes later in the pass, because pacing holds it until the work
still owed fits, so the time from the last query to the end record is
shorter than in release 1.1 (0.220 against 0.445 ms on street_150) while the
pass times differ by a few microseconds. tail_late_u, the new scene of a
crowd that the census never samples at the end of a full scan, has tails
of 1.36 to 2.14 ms in the model's estimator without the tail bound
(runs/2026-12-22-tail-late).

## What failed

`make full` ended with two lines in build/full/misses.txt, "release
hand-off" and "units alone: a unit missed its clock", besides the seed
judgement in the run record.

`make release` packed both images and wrote the pin table, and then its own
check failed: "SHA256SUMS lists knn_top.bit, knn_top_flash.bin,
knn_top_pins.csv, the folder holds handoff.rst, knn_top.bit,
knn_top_flash.bin, knn_top_pins.csv". The Makefile copies the hand-off
document into the release folder before the check, and the check counted
it as an unlisted file. The flow test had written the document outside the
folder, so it never saw the case. Commit fc504d2 lets the check skip the
document it writes and tests the hand-off with the document in the folder
and with a stray file, which the old script fails. In the same checkout,
moved to fc504d2, whose RTL, constraints, floorplan and Makefile are those
of 40b1870, `make release` then reused the routed seed 1 and wrote the
files that doc/handoff.rst names.

search_back, timed alone, reaches 96.6 MHz on seed 2 against its 100 MHz
target, on a path from a lane's need flag to the streamer's prepared state.
It has been near its target since release 1.1 (110.8 and 102.7 MHz) and
was not reworked.
