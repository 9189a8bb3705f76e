Surviving mutants: slow consumers and repeated sectors
======================================================

Six of the top's mutants had survived every sign-off since release-5
(record of run release-5). We read each of them again against the RTL
and the interface, and looked for a test that the interface supports.
Two of them change behaviour that a user of the cache can see, and the
top bench now catches both. The other four still survive, for the reasons
in the last section.

============  =============================================  ================================
mutant        change                                         caught by
============  =============================================  ================================
90            bank 2, port 1: the pool's round-robin         port_stall, slow consumers
              pointer moves in every cycle, so after an
              idle cycle it restarts at place 0
96            bank 0, merge entry 10 stays ISSUED after      fill_burst, repeated sectors
              its sector is complete, instead of FILLING
============  =============================================  ================================

Mutant 90: a place that never leaves
------------------------------------

With the pointer cleared in every cycle without a send, the pool picks
its lowest place. A freed place is also the first that a new response
takes, so under a steady stream the low places turn over while a
response in a high place waits until the stream stops. At the ports this
is only an order, which the interface leaves free, so no run saw it. A
slow consumer does see it, as a response that is passed by hundreds of
later ones.

The interface now says how far the order is free (Minden-TBC interface,
Stalled response ports). A bank's pooled responses of one port leave
round-robin over the 16 places, so a waiting response is passed by at
most 15 of them. Fresh hits whose port is granted in cycle 8 leave at
once and can pass it too, so there is no strict bound.

The bench counts, for every fetch, the fetches of the same port to the
same bank that were accepted after it and answered before it. The
port_stall run ends with eight rounds of 500 cycles, in which each port
hits on a bank of its own, takes a response in a quarter of the cycles,
and visits every bank over the rounds. The run fails when a response is
passed by more than 64. The first experiment put one port on one bank and
found at most 16 passes on the RTL and 996 to 1,028 with mutant 90. In
the committed form, seeds 1 to 1,000 of port_stall gave at most 33, and
mutant 90 fails with 128 in its first round on bank 2::

    ERROR cycle 11090: port 1 tag 2699 answered after 128 later fetches of its port to bank 2

Mutant 96: a sector taken twice
-------------------------------

The fill unit takes a beat only while its entry is ISSUED, and an entry
leaves that state in the cycle after its last beat. With the mutant,
bank 0's entry 10 stays ISSUED until its fill op frees it, so a copy of
the sector that arrives directly behind it is assembled again and becomes a
second fill op for that entry. In the runs below, fetches of bank 0 then
returned wrong vertex data. We did not trace the path from the second
fill op to the wrong data. The L2 of the bench never sent a sector twice,
so no run reached this.

The interface now states that a sector sent a second time directly
behind the first is dropped (Minden-TBC interface, A miss and a fill of
one sector). The bench's L2 takes a rate at which it repeats a sector,
and the fill_burst run ends with eight rounds of 300 cycles in which all
ports miss on one bank, with every sector sent twice (about 360 to 490
sectors in a run). The merge table stays full, so every entry that frees
is taken again at once by a parked miss. Seeds 1 to 1,000 pass on the
RTL, and mutant 96 fails at seeds 1 to 4::

    ERROR cycle 9969: port 3 tag 289 ia 000002f8 tri 5: data ffff...090d0000, expected cc35...090d0000

Those that still survive
------------------------

============  =================================================  ==============================================
mutant        change                                             why no test at the ports
============  =================================================  ==============================================
5             bank 5's BIST done flag set at the start of a run  the controller waits for all eight flags, and
                                                                 every bank runs the same March C- in the same
                                                                 cycles, so bank 5's flag is never the last
6             bank 1's replay pick by fixed priority             replays take the issue slot ahead of new
                                                                 fetches, so the ready waiters of a port drain
                                                                 before it takes new ones, and only the order
                                                                 of simultaneous replays changes. A trial of
                                                                 one port missing on bank 1 behind a slow
                                                                 consumer passed with it.
21            request arbiter mask of bank 0 not reset           the round-robin restarts from its old place
                                                                 after a core reset. The order in which a bank
                                                                 takes fetches of different ports is free.
98            a vertex tag read for a triangle with a bad slot   the read's result is not used
============  =================================================  ==============================================

How it was run
--------------

The mutants were tried with the sign-off command's own mutated RTL from
run release-11 (the mutant is chosen by a plusarg), built with the
simulator's Verilator front end together with the changed bench, outside
the sign-off. Each run took ``+verilator+seed+1 +verilator+rand+reset+1``
and the run's own plusargs. With no mutant chosen, all twelve runs pass,
and with mutants 5, 6, 21 and 98 all twelve pass as well. The seeds 1 to
1,000 ran on that build with no mutant chosen. The sign-off command then
ran with ``--release`` on the committed bench and drew the same 50
mutants (run release-12). It found mutant 90 caught by port_stall and 96
by fill_burst, and 5, 6, 21 and 98 surviving, as above.

The added rounds take about one second more in each of the two runs
(port_stall 2.4 s, fill_burst 1.9 s on the RTL). The other ten runs are
unchanged: neither check draws a random number while it is off.
