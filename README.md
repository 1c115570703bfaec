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
| doc/handoff.rst | Release hand-off: SRAM bitstream, flash image, pin table and checksums, and how each is loaded |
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

It checks its tools first (`make tools`), synthesizes the design, and then
runs place and route beside the simulations. It places and routes four seeds side by
side, stopping a seed whose router stops converging, writes the run record in
the build folder and copies it to `runs/` unless a record of that name exists,
packs the bitstream, times every unit alone, checks the unit outputs, runs the
full-length testbench, line coverage, the four-state smoke runs on the RTL and
on the netlist, and the study. Every stage runs to its end, and the target
fails at the end with the list of what missed. `make study` runs the study
alone and `make ooc UNIT=<module> FREQ=<MHz>` times one unit out of context.

## Status

The released version is 1.1 (VERSION, and the VERSION register reads
0x00010001). It adds the customer's later change, the maximum
correspondence distance and the per-pass match counters, and a pass time
bound that ends every pass within 10 ms at the specified host rate whatever
the census predicted. Every clock of the image closes at full size with real
I/O on the committed seed and on one other, with registered unit interfaces
and the FT601 and RGMII interface timing by design. The committed seed is
seed 1, the default of `SEED` in the Makefile.

The release figures come from `make full` of commit d239360 on a clean
checkout (runs/2026-12-22-release-1.1, runs/2026-12-22-pnr-d239360), and
`make full` of commit 17e3436 on a clean checkout gave the same figures.
Later commits change only documents, flow scripts, the study's header, the
unit testbenches and the unit-test target, one comment of the RTL, and the
scan reader's abort term (commit bcec7c6, one more input to the logic in
front of one flip-flop), not the constraints or the floorplan. The release
figures were not remade after that change. Timed alone with
`scripts/ooc_units.py --only "scan_store scan_reader"` on seeds 1 and 2, both
units still meet a third above every clock on commit bcec7c6:
search 136.7 and 143.2 MHz and HyperRAM 148.4 and 164.1 MHz for scan_store,
144.6 and 140.1 MHz for scan_reader. The short tests and CI come from the
clean-clone CI run of the commit named in their row.

The head of main is not a release. It adds the tail bound of *kNN
accelerator specification*, section Tail bound (pacing of the last query,
the tail switches, the stop and the 17-word end-of-pass record), the bridge
offer rule of one word every second clock with ft_wr_n in its I/O cell, the
registered boundaries of the 125 MHz units and the hand-off target
`make release`. On commit e553e53 the short set passes 40 of 42 tests, and
tail_stop and tail_stop_reset are listed misses in tb/known_misses.txt: no
batch is stopped in either, because the paced last query comes after the
crowd batch has ended, while every record still matches the model. On
commit 3b108f5 both are re-aimed, stop the crowd batch 702 words into its
bucket and pass, and the short set passes 42 of 42. Four
seeds of e553e53 route with 0 hold violations, and every 125 MHz clock and
the HyperRAM and bridge clocks meet on all four. The search clock meets on
seeds 2 and 4 (81.91 and 80.19 MHz) and misses on seeds 1 and 3 (73.64 and
74.54 MHz). Seed 1 misses on the scan reader's output enable, which runs
from its abort term through the front's read handshake, and seed 3 on the
scan writer's commit flip (runs/2026-12-22-pnr-e553e53). The full-length
runs, coverage, the four-state and netlist runs and `make release` were not
run on this commit. The Met table below is that of release 1.1.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Pin plan | every port has a pin and an I/O standard, checked against iodb.json, 86 pins | `make pins` |
| Short top-level testbench | 31 of 31 tests pass, every record compared word for word with the model at the rung or flag it states, each reset alone, in mid-traffic and with an access in the first cycle after it, the distance limit at exactly R and one LSB either side, the counters, a forced raise and cutoff checked against the testbench's own monitor, FT601 refusals of one and two clocks, the PHY skew at both ends | `make tb-test`, CI of commit 2df4835 |
| Unit testbenches | 18 runs pass, 15 of 15 planted faults of the unit runs caught | `make unit-test`, CI of commit 2df4835 |
| Planted faults | 3 of 3 caught (two in RTL, one in the constraints), each built before its check failed | `make faults`, CI of commit 2df4835 |
| CI on a clean clone | `.ci/run` passed in about 14 minutes (858 s) with an empty HOME | commit 2df4835 |
| `make full` from a clean checkout | on commit d239360 every stage ran to its end in 1 hour 13 minutes, with one false line in its list of misses; on commit 17e3436, which has the same RTL, constraints and floorplan and the fixed judgement of the seeds, it ended with "make full met every stage" in 1 hour 21 minutes, with the same figures and a byte-identical bitstream | runs/2026-12-22-release-1.1 |
| Every clock at full size | seeds 1 (committed) and 3 meet every clock, hold too: search 81.59 and 79.11 MHz against 75, HyperRAM 148.39 and 117.63 against 100, bridge 136.15 and 119.26 against 100, receive and transmit at least 127.53 against 125 | runs/2026-12-22-pnr-d239360 |
| Four seeds routed and reported | all four route with router1; seeds 2 and 4 meet the search clock (75.74 and 78.63 MHz) and miss one 125 MHz clock each by 0.29 and 0.04 ns | runs/2026-12-22-pnr-d239360 |
| Hold | 0 violations on every seed | runs/2026-12-22-pnr-d239360 |
| Clock crossings bounded in the routed delays | every crossing row passes on all four seeds | `scripts/crossing_check.py`, runs/2026-12-22-pnr-d239360 |
| Interface budgets | all 17 budgets (RGMII receive and transmit, FT601 in and out with ft_wr_n's mask, bus turnaround, HyperRAM, MDIO, MDC) hold at both ends of the assumed 1.5 to 2.5 ns clock network delay on all four seeds; worst FT601 setup 0.16 ns on the committed seed | `scripts/interface_budget.py`, doc/timing_budgets.rst |
| Bitstream | seed 1 packs with `ecppack --compress` (1,669,876 bytes) | `make bitstream`, commit d239360 |
| Units alone | every clock of every unit meets a third above its design clock on seeds 1 and 2 (100 MHz search, 133 MHz HyperRAM and bridge, 167 MHz Ethernet); search_back 110.8 and 102.7 MHz, the HyperRAM side of scan_store 163.8 and 158.7 MHz | `make ooc-units`, commit d239360 |
| Registered unit outputs | every output of the HyperRAM and search data path units leaves a flip-flop; 15 outputs remain unregistered, each listed with its reason in doc/units.rst | `make outputs`, commit d239360 |
| Full-length runs, every record exact | 21 of 21 runs of eight passes: 19 scenes at 150 MB/s, street_canyon at 80 MB/s, a full scan of 32,768 queries, street_canyon with the distance limit at 1 m | `make -C tb full`, commit d239360 |
| Pass time at 150 MB/s | 7.869 to 9.827 ms, every pass of every scene within 10 ms, census_object 8.977 to 9.047 ms (37.8 ms in release 1.0), voxel_spread 9.775 to 9.827 ms | runs/2026-12-22-release-1.1 |
| Last record within 1 ms of the last query | 0.256 to 0.488 ms at 150 MB/s, 0.855 ms at most at 80 MB/s | runs/2026-12-22-release-1.1 |
| Street scenes keep their results | no record raised or unsearched on the six street scenes and the full scan | full-length runs with `no_bound` |
| Distance limit and match counters | specified in *Interface specification*; lane 775 to 803 LUTs (+3.6 %), packer 1,326 to 1,418 LUTs (+6.9 %), each under a tenth | runs/2026-12-21-distance-limit |
| Pass time bound | derived in *kNN accelerator specification*, section Pass time bound (748,320 cycles at the default limits), reviewed in the model on about thirty scenes built to break it, worst estimated pass 743,051 cycles with the limits at their maxima | *Design review*, runs/study |
| Recall | 97.45 % to 99.28 % lowest over eight passes on six street scenes at k = 8, misses listed by the study | runs/study |
| RTL line coverage | 95.6 % (3,847 of 4,025 lines) against the 90 % target, 3,188 of 3,341 points, a line counted only when every coverage point on it was hit | `make coverage`, commit d239360 |
| Four-state run (Icarus) | power-up, training, points on each port, commit, build and one pass with every record judged against the model, no unknown control output or data bus after reset | `make smoke`, commit d239360 |
| Smoke test on the synthesized netlist | the same run on the netlist, every record judged against the model | `make gate`, commit d239360 |
| Block RAM and multipliers | 164 DP16KD of 208, 93 MULT18X18D of 156 | runs/2026-12-22-pnr-d239360 |

### Open

| Item | State | Reason |
| --- | --- | --- |
| LUT estimate | 59,562 TRELLIS_COMB (71.2 %) and 46,321 flip-flops against the estimate of 45,200 LUTs | an estimate, neither padded nor cut |
| 20 % of the pass budget free at 150 MB/s | missed on most scenes | the drain of 1.15 MB at the assumed host rate takes 7.7 ms; voxel_spread leaves 1.7 % |
| Tail within 1 ms by construction | specified and built, not yet shown at full length | release 1.1 does not bound it (a batch at rung 0 can take 0.88 ms). The head of main bounds it by construction, and its short tail tests pass (commit 3b108f5); the full-length runs that close this row were not run on it |

### Known issues

- The HyperRAM timing, the PHYs' internal RGMII delays, the FT601 timing, the global clock network delay, the delay cell's step and the host's read rate and pause are assumed figures, marked in doc/spec.rst, doc/interface.rst and doc/timing_budgets.rst.
- The route from the ft_clk pad to PLL C is left to the router. Every bridge output, ft_wr_n included, leaves its I/O cell register, and the bridge phase of 39 eighths is the best of the sweep on all four seeds of commit 9b708fb, with 0.87 ns of setup and 0.70 ns of hold margin on the FT601 inputs; a changed netlist needs the sweep again (doc/timing_budgets.rst, section Phase).
- The 125 MHz clocks keep little margin on some paths: port B's ARP responder keeps 0.16 ns on the committed seed and misses by 0.04 ns on seed 4, and port A's point FIFO snapshot misses by 0.29 ns on seed 2. On commit e553e53, with those boundaries registered, every 125 MHz clock meets on all four seeds.
- The search clock misses on seeds 1 and 3 of commit e553e53 by 0.247 and 0.082 ns, on the scan reader's output enable and the scan writer's commit flip (runs/2026-12-22-pnr-e553e53).
- The front's pacing of the last query also waits until the probe engine's bucket queues toward the streams are empty (*kNN accelerator specification*, section Pacing), which the model's estimator does not do, so its Q can come earlier than the RTL's. A batch with another queued behind it on its stream therefore ends before Q and is never stopped. The tail bound still holds (doc/verification.rst, section Results, Tail bound).
- Which queries the pass time bound raises or answers unsearched depends on timing (the host's read rate, the HyperRAM traffic). voxel_spread answers 26,794 of its queries a pass unsearched, and census_object raises about 30,900 to rung 7. Below 150 MB/s the bound does not hold, and a slow host also hides a slow search.
- A crowd that the census never samples early in a pass raises every later batch of the pass to rung 7.
- The census samples the same four slots of every group of 64 in every pass.
- router2 does not converge on this netlist on any seed tried, so the flow uses router1 (runs/2026-12-21-routability).
- The scheduler's group table is direct-mapped, so a hash collision splits a voxel's queries over two batches; results are unaffected, only packing.
- The store's group table puts banks 3 apart in one group in 28 of 32 pairs; on crowd_wide it costs 11 % of the search-limited pass and nothing at 150 MB/s.
- `tb/make_cases.py` repeats a block of its reset directives, and the unit testbenches repeat their wait-loop helpers.
- The four-state run starts every register at the value that configuration leaves in the device, so it cannot show a register without reset being read before it is written (*Verification*, section Limits).
