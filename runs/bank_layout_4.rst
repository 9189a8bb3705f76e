Bank layout 4: first routed bank
================================

This run moved each SRAM's clock buffer beside the leaf buffer that it
shares a net with, so that the buffer, not the tree net, drives the wire
out to the SRAM. A second pass to even out the tree after the SRAMs were
hung on it found nothing better and kept the tree as built. The bank was
then routed, finished to GDS, given its timing views and signed off
whole. After run 5 the same settings were run again from the clock tree
on, and gave the same figures to the last digit at eight threads.

The move left the insertion where it was at global route (208.9 ps mean,
against 208.7 in run 2), so the tree's depth, not the SRAMs, sets it.
After detailed routing and extraction it reads 196.1 ps on average, but
the latest registers still come 14 ps over the budget::

    insertion        mean 196.1 ps, 186.6 to 214.0 ps over 8453 registers (slow)
    insertion        mean 118.7 ps, 107.6 to 133.8 ps over 8453 registers (fast)

Global routing left no edge short of tracks. As in run 2, 23 edges went
one track over the router's derated capacity, most of them horizontal
edges at x = 50 um and y = 45 to 51 um, where the read data of the two
lower vertex SRAMs meet the pool logic. The tightest spot, at (43, 110)
um, was 13% over what detailed routing can fill. Detailed routing was
clean after its fifth iteration and took eight seconds.

Hold at the fast corner lost 6 ps between the global-route estimate and
extraction, and ended 4.1 ps above zero with the 8 ps uncertainty.

=====================  ==========  ==========  ==========  ==========  ==========
figure                 placement   clock tree  glob. rte   det. rte    final
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS (slow)       +58.7 ps    +35.4 ps    +34.8 ps    -           +41.8 ps
setup TNS (slow)       0           0           0           -           0
hold WNS (fast)        -           +10.0 ps    +10.1 ps    -           +4.1 ps
insertion mean (slow)  -           205.7 ps    208.9 ps    -           196.1 ps
insertion max (slow)   -           220.6 ps    228.7 ps    -           214.0 ps
skew (slow, nominal)   -           21.8 ps     31.2 ps     -           27.4 ps
overflow               -           -           23 tracks   -           -
router violations      -           -           -           0           -
SLVT share             1.4%        2.5%        2.5%        -           2.5%
hold buffers           -           4.2%        5.9%        -           5.9%
cell area              4,978 um2   5,314 um2   5,428 um2   -           5,428 um2
=====================  ==========  ==========  ==========  ==========  ==========

Insertion is the middle of each register's early and late arrival from
the core_clk pin, SRAMs left out, and the skew row is its spread. Shares
are of all standard cells but taps and fill, and hold buffers are counted
by the repair's instance names.

The whole sign-off passed every layout and timing check on this database
(setup 52.2 ps and hold 3.7 ps over all modes and corners, clock latency
195 ps, no router or DRC violation). It failed on the bench, which fails
on the RTL itself, on the checks that run the bench (coverage, mutants,
gatesim, power, ir, goals), on the two unlisted scan lockup latches
(structure) and on the missing row in runs/signoff.csv (record). The flow
then changed before the final run (see bank layout 6), so these results
stand for this database only.
