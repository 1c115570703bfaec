# ft_wr_n in its I/O cell register, and the bridge phase

## Cause

Release 1.1 offered an upstream word at every clock and drove ft_wr_n as the
OR of the strobe register and the registered ft_txe_n, so that the word
behind a refused one was never taken. That OR was the one bridge path from a
pin register to a pin through fabric. On the four seeds of commit d239360 it
took 2.49 to 5.50 ns from the clock edge, nextpnr does not time a path that
ends at a pad, and the FT601 setup margin at the phase of 35 eighths was
0.07 to 0.16 ns, set by where the router left the LUT.

## Fix

*Interface specification*, section Bridge bus, now has the bridge offer a
word at most every second clock, always the oldest word that the chip has
not taken. The ft_txe_n sample of an offer arrives in the cycle that loads
the pins for the offer after it, so no mask is needed, and ft_wr_n leaves an
OFS1P3BX in its I/O cell as ft_rd_n and ft_oe_n do. With one word every
second clock at most one word is unconfirmed, so the replay buffer holds two
words, that one and the word behind it. The ft_data registers have no reset
and the output enables take the reset at the first clock edge in reset, so
the word on the pins stays whole while the strobes rise (commit 0de9ad3).
`scripts/interface_budget.py` now fails a bridge output that is not driven by
its I/O cell register alone (commit f8379a9).

With ft_wr_n in its I/O cell the outputs bound the phase only loosely, and
the phase shares the margin between setup and hold of the inputs. The sweep
on the four seeds of commit 0de9ad3, still at 35 eighths, found 39 eighths
best on every seed, and commit 9b708fb sets it (CLKOS_FPHASE 7). Seeds 1 to
4 of 9b708fb were placed and routed again with `make -k -j4 seeds`.

## Margins

Worst FT601 margins at both ends of the 1.5 to 2.5 ns network range, from
`scripts/interface_budget.py` on each seed. The inputs are ft_data,
ft_txe_n and ft_rxf_n, the outputs ft_data and the three strobes.

| Seed | d239360, 35 eighths: worst setup, worst hold | 0de9ad3, 35 eighths: input setup, ft_wr_n setup, worst hold | 9b708fb, 39 eighths: input setup, ft_wr_n setup, input hold, output hold |
| --- | --- | --- | --- |
| 1 | 0.16, 1.42 | 0.16, 4.36, 1.42 | 0.87, 3.64, 0.70, 2.17 |
| 2 | 0.07 (ft_wr_n), 1.42 | 0.16, 4.36, 1.42 | 0.87, 3.64, 0.70, 2.17 |
| 3 | 0.16, 1.42 | 0.16, 4.36, 1.42 | 0.87, 3.64, 0.70, 2.17 |
| 4 | 0.11 (ft_wr_n), 1.41 | 0.16, 4.36, 1.42 | 0.87, 3.64, 0.70, 2.17 |

The route from the ft_clk pad to CLKI of PLL C is 2.03 to 2.40 ns on every
seed of 0de9ad3 and 9b708fb, and ft_wr_n takes 1.21 ns from the clock edge,
the OREG figure. The bus turnaround keeps 6.17 to 6.87 ns and 11.00 to
11.23 ns. Seed 1 of 9b708fb:

```
| FT601 to FPGA, ft_txe_n and ft_rxf_n | 0.87 | 0.70 | 0.87 | 0.70 | met |
| FPGA to FT601, ft_wr_n | 3.64 | 2.17 | 3.64 | 2.17 | met |
interfaces: 160 pin paths in 23 groups extracted, 17 budgets, 0 margins below zero
best phase: 39 eighths, worst FT601 margin 0.70 ns
```

## Place and route of 9b708fb

| Seed | search_clock | hram_clock | bridge_clock | rx_a_clock | rx_b_clock | tx_clock | Hold | Crossings |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| target | 75 | 100 | 100 | 125 | 125 | 125 | | |
| 1 | 81.49 | 128.49 | 124.36 | 143.55 | 146.56 | 138.81 | 0 violations | pass |
| 2 | 80.41 | 138.20 | 117.23 | 139.35 | 144.61 | 182.15 | 0 violations | pass |
| 3 | 77.38 | 136.22 | 114.10 | 142.73 | 155.26 | 144.20 | 0 violations | pass |
| 4 | 74.31 | 151.19 | 115.57 | 145.86 | 145.99 | 177.87 | 0 violations | pass |

Figures in MHz from the nextpnr logs. The seeds of 0de9ad3 gave the same
figures. Seed 4 misses the search clock by 0.124 ns on 9 endpoints in the
scan writer (`FAIL: clock search_clock misses its target: 74.31 MHz
against 75.00 MHz`), and nextpnr ends that seed with an error. Seed 1 uses
59,582 TRELLIS_COMB and 46,312 flip-flops, against 59,562 and 46,321 in
release 1.1.

## Pass time

street_150 (`tb/run_tests.py --set full --only street_150` on commit
0de9ad3, phase 35 in the PLL model) passed with every record exact. One
word every second clock is 200 MB/s, so at 150 MB/s the host still sets the
rate.

| Run | Pass time | Last query to end |
| --- | --- | --- |
| release 1.1 (d239360) | 7.911 to 7.971 ms | 0.445 to 0.453 ms |
| 0de9ad3 | 7.913 to 7.973 ms | 0.446 to 0.455 ms |

## Other checks

On 9b708fb the short top-level set passed 30 of 31 tests, `make smoke`
passed (no unknown control output or data bus from the end of reset to
665.309 us), and the flow tests passed 50 of 50 with the new case failing
as planned (`FAIL: the output of ft_wr_n comes from fabric registers
through 1 LUT, expected its I/O cell register alone`). On 0de9ad3, whose
`ft601_bus` is the same, `make outputs` passed with 14 unregistered outputs
and the bridge unit testbench passed 5 of 5 with its planted fault caught.

reset_hram_build fails: `no HyperRAM access was waiting when the HyperRAM
reset ended`. Its first reset cuts a build, whose closing record must reach
the host before the waiting dump starts. The six words of that record now
take eleven clocks on the bus instead of six, and the dump started 56 ns
after the 891 ns reset had ended. The test passes on commit 4f84149. It aims
at a timing that the new offer rule moves, and its aim was not changed
here.

refuse_one passes but no longer refuses a word. Its chip model raises
ft_txe_n for the one edge right after a word is taken, which under the new
rule never carries an offer (0 words refused, against 69 on commit
4f84149). refuse_two refused 72 words.

## Not checked

Line coverage, the netlist run and the Murphi models were not rerun. No
top-level test loses the lock of PLL C or ft_clk, so the reset from either
reaches the resynchronization record only by reading the RTL, where both
enter the same `reset_sync` as a bridge reset through RESET_CONTROL. The
Murphi models check a replay buffer of four words; a copy of `upstream.m`
outside the repository with two words passed (41,344 states, and 244,584
with eight data words, three resets and two read bursts).
