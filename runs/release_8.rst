Release run 8: the fixed benches
================================

The bench fixes in the record Bench seeds (commit f2ef915) changed only the
benches and the documents, so both levels were signed off again with
``--release`` on the build of release-7, which ``make signoff`` had made
from a clean clone of 6422a7e. The RTL, the constraints and the layout
scripts are the same at both commits, and the final DEFs of both levels
are byte for byte those of release-6.

Both ran from 02:06 in the clone of release-7, the bank at ``-j 6``
beside the top at ``-j 8`` (22 and 58 minutes), next to the locked
limits::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure equal to ``signoff.csv``, so setup,
hold, power, IR drop and area are those of release-6. The verdict lines
are in ``excerpts/release-8_tbc_bank.txt`` and
``excerpts/release-8_tbc_top.txt``.

==========================  ===================  ===================
function check              release-7            release-8
==========================  ===================  ===================
bank mutants, all           30 of 30             30 of 30
bank mutants, control       20 of 20             20 of 20
top mutants, all            27 of 30             27 of 30
top mutants, control        17 of 20             17 of 20
bank coverage               100%, 100%           100%, 100%
top coverage                100%, 99.78%         100%, 99.78%
==========================  ===================  ===================

The top's count is the same, but its catch of mutant 31 now comes from
the fill_burst run and no longer from the mbist fault, and the six
survivors are those of release-5 to release-7 (record of release-5).

CI
--

``.ci/run`` passed all seven steps on a fresh clone of commit 871bb48,
which adds this record's first version, with an empty environment and no
home folder, in 17 minutes 41 seconds with nothing else running
(``excerpts/release-8_ci.txt``). The top's bench with its mutants took
1,061 s at seven cores.

What was not run
----------------

``make signoff`` was not repeated at f2ef915, since nothing that it
builds changed after 6422a7e. The project's own checks are release-7's.
