Bank layout 2: SLVT clock tree
==============================

The tree was built from SLVT buffers (BUFx4f to BUFx24) under a 30 ps skew
limit, and each SRAM got a BUFx6f of its own on the net that feeds the
nearest leaf buffer, placed at the SRAM's clock pin. The run went on to
global routing.

The SLVT cells took about 80 ps off the tree, which still has six levels
of 20 to 40 ps each, plus 17 ps for the port's driving cell and its 53 um
of wire to the root buffer:

=============  =========================================
stage          insertion at the slow corner
=============  =========================================
clock tree     mean 206.1 ps, 198.8 to 220.6 ps
global route   mean 208.7 ps, 197.2 to 231.3 ps
=============  =========================================

Insertion here is the middle of a register's early and late arrival from
the core_clk pin, SRAMs left out. On the latest branch one inner buffer
(clknet_5_1__f_core_clk, a BUFx4f) drove 30.6 fF at 87 ps of slew. Part of
that load was the wire out to the two SRAM buffers, 17 and 26 um away at
the SRAM pins. For the next run these buffers stand beside the leaf buffer
and drive the long wire themselves, and repair_clock_tree evens the tree
out before the data paths are repaired.

=====================  ==============  ==============
figure                 clock tree      global route
=====================  ==============  ==============
setup WNS (slow)       +35.3 ps        +28.0 ps
hold WNS (fast)        +9.9 ps         +10.5 ps
insertion mean (slow)  206.1 ps        208.7 ps
hold buffers           3.9%            5.5% of cell area
overflow               -               17 tracks on 17 edges
cell area              5,293 um2       5,403 um2
=====================  ==============  ==============

The overflow is over the router's derated capacity. Every one of these
edges still had free tracks, and the route was accepted.
