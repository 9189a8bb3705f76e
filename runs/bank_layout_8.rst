Bank layout 8: power grid over the tag SRAMs
============================================

Run bank-7 failed sign-off on static IR drop, 1.58% on VDD against the
bank's limit of 0.6%, with the worst point at the three tag SRAMs on the
east wall (u_itag, u_vtag0 and u_vtag1). A tag SRAM is 6.08 um wide, and
the bank's M5 straps are 5.4 um apart, so each tag was crossed by a single
0.12 um strap of each supply. That strap carried the whole macro's current
from its M4 pins up to the M6 straps.

The power grid now has a macro grid of its own for fakeram_32x46. It puts
M5 pairs of the bank's strap width and spacing every 1.08 um over each
tag (six pairs on each), joined to the macro's M4 supply pins and to the
M6 straps that cross it. The grid has no halo. With the macros' usual
2 um halo, the bank's straps were cut back from the rails beside u_vtag1
and one VDD rail was left with no via up (PDN-0257). The grid of the
64x256 SRAMs is unchanged. Each of them is 33.25 um wide and is crossed by
six M5 pairs, and bank-7 already had at most 2.2 mV of drop there.

Only one of the M6 straps loses its vias to the new pairs. It lies on the
bottom edge of u_vtag1 and overlaps the pairs by less than a via::

    [WARNING PDN-0195] Removing 2 via(s) between M5 and M6 at (121.7760 um, 110.0680 um) for VDD
    ... the same for the five other pairs of u_vtag1

The rest of the flow is that of run 7, on the same RTL and constraints.
Synthesis was run again and gave the same netlist (24,918 cells, 8,659
registers). The whole flow took about three minutes, so the grid was
judged on the final database with the sign-off's ir check alone, before
the whole sign-off.

=====================  ==========  ==========  ==========  ==========  ==========
figure                 placement   clock tree  glob. rte   det. rte    final
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS (slow)       +50.3 ps    +29.5 ps    +19.5 ps    -           +24.3 ps
setup TNS (slow)       0           0           0           -           0
hold WNS (fast)        -           +10.0 ps    +11.2 ps    -           +3.3 ps
insertion mean (slow)  -           206.9 ps    211.0 ps    -           200.2 ps
insertion range        -           140.8 to    140.3 to    -           134.5 to
(slow)                             220.1 ps    223.6 ps                213.7 ps
overflow               -           -           59 tracks   -           -
router violations      -           -           -           0           -
SLVT share             0.8%        1.8%        1.7%        -           1.7%
hold buffers           -           3.3%        5.1%        -           5.1%
cell area              5,031 um2   5,307 um2   5,404 um2   -           5,404 um2
=====================  ==========  ==========  ==========  ==========  ==========

The insertion figures are the flow's report over the 8,667 edge-triggered
registers. Global routing left 59 tracks over the derated capacity on 38
edges, again in the column at x = 41 to 45 um. Hold buffers are 3,559
cells (273 um2). The outline is unchanged at 130.464 x 181.980 um.

Sign-off
--------

The IR check alone passed on the final database::

    PASS  ir           2 of 2 items passed, 463 s
    drop/VDD  0.43371 % (at most 0.6), 3.04 mV at u_vtag1.u_ram (124.324, 115.44)
    drop/VSS  0.38657 % (at most 0.6), 2.71 mV at u_vtag1.u_ram (124.324, 115.44)

The whole sign-off then took 17 minutes. Every check passed but the
record, which this run was not asked to write::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tbc_bank: run once with --record, and commit it
    SIGNOFF FAIL tbc_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  ===================  ===================
sign-off figure        bank-7               bank-8
=====================  ===================  ===================
setup slack            42.5 ps (func, SS)   39.9 ps (func, SS)
hold slack             5.9 ps (func, FF)    3.5 ps (func, FF)
clock latency          195.4 ps             200.0 ps
clock skew             25.0 ps              22.4 ps
port skew              12.4 ps              9.0 ps
clock slew             32.0 ps              34.0 ps
router violations      0                    0
DRC violations         0                    0
power                  56.1 mW              56.0 mW
IR drop (VDD)          1.58%, fail          0.43%
IR drop (VSS)          1.37%, fail          0.39%
cell area              5,392 um2            5,404 um2
bench                  11 of 12, fail       12 of 12
structure              fail (lockups)       pass
=====================  ===================  ===================

The bench and the structure check passed this time because the bench and
the allowed latches changed outside the layout since run 7. The hit
latency goal was met at 9 cycles, and mutants reached 93% (75% of the
control mutants).

The worst hold path is fill_data[5] into u_fill.data[5] at 3.5 ps (FF).
Hold inside a bank was 4 to 6 ps worse in flat timing than alone on this
kit, so this path can fail at the top. Power and IR drop rest on the
SRAMs' Liberty figures, and every path through an SRAM on its typical-only
model, so both are estimates. The DRC deck ran on 54 of the die's 266
windows.
