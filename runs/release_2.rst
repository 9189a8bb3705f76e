Release run 2: both levels from a clean checkout, with the clock trunk
======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
1e7eb1b, with an empty build folder, from 02:33 to 03:51 on 8 to 15
cores. It rebuilt the bank and the top from their sources to GDS. The
bank's netlist came out byte for byte that of bank-8, and the top's
netlist and DEF those of top-11. The sign-off command then ran whole on
each level, with ``--record``, which wrote the figures of both levels into
``signoff.csv``, and the project's own checks followed. All ten steps
passed (``excerpts/release-2_steps.txt``)::

    SIGNOFF PASS tbc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tbc_top (not signed off): 26 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's open groups are the setup, hold and port-skew items that the
pending list names as 'tool:' rows: the sign-off's extraction gives the
clock trunk's 0.16 um wires the resistance of the minimum width
(record of run top-11). Every other group passed at both levels, DRC and
LVS of the top's GDS with all eight banks included. The lock check has
nothing to compare in a clone that stands alone, and the record check is
not judged in a recording run. The verdict lines are in
``excerpts/release-2_tbc_bank.txt`` and ``excerpts/release-2_tbc_top.txt``.

=======================================  ================  ===================
figure                                   tbc_bank          tbc_top
=======================================  ================  ===================
setup slack, worst mode and corner       +39.9 ps          -28.7 ps (tool row)
hold slack, worst mode and corner        +3.5 ps           -58.9 ps (tool row)
port skew at the port registers          9.0 ps            51.9 ps (tool row)
static drop, worst rail                  0.43%             1.74%
power at the workload                    56.0 mW           462.3 mW
clock latency (sign-off)                 200.0 ps          351.5 ps
DRC and router violations                0 and 0           0 and 0
mutants, all and control                 30/30, 19/20      26/30, 17/20
coverage, lines and branches             100%, 100%        100%, 99.78%
cells at synthesis                       24,910            20,327
=======================================  ================  ===================

The project's checks all passed, each beside its run on a bad input:

======================================  ================================================
check                                   result
======================================  ================================================
flat timing, 4 modes x 2 corners        pass; setup +24.3 ps (banks' pool, slow), hold
                                        +3.4 ps (shift, fast)
clock arrival, core_clk, slow           305.3 to 356.6 ps over both levels (limit 365)
port registers, core_clk, slow          885, within 23.8 ps of their mean (limit 50)
bank floorplan                          pass
scan chains (check_scan_top)            22 of 22: 16 chains, 4,838 or 4,839 flops,
                                        lockups DLLx1, 15 synchronizer pairs in order
scan shift and BIST simulations         pass on the final netlists
four-state after reset                  both levels, RTL and netlist
targets (check_targets)                 SLVT 1.7% and 9.1%, hold buffers 5.06% and
                                        1.46%, bank 54.05% and 1.395:1, channels
                                        8.208 um
======================================  ================================================

The flat timing reads the router's extraction, which gives the trunk's
wires their width, and stands in for the top's three open groups. What
it does not repeat of them is the sign-off's own path search and its
definition of a port register, which counted 881 where the flat design
gives 885.
