Top sign-off groups
===================

The sign-off was run on the routed top in groups, not whole, because the
bank's sign-off and other runs shared the machine. Both runs below took
the timing group, the layout checks that need no simulation (placement,
macros, grid, routing) and the structure and crossing checks, with the
bank views read from a copy of the bank's second routed run
(-D bank_views). The first, on top-2, also ran power and ir. The design
checks, the benches, equivalence, DRC, LVS and the levels check were not
run.

=============  ===========================  ===========================
check          top-2                        top-4
=============  ===========================  ===========================
placement      pass                         pass
macros         pass                         fail (RTL model has
                                            fill_ready, the views don't)
grid           pass                         pass
routing        pass (0 violations)          pass (0 violations)
parasitics     pass                         pass
corners        pass                         pass
electrical     pass                         fail (2 pins, slew 0.326 ns
                                            against 0.32)
slack          fail (shift hold, -51.8 ps)  fail (scan_in setup,
                                            -29.9 ps)
clocks         pass                         pass
sdc            pass                         pass
constrained    pass                         pass
exceptions     pass                         pass
structure      fail (lockup latches,        fail (the same)
               constant outputs)
crossings      fail (scan_out from          fail (the same)
               fabric_clk, list entries)
power, ir      error (workload fails on     not run
               the final netlist)
=============  ===========================  ===========================

Timing
------

In top-2 every mode met setup and hold but shift, where the L2 outputs
missed hold by up to 51.8 ps at FF (42 ports) and the request inputs by up
to 19.9 ps (75 endpoints). The shift constraints count both from the mean
arrival of scan_clk over both trees, and the fabric tree reached its
registers some 200 ps before the core tree. Top-4 delays the fabric tree
to the core tree's arrival, and shift mode then passed at every corner.

What top-4 misses is setup on the scan inputs of banks 3 and 7 in func,
capture and bist at SS::

    setup/func/SS: -0.029934 ns (at least 0), scan_in[7] to u_bank3/scan_in[1];
      4 of 18307 endpoints miss, by 0.06088 ns in all

The constraints of those modes give scan_in a 500 ps input delay against
core_clk, and the wire runs about 450 um from the west edge to the bank's
pins. The two slew misses are wires of 192 um from the spine down to the
south strip (nets net17008 and net17038, each from a BUFx24 or BUFx12 in
the spine to an OA332x1 in the strip), which pass the lower bank row in
the middle channel, where there is no row for a repeater.

Top-4 met hold by 11.7 ps over every mode and corner, and shift setup by
401 ps. Its other sign-off figures:

=====================================  ===============
figure                                 top-4
=====================================  ===============
core_clk mean arrival (func, SS)       492 ps
fabric_clk mean arrival (func, SS)     512 ps
clock skew                             44 ps
port skew                              21.9 ps
clock slew                             28.8 ps
placed cells                           41,138
cell area                              6,194 um2
wire length                            1,085,178 um
=====================================  ===============

Structure and crossings
-----------------------

The eight lockup latches of the two-domain chains are not yet listed under
[[allow]] as latches. The 52 constant outputs are tp*_rsp_data bits that
the RTL drives constant. The crossing check finds the fabric_clk flops at
the ends of chains 2 to 5 and 10 to 13 driving scan_out, which the func,
capture and bist constraints time against core_clk, and three list
entries that match nothing in this netlist (the FIFO pointers' top bits
and the banks' constant rsp_data[15] and miss_data[35]).

Power and ir could not run on top-2, because the workload test of the
bench failed on the final netlist (warm-up sent 335 fill requests for 256
sectors). It was not looked into here.
