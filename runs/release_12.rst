Release run 12: the top bench with slow consumers and repeated sectors
======================================================================

Commit a28599d adds two checks to the top bench, which catch two of the
top's surviving mutants (record Surviving mutants). The sign-off command
checks the bench on the RTL and on both netlists and draws its mutants
against it, so the top was signed off again with ``--release`` at that
commit, on the build of release-9, at ``-j 8`` (118 minutes), next to the
locked limits::

    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure equal to ``signoff.csv``. The verdict
lines and the four survivors are in ``excerpts/release-12_tbc_top.txt``.

==========================  ===================  ===================
check                       release-11           release-12
==========================  ===================  ===================
top setup, hold             +8.8 ps, +8.3 ps     +8.8 ps, +8.3 ps
top port skew               43.5 ps              43.5 ps
top mutants, all modules    27 of 30             27 of 30
top mutants, control logic  17 of 20             19 of 20
top coverage                100%, 99.78%         100%, 99.78%
bench runs on the RTL       10.3 s               13.5 s
top bench check ends at     843 s                1,145 s
top mutants check ends at   2,649 s              3,032 s
top run ends at             5,631 s              7,097 s
==========================  ===================  ===================

Mutant 90 is now caught by port_stall and mutant 96 by fill_burst. Both
were drawn among the 20 in control logic. The four that survive (5, 6
and 21 over all modules, 98 in control logic) are those of release-5 to
release-11. The bench checks end about five minutes later than in
release-11, and six bench runs at a time shared the machine for the
first ten minutes of the run. The DRC check, which ends the run, took 25
minutes longer over the same 504 windows, with nothing else running. We
did not find why.

CI
--

``.ci/run`` then ran on a fresh clone of commit a28599d, started by
``env -i`` with no environment, after the sign-off had ended. It passed
all seven steps in 17 minutes 32 seconds (``excerpts/release-12_ci.txt``),
against 15 minutes 21 seconds in run ci-time. The top's bench with its
mutants took 736 s against 688 s, and the layout steps, one after
another, took 1,051 s against 921 s, so they set the time. Their flow
and settings did not change after ci-time, so we take the difference to
come from the machine, as with the DRC check above, but did not measure
it.

What was not run
----------------

The bank was not signed off again. None of its inputs changed after
commit 052edfe, where it passed with ``--release`` (run release-11).
``make signoff`` was not repeated, since nothing that it builds changed
after commit 794f6e2 (release-9). The project's own checks are
release-9's.
