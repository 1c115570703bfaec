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

Figures below name the commit and the run they come from.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Pin plan | every port has a pin and an I/O standard, checked against iodb.json | `make pins`, commit c2282b4 |
| Short top-level testbench | 16 of 16 tests pass, every record compared word for word with the model, a pass ending at its closing record on the bridge | `make tb-test`, commit 5aac925 in CI |
| Unit testbenches | crossing primitives 11 runs, search core 29 cases against the model (census and rung choice included), lane 7 tests, reference store 9 tests and bridge bus 5 tests against their own references, every planted fault of the unit runs caught | `make unit-test`, commit e34ff1c |
| Planted faults | 3 of 3 caught (two in RTL, one in the constraints), each built before its check failed | `make faults` on commit e155cac with the build rule of `scripts/plant_faults.py` |
| CI on a clean clone | `.ci/run` passed in 9.2 minutes with an empty HOME | commit 5aac925 |
| Recall | 97.45 % to 99.28 % lowest over eight passes on six street scenes at k = 8, misses listed by the study | runs/study, commit 003f52b |
| Pass time, model | every scene within 10 ms, the slowest 706,308 cycles (crowd_columns at k = 9, full scan); street scenes uncapped at k = 8 | runs/study, commit 003f52b |
| Pass time, RTL | 7.907 to 7.968 ms for the eight passes of a 32,000-point street scene at 150 MB/s, 7.941 to 8.357 ms for the crowded scene, 7.879 to 7.942 ms for queries crowded at one corner and 7.869 to 7.931 ms for the two-port scene; 14.7 ms at 80 MB/s, drain-limited as the bridge budget expects | runs/2026-12-21-full-length-group, commit b8a4629, with every record exact; the corner scene again at commit e34ff1c, after one record of it had come out of order on the bridge (runs/2026-12-21-bridge-order) |
| RTL line coverage | 94.6 % (3,378 of 3,571 lines) against the 90 % target, a line counted only when every coverage point on it was hit; 2,830 of 2,995 points | `make coverage` on the RTL of commit e155cac |
| Four-state run after reset (Icarus) | no unknown control output from 21 us to 60 us | `make smoke`, commits b8a4629 and 2b69804 |
| Smoke test on the synthesized netlist | the ID register is read back through the pins and the pin models report no error; two-state (Verilator), so unknown outputs are checked on the RTL only | `make gate`, netlists of commits 094c9b0, 8834261, 4dc75ad and b8a4629 |
| Place and route of the whole design | seeds 1, 2 and 4 route with no overused wire and 0 hold violations in nextpnr; on seed 1 every clock but the search clock is met, and its bitstream packs | runs/2026-12-21-routed, RTL of commit e34ff1c, floorplan of commit 825b691 |
| Clock crossings bounded in the routed delays | all 101 crossing rows of seeds 1, 2 and 4 pass, 899 endpoints and 52 memory cells | `scripts/crossing_check.py` of commit ae977ca on runs/2026-12-21-routed |
| Block RAM and multipliers | 164 DP16KD of 208, 93 MULT18X18D of 156 | runs/2026-12-21-routed |
| Out-of-context timing of every unit at a third above its clock | reference store 162.0 MHz, bucket streamer 134.4 MHz, one lane 159.8 MHz, front 110.9 MHz, result collector 177.3 MHz, census 163.3 MHz, host port search side 110.1 MHz, all against 100 MHz; host port bridge side 142.3 MHz against 133 MHz; HyperRAM controller 205.8 MHz against 133 MHz; scan reader 114.7 MHz against 100 MHz; every module of the Ethernet port 204 MHz or more against 167 MHz on two seeds | `make ooc`, seed 1; store, streamer and lane at commit b8a4629, the front at commit 7a026b7, 102.5 to 110.9 MHz on seeds 1 to 4; collector and census at commit 88a5c86; host port at commit 8834261; scan reader at commit 2b69804; runs/2026-12-21-ethernet-ooc |

### Open

| Item | State | Reason |
| --- | --- | --- |
| Timing closure at full size | not met | search clock 58.83, 51.32 and 48.54 MHz against 75 MHz on seeds 1, 2 and 4; seed 2 also misses both receive clocks (122.68 and 107.69 MHz) and the HyperRAM clock (98.02 MHz), seed 4 receive clock A (107.81 MHz) and the bridge clock (98.98 MHz); the worst search path runs in one cycle from the synchronized HyperRAM ready flag through the scan reader's abort and take_word to the response FIFO's read side; runs/2026-12-21-routed |
| Four seeds | seed 3 does not route | router2 stalls near 370 overused wires and then rises; the routing margin is small, and the netlist of commit e34ff1c routed on no seed with the groups centred in their rows; runs/2026-12-21-routed |
| Timing budgets of the external interfaces | 8 margins below zero: RGMII receive hold (-2.00 ns both ports), FT601 to FPGA hold (-2.00 ns data, -0.68 ns flags), FPGA to FT601 setup (-0.77 ns data, -2.46 ns ft_wr_n, -0.66 ns ft_rd_n, -1.05 ns ft_oe_n); the RGMII transmit, HyperRAM and MDIO budgets are met | every miss rests on an assumed primary clock network delay of 1.5 to 2.5 ns that no tool models, and each is met without it; the device figures are assumed; doc/timing_budgets.rst, `scripts/interface_budget.py` on seed 1 of commit e155cac |
| LUT estimate | 56,197 TRELLIS_COMB (67 %) and 41,636 flip-flops against the estimate of 45,200 LUTs | an estimate, neither padded nor cut; runs/2026-12-21-routed |
| 20 % of the pass budget free at 150 MB/s | missed with a full 32,768-query scan on every scene (12.2 % to 19.3 %), and with 32,000 queries on crowd_block (18.5 %), crowd_centre (18.6 %) and the two corner_2000 scenes (14.3 % and 14.5 %), all in the model; the crowded scene leaves 16.4 % in the RTL's full-length run | the drain of 1.18 MB at the assumed host rate takes 7.86 ms; the store's group arbitration makes the two streams of a port wait for each other on crowded scenes, and letting any two streams share a group recovers the crowd scenes in the model (runs/study) |
| Pass time on a crowd that the census never samples | not met | census_object, with 30,000 of 32,000 points in the 60 slots of every 64 that the census does not read, runs uncapped at 34.95 to 37.74 ms a pass in the RTL (every record exact) and 2.58 M to 2.64 M cycles in the model, and census_post, the same share in a 1 m x 1 m x 2 m post, 22.5 M cycles (300 ms) in the model. The progress check of *kNN accelerator specification*, section Progress check, is proposed and in the model only, where it keeps every pass of both within 651,670 cycles (8.7 ms) and leaves every street pass unchanged; runs/2026-12-21-census-blind |
| Later change (maximum correspondence distance, match counters) | not built | registers 0x0060 to 0x006F are reserved |

### Known issues

- The HyperRAM timing, the PHYs' internal RGMII delays, the FT601 timing and the clock network delay are assumed figures, marked in doc/spec.rst, doc/interface.rst and doc/timing_budgets.rst.
- ft_wr_n passes through one LUT after its register, because the registered ft_txe_n masks it in the cycle after a refused word. Its setup margin at the FT601 is 0.04 ns without any clock network delay and -2.46 ns with the assumed one (doc/timing_budgets.rst).
- MDC runs at exactly 400 ns, the least period of IEEE 802.3 clause 22, so its period margin is zero.
- The census samples the same four slots of every group of 64 in every pass, so a crowd in the other slots is not seen and its pass runs uncapped (census_object, about 35 ms a pass in the RTL at commit e155cac, runs/2026-12-21-census-blind). The full-length run census_object is listed in `tb/known_misses.txt` until the RTL has the proposed progress check.
- Records still in the result FIFO when the bridge domain resets are lost; doc/spec.rst, End-of-pass record, gives what words 2 and 3 count.
- In the four-state run the FT601 host model reports unknown bridge strobes at six clock edges in the first 60 ns, while the reset pin is still held low; the check window opens at 21 us and counts only reports made inside it, so these do not fail the run.
- The scheduler's group table is direct-mapped, so a hash collision splits a voxel's queries over two batches; results are unaffected, only packing. Words streamed run 10 % to 14 % above the model's estimate on the street and two-port scenes.
- A search reset while the end-of-pass record is between the result FIFO and the bridge chip, and one after a dump has ended but before its last blocks have left the result FIFO, are not tested; the specification does not say whether the host then also receives that record.
- The store's group table puts banks 3 apart in one group in 28 of 32 pairs. On crowd_wide, where 91 % of the words stream at a stride of 3, the search-limited pass takes 484,218 cycles against 437,258 with bank mod 4, and the pass at 150 MB/s is the same within 12 cycles. No table of four groups of eight parts banks 3 apart and keeps banks 4 apart in different groups, so the table is unchanged (runs/study, section Store groups at a stride of 3).
