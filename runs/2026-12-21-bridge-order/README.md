# Result word out of order on the bridge in corner_150

`make -C tb full` on commit 36bc2d4 passed four of the five full-length runs
with every record exact. corner_150 failed one record in pass 4, and a rerun
of corner_150 alone failed in the same way.

```
48844795 ns FAIL corner_150: pass 4 query 7603 differs (got/expected): 110c1db3/110c1db3 3a880162/3be00120
  3a880162/3a880162 3dc801ea/3dc801ea 3988024b/3988024b 3bc80257/3bc80257 96da02c4/96da02c4 ...
```

The host received the second neighbor word (index 7,492) twice and never the
first (index 7,664). Copies of the RTL with `$display` probes placed the fault
behind the search. The lane of query 7603 (stream 2, position 4) sorted 7,664
at d² 2,306 into its first entry and its shadow copy held all eight entries in
order. The result collector handed on the right record, and a shadow copy of
the reference store found no wrong word in any read of the run. The result
packer wrote the nine words in order and the result FIFO delivered them in
order, so the fault lay in `ft601_bus`.

## Cause

ft_txe_n was high at the edge that should have taken the first neighbor word
and low again at the next edge. The bus decides each word from an ft_txe_n
sample two edges old, so the second neighbor word was already on the pins and
was taken at that next edge. The bus confirms its words in order, one for
each strobe, so it counted that acceptance as the first word's and drove the
second word again. Upstream order relied on ft_txe_n staying high for at
least two edges, an assumed figure of the FT601. The host model does not keep
it. It raises ft_txe_n when its 1,024-word FIFO fills and lowers it as soon as
a 256-word packet has been read, which at 150 MB/s can be the very next edge.

| Edge (ns) | ft_txe_n at the edge | ft_wr_n | Word on the pins | Outcome |
| --- | --- | --- | --- | --- |
| 44,814,835 | 0 | 0 | 110c1db3, header | taken |
| 44,814,845 | 1 | 0 | 3be00120, first neighbor | refused |
| 44,814,855 | 0 | 0 | 3a880162, second neighbor | taken, counted as the first |
| 44,814,865 | 0 | 1 | | idle |
| 44,814,875 | 0 | 0 | 3a880162, second neighbor | taken again |
| 44,814,885 | 0 | 0 | 3dc801ea, third neighbor | taken |

## Fix

ft_wr_n is the OR of its register and the registered ft_txe_n, and a word
counts as strobed only when its ft_wr_n was low. The word behind a refused one
is therefore never taken, the bus restarts at the refused word, and upstream
order holds for any pattern of ft_txe_n. ft_wr_n now passes through one LUT
after its register. `tests/unit/bridge_tb.sv` drives single, double and
random high edges of ft_txe_n. On the bus of commit 36bc2d4 its tests with
single and random high edges fail with word n + 1 in place of word n, and on
the fixed bus all five pass.

| Run | Commit 36bc2d4 | With the fix |
| --- | --- | --- |
| corner_150 | record of query 7603 wrong in pass 4 | every record exact, pass cycles 588,657 to 593,016 |
| street_150 | every record exact | every record exact, pass cycles 576,749 to 581,213 |
| street_80 | every record exact | every record exact, pass cycles 1,065,006 to 1,073,505 |
| crowd_centre | every record exact | every record exact, pass cycles 579,199 to 610,569 |
| two_port_150 | every record exact | every record exact, pass cycles 573,886 to 578,401 |
| `bridge_tb.sv`, seed 1 | 3 passed, 2 failed | 5 passed |

The pass cycles of corner_150 are the same in both runs, since a masked strobe
costs no cycle that the refusal did not already cost. With the fix `make
tb-test` passed 16 of 16, `make unit-test` passed every run, `make -C
tests/unit planted` caught every planted fault, `make lint` was clean and
`make -C tb smoke` passed.

## Not checked

The bridge pins have no timing budget in the documents, so the LUT added to
ft_wr_n was not checked against the FT601's setup time. Synthesis, place and
route, the gate-level run and line coverage were not rerun. crowd_centre
leaves 18.6 % of the pass budget free at its slowest pass, below the 20 %
margin, as the model estimate for the group store predicted.
