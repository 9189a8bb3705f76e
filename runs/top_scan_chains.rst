Top-level scan chains
=====================

The top has 16 chains. Chain k enters segment k mod 2 of bank k/2 at
scan_in[k], as the RTL connects it, and the flow puts the top's share of
chain k between the bank's scan_out pin and the port scan_out[k]. The share
starts with core_clk flops in placement order. On the chains of the four
middle banks (chains 2 to 5 and 10 to 13), a DLLx1 lockup latch clocked by
core_clk follows, and then the fabric_clk flops, which sit in the fill link
between those banks. Every chain therefore ends on a rising-edge flop. Each
tbc_sync instance is stitched as an ordered pair (stage1, then stage2), so
no chain ends on a first stage. The reset synchronizers and the TAP stay
unscanned through SCAN_EXCLUDE in the swap.

The figures below are those of run top-4 (record Top layout), which used the
bank's scan DEF from its placement (4,223 and 4,222 flops in its two
segments) and the bank's own LEF and timing views. Chains of earlier runs
came out as evenly, at whatever count the top RTL had.

Before this change the swap also took the TAP's two synchronizers on tck,
whose scan enable missed by 4.6 ns at placement, and the top had no chains
of its own.

==========================  ======================  ======================
figure (same RTL)           before                  after
==========================  ======================  ======================
scan flops at the top       7,704                   7,694
worst scan-enable slack     -4,607 ps (u_tap sync)  not among the failing
                                                    paths
chains stitched at the top  none                    16
==========================  ======================  ======================

Chains
------

Every chain has 4,731 or 4,732 flops, so the spread is one flop (0.02%,
against the 2% limit), and the top holds 8,137 of them. The inversion
count is the number of flops, because every SDFHx1 shifts SI into QN and
the latches and buffers keep polarity. A pattern comes out of an odd
chain inverted.

=====  ==============  ===========  ========  ==========  ======  ==========
chain  bank segment    bank flops   core_clk  fabric_clk  length  inversions
=====  ==============  ===========  ========  ==========  ======  ==========
0      u_bank0 seg. 0  4,223 (odd)  509       0           4,732   even
1      u_bank0 seg. 1  4,222        509       0           4,731   odd
2      u_bank1 seg. 0  4,223 (odd)  328       180         4,731   odd
3      u_bank1 seg. 1  4,222        329       180         4,731   odd
4      u_bank2 seg. 0  4,223 (odd)  328       180         4,731   odd
5      u_bank2 seg. 1  4,222        330       179         4,731   odd
6      u_bank3 seg. 0  4,223 (odd)  508       0           4,731   odd
7      u_bank3 seg. 1  4,222        509       0           4,731   odd
8      u_bank4 seg. 0  4,223 (odd)  508       0           4,731   odd
9      u_bank4 seg. 1  4,222        509       0           4,731   odd
10     u_bank5 seg. 0  4,223 (odd)  328       180         4,731   odd
11     u_bank5 seg. 1  4,222        329       180         4,731   odd
12     u_bank6 seg. 0  4,223 (odd)  328       180         4,731   odd
13     u_bank6 seg. 1  4,222        330       179         4,731   odd
14     u_bank7 seg. 0  4,223 (odd)  508       0           4,731   odd
15     u_bank7 seg. 1  4,222        509       0           4,731   odd
=====  ==============  ===========  ========  ==========  ======  ==========

The scan DEF (results/asap7/tbc_top/base/3_1_scan.def) writes each clock
domain's part of a chain as a scan chain of its own, in the partition of
its clock. The core part starts at the bank's scan_out pin and stops at the
lockup latch, or at the port where the chain has no fabric part. The fabric
part starts at the latch. Single flops are FLOATING and the 15 synchronizer
pairs are ORDERED. The table beside it (3_1_scan.txt) gives each chain's
length and parity for the scan shift simulation.

Within a chain, the flops under one clock gate follow each other. In
top-2, 2,666 chain neighbours sat under different gates and needed hold
cells on SI. Stitching gate by gate took the hold cells of the whole top
from 11,975 to 6,668.

A trace of the routed database (6_final.odb) from each scan_out port back
to its bank pin found the same counts, one latch on each two-domain chain,
and only buffers and hold cells in between (10 to 288 a chain), so no
inverter changes the parity.

Bank flow
---------

The stitch and DEF scripts are shared with the bank. After the change the
bank's floorplan and placement were run again from its synthesized netlist
in a folder of their own (make -f mk/flow.mk place-bank with BANK_BUILD set
there). The bank's 3_1_scan.def and 3_1_scan.txt came out byte for byte
equal to those of the bank's own run, and so did its placed DEF. Once the
bank RTL had changed (4,508 and 4,507 flops a segment), its floorplan was
stitched again with the committed scripts and with the new ones, and the
scan DEF, the table and the database came out equal.

Not checked
-----------

No shift simulation was run here. Capture-mode and shift-mode timing of
the chains is left to the sign-off's modes.
