# Release 1.3 runs from a clean checkout

Release 1.3 asks the lanes for every bucket when a pass has a distance
limit, and lets the bridge act on its pin samples only for edges of ft_clk
that came, with a reset of its domain when ft_clk returns after a missing
edge. Commit 74ba9ad is the release: VERSION and the VERSION register read
1.3. It was cloned into an empty folder and run with `make full`. Place and
route of four seeds ran beside the simulations and, for its first 47
minutes, a clean-clone CI run of d9ac7b0.

| Run | Command inside make full | Result |
| --- | --- | --- |
| Place and route, seeds 1 to 4 | `make -k -j4 seeds`, `scripts/run_record.py` | seeds 3 and 4 meet every clock, hold too; seed 2 misses the search clock (68.57 MHz); seed 1 was stopped before its routing converged; every crossing passes on seeds 2 to 4; runs/2026-12-23-pnr-74ba9ad |
| Bitstream and hand-off | `make release SEED=3`, run by hand | packs with `ecppack --compress`, 1,707,464 bytes, USERCODE 0x00010003 |
| Units alone | `make ooc-units` | every unit meets a third above its clock on seeds 1 and 2 but two: search_back reaches 99.9 and 108.6 MHz against 100, and host_port's bridge clock 123.5 and 114.0 MHz against 133 |
| Unit outputs | `make outputs` | failed on one output, host_port.bridge_clock_returned, new and not yet listed; listed since in doc/units.rst with its reason, and the check then passes on the same netlist (31 of 31 units) |
| Bridge protocol model | `make model` | 13 of 13 Murphi runs end as expected |
| Full-length runs | `make -C tb full` | 23 of 23 pass with every record exact |
| Line coverage | `make coverage` | 95.6 % (4,068 of 4,257 lines), 3,328 of 3,483 points, 48 of 48 tests passed |
| Four-state run (Icarus) | `make smoke` | power-up, training, points on each port, commit, build and one pass, every record judged against the model; no unknown control output or data bus from the end of reset to 664.4 us, 264 HyperRAM transactions checked |
| Netlist run (Verilator) | `make -C tb gate` | the same run on the synthesized netlist, every record judged against the model |
| Study | `make study` | runs/study/figures.md regenerated; only its commit line changed |

## Place and route

| Seed | search_clock | hram_clock | bridge_clock | rx_a_clock | rx_b_clock | tx_clock | Hold | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| target | 75 | 100 | 100 | 125 | 125 | 125 | | |
| 1 | not routed | | | | | | | |
| 2 | 68.57 | 121.36 | 100.54 | 146.16 | 178.86 | 215.10 | 0 violations | pass |
| 3 (committed) | 80.02 | 114.21 | 112.79 | 151.15 | 166.94 | 214.32 | 0 violations | pass |
| 4 | 80.18 | 136.04 | 107.92 | 150.90 | 162.55 | 203.96 | 0 violations | pass |

Figures in MHz from the nextpnr logs. The edge marker's own clock,
clocks.ft_clk_buffered, has one register and a LUT and reaches 1,009 MHz.
Seed 2 misses the search clock by 1.25 ns on a path from the result FIFO's
fill count through the host port's dump pop logic to a clock enable (14.58
ns), a path that the new logic does not touch. The utilisation of seed 3 is
61,680 TRELLIS_COMB (73.7 %), 47,675 flip-flops, 164 DP16KD and 93
MULT18X18D, against 61,627 and 47,631 in release 1.2.

Seed 1 placed in the usual time, and router1 then brought the overuse down
to 24 wires after 3,430 s, with no further progress line in the next 40
minutes. It was stopped by hand, and `build/pnr/seed1/not_routed.txt` kept
make from starting it again for the bitstream and release targets. The run
record was then written again with seed 3 as the committed seed, and the
Makefile's `SEED` now names seed 3. `make release SEED=3` on the same
checkout wrote the hand-off files that doc/handoff.rst names. The bitstream
and release steps of `make full` itself failed because seed 1 had no
configuration.

A place and route of seeds 1 and 2 of f74079f, run before the release, routed
seed 1 with every clock met (search 80.56, bridge 103.38 MHz). Its crossing
check failed on one path: the bridge's return reset request took the search
domain's global reset as its asynchronous clear. Commit 74ba9ad gives that
register no reset, since its input is low throughout every bridge reset,
and a first `make full` of 1f27122 was stopped so that the release ran on
the mended RTL.

## Units alone

`make ooc-units` failed on two units. search_back reaches 99.9 MHz on seed 1
and 108.6 on seed 2 against 100, on a path between two lanes' registers, as
in release 1.2 (102.8 and 96.6 MHz). host_port's bridge clock reaches 123.5
and 114.0 MHz against 133 on a path from the search-down synchronizer
through the command parser to the read strobe decode, 9 logic levels. The
edge marker's gating of the bus state, the flags and the strobes adds to
that path, which met 133 MHz alone in release 1.2. In the full device the
bridge clock meets on every routed seed (100.54 to 112.79 MHz). Neither path
was reworked, because a change would need another release run.

## Interface budgets

`scripts/interface_budget.py` was run on seeds 2 to 4 after `make full`,
with and without `--phase-sweep`. Each gives 160 pin paths, 18 budgets and
0 margins below zero at both ends of the assumed 1.5 to 2.5 ns clock network
delay at the bridge phase of 39 eighths.

| Seed | ft_clk, pad to CLKI (ns) | Worst FT601 setup at 39 (ns) | Worst FT601 hold at 39 (ns) | Best phase | Edge marker, setup and hold at 1.5 ns / 2.5 ns (ns) |
| --- | --- | --- | --- | --- | --- |
| 2 | 2.03 to 2.40 | 0.87 | 0.70 | 39 | 5.47, 2.29 / 4.47, 3.29 |
| 3 | 2.03 to 2.40 | 0.87 | 0.70 | 39 | 5.50, 2.27 / 4.50, 3.27 |
| 4 | 2.03 to 2.40 | 0.87 | 0.70 | 39 | 5.47, 2.29 / 4.47, 3.29 |

All three seeds took the short route from the ft_clk pad to PLL C, so every
FT601 budget keeps 0.70 ns. Seed 1 has no figures.

## Full-length runs

Every record of every pass matched the model.

| Test | Passes | Pass time | Last query to end | Raised and unsearched a pass | Tail raised, tail unsearched, stopped | Limits |
| --- | --- | --- | --- | --- | --- | --- |
| street_150 | 8 | 7.913 to 7.973 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | met |
| street_80 | 8 | 14.615 to 14.729 ms | 0.411 to 0.420 ms | none | 0, 0, 0 | 1 ms met |
| street_suburb | 8 | 7.998 to 8.064 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | met |
| street_boulevard | 8 | 7.978 to 8.041 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | met |
| street_junction | 8 | 8.050 to 8.108 ms | 0.221 to 0.223 ms | none | 0, 0, 0 | met |
| street_sparse | 8 | 8.010 to 8.071 ms | 0.223 to 0.226 ms | none | 0, 0, 0 | met |
| street_canyon_b | 8 | 7.900 to 7.961 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | met |
| crowd_eight | 8 | 7.897 to 7.960 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | met |
| crowd_block | 8 | 8.258 to 8.383 ms | 0.087 to 0.102 ms | none | 0, 0, 0 | met |
| crowd_centre | 8 | 7.942 to 8.353 ms | 0.220 to 0.223 ms | none | 0, 0, 0 | met |
| crowd_columns | 8 | 7.907 to 8.015 ms | 0.004 to 0.006 ms | none | 0, 0, 0 | met |
| corner_150 | 8 | 7.879 to 7.943 ms | 0.103 to 0.160 ms | none | 0, 0, 0 | met |
| corner_2000 | 8 | 8.683 to 8.754 ms | 0.009 to 0.013 ms | none | 0, 0, 0 | met |
| corner_2000_b | 8 | 8.704 to 8.772 ms | 0.009 to 0.013 ms | none | 0, 0, 0 | met |
| two_port_150 | 8 | 7.870 to 7.932 ms | 0.224 to 0.227 ms | none | 0, 0, 0 | met |
| full_scan_150 | 8 | 8.108 to 8.169 ms | 0.220 to 0.221 ms | none | 0, 0, 0 | met |
| census_object | 8 | 8.982 to 9.048 ms | 0.219 to 0.222 ms | raised 30,801 to 30,916, unsearched 0 | 0, 0, 0 | met |
| census_post | 8 | 8.979 to 9.225 ms | 0.221 to 0.225 ms | raised 31,881 to 31,903, unsearched 0 | 0, 0, 0 | met |
| voxel_spread | 8 | 9.776 to 9.828 ms | 0.221 to 0.224 ms | raised 3,837, unsearched 26,794 | 0, 0, 0 | met |
| street_limit | 8 | 8.477 to 8.580 ms | 0.144 to 0.172 ms | none | 0, 0, 0 | met |
| census_ground | 8 | 7.899 to 8.027 ms | 0.190 to 0.208 ms | none | 0, 0, 0 | met |
| tail_late_150 | 8 | 9.027 to 9.143 ms | 0.003 to 0.010 ms | raised 65 to 70, unsearched 0 | 0, 0, 0 | met |
| tail_late_200 | 8 | 8.197 to 8.420 ms | 0.241 to 0.437 ms | none | 0, 0, 0 | met |

The figures match release 1.2 (runs/2026-12-22-release-1.2) within a few
microseconds, except street_limit. With the limit of 1 m every bucket of a
batch now waits for the lanes' answer from the first word, where release 1.2
answered the buckets decided before eight words with every active lane. Its
passes take 8.477 to 8.580 ms against 7.913 to 7.973 ms, so the search
rather than the drain now sets them, and its tails fall from 0.220 to 0.144
to 0.172 ms.

## Tests that failed before the mend

The six tests added for this release were run with `make tb-test` on
eeb4e95, the RTL of release 1.2 with the new testbench, and each failed:

| Test | Outcome on eeb4e95 |
| --- | --- |
| census_limit | word 6 gives census rung 7 and all 64 records come at rung 7, where the model chooses rung 0 |
| ft_stop_upstream | the host keeps 50 records and 8 words of the 51st, and word 3 is 149 |
| ft_stop_upstream_run_on | the ft_clk watch resets the bridge 2.02 us after the last edge, and word 3 is 139 with 50 records received |
| ft_stop_downstream | R01 reads 0x00002345 |
| ft_stop_downstream_run_on | R01 reads 0x00002345 |
| ft_stop_short_run_on | no bridge reset, six records missing and one wrong, word 3 is 0 and no resynchronization record within 400 us |

On fa80b3d the six pass, they pass again in the coverage run of this release, and the clean-clone CI of d9ac7b0 passed the short
set 48 of 48 and the planted faults 40 of 40 in 2,810 s beside this run.

## Not checked

Seed 1 has no routed figures. The edge marker's budget rests on the assumed
network delay of its own primary clock net. The ft_stop tests stop ft_clk
only right after a word moves, for 1 us and 6 us.
