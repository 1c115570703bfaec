# Search clock: the scan reader, the keyframe builder and the scan writer

The netlist of commit cd048bc was placed and routed again on seeds 1 to 4
with the Makefile's rule (static placer, router1). It gave the figures of
commit cad3d40 exactly (search clock 58.17, 72.91, 73.30 and 62.72 MHz), so
its routed paths were read in full from report.json.

## Cause

On seeds 1, 2 and 4 the worst search path started at the scan reader's
`active` flag, passed its abort term and then a LUT placed beside the search
front, came back into the reader's pending count and word take, and crossed
the die once more to the reader's output registers. The reader's output
registers (`read_index`, `read_data`, `read_last`, `read_error`) fed the
front and the builder, so the placer put them and the LUTs of their enables
beside the front, far from the rest of the reader. The route alone took 4.3
and 2.4 ns on the first two crossings of seed 1:

```
  routing  1.372 -> scans.reader.abort_LUT4_Z
  routing  4.282 -> front.room_next_..._TRELLIS_FF_CE_Q
  routing  2.359 -> scans.reader.pending_count_next_TRELLIS_FF_DI_Q_LUT4_Z
  routing  3.047 -> scans.reader.pending_count_next_LUT4_Z_2_D_CCU2C_S0_A0_LUT4_Z
```

The names beside `front` are those that yosys gave to reader cells whose
nets it shares with the front, which is why the failing-endpoint table
showed the group as `scans.reader > front > scans.reader`.

On seed 3 the worst path ran from `probe_key` through the key compare of the
keyframe builder into the 16-bit increment of the slot count (-0.31 ns).

## Attempts

| Netlist | Change | Search clock, seeds 1 to 4 (MHz) | Other clocks |
| --- | --- | --- | --- |
| cd048bc | none | 58.17, 72.91, 73.30, 62.72 | met on every seed |
| 5d91ab1 | the reader's per-port burst figures registered a cycle ahead of the staging; the builder's count increment formed beside the slot register | 64.75, 80.52, 65.52, 71.64 | tx_clock 108.04 MHz on seed 2 (port B's ARP reply); met otherwise |
| 5dbd47c | a register slice between the reader and the front; the builder's key compare made as the slot is registered | 85.40, 79.32, 73.03, 69.68 | met on every seed |
| d239360 | a register slice in place of each port's point skid | the release run, runs/2026-12-22-pnr-d239360 | |

The netlists of 5d91ab1 and 5dbd47c also carried the VERSION register at
1.1 and the bridge phase of 35 eighths, committed later in d239360 and
e761e12, and that of 5dbd47c carried the first version of the register
slice, whose ready was the inverse of its skid flag.

After the second change the reader's group was gone on every seed, and on
seeds 1 and 2 every clock was met. Seeds 3 and 4 missed by 0.36 and 1.02 ns
on 7 and 10 endpoints of the scan writer:

```
| search_clock | 10 | -1.019 | scans.writer > port_a.point_skid > scans.writer | scans.writer.fill_count_b_TRELLIS_FF_Q_1 | scans.writer.gather.0.2_DO_1_LUT4_C_Z_TRELLIS_FF_Q |
```

The writer's take (`point_valid && point_ready`) is the same function as the
port skid's pop, and synthesis shared one LUT beside the port, so the path
from the writer's fill count to its gather memory went to the port and
back. The skid's valid and word were also a LUT after its registers
(three entries of the unregistered-output list). The third change gives each
port a register slice, whose valid, word and ready leave flip-flops.

## Checks on the way

The reader change was worked through by hand and in a side-by-side
simulation of the old and new reader over 52,000 reads with random request
and response timing and HyperRAM resets, outside the repository: every read
without a reset gave the same requests and words, and every read with one
gave a prefix of the other's requests and the same words before its error
word. A testbench of the register slice written from its interface found
that the slice's first version took a word offered during its reset; the
committed version has a ready flip-flop of its own (commit 9f12e41). The
unit runs and the 31 short top-level tests passed after each change.

On seeds 1 and 2 of 5dbd47c the crossing check passed (898 endpoints and 52
memory cells). The FT601 budgets at 35 eighths met on seed 1 (worst 0.16
ns) and missed by 0.03 ns on seed 2 (ft_wr_n). Hold was not computed on
these runs, and the seeds of 5d91ab1 were not checked beyond their clocks.

![placement of seed 1 of 5dbd47c](placement.png)
