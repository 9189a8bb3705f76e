Release run 4: the release bars on a rebuilt machine
====================================================

``make signoff`` ran in a checkout of commit 3370ac4 on a machine with
nothing in its build folder, from 07:32 to 08:22 on 15 cores. It rebuilt
both levels from their sources to GDS, ran the sign-off command on each
level and then the project's own checks. All ten steps passed
(``excerpts/release-4_steps.txt``). The top's DEF came out byte for byte
that of top-12 and release-3.

The sign-off command then ran whole on each level again with
``--release``, which allows nothing open, in the same checkout and on the
same build, the bank at ``-j 6`` (14 minutes) beside the top at ``-j 8``
(55 minutes). Unlike release-3, which ran in a clone that stands alone,
the lock and the recorded figures were compared here::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 15 figures of the bank and 16 of the top with
``signoff.csv`` and found them equal, so every figure of release-3 stands
(setup +39.9 and +7.2 ps, hold +3.5 and +10.8 ps, 56.0 and 462.3 mW,
24,910 and 20,327 cells at synthesis). The verdict lines are in
``excerpts/release-4_tbc_bank.txt`` and ``excerpts/release-4_tbc_top.txt``.

=====================  ===========  ===========  =================
step                   release-3    release-4    folder
=====================  ===========  ===========  =================
bank to views          145 s        113 s        empty at start
top to GDS             564 s        388 s        empty at start
bank sign-off          851 s        451 s        ``make signoff``
top sign-off           3,208 s      1,849 s      ``make signoff``
own checks             308 s        188 s        10 of 10 pass
=====================  ===========  ===========  =================

The mutant runs took most of the top's release run (2,512 s of its 55
minutes beside the bank), and DRC ended it.

CI (``.ci/run``) then passed all seven steps on a fresh clone of commit
64979c1, which adds only this record, with an empty environment and no
home folder, in 17 minutes 55 seconds with nothing else running
(``excerpts/release-4_ci.txt``). The top's bench with its mutants took
1,074 s, and the bank's flow, equivalence, views and early sign-off were
done 7.5 minutes in.
