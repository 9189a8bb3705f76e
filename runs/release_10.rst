Release run 10: the caps run with one response at a time
=========================================================

Commit 2ebb800 adds a phase to the bank bench's caps run, in which a held
port at its cap takes one response at a time (record of run release-9).
It changes only the bank bench, so both levels were signed off again with
``--release`` at that commit on the build of release-9, the bank at
``-j 6`` beside the top at ``-j 8``, from 07:22, next to the locked
limits (31 and 116 minutes)::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure equal to ``signoff.csv``. The verdict
lines are in ``excerpts/release-10_tbc_bank.txt`` and
``excerpts/release-10_tbc_top.txt``.

==========================  ===================  ===================
function check              release-9            release-10
==========================  ===================  ===================
bank mutants, all           29 of 30             30 of 30
bank mutants, control       20 of 20             20 of 20
top mutants, all            27 of 30             27 of 30
top mutants, control        17 of 20             17 of 20
bank coverage               100%, 100%           100%, 100%
top coverage                100%, 99.78%         100%, 99.78%
==========================  ===================  ===================

The caps run caught bank mutant 6, so no bank mutant survives. The top's
six survivors (5, 6, 21, 90, 96 and 98) are those of release-5 to
release-9 (record of release-5).

CI
--

``.ci/run`` passed all seven steps on a fresh clone of commit 71211c8,
which adds this record's first version, with an empty environment and no
home folder, in 25 minutes 9 seconds with nothing else running
(``excerpts/release-10_ci.txt``), over the aim of 20 minutes. The top's
bench with its mutants took 1,509 s at seven cores. Every step took 1.4
to 2.3 times as long as in release-8 (flow 166 s against 88 s, early-bank
350 s against 179 s), and ``make signoff`` built the bank in 192 s
against 110 s in release-7, so most of the difference is the replaced
machine. The caps phase of commit 2ebb800 also lengthens the bank's
bench, by an amount that was not measured apart.

What was not run
----------------

``make signoff`` was not repeated at 2ebb800, since nothing that it
builds changed after 794f6e2. The project's own checks are release-9's.
