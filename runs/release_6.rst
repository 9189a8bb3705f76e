Release run 6: the top of run top-13
====================================

Run top-13 changed the top's core clock trunk and
its timing ECO, so both levels were rebuilt and signed off again.

Rebuild
-------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
d35e07d with an empty build folder, from 19:50 to 20:42 on 15 cores, and
passed all ten steps (``excerpts/release-6_steps.txt``). The bank's DEF
came out byte for byte that of bank-8 and release-5, and the top's that
of the top-13 trial, which was run from top-12's placement in a build
folder of its own. ``--record`` renewed ``runs/signoff.csv``, in which only
the top's cell area, wire length, power and slacks changed::

    SIGNOFF PASS tbc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks found what top-13 did: every core_clk register
of both levels 299.1 to 347.6 ps after the pin, flat setup +24.3 ps and
hold +8.7 ps in every mode, SLVT 9.4% and hold buffers 2.23% of the top's
cell area, 16 chains of 4,838 or 4,839 flops, the scan shift of all
chains and the BIST through the TAP passing on the final netlists, and no
control output unknown after reset.

Sign-off with the release bars
------------------------------

The sign-off command then ran whole on each level with ``--release`` at
commit 29ec082, which adds this run's ``signoff.csv``, on the same build,
the bank at ``-j 6`` beside the top at ``-j 8`` (14 and 56 minutes).
At the first start, in a clone whose parent folder held no lock, both
runs reported the lock check as not applicable. The bank's finished with
SIGNOFF PASS and the top's was stopped, and both were started again
beside the locked limits, where the lock check passed::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure equal to ``signoff.csv``. The verdict
lines are in ``excerpts/release-6_tbc_bank.txt`` and
``excerpts/release-6_tbc_top.txt``. The bank's figures are those of
release-5. The top's against release-5:

=====================================  ===================  ===================
top figure                             release-5            release-6
=====================================  ===================  ===================
setup slack, every mode (SS)           +7.2 ps              +8.8 ps
hold slack, every mode (FF)            +10.8 ps             +8.3 ps
port skew, core_clk (SS)               41.5 ps              43.5 ps
latest core_clk register (flat)        356.6 ps             347.6 ps
power on the workload run              463.4 mW             463.4 mW
static drop, VDD and VSS               1.68%, 1.74%         1.68%, 1.74%
cell area                              6,008.1 um2          5,957.9 um2
mutants, all and control               27 of 30, 17 of 20   27 of 30, 17 of 20
=====================================  ===================  ===================

The mutant check drew the same survivors as in release-5 (top 5, 6, 21,
90, 96 and 98, bank 105), and the analysis in the record of release-5 stands.

CI
--

``.ci/run`` passed all seven steps on a fresh clone of commit a29a107,
which adds this record's first version, with an empty environment and no
home folder, in 17 minutes 37 seconds with nothing else running
(``excerpts/release-6_ci.txt``). The top's bench with its mutants took
1,057 s at seven cores.

What was not run
----------------

The bank was not changed, and its runs repeat release-5's on the same
netlist. The top's sign-off still reads the trunk's wide wires at the
minimum width's resistance, and the top is closed on that reading and on
the router's, as before.
