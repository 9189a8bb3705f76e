Release run 16: both levels signed off with the held-run check in the top bench
===============================================================================

Change
------

The top bench's mbist run holds a second BIST run behind four responses
that port 0's consumer has not taken while the banks and the fill link
are idle (record BIST behind held responses, commits 960f48f and
18b6a87). No RTL, constraint or layout file changed since run
release-15.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
18b6a87 with an empty build folder, beside the locked limits, from 09:54
on 15 cores. It rebuilt both levels to GDS, ran the sign-off command
with ``--release`` on each and then the project's own checks, and passed
all ten steps in 61 minutes (``excerpts/release-16_steps.txt``)::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure of both levels within its bar of
``signoff.csv`` (16 of 16 items at the top, 15 of 15 in the bank), so the
file is unchanged. The bank's final DEF and netlist have release-9's MD5
sums. The top's final DEF has MD5 edcc8fad5ff8b4cbeaa890821ecd895d and
its netlist f32bb914684407bde39cb7bb18d3d012. The verdict lines are in
``excerpts/release-16_tbc_bank.txt`` and ``excerpts/release-16_tbc_top.txt``.

==========================  ======================  ======================
check                       release-15              release-16
==========================  ======================  ======================
top verdict                 PASS                    PASS
top setup, hold (sign-off)  +29.7 ps, +15.1 ps      +29.7 ps, +15.1 ps
top power (sign-off)        464.06 mW               464.06 mW
top synthesized cells       21,269                  21,269
flat setup, hold            +19.8 ps, +2.5 ps       +19.8 ps, +2.5 ps
latest core_clk register    361.9 ps (flat timing)  361.9 ps (flat timing)
port registers from mean    37.7 ps (flat, limit    37.7 ps (flat, limit
                            50)                     50)
top bench items             17 of 17                17 of 17
top mutants                 27 of 30, 19 of 20      27 of 30, 19 of 20
bank mutants                30 of 30, 20 of 20      30 of 30, 20 of 20
BIST, ports closed          656 core cycles         656 core cycles
top sign-off step           3,796 s                 2,205 s
whole run                   111 minutes             61 minutes
==========================  ======================  ======================

The surviving top mutants are 6, 7, 21 and 98, as in release-15 (README,
open items). The sign-off command's mutants are its own and do not
include the fault of record BIST behind held responses (the run's list of
mutants has none on its line). The steps took
less time than in release-15 on the same core count, and the cause was
not looked into.

``.ci/run`` ran on a fresh clone of commit 18b6a87, with only PATH and an
empty HOME, while this run built both levels beside it, and passed all
seven steps in 11 minutes 23 seconds (``excerpts/release-16_ci.txt``).
