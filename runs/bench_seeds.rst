Bench seeds: three faults of the benches
========================================

Each bench has twelve runs, the most that the sign-off command takes, and
each run uses one seed. After release-7 we ran every run of both benches
with other seeds, on the RTL benches that release-7's sign-off had built,
with ``+verilator+seed+N +seed=N`` for N from 2 to 21 and random initial
values (``+verilator+rand+reset+2``). Of the 460 runs, seven failed. The
committed runs, at seed 1, pass. No failure came from the RTL. Each was a
fault of the bench, and each is fixed below.

====================  =============  =====================================================
run                   seeds failing  first error
====================  =============  =====================================================
bank random           2, 20          cfg_miss counted 759 allocations for 760 misses
top mbist             2, 7, 9, 18    ia 00000041 accepted in cycle 17597, after a clear,
                                     answered without an index fill since cycle 15325
top port_stall        14             port 2 got 480 responses while port 0 was stopped
====================  =============  =====================================================

Bank random: a sector lost as the link goes down
------------------------------------------------

The bank registers fill_link_up, and a beat presented in cycle t is taken
only if fill_link_up is high in cycles t and t+1. With seed 20 the last
beat of vertex sector ``d5`` (entry 9) came in cycle 2990 and the bench
lowered fill_link_up in cycle 2991. The bank dropped the beat, the entry
stayed unfilled, and the bank sent it again in cycle 3031, ten cycles
after the link came back, which is what the specification asks for every
entry still waiting for its sector. The bench had counted the sector as
delivered, so it took the second request for a new allocation and found
one cfg_miss pulse missing.

The interface did not say which beats are lost at link down. Its Fill
handshake section now does, and the bench treats a sector whose last
beat came in the cycle before the link went down as lost: its entry's
next request is a resend, and the install that the bench had recorded
for it is taken back.

Top mbist: the wrong closing of the ports
-----------------------------------------

The bench takes the BIST's start as the cycle in which all four request
ports have been closed for 200 cycles, and then requires every fetch
accepted after it to be answered from a sector requested from L2 after
it. It kept the last such closing, not the first. With seed 2, bank 1 ran
March C- from cycle 14338 to 14986, and the ports closed again from about
15125 to 15325, because every fetch after the run misses and the merge
tables filled while L2 was slow. The bench took 15325, so fetches of
sectors requested in cycles 15003 to 15325, after the run, were reported.
It now keeps the first closing after the Update-DR of MBIST_RUN.

Top port_stall: a floor without a basis
---------------------------------------

The run held port 0 not ready for 3,000 cycles and required at least 500
responses on each other port. That figure had no derivation, and the
specification gives no rate. This traffic is limited by the fill link,
which carried about 2,200 beats in 3,000 cycles of the 2,400 that
800 MHz allows, and ports 1 to 3 receive more responses with port 0
stopped than with it running, because port 0 then stops competing for
fills (scratch runs of the same bench with the stall left off):

=====  ===========================  ===========================
seed   ports 1 to 3, port 0 open    ports 1 to 3, port 0 held
=====  ===========================  ===========================
1      492, 371, 513                564, 562, 598
14     473, 436, 448                615, 480, 533
21     453, 433, 485                546, 508, 533
30     460, 426, 461                529, 516, 610
=====  ===========================  ===========================

The run now measures the same traffic for 3,000 cycles with port 0 open
first and then for 3,000 cycles with it held, and requires ports 1 to 3
together, and the fill link, to reach at least 90% of the open phase's
figures with port 0 held. The check that no other port goes 300 cycles
without a response stays as it was.

After the fixes
---------------

Every bank run passed for seeds 1 to 40 (480 runs) and every top run for
seeds 1 to 30 (360 runs). In port_stall, ports 1 to 3 received at least
1.31 times the open phase's responses, and the fill link carried at least
1.008 times its beats.

A mutant caught for the wrong reason
------------------------------------

With the mbist fix alone, the top's mutant check caught 26 of 30 mutants
over all modules, one fewer than in release-7. Mutant 31 of the top's
draw (``u_bank2.u_fill.buf_wait``, the release count 5 loaded as 7) had
been caught by the mbist run, through the faulty closing check: the
mutant moves the fill timing, which moved the last closing of the ports.
What the mutant does is make bank 2 take index sectors more slowly, two
cycles later for each buffer. No top run measured that rate, and the top
had only the odd banks take a burst of index fills.

The fill_burst run now sends a burst of 12 index sectors into each of the
eight banks in turn, with triangles that need no vertex sector, and times
it by the fill credits that come back to L2, since the core side returns
one for each beat that a bank takes. Every burst comes in at 3.91 or 4.09
cycles a sector (240 bursts over 30 seeds), against 3.91 in the bank
bench, and the run requires 4.2 or less (Minden-TBC specification, Fill
assembly). Mutant 31 fails it::

    burst into bank 2: 4.36 cycles a sector
    ERROR cycle 6578: burst into bank 2 taken at 4.36 cycles a sector

With the three fixes and the new burst, the sign-off command's function
checks (``--only design,bench,coverage,mutants,gatesim``) passed on both
levels. The top's mutant check caught 27 of 30 and 17 of 20, with mutant
31 caught by fill_burst and the same six survivors as in release-7, and
the bank's caught 30 of 30 and 20 of 20. Coverage stayed at 100% of lines
and 99.78% of branches at the top, and 100% and 100% in the bank.

What was not run
----------------

The extra seeds ran on the RTL only, not on the netlists, and they are
not part of the committed runs, since each bench is at its limit of
twelve.
