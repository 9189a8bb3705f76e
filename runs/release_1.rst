Release run 1: both levels from a clean checkout
================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
c331ffa, with an empty build folder, from 22:46 to 00:10 on 8 to 15 cores.
It rebuilt the bank and the top from their sources to GDS, and their
netlists came out byte for byte those of runs bank-8 and top-10. The
sign-off command then ran whole on each level, with ``--record``, which
wrote the figures of both levels into ``signoff.csv``, and the project's
own checks followed.

::

    SIGNOFF PASS tbc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clone that stands alone, and
the record check is not judged in a recording run. In the working copy
the lock check passed on bank-9 and top-10. Every other check passed at
both levels, DRC and LVS of the top's GDS with all eight banks included.
The verdict lines are in ``excerpts/release-1_tbc_bank.txt`` and
``excerpts/release-1_tbc_top.txt``, and the steps in
``excerpts/release-1_steps.txt``.

=======================================  ================  ================
figure                                   tbc_bank          tbc_top
=======================================  ================  ================
setup slack, worst mode and corner       +39.9 ps          +100.6 ps
hold slack, worst mode and corner        +3.5 ps           +9.2 ps
static drop, worst rail                  0.43%             1.74%
power at the workload                    56.0 mW           462.0 mW
clock latency (sign-off)                 200.0 ps          472.1 ps
DRC and router violations                0 and 0           0 and 0
mutants, all and control                 30/30, 19/20      26/30, 17/20
coverage, lines and branches             100%, 100%        100%, 99.78%
cells at synthesis                       24,910            20,327
=======================================  ================  ================

Of the project's checks, four-state, targets, scan chains, the gate-level
scan and BIST simulations and flat timing passed, each beside its run on a
bad input. The floorplan check of the bank failed::

    FAIL segment tbc_bank_segment_0: ... scan_lockup_0 is not clocked by core_clk
    FAIL segment tbc_bank_segment_1: ... scan_lockup_1 is not clocked by core_clk

The script compared the lockup latch's clock net with the port's net,
which holds on the placed bank that CI checks but not once the clock tree
stands. It now traces the clock pin back through the tree's buffers and
clock gates to the port, and passes 37 of 37 on the same final DEF. It
also gained its run on a bad input: a copy of the bank with u_idata turned
to face west, which fails on that macro.

The plan's clock insertion of about 350 ps (design review R11) is not met
and stays in the pending list: 472 ps at the top in this run.
