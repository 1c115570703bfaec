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

The released version is 1.2 (VERSION, the VERSION register and the
bitstream's USERCODE read 0x00010002). It bounds the tail of every pass by
construction (*kNN accelerator specification*, section Tail bound: pacing of
the last query, the tail switches, the stop and the 17-word end-of-pass
record), offers bridge words every second clock with ft_wr_n in its I/O
cell, gives the 125 MHz units registered boundaries, and hands off the SRAM
bitstream, the flash image and the pin table through `make release`. The
committed seed is seed 1, the default of `SEED` in the Makefile.

The release figures come from `make full` of commit 40b1870 on a clean
checkout (runs/2026-12-22-release-1.2, runs/2026-12-22-pnr-40b1870). In that
run `make release` failed on its own hand-off check, which counted the
hand-off document it writes into the release folder as an unlisted file.
Commit fc504d2 mends the check only, and `make release` of fc504d2 in the
same checkout wrote the hand-off files from the same routed seed. Later
commits change only documents and run records. The short tests and CI come
from the clean-clone CI run of the commit named in their row.

Two bars of the release are missed and listed under Open: the search clock
on seed 4 (0.119 ns) and 0.5 ns of margin on the FT601 inputs on seeds 2 and
3.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Pins and I/O standards | every port has a pin and an I/O standard, checked against iodb.json, 86 pins; the bridge's placement departs from the requirements (Known issues) | `make pins` |
| Short top-level testbench | 42 of 42 tests pass, every record compared word for word with the model at the rung or flag it states, each reset alone, in mid-traffic and with an access in the first cycle after it, the tail switch forced, a stop in mid-bucket and a search reset during a stop, FT601 refusals of one, two and three clocks, the PHY skew at both ends; 40 of 40 planted faults of the testbench's monitors caught | `make tb-test`, commit 40b1870 |
| Unit testbenches | every run passes and every planted fault of the unit runs is caught | `make unit-test`, commit 40b1870 |
| Planted faults | 3 of 3 caught (two in RTL, one in the constraints) | `make faults`, commit 40b1870 |
| CI on a clean clone | `.ci/run` passed in 1,090 s (18 minutes) with an empty HOME, and in 1,427 s on commit 40b1870 beside `make full` | commit 51cfeab |
| Every clock on the committed seed and on others | seeds 1 (committed), 2 and 3 meet every clock, hold too: search 75.14, 77.78 and 76.02 MHz against 75, HyperRAM at least 136.97 against 100, bridge at least 107.48 against 100, receive and transmit at least 149.19 against 125 | runs/2026-12-22-pnr-40b1870 |
| Four seeds routed and reported | all four route with router1, every 125 MHz, HyperRAM and bridge clock meets on all four | runs/2026-12-22-pnr-40b1870 |
| Hold | 0 violations on every seed | runs/2026-12-22-pnr-40b1870 |
| Clock crossings bounded in the routed delays | every crossing row passes on all four seeds | `scripts/crossing_check.py`, runs/2026-12-22-pnr-40b1870 |
| Interface budgets | all 17 budgets hold at both ends of the assumed 1.5 to 2.5 ns clock network delay on all four seeds at the bridge phase of 39 eighths; FT601 margins of at least 0.70 ns on seeds 1 and 4 | `scripts/interface_budget.py`, runs/2026-12-22-release-1.2 |
| Bitstream and hand-off | seed 1 packs with `ecppack --compress` (1,697,917 bytes); `make release` writes the JTAG bitstream and the SPI flash image with USERCODE 0x00010002 and the pin table, named with their checksums in doc/handoff.rst | `make bitstream`, `make release`, commit fc504d2 |
| Full-length runs, every record exact | 23 of 23 runs of eight passes: 21 at 150 MB/s (among them a full scan of 32,768 queries, street_canyon with the distance limit at 1 m and tail_late_u), street_canyon at 80 MB/s and tail_late_u at 200 MB/s | `make -C tb full`, commit 40b1870 |
| Pass time at 150 MB/s | 7.870 to 9.828 ms, every pass of every scene within 10 ms | runs/2026-12-22-release-1.2 |
| Last record within 1 ms of the last query | 0.003 to 0.437 ms on every run at 150 and 200 MB/s, 0.420 ms at most at 80 MB/s | runs/2026-12-22-release-1.2 |
| Tail within 1 ms by construction | derived in *kNN accelerator specification*, section Tail bound, reviewed in the model before the RTL (*Design review*, section Tail bound review), met on every full-length run; tail_late_u, a crowd the census never samples at the end of a full scan, has tails of 1.36 to 2.14 ms in the model without the bound and 0.003 to 0.437 ms in the RTL with it | runs/2026-12-22-release-1.2, runs/2026-12-22-tail-late |
| Street scenes keep their results | no record raised, unsearched or stopped on the six street scenes, the full scan and street_limit, and none on street_80 | full-length runs with `no_bound` |
| Distance limit and match counters | specified in *Interface specification*; lane 775 to 803 LUTs (+3.6 %), packer 1,326 to 1,418 LUTs (+6.9 %), each under a tenth | runs/2026-12-21-distance-limit |
| Pass time bound | derived in *kNN accelerator specification*, section Pass time bound (748,820 cycles at the default limits with the paced last query), reviewed in the model on about thirty scenes built to break it | *Design review*, runs/study |
| Bridge offer rule | model-checked in Murphi before its RTL (order, no loss or repeat, deadlock, refusals of one to four clocks or more, a bridge reset during a refusal), 13 of 13 model runs as expected | `make model`, commit 40b1870 |
| Recall | 97.45 % to 99.28 % lowest over eight passes on six street scenes at k = 8, misses listed by the study | runs/study |
| RTL line coverage | 95.4 % (4,037 of 4,233 lines) against the 90 % target, 3,308 of 3,470 points, a line counted only when every coverage point on it was hit | `make coverage`, commit 40b1870 |
| Four-state run (Icarus) | power-up, training, points on each port, commit, build and one pass with every record judged against the model, no unknown control output or data bus after reset | `make smoke`, commit 40b1870 |
| Smoke test on the synthesized netlist | the same run on the netlist, every record judged against the model | `make gate`, commit 40b1870 |
| Block RAM and multipliers | 164 DP16KD of 208, 93 MULT18X18D of 156 | runs/2026-12-22-pnr-40b1870 |

### Open

| Item | State | Reason |
| --- | --- | --- |
| Every clock on every seed | seeds 1 to 3 meet every clock; seed 4 reaches 74.34 MHz on the search clock (-0.119 ns), all its other clocks met | three attempts that differ in kind each removed the path they aimed at (the scan reader's output enable and the writer's commit flip, the reader's registered room flag, a region for the reader), and each time another search path came within 0.5 ns of the period; on seed 4 it is the register file's port word multiplexer (runs/2026-12-22-pnr-5e19e06, runs/2026-12-22-pnr-c096a9a, runs/2026-12-22-pnr-40b1870) |
| FT601 budgets at least 0.5 ns on all four seeds with one phase | at the design phase of 39 eighths seeds 1 and 4 keep 0.70 ns, seeds 2 and 3 keep 0.05 and 0.26 ns of input hold; the best common phase, 37 eighths, would keep 0.41 ns | the router takes the ft_clk pad to PLL C by routes that differ by 0.65 ns between seeds (doc/timing_budgets.rst, section Phase) |
| Units alone a third above their clocks | every unit but search_back meets; search_back reaches 102.8 and 96.6 MHz against 100 on seeds 1 and 2 | its worst path runs from a lane's need flag to the streamer's prepared state; not reworked |
| LUT estimate | 61,627 TRELLIS_COMB (73.7 %) and 47,631 flip-flops against the estimate of 45,200 LUTs | an estimate, neither padded nor cut |
| 20 % of the pass budget free at 150 MB/s | missed on most scenes | the drain of 1.15 MB at the assumed host rate takes 7.7 ms; voxel_spread leaves 1.7 % |

### Known issues

- The requirements place the bridge's 44 signals on the bottom edge, which bonds only 27 user pins: 14 in bank 4 and 13 in bank 8, and the 13 of bank 8 are the configuration pins of the SPI flash. At most 14 bottom pins are therefore free, so the bridge fills bank 4 and puts its other 30 signals in bank 3 on the lower right at 3.3 V (*Pin and bank plan*, section Banks).
- The HyperRAM timing, the PHYs' internal RGMII delays, the FT601 timing, the global clock network delay, the delay cell's step and the host's read rate and pause are assumed figures, marked in doc/spec.rst, doc/interface.rst and doc/timing_budgets.rst.
- The route from the ft_clk pad to PLL C is left to the router, so the FT601 input margins change with the seed and with every netlist (doc/timing_budgets.rst, section Phase).
- The search clock keeps less than 0.5 ns on several paths of every seed of commit 40b1870 (the front's tail room, the scan writer's gather enables, the packer's dump count, the register file's port words), so any netlist change can move the worst path.
- The front's pacing of the last query also waits until the probe engine's bucket queues toward the streams are empty (*kNN accelerator specification*, section Pacing), which the model's estimator does not do, so its Q can come earlier than the RTL's. A batch with another queued behind it on its stream therefore ends before Q and is never stopped. The tail bound still holds (doc/verification.rst, section Results, Tail bound).
- tail_stop and tail_stop_reset depend on which stream the probe engine gives the last batches; a timing change that moves them makes both fail through their own checks and needs a new aim.
- Which queries the pass time bound and the tail switches raise, stop or answer unsearched depends on timing (the host's read rate, the HyperRAM traffic). voxel_spread answers 26,794 of its queries a pass unsearched, and census_object raises about 30,800 to rung 7. Below 150 MB/s neither the pass time nor the tail is bounded, and a slow host also hides a slow search.
- A crowd that the census never samples early in a pass raises every later batch of the pass to rung 7.
- The census samples the same four slots of every group of 64 in every pass.
- router2 does not converge on this netlist on any seed tried, so the flow uses router1 (runs/2026-12-21-routability).
- The scheduler's group table is direct-mapped, so a hash collision splits a voxel's queries over two batches; results are unaffected, only packing.
- The store's group table puts banks 3 apart in one group in 28 of 32 pairs; on crowd_wide it costs 11 % of the search-limited pass and nothing at 150 MB/s.
- The bucket streamer's pending bucket queue repeats the pointer and count logic of lut_fifo, and its remaining-words intake works out n > C again although the queue entry already holds it.
- The testbench's second reset write of reset_hram_build sets the harness's reset write time by hand instead of through the shared reset bookkeeping.
- `tb/make_cases.py` repeats a block of its reset directives, and the unit testbenches repeat their wait-loop helpers.
- The four-state run starts every register at the value that configuration leaves in the device, so it cannot show a register without reset being read before it is written (*Verification*, section Limits).
