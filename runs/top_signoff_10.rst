Top sign-off 10 and the project's own checks
============================================

Run top-10 rebuilt the top from commit 158cd48 on the bank views of
bank-8. Its netlist and GDS came out byte for byte those of top-9, which
had the same inputs, since the flow runs at a fixed thread count. The
sign-off ran every group except the bench groups (bench, coverage,
mutants, gatesim, goals), which the top bench's new runs were still
changing, and was stopped during drc after 96 of 504 windows, when the
whole run from a clean checkout (release record) took over the same GDS.
Its verdict lines are in ``excerpts/top-10_signoff.txt``.

Every group that finished passed. The two failures are the pending rows
for the top's static drop and slew, under which nothing failed any more::

    FAIL  electrical   25 of 26 items passed
            fail pending/*: nothing fails under the pending row tbc_top:electrical: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row tbc_top:ir: remove the row

The project's own checks ran on the final netlists and DEFs of top-10
and bank-8, each beside its run on a bad input, which failed as it must.

======================================  ================================================
check                                   result
======================================  ================================================
flat timing, 4 modes x 2 corners        pass; setup +24.3 ps (banks' pool, slow), hold
                                        +4.4 ps (shift, slow)
clock arrival, core_clk, slow           top 425.9 to 473.6 ps, banks 409.6 to 461.6 ps
scan chains (check_scan_top)            22 of 22: 16 chains, 4,838 or 4,839 flops,
                                        lockups DLLx1, 15 synchronizer pairs in order
scan shift simulation                   2 of 2 bank chains, 16 of 16 top chains
BIST through the TAP                    IDCODE 107bc001, no fail bit, ports closed
                                        656 core cycles
four-state after reset                  both levels, RTL and netlist
targets (check_targets)                 SLVT 1.7% and 9.8%, hold buffers 5.06% and
                                        3.66%, bank 54.05% and 1.395:1, channels
                                        8.208 um
======================================  ================================================

Not judged in this run: drc (stopped), levels, and the bench groups,
which the release record covers.
