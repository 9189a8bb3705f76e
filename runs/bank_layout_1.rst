Bank layout 1: first clock tree
===============================

The first run took the placed bank through the clock tree, with both
timing corners loaded (slow for setup, fast for hold), the clock wires
estimated as M5, and the SRAM clock pins taken off the clock net during
the build and then put straight onto the net that feeds the nearest leaf
buffer. The tree builder chose its own buffers, which came out RVT.

Setup and hold were met after repair, but the tree was far too slow for the
bank's insertion budget of 200 ps at the slow corner. The tree builder
gave six levels and 280 to 289 ps of its own estimate, and the stage
report read::

    setup            worst 31.9 ps, TNS 0.0 ps (slow)
    hold             worst 10.0 ps, TNS 0.0 ps (fast)
    clock latency    142.5 to 360.1 ps, spread 217.6 ps (slow)

The slowest registers read 360 ps because two SRAMs (u_vdata2 and u_vdata3)
hung on one inner net, clknet_5_0__f_core_clk. Their 25 fF clock pins
brought that net to 73 fF and 111 ps of slew, which added about 40 ps to
every register below it. The other six levels cost 40 to 60 ps each in
RVT at 0.63 V.

For the next run the tree is built from SLVT buffers, and each SRAM gets a
buffer of its own, so that its pin no longer loads a tree net.

=====================  ===============
figure                 run 1, tree
=====================  ===============
setup WNS (slow)       +31.9 ps
hold WNS (fast)        +10.0 ps
clock latency (slow)   142 to 360 ps
hold buffers           3,430, 5.0% of cell area
SLVT share             0.6%
cell area              5,368 um2
=====================  ===============

The latency row is the timer's, with the 5% derates and the SRAM pins
included. Routing was not run.
