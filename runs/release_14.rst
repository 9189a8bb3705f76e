Release run 14: the top with its two RTL fixes, not signed off
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
d622842 with an empty build folder, beside the locked limits, from 09:27
on 15 cores. It rebuilt both levels to GDS and ran the sign-off command on
each and then the project's own checks. Nine of ten steps passed in 108
minutes (``excerpts/release-14_steps.txt``)::

    SIGNOFF PASS tbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tbc_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 1 pins over; worst _33458_/A1 0.3352 ns (at most 0.32)

The bank's final DEF and netlist have release-9's MD5 sums. The top's
final DEF and netlist equal those of the build of top-14 in the working
tree. The record check was not applicable because the run wrote
``signoff.csv``, which this commit takes from it. The same pin failed in
top-14a: the timing ECO added design repair there, but the repair judges
slew at the flow's slow corner, which reads the router's extraction, so
it left this pin alone. The ECO now reads the sign-off's slow parasitics
into that corner for the repair; that change has had no sign-off.

==========================  ===================  ===================
check                       release-13           release-14
==========================  ===================  ===================
top setup, hold (sign-off)  +8.8 ps, +8.3 ps     +29.4 ps, +15.1 ps
top synthesized cells       20,327               21,269
top electrical              pass                 one slew pin at 0.335 ns
top DRC, LVS, IR, clocks    pass                 pass
own checks                  all pass             all pass
whole run                   92 minutes           108 minutes
==========================  ===================  ===================

``.ci/run`` ran on a fresh clone of commit 0e3a702 while this run's top
sign-off ran beside it, and passed all seven steps in 22 minutes 46
seconds (``excerpts/release-14_ci.txt``), over the aim of 20 minutes on
a shared machine.
