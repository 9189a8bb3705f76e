Bank layout 7: changed RTL
==========================

While the flow was being finished, the bank RTL gained a fill_ready output
and its fill logic changed twice. The flow settings are those of run 6.
The new port goes on the spine edge right after fill_link_up, as in the
interface table, which gives 477 signal pins. The layout was rebuilt
twice: once with 9,015 scan flops (201.2 ps mean insertion, hold 5.6 ps
at the end, 73 edges over the derated capacity), and once more on the
RTL as it then stood, with 8,659 scan flops. The second is the bank's
current database, and the figures below are its own.

The outline follows the netlist and is now 130.464 x 181.980 um. Global
routing left 53 edges over the router's derated capacity, by 59 tracks,
all with free tracks; the busiest spot is again the column at x = 40 to
45 um and y = 108 to 112 um. Detailed routing was clean after nine
iterations.

=====================  ==========  ==========  ==========  ==========  ==========
figure                 placement   clock tree  glob. rte   det. rte    final
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS (slow)       +51.6 ps    +28.2 ps    +22.7 ps    -           +31.3 ps
setup TNS (slow)       0           0           0           -           0
hold WNS (fast)        -           +9.5 ps     +10.1 ps    -           +6.3 ps
insertion mean (slow)  -           208.8 ps    211.3 ps    -           197.4 ps
insertion max (slow)   -           226.5 ps    227.4 ps    -           211.6 ps
skew (slow, nominal)   -           27.5 ps     26.5 ps     -           28.0 ps
overflow               -           -           59 tracks   -           -
router violations      -           -           -           0           -
SLVT share             0.8%        1.9%        1.8%        -           1.8%
hold buffers           -           3.0%        4.8%        -           4.8%
cell area              5,031 um2   5,291 um2   5,392 um2   -           5,392 um2
=====================  ==========  ==========  ==========  ==========  ==========

The timing views give rsp_data[0] a clock-to-output of 271, 200 and
160 ps, and a clock tree path of 191 to 219, 150 to 169 and 128 to 143 ps
at the slow, typical and fast corners.

Sign-off
--------

The whole sign-off took 13 minutes on this database and failed. Timing,
routing, DRC, LVS and power passed, and the hit latency goal was met at
9 cycles.

=====================  ===============
sign-off figure        value
=====================  ===============
setup slack            42.5 ps (func, SS)
hold slack             5.9 ps (func, FF)
clock latency          195.4 ps
clock skew             25.0 ps
port skew              12.4 ps
clock slew             32.0 ps
router violations      0
DRC violations         0
power                  56.1 mW
IR drop                1.58% (VDD), limit 0.6%
cell area              5,392 um2
=====================  ===============

These checks failed:

- ir: the static drop is 11.0 mV (1.58%) on VDD and 9.6 mV (1.37%) on VSS,
  against 0.6%. It sits at the three tag SRAMs on the east wall (u_vtag1,
  u_vtag0 and u_itag, 10 to 11 mV). Everywhere else the drop is at most
  2.2 mV (0.31%). A tag SRAM is 6.08 um wide, so it is crossed by only one
  M5 strap of each supply, and that 0.12 um strap carries up to 2.6 mA up
  to the M6 straps. The grid needs denser M5 straps over these macros,
  for example a macro grid for fakeram_32x46 with M5 pairs every 1.08 um,
  joined to their M4 pins and to M6.
- bench (11 of 12), and with it coverage, mutants and gatesim (16 of
  18): the parked test stops at cycle 6264 with "at most 12 sectors open,
  expected the table to fill at 14". It fails on the RTL as well.
- structure: the lockup latches scan_lockup_0 and scan_lockup_1 are not
  listed under an allowed latch entry.
- record: runs/signoff.csv has no row for tbc_bank yet.

Power and IR drop rest on the SRAM figures of the configuration, and
every path through an SRAM on its typical-only model, so both are
estimates. The DRC deck ran on 54 of the die's 266 windows.
