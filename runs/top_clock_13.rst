Top run 13: a trunk buffer for each bank column
===============================================

Runs top-12 to release-5 put the latest core_clk register of both levels
356.6 ps after the core_clk pin at the slow corner, 6.6 ps over the plan's
figure of about 350 ps. The flat timing of release-5, read register by
register, showed two separate causes::

    registers over 350 ps   top 475, u_bank0 432, u_bank4 164, u_bank3 42, u_bank7 11
    bank pin   arrival  slew         bank pin   arrival  slew
    u_bank0    140.8    121.0        u_bank2    124.4     84.3
    u_bank4    139.2    117.5        u_bank6    127.0     89.8

- The banks over the limit are those of the far columns. Each half of the
  spine had one trunk buffer, whose wire passed the near column's pins on
  its way to the far column's, so the far pins paid for the near
  column's wire as well, and their slow slew made each bank's own tree
  later still. Bank 0's registers averaged 342.3 ps, bank 2's 323.4 ps,
  with the same netlist and parasitics inside.
- The top's latest registers were in the south strip. The timing ECO had
  put a whole BUFx12f (28.9 ps in the flat timing) after the south tap,
  to keep the port registers within the port-skew bar on the sign-off's
  extraction of the trunk, where they needed only 3 ps.

Fix
---

``flow/tbc_top/clock_trunk.tcl`` now places one BUFx24 for each bank
column at the spine centre, each driving the pins of its lower and upper
bank, in place of the two half-spine buffers. The trunk has seven buffers.

``flow/tbc_top/timing_eco.tcl`` no longer adds a buffer after the south
tap first. It swaps the tap's BUFx24 (SLVT) for the first of a list of
slower cells (``ECO_SOUTH_TAP_CELLS``, 6 to 17 ps slower) that brings the
port registers within 45 ps of the mean on the sign-off's parasitics, and
adds the delay buffer only when none does. Because the south strip holds
about half of the top's registers, a swap moves the port registers only
half as far against the mean as against the pin::

    Port registers on the sign-off's parasitics: -47.7 to -20.6 ps from the mean of 347.7 ps.
    South tap as BUFx24_ASAP7_75t_L: port registers -45.6 to -18.5 ps from the mean of 350.0 ps.
    South tap as BUFx12f_ASAP7_75t_R: port registers -44.9 to -17.8 ps from the mean of 350.7 ps.

Trials
------

All from the placed top of release-5 (top-12's placement) with the views
of bank-8, the layout flow run again from the clock tree on. Figures are
the flow's final report and the flat timing at the slow corner on the
router's extraction, and the sign-off's slack and clocks groups on its
own.

=======================  ==================================================  ==================================================
run                      change                                              result
=======================  ==================================================  ==================================================
top-13a                  column buffers, ECO as before                       The ECO stopped when its hold repair put a delay
                                                                             cell before the D pin of the lockup latch
                                                                             scan_lockup_4_fabric_clk, which is dont_touch. The
                                                                             ECO now releases a latch for the insertion only.
                                                                             Then: bank pins 115.7 to 135.3 ps, banks' registers
                                                                             up to 348.1 ps, south strip up to 353.7 ps.
top-13b                  and the south tap swapped to BUFx12f (RVT)          every register within 347.6 ps; sign-off setup
                                                                             +8.8 ps, hold +3.8 ps, port skew 43.5 ps
top-13                   and the ECO's hold margin at 15 ps                  sign-off setup +8.8 ps, hold +8.3 ps
=======================  ==================================================  ==================================================

In top-13b the sign-off's hold reading of the scan input into u_bank4's
scan_in[1] at the fast corner came out 6.5 ps under the ECO's own
estimate (+3.8 against +10.3 ps). The ECO times the sign-off's corners on
the parasitics of the sign-off's extraction from before its edits, and
the new delay cells' nets are read only in the final extraction. The
margin went from 10 to 15 ps, at the cost of 36 more delay cells, and
the sign-off then read +8.3 ps against the ECO's +15.2.

Result
------

Flat timing of top-13 with bank-8, func mode at the slow corner (release-5
is top-12's database)::

    func     slow  top      6707    312.5    328.1    343.1
    func     slow  banks   69272    299.1    322.3    347.6
    func     slow  srams      64    243.2    314.4    341.0
    PASS port skew: 885 core_clk port registers, g_port[1].u_rsp_out.head[92]$_DFF_P_ at 16.9 ps from the mean register arrival of 322.8 ps, limit 50 ps
    PASS clock arrival: latest core_clk register of both levels at 347.6 ps, limit 365 ps

=====================================  ===========================  ===========================
figure                                 release-5                    top-13
=====================================  ===========================  ===========================
core_clk registers, both levels, slow  313.5 to 356.6 ps            299.1 to 347.6 ps
top registers (mean)                   327.2 to 356.6 (340.7) ps    312.5 to 343.1 (328.1) ps
bank registers (mean)                  313.5 to 355.8 (333.1) ps    299.1 to 347.6 (322.3) ps
bank pins, arrival and slew            124.4 to 140.8, 84 to 121    115.6 to 134.9, 45 to 94
spine tap delay buffers                3                            2
south tap after the ECO                BUFx24 SLVT and a BUFx12f    BUFx12f (RVT)
ECO delay cells                        194                          230
flat setup and hold WNS, all modes     +24.3, +8.7 ps               +24.3, +8.7 ps
flat port skew                         15.1 ps                      16.9 ps
sign-off setup, hold, port skew        +7.2, +10.8, 41.5 ps         +8.8, +8.3, 43.5 ps
cells (taps and fill left out)         38,362, 6,008.1 um2          37,735, 5,957.9 um2
hold buffers                           1,522, 1.7% of cell area     1,953, 2.2% of cell area
SLVT share                             9.1%                         9.4%
global route, edges over capacity      13, one track each           1, one track (M4)
router violations                      0                            0
=====================================  ===========================  ===========================

The flat setup and hold figures are inside the banks and did not move.
The sign-off's worst setup is still a half-cycle scan path from a bank's
last lockup latch into the south strip, now out of bank 0, and its worst
hold a scan input into a bank pin at the fast corner.
