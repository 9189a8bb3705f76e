Release run 15: both levels signed off with the long-wire drivers
=================================================================

Layout change (run top-15)
--------------------------

Release-14 failed the top on one pin alone: _33458_/A1, in the south
strip, at 0.335 ns of slew at SS against 0.32 ns, at the end of a 188 um
wire from a spine buffer. The channels between the banks have no rows,
so no buffer can split the wires between the spine and the south strip,
and on the sign-off's slow parasitics 25 of them stayed above the slew
limit less the 15% margin after design repair. Their slew is mostly the
wire's own (3,241 ohm and 50 fF on net15819), but a stronger driver still
takes off up to 30 ps. The timing ECO now swaps the buffer that drives
each such load for the cell of a list, weakest first, that brings its
loads under the limit less the margin, or for the one that brings them
lowest (commit 2041000). A trial on release-14's database, before the
flow change, gave 305.0 ps at that pin with BUFx24 (SLVT), 311.5 ps with
BUFx24 (RVT) and 318.9 ps with BUFx16f (RVT).

On the main build of commit 2041000 the ECO swapped 26 drivers, left no
slew or capacitance violator and routed without a violation; setup and
hold after routing are those of top-14 (slow setup +19.8 ps, fast hold
+15.3 ps). The sign-off command's electrical, slack and clocks checks on
that GDS failed only on the pending row, under which nothing failed any
more (``excerpts/top-15_signoff.txt``), and the row was removed.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
129c68b with an empty build folder, beside the locked limits, from 16:16
on 15 cores. It rebuilt both levels to GDS, ran the sign-off command
with ``--release`` on each and then the project's own checks, and passed
all ten steps in 111 minutes (``excerpts/release-15_steps.txt``)::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure of both levels within its bar of
``signoff.csv`` (16 of 16 items at the top, 15 of 15 in the bank), so the
file is unchanged. The bank's final DEF and netlist have release-9's MD5
sums, and the top's equal those of the main build of run top-15. The
verdict lines are in ``excerpts/release-15_tbc_bank.txt`` and
``excerpts/release-15_tbc_top.txt``.

==========================  ======================  ======================
check                       release-14              release-15
==========================  ======================  ======================
top verdict                 FAIL, one slew pin      PASS
top setup, hold (sign-off)  +29.4 ps, +15.1 ps      +29.7 ps, +15.1 ps
top power (sign-off)        464.08 mW               464.06 mW
top synthesized cells       21,269                  21,269
flat setup, hold            passed, not recorded    +19.8 ps, +2.5 ps
latest core_clk register    362.0 ps (flow)         361.9 ps (flat timing)
port registers from mean    -                       37.7 ps (flat, limit 50)
top mutants                 26 of 30, 19 of 20      27 of 30, 19 of 20
scan chains                 4,851 to 4,852          4,851 to 4,852
BIST, ports closed          656 core cycles         656 core cycles
top sign-off step           4,171 s                 3,796 s
whole run                   108 minutes             111 minutes
==========================  ======================  ======================

The flat timing's worst hold is +2.5 ps, in shift mode at the fast
corner, and its worst setup +19.8 ps in func, capture and bist at the
slow corner. Top mutant 3 of release-14, one sector's outstanding bit
addressed by the wrong entry compare in the fill link, is caught in this
run by the core_reset run's new phase (commit 129c68b); mutants 6, 7, 21
and 98 survive as before (README, open items).

``.ci/run`` ran on a fresh clone of commit 129c68b, with only PATH and an
empty HOME, while this run built both levels beside it, and passed all
seven steps in 18 minutes 36 seconds (``excerpts/release-15_ci.txt``).
