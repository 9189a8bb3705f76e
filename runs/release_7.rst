Release run 7: the bank's last surviving mutant
===============================================

Release-6 left one bank mutant alive, number 105 of the bank's draw
(``rtl/bank/tbc_bank_fill.v``, ``take_buf == b[1:0]`` stuck at 1), which
restarts the release count of every scheduled sector buffer whenever any
buffer is taken by a fill op. A buffer then comes free later than it
should when fill ops follow each other closely. The fill_order run only
sent back-to-back vertex sectors, which the link delivers every 5 core
cycles, and a bank with three buffers takes them faster than that with or
without the mutant (4.55 cycles a sector both ways), so the delay never
showed.

Index sectors are two beats long and come every 2.5 core cycles, faster
than a bank takes them, so a burst of them shows the bank's own rate. We
measured it first with a copy of the bank bench built beside release-6's
mutant check, with 12 index misses held at L2 and then released at once.
The beat 0 cycles, counted from the first:

==========  ================================================  ====================
design      beat 0 of each sector                             cycles a sector
==========  ================================================  ====================
RTL         0 2 4 12 15 19 24 27 31 36 39 43                  3.91
mutant 105  0 2 4 12 15 20 24 27 36 39 43 48                  4.36
==========  ================================================  ====================

The first three sectors take the three free buffers. After that a buffer
comes free 12 cycles after its beat 0, so the bank settles at three
sectors every 12 cycles. The figures were the same for five seeds.

Fix
---

The specification (Minden-TBC specification, Fill assembly) now gives
this rate and says that a run of index fills to one bank holds the link
back through the fill FIFO's credits. The fill_order run sends the burst
and requires 4.0 cycles a sector or less from the first beat 0 to the
last (commit 6422a7e). The mutant fails it::

    back-to-back index sectors: 4.36 cycles a sector
    ERROR cycle 2204: index sectors taken every 4.36 cycles, slower than 4.0
    BENCH FAIL: 1 errors

The bank's sign-off, run on the bench, coverage, gate-level and mutant
checks alone before the commit, then caught 30 of 30 mutants and 20 of 20
in control logic, with mutant 105 caught by fill_order.

Rebuild
-------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
6422a7e with an empty build folder, from 22:53 to 23:49 on 15 cores, and
passed all ten steps (``excerpts/release-7_steps.txt``). The final DEFs of
both levels came out byte for byte those of release-6, and ``--record``
left ``runs/signoff.csv`` unchanged. This time the clone sat beside the
locked limits, so the lock check ran and passed in this run too::

    SIGNOFF PASS tbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks gave release-6's figures.

Sign-off with the release bars
------------------------------

The sign-off command then ran whole on each level with ``--release`` at
commit 6422a7e on the same build, the bank at ``-j 6`` beside the top at
``-j 8``, from 23:50 (17 and 61 minutes)::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure equal to ``signoff.csv``. The verdict
lines are in ``excerpts/release-7_tbc_bank.txt`` and
``excerpts/release-7_tbc_top.txt``.

==========================  ===================  ===================
mutants caught              release-6            release-7
==========================  ===================  ===================
bank, all modules           30 of 30             30 of 30
bank, control logic         19 of 20             20 of 20
top, all modules            27 of 30             27 of 30
top, control logic          17 of 20             17 of 20
==========================  ===================  ===================

After this run, the benches were run with other seeds, which found three
faults of the benches and showed that one of the top's 27 catches, mutant
31, came from one of them (record Bench seeds).

What was not run
----------------

The RTL, the constraints, the layout and the top's bench did not change,
so the top's figures and its six surviving mutants are those of release-6
(the record of release-5 gives the reason for each survivor).
