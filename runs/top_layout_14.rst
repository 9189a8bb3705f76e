Top run 14: two RTL faults of the top, scan_en timed in shift
==============================================================

Three faults stood against the signed-off design of release-13: a port
whose consumer stops held the configuration unit for every port, a sector
that L2 sends twice was counted complete twice by the fill link, and no
sign-off mode timed scan_en. The bank's RTL and layout are unchanged. The
top was laid out again from synthesis, which is cheaper here than an ECO
on release-13's routed database: the whole top flow takes about 15
minutes, most of it the sign-off's extraction inside the timing ECO.

The two RTL faults
------------------

The top bench gained a check for each before the RTL changed (commit
bcf65c7), and both failed on the RTL of release-13 at every seed tried (1
to 40)::

    port_stall, seed 1
    ERROR cycle 15003: port 1: read of register 00 not answered in 300 cycles while port 0 was stopped (limit 100)
    (the same for port 1's hit and for the reads and hits of ports 2 and 3)

    fill_burst, seed 1
    ERROR cycle 14240: core reset of 20 cycles: 0 of 4 fetches answered and 0 fill requests sent in the 2000 cycles after it

With the core reset left out of fill_burst, its BIST part failed alone
with "request ports still closed 4000 cycles after MBIST_RUN, ready
0000".

- The configuration unit now writes each answer into a response place of
  its port and takes the next packet at once (commit 18450f5). A port
  whose place is in use takes no further configuration packet, so one
  port's packets keep their order.
- The fill link keeps one outstanding bit for each bank and merge entry
  in place of the count (commit c9ad3fe). A bit is set the cycle after
  its request enters the request FIFO and cleared by the last beat of its
  sector only if it was set at that sector's beat 0, so a copy clears
  nothing. The bits survive a core reset, as the count did.
- The fill link model lets L2 send a sector a second time and has the
  new rule (commit 600a34f). fill_link passes with 4,670,392 states in
  164 s and fill_link_repeat with 2,316,152 states in 68 s (four
  threads), and both counterexamples of the old rule end in their error
  traces (``make -C model/murphi counterexamples``).

On the mended RTL the top bench passes all 17 items, with 4.000
triangles a cycle. Synthesis of the top grew from 20,335 to 21,277 cells
(8,233 to 8,455 registers).

Not mended: the fix relies on L2 sending the copy directly behind its
sector, as the interface asks. A copy whose beat 0 comes more than about
two cycles late can arrive after its entry has been requested again and
clear that request's bit early. No test sends such a copy.

scan_en in shift mode
---------------------

The shift files of both levels held scan_en at 1 by case analysis, so its
network was timed only by the layout's merged constraints. They now leave
it free with its input delay of half the scan_clk period (commit c401c46).
On the unchanged layouts of release-13, rebuilt byte for byte on this
machine, the sign-off's slack check passed at both levels::

    worst path from scan_en, SS      bank +4,321 ps      top +2,273 ps
    shift hold                       bank +3.5 ps        top +15.2 ps (FF)
    flat timing, shift               setup +329.4 ps     hold +8.7 ps

The bank's sign-off then passed with 85,014 timed endpoints (76,303) and 4
exceptions (5), and its record was renewed (commit 14d5d99).

Layouts
-------

=========  ===================================================  ==============================================================
run        change                                               result
=========  ===================================================  ==============================================================
top-14a    the mended RTL, flow of release-13                   flow setup +19.8 ps, hold +15.3 ps, router clean; sign-off
                                                                slack passes, but port skew 50.9 ps (limit 50) in func,
                                                                capture and bist, and one pin at 0.335 ns slew (limit 0.32)
top-14     two delay cells after the south tap, design repair   ECO: port registers -40.8 to -21.4 ps from the mean on the
           on the sign-off's parasitics in the timing ECO       sign-off's parasitics, setup +17.6 ps, hold +15.1 ps on its
                                                                corners; flow setup +19.8 ps, hold +13.9 ps; router clean
=========  ===================================================  ==============================================================

In top-14a the new registers of the spine pulled the mean clock arrival
later (latest register 360.0 ps), and the port registers sat 61.0 ps
before it on the sign-off's parasitics. No south tap cell brought them
within the ECO's 45 ps bar, and its one delay cell reached only 50.8 ps,
because the strip's registers are part of the mean::

    South tap as BUFx24_ASAP7_75t_R: port registers -55.2 to -35.8 ps from the mean of 361.0 ps.
    South tap delayed by 1 cells: port registers -50.8 to -31.4 ps from the mean of 365.6 ps.
    South tap delayed by 2 cells: port registers -40.8 to -21.4 ps from the mean of 375.9 ps.

The slew pin ended a 188 um wire from a spine buffer down the middle
channel to the south strip, which the slew ECO after routing had met on
the router's extraction. The timing ECO now runs design repair with the
sign-off's parasitics loaded as well: it found 26 slew violations within
its 15% margin and added 30 buffers.

An earlier trial with the first version of the fill link fix, in a build
of its own, left one router violation after detailed routing: a 32 nm
notch on M7 between the two ends of core_clk_column1's wide wire, which
jogged by three tracks around a register tree's M7 wire in the spine.
Routing the trunk nets first (the router's first-nets option) left the
same notch, and ripping up the nearby nets moved it only to the spine's
M6 level, so neither was kept. The kit's rule deck spaces M7 at 32 nm
(M7.S.1) and would pass it. The final RTL places differently and routes
without any violation, but the trunk's column wires can meet this again
when the spine's placement changes.
