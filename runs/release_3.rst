Release run 3: both levels signed off from a clean checkout
===========================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
6c0e787, with an empty build folder, from 05:42 to 07:07 on 8 to 15
cores. It rebuilt the bank and the top from their sources to GDS, the top
with the timing ECO of run top-12 as its last layout step. The bank's
netlist came out byte for byte that of bank-8, and the top's DEF that of
top-12. The sign-off command then ran whole on each level, with
``--record``, which wrote the figures of both levels into
``signoff.csv``, and the project's own checks followed. All ten steps
passed (``excerpts/release-3_steps.txt``)::

    SIGNOFF PASS tbc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels are signed off. The pending list is empty. The lock check has
nothing to compare in a clone that stands alone, and the record check is
not judged in a recording run. The verdict lines are in
``excerpts/release-3_tbc_bank.txt`` and ``excerpts/release-3_tbc_top.txt``.

=======================================  ================  ===================
figure                                   tbc_bank          tbc_top
=======================================  ================  ===================
setup slack, worst mode and corner       +39.9 ps          +7.2 ps
hold slack, worst mode and corner        +3.5 ps           +10.8 ps
port skew at the port registers          9.0 ps            41.5 ps
static drop, VDD and VSS                 0.43%             1.68% and 1.74%
power at the workload                    56.0 mW           462.3 mW
clock latency (sign-off)                 200.0 ps          363.0 ps
DRC and router violations                0 and 0           0 and 0
mutants, all and control                 30/30, 19/20      26/30, 17/20
coverage, lines and branches             100%, 100%        100%, 99.78%
cells at synthesis                       24,910            20,327
=======================================  ================  ===================

The top's clock latency is the sign-off's mean register arrival on its own
extraction, which reads the trunk's 0.16 um wires at the minimum width's
resistance (record of run top-12). The flat timing on the router's
extraction puts every core_clk register of both levels 313.5 to 356.6 ps
after the pin.

The project's checks all passed, each beside its run on a bad input:

======================================  ================================================
check                                   result
======================================  ================================================
flat timing, 4 modes x 2 corners        pass; setup +24.3 ps (banks' pool, slow), hold
                                        +8.7 ps (fast)
clock arrival, core_clk, slow           313.5 to 356.6 ps over both levels (limit 365)
port registers, core_clk, slow          885, within 15.1 ps of the mean register
                                        arrival (limit 50)
bank floorplan                          pass
scan chains (check_scan_top)            22 of 22: 16 chains, 4,838 or 4,839 flops,
                                        lockups DLLx1, 15 synchronizer pairs in order
scan shift and BIST simulations         pass on the final netlists
four-state after reset                  both levels, RTL and netlist
targets (check_targets)                 SLVT 1.7% and 9.1%, hold buffers 5.06% and
                                        1.75%, bank 54.05% and 1.395:1, channels
                                        8.208 um
======================================  ================================================

CI (``.ci/run``) passed all seven steps on a fresh clone of commit
3ff9234, which differs from 6c0e787 in one log line of the ECO script and
in documents, with an empty environment and no home folder, in 28
minutes beside this run.
