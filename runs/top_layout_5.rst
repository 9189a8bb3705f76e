Top layout 5: current RTL on the bank-8 views
=============================================

Run top-5 is the first top built on bank views that have the fill_ready
port, so the top RTL in the repository could be synthesized against them.
The flow synthesized it itself (20,350 cells, 8,233 registers before the
scan swap) and took its constraints as committed. These time the scan
ports against scan_clk with half the scan period, where top-4 timed them
against core_clk with 500 ps. The bank views are a copy of bank-8's (LEF,
GDS, Liberty at three corners and scan DEF), taken before the bank's
sign-off so that no later bank run can change them under the top. The
command was::

    make -f mk/top.mk place-top finish-top gds-top BANK_VIEWS=build/final/bank_views

The bank grew by 0.432 um in x since the views of top-4, which makes the
die 556.848 x 441.320 um. The bump map was generated again for it (make
bumps-top), since the power grid refuses a map made for another die. The
run took about four minutes from synthesis to GDS.

===================  ==========  ==========  ==========  ==========  ==========
figure               placement   clock tree  glob. rte   det. rte    final
===================  ==========  ==========  ==========  ==========  ==========
setup WNS (slow)     -85.1 ps    +43.5 ps    +56.3 ps    -           +50.5 ps
setup TNS (slow)     -85.1 ps    0           0           -           0
hold WNS (fast)      -           +10.0 ps    +11.7 ps    -           +5.1 ps
insertion mean       -           454.8 ps    476.5 ps    -           427.8 ps
(slow)
insertion range      -           441.1 to    443.4 to    -           410.7 to
(slow)                           463.3 ps    525.3 ps                445.7 ps
overflow             -           -           4 tracks    -           -
router violations    -           -           -           0           -
SLVT share           8.0%        9.5%        11.1%       -           11.1%
hold buffers         -           1.0%        4.6%        -           4.6%
cell area            5,928 um2   5,662 um2   6,220 um2   -           6,220 um2
===================  ==========  ==========  ==========  ==========  ==========

The placement miss is one request FIFO word under ideal clocks
(u_fill_link.u_request_fifo.g_word[1].data[4]), which the tree and repair
closed. Global routing ended 4 tracks over the adjusted capacity on 4
edges after its last incremental route (11 on 11 after power recovery),
each with free tracks, and detailed routing was clean. The insertion
figures are the top's 6,707 core_clk registers. At the final extraction
the bank pins see core_clk at 228.8 to 233.3 ps and the bank registers at
442.3 to 446.9 ps, fabric_clk reaches its registers at 392.6 to 472.6 ps
and tck at 192.8 to 230.9 ps (all slow). There are 4,009 hold buffers
(285 um2).

The 16 chains are balanced to one flop. Each takes 4,329 or 4,330 flops
in its bank, then 508 or 509 top flops (chains of banks 0, 3, 4 and 7,
all on core_clk) or 328 to 330 on core_clk and 179 or 180 on fabric_clk
(banks 1, 2, 5 and 6), for 4,838 flops a chain and 4,839 on chain 0.
There are 8,137 scan flops, 8 lockup latches and 358 scan-enable buffers
at the top.

=====================  ==========  ==========
final figure           top-4       top-5
=====================  ==========  ==========
setup WNS (slow)       -13.2 ps    +50.5 ps
hold WNS (fast)        +10.6 ps    +5.1 ps
hold cell area share   3.4%        4.6%
cell area              6,194 um2   6,220 um2
SLVT share             15.3%       11.1%
overflow (glob. rte)   20 tracks   4 tracks
router violations      0           0
=====================  ==========  ==========

Sign-off groups
---------------

The sign-off was run on the final top in the groups timing, placement,
macros, grid, routing, structure, crossings and ir, with the bank views
read from the same copy (-D bank_views=build/final/bank_views). It took
19 minutes and failed::

    SIGNOFF FAIL tbc_top (not signed off): 11 passed; failed: crossings, ir, slack, electrical

Placement, structure, grid, parasitics, corners, macros, routing (0
violations), constrained, clocks, exceptions and sdc passed. The workload
of the bench ran on the final netlist this time, so power and ir could be
judged, which they could not on top-2.

=====================================  ===================================
sign-off figure                        top-5
=====================================  ===================================
setup slack                            -563.5 ps (func, SS, scan_out[7])
hold slack                             -12.0 ps (shift, FF, tp2_req_valid)
core_clk mean arrival (func, SS)       452.6 ps
fabric_clk mean arrival (func, SS)     438.3 ps
clock skew                             62.1 ps
port skew                              37.5 ps
clock slew                             26.1 ps
IR drop                                3.74% (VDD), 3.87% (VSS), limit 1.8%
placed cells                           42,054
cell area                              6,220 um2
wire length                            1,072,429 um
=====================================  ===================================

These checks failed:

- slack: scan_out misses its output budget in func, capture and bist, by
  up to 563 ps at SS on six chains (scan_out[7], [15], [1], [6], [14] and
  [11])::

      output_setup/func/SS: -0.56349 ns (at least 0), g_port[3].u_rsp_out.write_ptr[0]$_DFF_P_/QN to scan_out[7]; 7 of 719 endpoints miss, by 1.778 ns in all

  The mode constraints time scan_out against core_clk or fabric_clk with
  500 or 625 ps of output delay, but the flow's constraints now time it
  against scan_clk with 5 ns, so the flow never repaired these paths. The
  last flop of chain 7 is about 900 ps of buffered wire away from its
  port. Either the flow's constraints must carry the mode budget for
  scan_out, or the mode files must stop timing it in func, capture and
  bist.
- slack: one hold miss on tp2_req_valid into
  g_port[2].u_req_port.port_valid, -5.5 ps (func, capture and bist at FF)
  and -12.0 ps (shift at FF). The flow's own final report had hold at
  +5.1 ps, so the flow's hold margin is too small for this port.
- electrical: one pin over the slew limit in every mode at SS,
  _32247_/A2 at 0.3228 ns against 0.32.
- crossings: scan_in to u_bank*.scan_in is now a crossing (scan_in is
  asynchronous in func, capture and bist) with no [[crossing]] entry, 16
  of them in each mode. The synchronizer entry for the FIFO pointers' top
  bits and the static entry for the banks' rsp_data[15] and miss_data[35]
  still match nothing, as in top-4.
- ir: the static drop is 26.2 mV (3.74%) on VDD at u_bank6 and 27.1 mV
  (3.87%) on VSS at u_bank1, against 1.8%::

      fail drop/VDD: 3.7389 % (at most 1.8), 26.2 mV at u_bank6 (347.76, 345.243)
      fail drop/VSS: 3.872 % (at most 1.8), 27.1 mV at u_bank1 (209.088, 102.843)

  The total power is 462 mW, of which the eight banks take about 448 mW.
  The top's own cells see at most 12.6 mV on VDD, and the banks see 18 mV
  (the west column) to 26 mV (the third column) at their M6 pins. The
  bank's own drop is 3 mV (record of run bank-8), so most of it lies in the
  path from the bumps through M9, M8 and M7 down to the banks' pins. This
  was not looked into further here.

Not run or not checked
----------------------

The lock, design, bench, coverage, mutants, gatesim, size, equivalence,
RTL, antenna, power, DRC, LVS, levels, goals and record checks were not
run on the top. The top's IR figure rests on the bank's power from its
typical-only SRAM model, so it is an estimate.
