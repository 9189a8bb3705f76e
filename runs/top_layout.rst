Top layout: placement to GDS
============================

The top's flow now goes on from placement through the clock tree, global
and detailed routing and the final extraction to a GDS with the banks'
own GDS merged in. Each stage keeps its database, and make starts again
from the first stage whose inputs changed. All runs used eight threads.

Runs top-standin-1 to 4 used the stand-in bank views and were judged at
global route only. The later runs used the bank's own LEF, GDS, Liberty
and scan DEF, so their figures hold as far as those views do. From top-2
on, the bank views are a copy taken from the bank's second routed run,
because the bank's results folder was rewritten while the first sign-off
read it, and the top netlist is that of the top RTL in the working tree at
the time, with 8,136 scan flops against 7,694 before. Top-3 and top-4 ran
in a build folder of their own. Top-4 was then run again in the main build
folder from the same netlist and gave the same final netlist, which the
sign-off read (record Top sign-off groups). A later top RTL adds a bank port
(fill_ready) that the bank's views do not have yet, so it could not be
synthesized against them. Top-5 is built on views that have it
(record of run top-5).

Global-route overflow and hold cells
------------------------------------

The first run with the stand-in views left 611 tracks of overflow on 607
gcell edges, all horizontal (M4, M2 and M6), in the middle of the spine
between x = 200 and 320 um, where the crossbars, the fill link and the
south pins meet. The router reported free tracks on every one of those
edges, so the overflow was against the quarter of each layer that the
platform keeps back. Placing at a density of 0.45 instead of 0.60 did not
move it (458 tracks), so the cause is the horizontal wiring that crosses
the spine's middle, not the cells there. Keeping back 0.15 and then 0.10 of
the horizontal layers in global routing, with 60 passes, brought it to 84
and then 10 tracks. Top-1 and top-2 left 4 and 7 tracks on as many edges
after the last incremental route, each one track over on an edge with free
tracks, and detailed routing ended with no violation in both.

The stand-in Liberty gave setup and hold at the bank pins against an ideal
clock, while the tree builder was told the bank's latency. Bank outputs
then reached the top's registers well ahead of their clock in the timer,
and hold repair added 6,020 cells at global route. With the latency put into the
stand-in's arcs, as a real view has it, the shift moved to the fast corner.
The top's own tree is slower there relative to the bank's (the bank's
fast latency is 0.60 of its slow one, the top's 0.69), so bank outputs
still arrived about 50 ps ahead of the capture. Hold repair used plain
buffers because the platform's pattern bars the HB delay cells along with
the weak gates. Freeing the RVT delay cells from the clock tree on took the
hold cells from 15,653 (1,293 um2) to 10,684 (786 um2).

=============================  =========  =========  =========  =========
figure at global route         standin-1  standin-2  standin-3  standin-4
=============================  =========  =========  =========  =========
setup WNS (slow)               -119.5 ps  +29.7 ps   +31.6 ps   +35.4 ps
hold WNS (fast)                +10.0 ps   +10.0 ps   +10.1 ps   -28.4 ps
overflow, tracks               611        458        84         10
hold cells, share of area      13.3%      18.8%      12.5%      14.2%
cell area                      6,480 um2  6,881 um2  6,295 um2  6,403 um2
=============================  =========  =========  =========  =========

Runs with the bank's views
--------------------------

=====================  ===========  ===========  ===========  ===========
top-2                  placement    clock tree   glob. rte    final
=====================  ===========  ===========  ===========  ===========
setup WNS (slow)       -292.2 ps    -108.0 ps    -45.4 ps     +0.3 ps
setup TNS (slow)       -1,711 ps    -530 ps      -134 ps      0
hold WNS (fast)        -            +9.9 ps      +8.5 ps      +8.0 ps
overflow               -            -            7 tracks     -
router violations      -            -            -            0
cells                  35,549       37,002       49,047       49,047
cell area              6,026 um2    5,826 um2    6,658 um2    6,658 um2
SLVT share             9.7%         5.3%         6.9%         6.9%
hold cells             -            4.3%         12.5%        12.5%
=====================  ===========  ===========  ===========  ===========

Top-1, on the older views and RTL, ended at +41.3 ps of setup and +8.4 ps
of hold, with 7.1% hold cells and 6,025 um2. The failing paths before the
final extraction are all scan ports. The flow's constraints time scan_in
and scan_out against core_clk with 500 ps of delay, and the chains of
banks 3 and 7 carry scan_in about 500 um from the west edge to the bank
pins::

    u_bank3/scan_in[0] (tbc_bank)        1297.92 1343.33  -45.41 (VIOLATED)
    u_bank3/scan_in[1] (tbc_bank)        1282.18 1323.81  -41.63 (VIOLATED)

In top-2 the worst path after extraction is a fill FIFO word into the
core side (u_fill_link.fill_data[119], +0.3 ps), which carries hold cells
for a check that no mode makes (see below).

Hold cells in top-2, by the endpoints that they pad:

====================================================  =====  ============
endpoints                                             cells  cause
====================================================  =====  ============
D of u_fill_link core registers (fill_data and the    1,185  scan_clk on
like), fed from fabric_clk registers                         both ports
D of u_fill_link.g_place (bank miss_data)             747    corner offset
SI of fill FIFO words and of the port registers       2,850  chain order
D of the request skid buffers (tp*_req inputs)        407    input hold
====================================================  =====  ============

The flow's constraints define scan_clk on both clock ports and leave
scan_en free, so every fabric_clk to core_clk data path is also a
same-clock path under scan_clk and gets hold repair. In shift mode scan_en
is 1, and the SDFHx1 hold check on D holds only when SE is 0, so no mode
needs that padding. Of the SI endpoints that needed hold cells, 2,666 had
their chain neighbour under another clock gate and 36 under the same one.

Chain order and the fabric tree
-------------------------------

Top-3 stitched each chain gate by gate: the flops under one clock gate
follow each other, and the gates' groups are visited in a serpentine by
their centres. Top-4 also delays the fabric_clk tree at its root until its
mean arrival is within one buffer of the core tree's. In shift mode one
clock drives both trees, and top-2 failed the sign-off's shift-mode hold
on the L2 outputs (-51.8 ps at FF, 42 ports) and the request inputs
(-19.9 ps at FF, 75 endpoints), because the fabric registers were clocked
some 200 ps before the core registers that set the mean arrival. Twelve
BUFx4f cells at the fabric_clk pin left it 3.1 ps behind.

=====================  ==========  ==========  ==========
final figure           top-2       top-3       top-4
=====================  ==========  ==========  ==========
setup WNS (slow)       +0.3 ps     +11.6 ps    -13.2 ps
hold WNS (fast)        +8.0 ps     +10.1 ps    +10.6 ps
hold cells             11,975      6,668       3,074
hold cell area share   12.5%       7.9%        3.4%
cell area              6,658 um2   6,340 um2   6,194 um2
SLVT share             6.9%        7.9%        15.3%
overflow (glob. rte)   7 tracks    6 tracks    20 tracks
router violations      0           0           0
fabric_clk (slow)      230-278 ps  218-270 ps  459-547 ps
=====================  ==========  ==========  ==========

The setup misses of top-4 are the scan_in ports of banks 3 and 7 again
(-13.2 and -4.3 ps), which the flow's constraints time against core_clk.
Its global route left 20 tracks over on 20 edges, each with free tracks,
and detailed routing ended clean.

Clock tree
----------

Every core_clk register of both levels arrives between 453 and 509 ps
after the core_clk pin at the slow corner in top-4 (top registers 453 to
494 ps, mean 477 ps; bank registers 482 to 509 ps, which is the arrival at
the bank pins, 285 to 311 ps, plus the 198 ps that the bank's view gives
for its own tree). The target is about 350 ps, so the top misses it by
about 160 ps (top-2: 425 to 481 ps). The skew among the top's registers is
40 ps, fabric_clk reaches its registers at 459 to 547 ps and tck at 180 to
208 ps.

A trace of the tree to u_bank0 shows where the time goes (top-1, placement
estimates)::

    clkbuf_0_core_clk     BUFx24  at 241.8   8.4   51.5 ps   port and driving cell
    clkbuf_1_1_0_core_clk BUFx12f at 243.0   8.1   73.4 ps
    clkbuf_2_1_0_core_clk BUFx12f at 240.8 196.6  138.1 ps   188 um without a repeater
    clkbuf_3_1_0_core_clk BUFx4f  at 220.9 215.5  175.9 ps
    clkbuf_4_1__f_core_clk BUFx12f at 198.8 224.1 203.0 ps
    clkbuf_leaf_0_core_clk BUFx16f at 69.3 224.1  255.1 ps
    u_bank0/core_clk                               266.3 ps

The core_clk pin is in the south strip, and the tree has to cross the
lower bank row, 188 um with no row to hold a repeater (the tree builder
says so in CTS-0988), before it can branch along the spine. The port with
its driving cell and the crossing take 140 ps before the first branch, and
a bank pin 200 um along the spine takes another 130 ps through three
more buffers. With the bank's 198 ps inside, the budget of about 350 ps leaves
150 ps for the top's part, which the crossing alone nearly uses up. Rows
for repeaters in the channel above the pin (between banks 1 and 2) and a
trunk of large buffers along the spine, with the tree below it, are what
it would take. Neither was tried here.

Not run or not checked
----------------------

Global routing still ended a few tracks over the router's adjusted
capacity in every run (4 to 20 tracks, one on each edge, every edge with
free tracks), not at zero. Detailed routing was started on that and ended
clean each time. The clock latency target is missed by about 160 ps, and
what it would take is above. The top was not signed off whole, DRC and
LVS of the merged GDS were not run, and no simulation of the final
netlist was run here. The results of the sign-off groups that were run
are in the record Top sign-off groups.
