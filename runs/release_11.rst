Release run 11: the top bench with its one-loop warm-up
=======================================================

Commit 9398183 rewrites the top bench's warm-up as one loop (record of
run ci-time). The bench's runs print the same lines as before, but the
sign-off command checks the bench on the RTL and on both netlists and
draws its mutants against it, so both levels were signed off again with
``--release`` at commit 052edfe on the build of release-9. The bank ran
at ``-j 6`` beside the top at ``-j 8`` (27 and 94 minutes), next to the
locked limits::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure equal to ``signoff.csv`` at both
levels. The verdict lines are in ``excerpts/release-11_tbc_bank.txt``
and ``excerpts/release-11_tbc_top.txt``.

==========================  ===================  ===================
check                       release-10           release-11
==========================  ===================  ===================
bank setup, hold            +39.9 ps, +3.5 ps    +39.9 ps, +3.5 ps
top setup, hold             +8.8 ps, +8.3 ps     +8.8 ps, +8.3 ps
top port skew               43.5 ps              43.5 ps
bank mutants                30 of 30, 20 of 20   30 of 30, 20 of 20
top mutants                 27 of 30, 17 of 20   27 of 30, 17 of 20
bank coverage               100%, 100%           100%, 100%
top coverage                100%, 99.78%         100%, 99.78%
top bench check ends at     2,309 s              843 s
top gate sims end at        3,093 s              951 s
top run ends at             6,967 s              5,631 s
==========================  ===================  ===================

The top's six surviving mutants are those of release-5 to release-10
(record of release-5). The top's bench and gate-level checks now end
within the first 16 minutes of its run, against 52 minutes in
release-10, and the DRC check ends the run.

What was not run
----------------

``make signoff`` was not repeated, since nothing that it builds changed
after commit 794f6e2 (release-9). The project's own checks are
release-9's. The bank bench did not change after release-10.
