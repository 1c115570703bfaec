# khakis-knn

Production image of the lidar odometry module: a voxel-hashed nearest-neighbor
search accelerator for the Lattice LFE5U-85F, speed grade 7, CABGA554, written
in SystemVerilog. Two gigabit lidars stream UDP point packets into the FPGA,
scans are double-buffered in HyperRAM, a keyframe is binned into a hashed voxel
directory and a banked reference store, and for each pass every point of the
new scan is transformed and answered with its eight nearest reference points
over a 32-bit FT601 FIFO bridge.

## Documents

| Document | Content |
| --- | --- |
| doc/spec.rst | kNN accelerator specification: formats, algorithms, jobs, HyperRAM |
| doc/interface.rst | Interface specification: ports, host commands, registers, resets, requests that meet |
| doc/units.rst | Unit boundaries inside the RTL and the crossing primitives |
| doc/clocks_resets.rst | Clock and reset plan, PLL settings, clock crossings |
| doc/pinout.rst | Pin and bank plan |
| doc/design_review.rst | Review table of the plan, of later changes and of faults found by the tests |
| doc/model.rst | Bit-exact model, scenario files, scene generators, study method |
| doc/verification.rst | Top-level testbench and test plan |
| doc/flow.rst | Flow targets, place-and-route reports and the crossing bound check |
| doc/floorplan.rst | Floorplan regions, their reasons and the placement of the committed seed |
| doc/timing_budgets.rst | Timing budgets of the RGMII, FT601, HyperRAM and MDIO interfaces |
| runs/ | Records of the runs that decided something |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It lints the RTL, checks the pin plan against the Trellis database, runs the
flow-script tests, the model's unit tests, the unit testbenches and the short
top-level testbench, synthesizes the whole design, packs it for the device and
checks that the planted faults of `tests/faults/table.tsv` are caught.

Full-size runs are one target, run outside CI:

    make full

It places and routes four seeds side by side, writes the run record, packs the
bitstream, runs the full-length testbench, line coverage, the four-state smoke
runs on the RTL and on the netlist, and the study. `make study` runs the study
alone and `make ooc UNIT=<module> FREQ=<MHz>` times one unit out of context.

## Status

This is release 1.0 (VERSION). Its figures come from clean checkouts of two
commits with the same RTL, constraints and testbench: place and route, the
bitstream from commit 845b0f7, the full-length runs, coverage and study from
commit 5274e68, which differs from it only in `flow/floorplan.py`, and the
four-state and netlist runs from commit 2a0a730, which changes only the
testbench's smoke runs and cell models. Later commits change only documents
and run records. Each row names its run.
Release 1.0 does not close timing: the search clock misses 75 MHz on every
seed after three attempts, and the open items below say what else is not met.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Pin plan | every port has a pin and an I/O standard, checked against iodb.json | `make pins`, commit c2282b4 |
| Short top-level testbench | 21 of 21 tests pass, every record compared word for word with the model, each reset alone, in mid-traffic and with an access in the first cycle after it | `make tb-test` at commit 5274e68 |
| Unit testbenches | crossing primitives 11 runs, search core 29 cases against the model, lane 7 tests, reference store 10 tests and bridge bus 5 tests against their own references, every planted fault of the unit runs caught | `make unit-test` at commit 5274e68 |
| Planted faults | 3 of 3 caught (two in RTL, one in the constraints), each built before its check failed | `make faults` in the clean-clone CI run of commit 2a0a730 |
| CI on a clean clone | `.ci/run` passed in 9.5 minutes with an empty HOME | commit 2a0a730 |
| Full-length runs, every record exact | 17 of 18 runs of eight passes (15 scenes at 150 MB/s, street_canyon at 80 MB/s, a full scan of 32,768 queries); census_object is the listed miss (see Open) | `make -C tb full`, commit 5274e68, runs/2026-12-21-release |
| Pass time at 150 MB/s | 7.869 to 8.832 ms, every pass of the 16 passing runs at 150 MB/s within 10 ms | runs/2026-12-21-release |
| Last record within 1 ms of the last query | 0.254 to 0.481 ms at 150 MB/s, 0.854 ms at most at 80 MB/s | runs/2026-12-21-release |
| Recall | 97.45 % to 99.28 % lowest over eight passes on six street scenes at k = 8, misses listed by the study | runs/study, commit 003f52b |
| Pass time, model | every scene whose crowd the census samples within 10 ms; street scenes uncapped at k = 8 | runs/study |
| RTL line coverage | 94.9 % (3,497 of 3,686 lines) against the 90 % target, 2,924 of 3,088 points, a line counted only when every coverage point on it was hit | `make coverage` at commit 5274e68 |
| Four-state run (Icarus) | power-up, training, 256 points on each port, commit, build and one pass with every record judged against the model; no unknown control output or data bus from the end of each domain's reset to 662 us, 264 HyperRAM transactions and 26,080 CK edges checked | `make smoke` at commit 2a0a730 |
| Smoke test on the synthesized netlist | the same run on the netlist of the release RTL, every record judged against the model and no pin model error; two-state (Verilator), so unknown outputs are checked on the RTL only | `make gate` at commit 2a0a730 |
| Block RAM and multipliers | 164 DP16KD of 208, 93 MULT18X18D of 156 | runs/2026-12-21-closure |
| Clock crossings bounded in the routed delays | every crossing row passes on seeds 1, 2 and 4, 898 endpoints and 52 memory cells | `scripts/crossing_check.py`, runs/2026-12-21-closure |
| Hold | nextpnr reports 0 hold violations on seeds 1, 2 and 4, and the worst hold slack from the routed delays is 0.228 ns | runs/2026-12-21-closure |
| Bitstream | seed 1 packs with `ecppack --compress` (1,645,525 bytes) | `make bitstream`, runs/2026-12-21-closure |

### Open

| Item | State | Reason |
| --- | --- | --- |
| Search clock at 75 MHz | not met after three attempts | 65.72, 60.41 and 55.40 MHz on seeds 1, 2 and 4 of commit 845b0f7, up from 58.83, 51.32 and 48.54 MHz; the worst path (15.2 ns on seed 1) runs from the scan reader's request issue through the response queue back into its output enables. The remaining paths cross units through valid and ready handshakes that must answer in the same cycle (the store's read grants into the streamers, the result FIFO's write side into the packer) and run across the die; runs/2026-12-21-closure |
| Other clocks at full size | HyperRAM clock missed on every routed seed (98.89, 96.29 and 74.95 MHz); seed 4 also misses the bridge clock (79.75 MHz) and receive clock B (112.73 MHz); on seed 1 every other clock is met | runs/2026-12-21-closure |
| Four seeds reported | seeds 1, 2 and 4 route and are reported; seed 3 did not route (2,626 overused wires and rising at iteration 75) | runs/2026-12-21-closure |
| I/O units in regions next to their banks | not kept | with regions the search clock reached 63.28 MHz on one seed of commit 5cee269, but the HyperRAM and transmit clocks fell and two seeds did not route, and on the release netlist the static placer's strict legalisation did not finish in 45 minutes; *Floorplan*, runs/2026-12-21-closure |
| Pass time on a crowd that the census never samples | not met | census_object runs uncapped at about 35 ms a pass in the RTL with every record exact (a listed miss in `tb/known_misses.txt`); the proposed progress check was reviewed in the model and its bound broken, so it is not built (*Design review*, section Progress check review) |
| Timing budgets of the external interfaces | 8 margins below zero with an assumed global clock network delay of 1.5 to 2.5 ns; without it only the FT601 flags miss (setup -0.23 ns) | RGMII receive hold, FT601 receive hold and flags setup, and FT601 transmit setup including ft_wr_n; doc/timing_budgets.rst, seed 1 of commit 845b0f7 |
| Unit outputs registered, units out of context at 100 MHz | not met | 47 outputs of 21 units are not registered, each listed with its reason and routed delay in doc/units.rst (`make outputs`); out of context search_back reaches 77.4 and 99.2 MHz against 100 MHz and the HyperRAM side of scan_store 131.1 and 124.9 MHz against 133 MHz on seeds 1 and 2 of the release RTL (runs/2026-12-21-unit-outputs) |
| LUT estimate | 56,960 TRELLIS_COMB (68.1 %) and 43,918 flip-flops on seed 1 against the estimate of 45,200 LUTs | an estimate, neither padded nor cut |
| 20 % of the pass budget free at 150 MB/s | missed on 11 of the 16 passing runs at 150 MB/s in the RTL, 11.7 % on corner_2000_b at worst | the drain of 1.15 MB at the assumed host rate takes 7.7 ms, and crowded scenes wait on shared bank groups; runs/2026-12-21-release |
| Later change (maximum correspondence distance, match counters) | not built | registers 0x0060 to 0x006F are reserved |

### Known issues

- The HyperRAM timing, the PHYs' internal RGMII delays, the FT601 timing and the global clock network delay are assumed figures, marked in doc/spec.rst, doc/interface.rst and doc/timing_budgets.rst.
- ft_wr_n passes through one LUT after its register, because the registered ft_txe_n masks it in the cycle after a refused word. Its setup margin at the FT601 is 0.54 ns without a clock network delay and -1.96 ns with the assumed one on the release seed (doc/timing_budgets.rst).
- MDC runs at exactly 400 ns, the least period of IEEE 802.3 clause 22, so its period margin is zero.
- The census samples the same four slots of every group of 64 in every pass (see Open).
- The scheduler's group table is direct-mapped, so a hash collision splits a voxel's queries over two batches; results are unaffected, only packing. Words streamed run 10 % to 14 % above the model's estimate on the street scenes.
- The store's group table puts banks 3 apart in one group in 28 of 32 pairs; on crowd_wide it costs 11 % of the search-limited pass and nothing at 150 MB/s, and no table of four groups of eight avoids it while keeping the stride rules.
- The static placer's strict legalisation ran for more than 45 minutes on the netlist of the release with the I/O regions (runs/2026-12-21-closure).
- `tb/make_cases.py` repeats a block of its reset directives, and the unit testbenches repeat their xorshift and wait-loop helpers.
- The four-state run starts every register at the value that configuration leaves in the device, so it cannot show a register without reset being read before it is written. With only the reset registers defined, lanes without a query compare unknown sorter entries and the unknowns reach the pins at 534.5 us, which is simulator pessimism rather than a design fault (*Verification*, section Limits).
