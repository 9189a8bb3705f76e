Release run 13: one rebuild and sign-off of the present commit
==============================================================

After release-9 the benches gained checks three times (releases 10 to
12), and each time only the sign-off command ran again, on release-9's
build. The figures in the README therefore came from three runs at three
commits. To give them one run and one commit, ``make signoff
SIGNOFF_ARGS=--release`` ran on a clean clone of commit 216f871 with an
empty build folder, beside the locked limits, from 19:41 on 15 cores. It
rebuilt both levels to GDS, ran the sign-off command with ``--release``
on each and then the project's own checks, and passed all ten steps in
92 minutes (``excerpts/release-13_steps.txt``)::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure equal to ``signoff.csv``, and the
final DEFs and netlists of both levels have release-9's MD5 sums, so the
layout is that of release-6 to release-12. The verdict lines are in
``excerpts/release-13_tbc_bank.txt`` and ``excerpts/release-13_tbc_top.txt``.

==========================  ===================  ===================
check                       release-9            release-13
==========================  ===================  ===================
bank setup, hold            +39.9 ps, +3.5 ps    +39.9 ps, +3.5 ps
top setup, hold             +8.8 ps, +8.3 ps     +8.8 ps, +8.3 ps
flat setup, hold            +24.3 ps, +8.7 ps    +24.3 ps, +8.7 ps
latest core_clk register    347.6 ps             347.6 ps
bank mutants                29 of 30, 20 of 20   30 of 30, 20 of 20
top mutants                 27 of 30, 17 of 20   27 of 30, 19 of 20
bank coverage               100%, 100%           100%, 100%
top coverage                100%, 99.78%         100%, 99.78%
scan chains                 4,838 to 4,839       4,838 to 4,839
BIST, ports closed          656 core cycles      656 core cycles
top sign-off step           4,432 s              3,300 s
whole run                   113 minutes          92 minutes
==========================  ===================  ===================

The mutant counts are those of release-10 for the bank and release-12
for the top, whose bench changes caught bank mutant 6 and top mutants 90
and 96. The four top survivors are those of the record Surviving
mutants. The top's sign-off step was 19 minutes shorter than in
release-9, mostly in the DRC check (3,293 s against 4,424 s to its end).
We did not find why its time changes from run to run.

A first attempt
---------------

The first attempt, from 18:50, ran on a clone that had no locked limits
beside it, so the bank's sign-off passed with its lock check not
applicable. We stopped that run in the top's sign-off step, put the
limits beside a new clone, and started again from an empty build folder.
The run above is the second one. The bench runs with seeds 1,001 to
1,400 (record Bench soak), six at a time, shared the machine from 18:58
to 20:10, so through the first attempt and the second run's build and
bank steps.

Hand-off views and CI
---------------------

``make views`` then collected the hand-off views from that build into
``build/handoff``: the bank's GDS, LEF, Liberty at the three corners,
netlist, SPEF, SDC and scan DEF, and the top's GDS, netlist, SPEF, SDC and
scan DEF, with the sign-off SDC of each mode for both levels.

``.ci/run`` ran on a fresh clone of commit 603e88f, which adds this
record, started by ``env -i`` with no environment, with nothing else
running. It passed all seven steps in 13 minutes 19 seconds
(``excerpts/release-13_ci.txt``), against 17 minutes 32 seconds in
release-12. The top's bench with its mutants took 678 s, and the layout
steps, one after another, took 799 s against 1,051 s. Their flow and
settings did not change, as in release-12.
