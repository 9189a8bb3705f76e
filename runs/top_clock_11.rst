Top run 11: a core_clk trunk to the bank pins
=============================================

Runs up to top-10 left the top's core_clk tree to the tree builder. It
rooted the tree at the middle of the sinks, in the spine, so the path from
the south pin crossed the lower bank row unbuffered, the south strip's
registers were clocked from the spine across the same row, and each bank
pin sat six levels down a tree that was balanced for skew. The flat timing
of top-10 with bank-8 put every core_clk register of both levels 409.6 to
473.6 ps after the core_clk pin at the slow corner, against the plan's
about 350 ps (design review R11). The bank's own 200 ps was within its
budget, and the top reached the bank pins only after 236 to 266 ps::

    clkbuf_0_core_clk      BUFx24  at 273.3   2.2 um    32.4 ps
    clkbuf_1_0_0_core_clk  BUFx24  at 250.5   9.5 um    59.3 ps
    clkbuf_2_0_0_core_clk  BUFx24  at 254.8 196.6 um   129.8 ps   (spine)
    clkbuf_3_1_0_core_clk  BUFx8   at 254.9   9.7 um   201.9 ps   (back to the strip)
    clkbuf_4_0__f_core_clk BUFx4f  at  69.2 224.1 um   210.8 ps   (toward bank 0)

Fix
---

``flow/tbc_top/clock_trunk.tcl`` now builds the core_clk distribution to
the banks by hand before the tree builder runs. A root BUFx24 beside the
pin drives a wire straight up the middle channel (225 um) to the spine
centre, where one BUFx24 for each half of the spine drives the four bank
pins of that half, so each bank pin is two buffers from the pin. Two more
BUFx24, one beside the root and one at the spine centre, are the taps of
the register trees, which the tree builder grows. The trunk's cells are
fixed and dont_touch, and its wires are 0.16 um wide on M6 and M7, the
first width above the minimum in those layers' width table.

Two points of the tree builder came up on the way:

- With every net listed in one call, the trees behind the 65 clock gates
  were balanced as single sinks, and their registers came out up to
  190 ps later than those on the taps (237 to 510 ps at the placement
  estimate). Building the gated trees in a first call, and the taps' trees
  in a second, brought them together (312 to 345 ps), because the second
  call counts the gates' own latency.
- Each tap is then delayed by whole BUFx12f buffers until its registers'
  mean arrival is within half a buffer of the banks' mean register
  arrival, which is the bank pin's arrival plus the bank view's
  max_clock_tree_path at that slew. A BUFx4f took 45 ps in that place,
  since it drives what the trunk buffer did, and overshot.

Trials
------

All from the placed top of top-10, on the bank-8 views. Figures are the
flow's final report at the slow corner, from the router's extraction.

=====================================  ==============  ===============  =========  ===========
trunk                                  bank pins (ps)  top registers    setup WNS  hold WNS
                                                       (ps)             (ps)       (ps, fast)
=====================================  ==============  ===============  =========  ===========
tree builder alone (top-10)            236.3 to 266.4  425.9 to 473.6   107.9      10.5
three levels: spine buffer, then a     172.0 to 178.5  328.4 to 381.2   41.4       10.1
buffer for each half, 0.16 um
two levels, 0.16 um (top-11)           124.2 to 140.6  305.3 to 356.6   73.9       3.4
two levels, 0.288 um                   138.2 to 153.1  313.1 to 360.9   -0.0       9.8
two levels, minimum width              174.1 to 216.4  503.1 to 556.5   35.5       9.1
=====================================  ==============  ===============  =========  ===========

The 0.288 um wire has less resistance but more capacitance, which the
buffers pay for. At the minimum width the crossing alone takes about
70 ps, and the placement estimate, which prices it so, delayed the taps by
ten buffers each. The 0.16 um trunk of two levels was kept.

Result
------

Flat timing of top-11 with bank-8, all eight sessions passing::

    func     slow  top      6707    305.3    329.2    356.6
    func     slow  banks   69272    313.5    333.2    355.8
    func     slow  srams      64    257.6    325.2    349.3
    PASS port skew: 885 core_clk port registers, mean 319.1 ps, u_link_reset_sync.async_stage2$_DFF_PN0_ at 23.8 ps from it, limit 50 ps
    PASS clock arrival: latest core_clk register of both levels at 356.6 ps, limit 365 ps

=====================================  ===========================  ===========================
figure                                 top-10                       top-11
=====================================  ===========================  ===========================
core_clk registers, both levels, slow  409.6 to 473.6 ps            305.3 to 356.6 ps
bank pins (flow report, slow)          236.3 to 266.4 ps            124.2 to 140.6 ps
flat setup WNS, all sessions           +24.3 ps (inside the banks)  +24.3 ps (inside the banks)
flat hold WNS, all sessions            +4.4 ps                      +3.4 ps (shift, fast)
cells (taps and fill left out)         38,806, 6,059.3 um2          38,167, 5,990.0 um2
hold buffers                           3,296, 3.7% of cell area     1,328, 1.5% of cell area
SLVT share                             9.8%                         9.1%
global route                           9 edges one track over       13 edges one track over
                                                                    (each with free tracks)
detailed route violations              0                            0
=====================================  ===========================  ===========================

The flat timing's 365 ps limit is the bound that design review R11 derives
from the 450 ps output budget. The plan's figure is about 350 ps, which
the latest register misses by 6.6 ps.

Sign-off
--------

The whole sign-off of top-11 (``excerpts/top-11_signoff.txt``) passed
every group but slack, clocks and record. DRC (0 violations), LVS, the
power grid and the static drop (1.68% VDD, 1.74% VSS, as in top-10),
routing, equivalence, the benches, coverage and mutants all passed, so the
wide wires are clean by the deck. The failures are these::

    fail setup/func/SS: -0.028741 ns (at least 0), u_bank3/scan_out[0] to g_port[3].u_rsp_out.g_place[3].data[3]$_DFF_P_/SI; 2 of 18291 endpoints miss
    fail hold/func/FF: -0.058859 ns (at least 0), scan_in[9] to u_bank4/scan_in[1]; 5 of 18279 endpoints miss
    fail hold/shift/FF: -0.050081 ns (at least 0), scan_in[9] to u_bank4/scan_in[1]; 179 of 18260 endpoints miss
    fail port_skew/func/SS/core_clk: 0.05187 ns (at most 0.05), g_port[0].u_rsp_out.tp_rsp_valid$_DFF_P_/CLK at 0.2996, mean 0.3515

with the same figures in capture and bist, and hold misses at TT too.
Every failing path has the trunk on one side only. In the sign-off's own
paths the crossing from clock_trunk_root to clock_trunk_east takes 135.5
ps at SS, and the bank pin is reached at 245.5 ps, against 140.6 ps in the
router's extraction. The sign-off's parasitics give the trunk's nets the
resistance of a minimum-width wire:

=================  ===========  =======================  =======================  ===========================
net                length (um)  router's extraction       sign-off's extraction    OpenROAD, platform rules
=================  ===========  =======================  =======================  ===========================
core_clk_trunk     225          827 ohm, 53.8 fF         3,325 ohm, 36.8 fF       2,923 ohm
core_clk_west      263          840 ohm, 64.5 fF         4,310 ohm, 43.4 fF       4,082 ohm
core_clk_east      262          846 ohm, 62.1 fF         4,230 ohm, 42.1 fF       4,034 ohm
=================  ===========  =======================  =======================  ===========================

The longest resistor of core_clk_trunk, its M7 run up the channel, is
2,775 ohm in both of the latter, 12.5 ohm/um, which is M7 at 0.032 um. The
DEF gives the net the rule CLOCK_TRUNK with M6 and M7 at 0.160 um, and the
routed shapes are that wide, so a fifth of that resistance is right. The
extraction rules of the platform hold one width for each layer.

The misses are listed in ``signoff/pending`` as 'tool:' rows, and the flat
timing on the router's extraction stands in for them: setup and hold pass
in every mode at both corners, and its port-register check puts the 885
core_clk port registers within 23.8 ps of their mean. The top is therefore
not signed off by the command while this stands. The record group failed
only because the figures of the run differ from those recorded in
``runs/signoff.csv``.

The project's own checks ran on top-11 and bank-8 beside the sign-off,
each with its run on a bad input: scan chains 22 of 22, the scan shift
simulation of all 16 chains and the BIST simulation through the TAP pass,
no control output is unknown after reset, and the targets are met (SLVT
9.1%, hold buffers 1.46%, channels 8.208 um).
