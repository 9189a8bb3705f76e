Top layout 7 to 9: static drop and the last slew pin
====================================================

Run top-5 read a static drop of 3.74% on VDD and 3.87% on VSS at the top,
against its share of 1.8%, and one pin 3 ps over the slew limit. Runs
top-7 to top-9 took both to sign-off. Each rebuilt the top from synthesis
on the bank views of run bank-8; the RTL is that of commit 410876d.

Spreading from the bumps (top-7)
--------------------------------

The M8 and M9 mesh had 1.6 um straps every 12.5 um for each net, and a bump
fed one strap at three points. Under the banks, which draw about 2.4 W/mm2,
a sheet of that mesh (3.1 ohm a square for each net) loses about 18 mV in
spreading from bumps 70 um apart on each net. The straps are now 2.0 um,
the layers' widest, alternating every 3.125 um, so each 16 um pad lies over
two straps of its net, which it feeds at ten points (1.25 ohm a square).
Repair also got a 15% slew margin after placement and global routing.

::

    fail drop/VDD: 2.2916 % (at most 1.8), 16 mV at u_bank6 (347.76, 345.243)
    fail drop/VSS: 2.283 % (at most 1.8), 16 mV at u_bank5 (209.088, 345.627)
    fail slew/func/SS: 1 pins over; worst _32201_/A1 0.3289 ns (at most 0.32)

The top's own cells now saw at most 7.5 mV. The rest of the banks' loss was
in the model of a hardened block: sign-off sinks a bank's current at the
middle of each of its M6 supply pins, and the nearest M7 strap was 6.8 um
away along a 0.288 um pin, which carried about 1 mA of each pin's 2.2 mA
and lost 8.5 mV there. The slew pin was an OA22 input in the south strip
driven by a BUFx12f in the spine over 189 um of the middle channel, which
the repair on the global route's estimate had met with its margin.

Every other group of the run passed except exceptions, whose reason check
read a constraint file that was edited while the run went on, and goals,
which needs the bench that the run left out.

Wire length bound (top-8, dropped)
----------------------------------

A repair with a 120 um wire-length bound after global routing took setup
from +31.3 ps to -47.0 ps at the final extraction, because it came after
the last timing repair and also lengthened the clock tree's latency at
global routing (mean 469.7 ps against 426.5 ps). It was dropped.

Slew ECO and M7 pairs (top-9)
-----------------------------

A repair on extracted parasitics now follows detailed routing, and only
the nets of new, resized or moved cells are routed again (50 cells and 88
nets on top-9, 0 router violations after). The M7 straps come in VDD and
VSS pairs, twelve to a bank column, with one pair astride the middle of
every bank, so the banks' sinks sit 0.54 um from a strap. The lockup
latches are also marked before timing-driven placement, which on top-7 and
top-8 had upsized two of them to DLLx2 (seen by the scan-chain check).

::

    drop/VDD: 1.6784 % (at most 1.8), 11.7 mV at u_bank5 (209.088, 345.243)
    drop/VSS: 1.7384 % (at most 1.8), 12.2 mV at u_bank6 (347.76, 345.627)

=====================  ===========  ===========  ===========
figure                 top-7        top-8        top-9
=====================  ===========  ===========  ===========
setup WNS, flow (SS)   +31.3 ps     -47.0 ps     +107.9 ps
hold WNS, flow (FF)    +7.0 ps      +8.2 ps      +10.5 ps
cells                  39,622       39,318       38,806
hold buffers           3.5%         3.7%         3.7%
SLVT share             10.4%        11.3%        9.8%
insertion mean (SS)    426.5 ps     426.6 ps     450.6 ps
router violations      0            0            0
static drop VDD / VSS  2.29 / 2.28  not run      1.68 / 1.74
worst slew (SS)        0.3289 ns    not run      see top-10
lockup latches         2 DLLx2      2 DLLx2      all DLLx1
=====================  ===========  ===========  ===========

The drop of top-9 leaves 0.06 points of margin, and it rests on the banks'
power from their typical-only SRAM models, so it is an estimate. The mean
insertion rose by 24 ps with the new grid and stays above the plan's
350 ps (design review R11).
