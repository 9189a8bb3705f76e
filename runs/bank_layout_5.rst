Bank layout 5: clock buffer trial
=================================

In run 2 the tree builder had used BUFx4f on inner levels, where each
took 35 to 45 ps, so this run left BUFx4f and BUFx6f out of the buffer
list, to see whether stronger inner stages would shorten the tree.

The builder made fewer, larger buffers (417 against 665) at the same depth
of six, and the insertion came out 2 ps longer (mean 210.4 ps, 201.0 to
232.6 ps at global route). The larger input pins also cost more hold
buffers.

=====================  ============  ================
figure                 run 4         run 5, BUFx8 up
=====================  ============  ================
setup WNS (slow)       +34.8 ps      +33.2 ps
hold WNS (fast)        +10.1 ps      +10.1 ps
insertion mean (slow)  208.9 ps      210.4 ps
hold buffers           5.9%          6.5% of cell area
overflow               23 tracks     18 tracks
=====================  ============  ================

The full list was put back. Figures are at global route, which was as far
as this run went.
