Release run 9: a rebuild with the release bars on a replaced machine
====================================================================

The bench fixes of the record Bench soak (commit 794f6e2) changed only
the benches and the documents, and the machine had been replaced, so the
build folder was empty. ``make signoff SIGNOFF_ARGS=--release`` ran on a
clean clone of commit 794f6e2, beside the locked limits, from 05:27 on
15 cores. It rebuilt both levels to GDS, ran the sign-off command with
``--release`` on each and then the project's own checks, and passed all
ten steps in 113 minutes (``excerpts/release-9_steps.txt``)::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure equal to ``signoff.csv``, so setup,
hold, power, IR drop, wire length and area are those of release-6 to
release-8, and the project's own checks gave release-7's figures. The
verdict lines are in ``excerpts/release-9_tbc_bank.txt`` and
``excerpts/release-9_tbc_top.txt``.

==========================  ===================  ===================
function check              release-8            release-9
==========================  ===================  ===================
bank mutants, all           30 of 30             29 of 30
bank mutants, control       20 of 20             20 of 20
top mutants, all            27 of 30             27 of 30
top mutants, control        17 of 20             17 of 20
bank coverage               100%, 100%           100%, 100%
top coverage                100%, 99.78%         100%, 99.78%
==========================  ===================  ===================

The top's six surviving mutants are those of release-5 to release-8
(record of release-5). Bank mutant 6 survived, where release-8 had
caught every bank mutant. It inverts bit 0 of port 1's pool count in that
port's cap bound, so the port sees one place fewer than it holds at an
odd count and one more at an even count. We built the bank bench with
the mutant by hand, outside the sign-off. With release-8's bench its caps
run fails at seed 1, because a held port 1 reaches 13 places at the
rates of 80% and 30%. With the longer waits of the record Bench soak the
offers come in other cycles, and the port stays at 12.

The caps run now ends with one more phase for each port (commit 2ebb800).
The port is held at its cap while its consumer takes one response at a
time, 60 times at rates that change from round to round, and the
per-cycle check fails on any place over the cap. The mutant fails it::

    ERROR cycle 10297: port 1 holds 13 pool places, over its cap

Over seeds 1 to 421 of the caps run, the mutant failed with every seed
(for 238 seeds first in the held-port episodes, for 183 only in the new
phase), and the RTL passed with every seed, with each port at most 12
places. Run release-10 signs off that commit.

No earlier build was left on the machine to compare the final DEFs with
byte for byte. The final DEFs and netlists, for the next rebuild, have
these MD5 sums:

=================================  ================================
file                               MD5
=================================  ================================
tbc_bank ``6_final.def``           1667f237c485de9ef13af3f2d5c19601
tbc_bank ``6_final.v``             b6bd781fca05440400fd51b411c9aada
tbc_top ``6_final.def``            d41f4c8e897cab61e69b93cbfd51ef39
tbc_top ``6_final.v``              c170fac1471cd9d5c25d54fec4be3814
=================================  ================================

What was not run
----------------

The benches' extra seeds of the record Bench soak ran on the RTL only.
