Bench soak: five faults of the benches over 400 seeds
=====================================================

After release-8 we ran every run of both benches with seeds 22 to 421,
9,600 runs, on the RTL and benches of commit f2ef915 (those of
release-8). Each bench was built with the simulator's Verilator front
end from the RTL, the reference model, the SRAM models and the kit's
models of the three cells that the wrappers instantiate, and each run
took ``+verilator+seed+N +verilator+rand+reset+2 +seed=N``, as in the
record Bench seeds. Sixteen runs failed, nine in the bank and seven at
the top. Every failure was a fault of the bench. None came from the RTL,
and the committed runs, at seed 1, passed throughout.

==================  ===================================  =============================================================
run                 seeds failing                        first error
==================  ===================================  =============================================================
bank replacement    111, 170, 242, 291, 343, 399, 405    only 0 vertex sectors found for set N (N from 4 to 15)
bank caps           134                                  held port 2 stopped at 9 fetches at rate 15
bank random         375                                  port 2 holds a response but rsp_pending is low
top mbist           46, 52, 168, 206, 266                request ports were not closed during BIST (46: ia 00000005
                                                         accepted in cycle 15942, after a clear, answered without an
                                                         index fill since cycle 14439)
top invalidate      177, 289                             configuration register 03 not answered
==================  ===================================  =============================================================

Bank replacement: too few vertex sets in the fallback
-----------------------------------------------------

The run needs five different vertex sectors in each of the 32 vertex
sets. It takes them first from the entries of index tags 2000 to 2399,
and a set that this leaves empty is then filled from one entry of the
warm index sets, read under five vertex windows. That second search read
only the 128 entries of tag 0, and for seven seeds none of them named one
of the sets. It now reads tags 0 to 3 of the warm index sets (512
entries). The first 128 are the old ones in the old order, so a seed that
passed before chooses the same sectors.

Bank caps: a wait too short for a slow offer
--------------------------------------------

The run holds one port's consumer and raises that port's offered rate
step by step, and it requires the port's responses to reach the cap. At
each rate it waited 80 cycles for the count to grow. Near the cap the
bank's ready counts the slots already promised to operations in the
pipeline (Minden-TBC specification, Issue and request ready), so ready is high in
only some cycles, and at a 15% offer a fetch can take well over 80 cycles
to be accepted. With seed 134 the count stayed at 9 for 80 cycles. The
wait is now 80 cycles at full rate and 8,000 divided by the rate in
percent below it (533 cycles at 15%).

Bank random: a fetch that a window change turns into a miss
-----------------------------------------------------------

The bench marks a fetch as resident when its vertex sector is cached at
acceptance, and then expects the bank's rsp_pending to show its response.
With seed 375 a fetch was accepted in cycle 1408 as resident under
vertex window 0, and the window changed in cycle 1410. A request accepted
before a configuration write may see either value, and a fetch uses the
window that its bank holds when it selects its entry (Minden-TBC
interface, Configuration against fetches). The bank used the new window, so
the fetch missed and became a waiter, which holds no response slot. The
bench already cleared its expected-hit flag on a window change, but not
the resident flag. It now clears both. The response came in cycle 1822
with the right data for the new window.

Top mbist: a closing of the ports that had already begun
--------------------------------------------------------

The bench takes the BIST's start as the first cycle in which all four
request ports have been closed for 200 cycles after the Update-DR of
MBIST_RUN. With these seeds the misses of the run's traffic had already
held every port closed for more than 200 cycles at the update (240 and
226 cycles for two of them), and the BIST then kept them closed without a
gap. The count had passed 200 before it was armed, so the BIST's closing
was never taken. The bench then took a later closing by the traffic, or
none. The count now restarts at the update.

Top invalidate: a timeout below the real wait
---------------------------------------------

An invalidate is answered only once no merge entry of the old generation
is open (Minden-TBC specification, Invalidate and generations). The invalidate run keeps
the fill link oversubscribed with L2 answering in random order, and with
seeds 177 and 289 the answer took longer than the bench's 3,000 cycles.
The bench has no bound for this wait from the specification, so the
timeout is now 20,000 cycles, which serves as a stall check and sets no
figure, and the bench prints its longest configuration answer.

After the fixes
---------------

With the five fixes, every run of both benches passed for seeds 1 to 421,
10,104 runs built and run the same way, the sixteen failing ones among
them. In the invalidate run the longest configuration answer was 3,255
cycles (seed 177), 2 of the 421 seeds went over 3,000 cycles and 17 over
2,000.

Seeds 422 to 821 on the later benches
-------------------------------------

After the caps phase of commit 2ebb800 (record of run release-9) and the
one-loop warm-up of the top bench (record of run ci-time), every run of
both benches ran again with seeds 422 to 821, 9,600 runs on the RTL and
benches of commit 052edfe, built and run as above, six at a time for 32
minutes. All 9,600 passed. Every bank run printed a hit latency of at
most 9 cycles, every top workload run 4.000 triangles a cycle, and the
longest configuration answer in the invalidate run was 2,423 cycles (seed
464), with 14 of the 400 seeds over 2,000 cycles and none over 3,000.
The caps phase had also passed with seeds 1 to 421 before it was
committed.

Seeds 1,001 to 1,400 on the benches of 216f871
----------------------------------------------

After the slow-consumer and repeated-sector checks of the top bench
(record Surviving mutants), every run of both benches ran once more with
seeds 1,001 to 1,400, 9,600 runs on the RTL and benches of commit
216f871, built and run as above, six at a time. All 9,600 passed. Every
bank run that prints a hit latency printed 9 cycles, every top workload
run 4.000 triangles a cycle, and the longest configuration answer in the
invalidate run was 2,400 cycles (seed 1007), with 16 of the 400 seeds
over 2,000 cycles and none over 3,000. The first pass of the slow_core
run was started without its plusarg ``+core_slowdown=8``, and the bench
stopped each of those 400 runs at once with its own error for that
case. They were run again with the plusarg and passed, and only those
are counted above.

What was not run
----------------

The extra seeds ran on the RTL only, not on the netlists, and they are
not part of the committed runs, since each bench is at its limit of
twelve.
