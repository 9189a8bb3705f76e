Top layout 6: functional scan_out budgets in the flow
=====================================================

Run top-5 passed the flow's own timing but failed sign-off on scan_out in
func, capture and bist, by up to 563.5 ps at the slow corner, from
g_port[3].u_rsp_out.write_ptr[0] to scan_out[7]. The chain's last flop sits
at the east end of the south strip and the port is on the west edge. The
mode files time scan_out against the clock of each chain's last flop with
half its period, while the flow's constraints timed it against scan_clk
alone with 5 ns, so repair never saw the long wire.

The flow's constraints now carry the functional budgets beside the shift
budget (core_clk for chains 0, 1, 6 to 9, 14 and 15, fabric_clk for the
others, with -add_delay), and the top's crossing list takes the scan
inputs into the banks. The run rebuilt the top from synthesis on the bank
views of run bank-8 and the RTL of commit 410876d.

=====================  ===========  ===========
figure                 top-5        top-6
=====================  ===========  ===========
setup WNS, flow (SS)   +50.5 ps     +74.9 ps
hold WNS, flow (FF)    +5.1 ps      +12.7 ps
hold buffers           4.6%         3.1%
SLVT share             11.1%        12.2%
cells                  -            41,325
cell area              6,219.6 um2  6,204.2 um2
insertion mean (SS)    427.8 ps     419.6 ps
global route overflow  4 tracks     6 tracks on 6 edges, all with free tracks
router violations      0            0
=====================  ===========  ===========

Sign-off groups (timing, placement, macros, grid, routing, structure,
crossings and ir, with the bank-8 views)::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    FAIL  crossings    14 of 15 items passed
            fail pending/*: nothing fails under the pending row tbc_top:crossings: remove the row
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        84 of 85 items passed
            fail pending/*: nothing fails under the pending row tbc_top:slack: remove the row
    PASS  corners      17 of 17 items passed
    PASS  routing      6 of 6 items passed

Setup and hold now pass in every mode and corner, and so do the crossings;
the two failures were the pending rows that no longer had a miss under
them, which are gone from the pending list.
