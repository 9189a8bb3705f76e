CI time: the top bench's C++ compile
====================================

CI took 25 minutes 9 seconds in run release-10, over its aim of 20
minutes. The top's bench with its mutants was the longest step at
1,509 s, while the layout steps took 808 s in all beside it. Its report
showed where the time went. The bench check took 554 s, of which the
twelve runs took about 10 s of simulation. The simulator's build wrote one
C++ file of 59.5 MB (887,796 lines), and compiling it alone took about
7.5 minutes. The mutant check builds the bench a second time, with the
mutated design, and paid the same again before its first run.

Nearly all of that file is one function, the bench's main initial block
with its tasks inlined. The warm-up task fetched every triangle of the
tag-0 sectors in three nested loops of constant bounds (8 banks, 16 sets,
8 triangles). The simulator unrolled them into 1,024 copies of the fetch,
about 67,000 lines, and then inlined the task at each of its twelve calls.

Fix
---

Commit 9398183 walks the same 1,024 triples in one loop of one index and
takes bank, set and triangle from it, so the fetches are queued in the
same order as before. The largest C++ file is now 4.3 MB. Every one of
the twelve runs printed exactly what it printed before, line for line,
apart from the simulator's own wall-clock lines.

A first CI attempt at that commit, started by ``env -i`` with no
variables at all, failed both benches at once. Bash then keeps a PATH for
itself but exports none, so the sign-off command's compiler found none of
its passes (``g++: fatal error: cannot execute 'cc1plus'``) and synthesis
did not start. ``.ci/run`` now exports PATH (commit f50c729).

Results
-------

``.ci/run`` on a fresh clone of commit f50c729, started by ``env -i``,
passed all seven steps in 15 minutes 21 seconds on 15 cores with nothing
else running (``excerpts/ci-time_ci.txt``). On a fresh clone of commit
5c905d1, which adds this record and that of release-11, it passed again
in 15 minutes 51 seconds (top bench 703 s, the bank's early sign-off
446 s).

=====================================  ===============  ===============
item                                   release-10       ci-time
=====================================  ===============  ===============
largest C++ file of the top bench      59.5 MB          4.3 MB
top bench check alone, 7 cores         554 s            69 s
top bench step in CI (with mutants)    1,509 s          688 s
whole CI                               25 min 9 s       15 min 21 s
=====================================  ===============  ===============

The function checks are unchanged: top mutants 27 of 30 and 17 of 20
with the same six survivors, coverage 100% of lines and 99.78% of
branches, 4.000 triangles a cycle, and the bank's checks as before. The
longest path through CI is now the layout chain (flow, equivalence, the
bank's early sign-off, its views and the top's early sign-off), 921 s.
The bank's early sign-off took 412 s here against 350 s in release-10,
with the top's mutants running beside it.
