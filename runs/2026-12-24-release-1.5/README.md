# Release 1.5 runs from a clean checkout

Release 1.5 keeps MDC and an MDIO frame on the wire running through a search
or board reset. Commit 636b38b is the release: the MDIO master, and VERSION
and the VERSION register at 1.5. `make full` of 636b38b ran every stage on a
clean checkout, with `SIMULATION_JOBS=6`, and `scripts/interface_budget.py`
was run by hand on its four seeds. The test mdio_reset came later (merged in
85882a3) and is not in these runs.

| Run | Command | Commit | Result |
| --- | --- | --- | --- |
| Place and route, seeds 1 to 4 | `make full` | 636b38b | seeds 2 (committed) and 3 meet every clock, hold too; seeds 1 and 4 miss the search clock (74.24 and 69.67 MHz); every crossing passes on all four; runs/2026-12-24-pnr-636b38b |
| Bitstream and hand-off | `make bitstream`, `make release` | 636b38b | seed 2 packs with `ecppack --compress`, 1,699,824 bytes, USERCODE 0x00010005 |
| Units alone | `make ooc-units` | 636b38b | every unit meets a third above its clock on seeds 1 and 2 but search_back (99.9 and 108.6 MHz against 100); host_port's bridge clock 133.6 and 134.4 MHz against 133, its search clock 109.5 and 112.8 against 100 |
| Unit outputs | `make outputs` | 636b38b | every unregistered output of 31 of 31 units is listed with its reason |
| Bridge protocol model | `make model` | 636b38b | 13 of 13 Murphi runs end as expected |
| Bridge bus equivalence | `make bridge-equivalence` | 636b38b | control outputs proved equal to release 1.3, data words equal over 20 cycles, the planted copy fails |
| Full-length runs | `make -C tb full` | 636b38b | 23 of 23 pass with every record exact |
| Line coverage | `make coverage` | 636b38b | 95.6 % (4,103 of 4,292 lines), 3,343 of 3,498 points, 48 of 48 tests passed |
| Four-state run (Icarus) | `make smoke` | 636b38b | no unknown control output or data bus from the end of reset to 664.389 us, 264 HyperRAM transactions checked |
| Netlist run (Verilator) | `make -C tb gate` | 636b38b | the same run on the synthesized netlist passes, every record judged against the model |
| Study | `make study` | 636b38b | runs/study/figures.md regenerated; only its commit line changed |
| Interface budgets | `scripts/interface_budget.py`, with and without `--phase-sweep` | 636b38b | 160 pin paths, 18 budgets and 0 margins below zero on every seed |

`make full` of 636b38b ended with one miss listed, "units alone: a unit missed
its clock" (search_back, as in release 1.4).

## MDIO through resets

The MDIO master took the search reset, which rst_n also asserts, on its
divider and mdc flip-flop and on its frame, bit count and pin drive. A reset
in the high half of MDC cut the high time short (55.3 ns at the least in the
short set and in mdio_reset), and a reset in the middle of a write released
MDIO to its pull-up while MDC ran on, so the PHY took ones for the rest of
the frame and wrote a value the host never wrote, 0xFFFF when the cut came
near the turnaround. Neither reset reaches the PHYs.

In 636b38b the divider, the frame and the pin drive take no reset and start
from configuration. The request flag, busy and the read data still take the
search reset, and the frame side samples the request through two flops, so a
frame on the wire is finished as written and one not yet started is sent
whole or dropped. Four tests of the short set, listed as misses for the MDC
high time, pass with it: reset_search, reset_search_record, command_burst
and tail_stop_reset.

mdio_reset gives 20 search and board resets at random MDC phases and in
chosen bits of MDIO writes and reads (*Verification*, section Resets). It
was run on the testbench of 5f08ffa with the RTL of 636b38b, where it passes
in 42.8 s, and on a copy outside the repository with the master of 85338a9,
where it fails with 25 problems. The same failure was seen again on a copy
of 8e1844c with the earlier master ("phy B register 9 holds 0xffff after an
MDIO write of 0xc43a to PHY 2 register 9 cut in bit 49").

| Check on the earlier master | Fails | Message |
| --- | --- | --- |
| MDC high time, in each PHY model | 8 | MDC high time 55.3 ns is below 160 ns |
| register of a cut write old or as written | 7 | phy B register 0 holds 0xffff after an MDIO write of 0xf17e to PHY 2 register 0 cut in bit 47 |
| other registers unchanged | 2 | phy A register 31 changed from 0x0000 to 0xffff after a search reset in an MDIO write of 0x3f42 to PHY 1 register 4 |
| busy clear while the PHYs take a frame | 13 | MDIO_STATUS shows busy clear while the PHYs are still taking a frame |
| busy clear while a frame bit is on the wire | 2 | MDIO_STATUS shows busy clear while bit 60 of the frame is on the wire |

On 636b38b the board resets landed at their aim and the search resets from
31.7 ns early to 30.2 ns late. Eight of the 20 aimed resets came while MDC
was high. All 14 cut writes left the value written, MDIO_STATUS showed busy
clear 1.2 to 23.4 us after the reset started, and the 11 commands written
while busy were ignored. The planted fault mdio_data_high, MDIO forced high
at the PHYs for the last eight data bits of one write, is caught by the
register check.

Other checks were seen to fail on copies outside the repository: a master
that kept its read data through the reset and took a command while busy
failed on the read data, on busy lasting past 28 us and on a PHY still
inside a frame, and search resets sent 120 ns late failed their aim. The aim
check of a reset with no MDIO access, the check of the PHY reset pins, the
guard on the PHY models' MDC timing and the register check after a plain
`mdio write` were not seen to fail.

## Place and route

The netlist of 636b38b differs from release 1.4 in the MDIO master and the
VERSION register: 61,678 LUTs against 61,741 and 47,711 flip-flops against
47,681. With the same floorplan and seeds the search clock moved on every
seed, and the two seeds that meet it changed from 2 and 4 to 2 and 3.

| Seed | search_clock, 1a3c7dc | search_clock, 636b38b | bridge_clock, 636b38b | rx_a_clock, 636b38b | Result, 636b38b |
| --- | --- | --- | --- | --- | --- |
| 1 | 73.15 | 74.24 | 123.52 | 152.46 | misses search |
| 2 | 77.71 | 77.06 | 120.60 | 134.16 | every clock met |
| 3 | 72.30 | 75.41 | 130.17 | 157.23 | every clock met |
| 4 | 75.15 | 69.67 | 128.68 | 128.88 | misses search |

Figures in MHz from the nextpnr logs. Seeds 1 and 4 miss on the path on
which seeds 1 and 3 of release 1.4 missed, from the front's tail room
register through the scheduler's queue pop at X = 5 to 7 and back to the
front's job status (seed 4: 14.35 ns, routes of 4.53 and 4.86 ns). Seed 2
keeps 0.356 ns on a path from the front's voxel shift to the reset of the
packer's scale shift and 0.514 ns on the tail room path. Seed 2 keeps the
larger search margin of the two seeds that meet every clock and stays the
committed seed.

```
Info: Max frequency for clock   '$glbnet$search_clock': 77.06 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock           'bridge_clock': 120.60 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock   '$glbnet$search_clock': 69.67 MHz (FAIL at 75.00 MHz)
```

The last line is seed 4.

## Interface budgets

Each seed gives 160 pin paths, 18 budgets and 0 margins below zero at both
ends of the assumed 1.5 to 2.5 ns clock network delay at the bridge phase of
39 eighths. Seeds 2 and 3 took the short route from the ft_clk pad to PLL C
and keep 0.70 ns on every FT601 budget. Seeds 1 and 4 took longer routes and
keep 0.34 and 0.22 ns of hold on the FT601 inputs. The phase sweep gives 37
eighths as the best common phase (0.51 ns on all four), which was not
adopted.

| Seed | ft_clk, pad to CLKI (ns) | Worst FT601 margin at 39 (ns) | Best phase | Edge marker setup at 2.5 ns (ns) | Edge marker hold at 1.5 ns (ns) |
| --- | --- | --- | --- | --- | --- |
| 1 | 2.31 to 2.76 | 0.34 | 37 | 4.93 | 1.77 |
| 2 | 2.03 to 2.40 | 0.70 | 39 | 4.12 | 2.57 |
| 3 | 2.03 to 2.40 | 0.70 | 39 | 4.36 | 2.37 |
| 4 | 2.42 to 2.88 | 0.22 | 36 | 4.87 | 1.80 |

On seed 2 the MDIO budgets keep 187.34 ns and 216.00 ns from FPGA to PHY and
92.00 ns and 32.32 ns from PHY to FPGA. The MDC budget (26.67 ns on the
period, 53.33 ns on each half) is set by the divider alone.

## Full-length runs

Every record of every pass matched the model, and every pass time and tail
equals release 1.4 (runs/2026-12-23-release-1.4) to the microsecond: pass
times at 150 MB/s 7.870 to 9.828 ms, tails 0.003 to 0.437 ms, street_80
14.615 to 14.729 ms with tails at most 0.420 ms. No scene of the set makes
an MDIO access, so none was expected to move.

## Not checked

mdio_reset is not part of the coverage, four-state or netlist runs of this
record; it runs in the short set of CI. The hand-over of an MDIO command
under a reset at an arbitrary phase rests on the construction in *Clock and
reset plan*, section MDIO master. The edge marker's budget rests on the
assumed network delay of its own primary clock net, and the data task of
the bridge equivalence is bounded at 20 cycles.
