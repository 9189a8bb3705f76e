Minden-TBC timing constraints
=============================

Both levels are timed in four modes (func, shift, capture and bist), each
with a constraint file of its own under ``constraints/tbc_bank/`` and
``constraints/tbc_top/``. Synthesis and layout read one more file for each
level (``constraints/tbc_bank.sdc`` and ``constraints/tbc_top.sdc``) that
closes all four modes at once. Times are in ps and capacitances in fF,
because the ASAP7 libraries use these units. Every figure below that the
sign-off checks bind is the specification's, except for the bank's port
budgets, which we derive here.

Clocks
------

==========  =====================  ======  =====  =====  ========================
clock       port                   period  setup  hold   modes
==========  =====================  ======  =====  =====  ========================
core_clk    core_clk               1000    30     8      func, capture, bist
fabric_clk  fabric_clk             1250    25     8      func, capture, bist
tck         tck                    20000   30     8      all four
scan_clk    core_clk, fabric_clk   10000   30     8      shift
==========  =====================  ======  =====  =====  ========================

The setup and hold columns are the clock uncertainties. core_clk, fabric_clk
and tck are asynchronous to one another, and every path between them is a
crossing with a bound of its own (see Exceptions). In shift mode the tester
drives one clock into both clock pins, so scan_clk is a single clock on both
trees and the paths between the core and fabric flops are timed as ordinary
paths. The bank sees only core_clk, and scan_clk on the same pin in shift
mode.

Modes
-----

Each mode is set by case analysis on the test pins.

=======  =========  =======  ==================================================
mode     test_mode  scan_en  also held
=======  =========  =======  ==================================================
func     0          0
shift    1          free
capture  1          0
bist     0          0        bist_mode at 1 (bank port, and the banks' pins at
                             the top)
=======  =========  =======  ==================================================

test_mode is not read inside the bank, so the bank's modes are set by
scan_en alone, and its func and capture files differ only in their
comments.

In shift mode scan_en is left free at both levels, with its input delay of
half the scan_clk period, so that the sign-off and the flat timing time its
whole network: from the pin through the top's buffer tree into both
segments of every bank, to each scan flop's scan enable and each clock
gate's test enable. scan_en changes with the clocks stopped, between the
last shift edge and the first capture pulse and again before shifting
resumes, and the setup check against the next scan_clk edge bounds its
settling time. Functional paths are then timed at the shift period too.
Their setup has ten times the functional period, and their hold is that of
func mode, because the same trees carry scan_clk, except between core and
fabric flops, which the layout repairs under scan_clk for this reason (see
Constraints for synthesis and layout).

The BIST select is a register at both levels. At the top it is the BIST
controller's bist_mode flop, and inside the bank the input register that
the SRAM wrappers read. Case analysis does not pass through a flop, so in
bist mode we hold the bank's bist_mode port at 1 (at the top, the pins
``u_bank*/bist_mode`` of the hardened banks), and the case ends at that
register. Every path behind it is then timed as in func mode, which is
pessimistic, never optimistic. If the mode is to time the BIST side of the
wrappers alone, the bank has to give the select a cell of fixed name whose
output pin the constraints can hold, such as the select flop instantiated
from the kit with a known output polarity.

Top-level ports
---------------

Port delays count from the mean clock arrival at the registers. Before the
clock tree they count from the clock edge, and once the tree is built they
are given against the register clock pin nearest the mean, at every corner.
The flow must therefore source its constraint file again once the tree is
built.

==========================  ==========  ======  ======  ======================
ports                       clock       input   output  modes
==========================  ==========  ======  ======  ======================
tp\*                        core_clk    400     450     func, capture, bist
l2\_\*                      fabric_clk  625     625     func, capture, bist
tms, tdi, tdo               tck         10000   10000   all four
scan_out[2:5], [10:13]      fabric_clk          625     func, capture, bist
scan_in, other scan_out     core_clk    500     500     func, capture, bist
tp\*, l2\_\*, scan\_\*      scan_clk    5000    5000    shift
==========================  ==========  ======  ======  ======================

These are the largest delays (``-max``). Every ``-min`` is zero, every
input is driven by BUFx4_ASAP7_75t_R (the clock pins too), and every output
drives 5 fF. The design keeps what is left of the period after the budget
and the setup uncertainty. A request input has 1000 - 400 - 30 = 570 ps to
reach its register, a response output has 520 ps from its register, and an
L2 port has 1250 - 625 - 25 = 600 ps in either direction.

tdo is launched on the falling edge of tck, as IEEE 1149.1 asks, so its
output delay is given against the falling edge. It then has half a tck
period from its launch, and the board the other half. Against the rising
edge the same budget would leave nothing.

Outside shift mode each scan output takes half the period of the clock of
its chain's last flop, as the specification's Scan chains asks, and
scan_in half of the core_clk period. scan_in[k] runs straight into the
first flop of a segment of bank k/2, which takes its functional input
while scan_en is low, so in these modes the setup check from scan_in
through the bank's scan_in pin is cut and only hold is checked. Each chain
ends on a rising-edge flop of the top.

Bank ports
----------

Every bank port is registered inside the bank, and the top's flops meet
them over one core_clk cycle. Of the 970 ps left after the setup
uncertainty, the top gets 600 ps to deliver an input and 650 ps to take an
output, and the bank keeps the rest. Both count from the mean clock arrival
at the bank's registers. The top's tree is balanced to the banks' pin
latency plus their internal insertion delay (about 200 ps), so a top
flop and a bank flop see the edge at about the same time, and we allow
30 ps for what the balance misses.

The estimates below are slow-corner figures of RVT cells: a flop's
clock-to-output about 70 ps and its setup about 40 ps, a gate about 60 ps,
and about 75 ps for each 100 um of buffered M4 or M5 wire.

=================================================  ==========  ===========
path part                                          estimate    budget
=================================================  ==========  ===========
**input, top share**                                           **600**
balance of top and bank trees                      30
clock-to-output of the top flop                    70
fill broadcast across the die, 500 um              375
margin                                             125
**input, bank share**                                          **370**
pin buffer and wire in the 20 um pin band          60
issue multiplexer or load enable, two gates        130
setup                                              40
register offset from the mean arrival              30
margin                                             110
**output, bank share**                                         **320**
register offset from the mean arrival              30
clock-to-output                                    70
wire in the pin band and output buffer             60
margin                                             160
**output, top share**                                          **650**
spine wire to the response register, 420 um        315
9:1 response selection, two gates                  130
setup                                              40
balance of top and bank trees                      30
margin                                             135
=================================================  ==========  ===========

The fill broadcast is the longest input because one register stage feeds
all eight banks. If it runs short, the top can add a register near each
row of banks, because fill latency does not set the hit latency. The
request and grant registers sit next to their bank and use far less.

All ``-min`` delays are zero. The bank repairs hold for inputs that change
right at its mean clock arrival, and the top closes its own side of each
hold check against the bank's timing views, which carry the real internal
paths and clock latency. Each view is written in a session with only its
own corner loaded, and from the bank's SDC without a driving cell on the
clock port. With several corners loaded, the fast view would take the slow
corner's clock-to-output and hide hold misses at the top. In the views of
run release-9, rsp_valid leaves 344 ps after the clock at the slow corner,
252 ps at the typical one and 200 ps at the fast one (smallest load).

In shift mode the bank's ports take half of the scan_clk period, as the
top's ports do.

Each scan segment of the bank ends in a lockup latch that opens on the
falling edge, so the bank's scan_out is given against the falling edge,
with the same budgets. Against the rising edge, a latch that opens half a
period after it would leave no time at all.

A trial synthesis (RVT cells only, before layout, with ideal clocks) gave
the following worst slacks on the boundary paths:

======================================================  ========
path                                                    slack
======================================================  ========
bank inputs against the 600 ps budget                   +50
bank outputs against the 650 ps budget                  +201
top into the banks, with the bank's timing view         +120
top out of the banks, responses                         +488
top out of the banks, bist_done into the BIST control   -10
======================================================  ========

The worst bank input is fill_kind, which fans out to 29 loads before its
register. The path that misses runs through the top's own all-done logic
into 64 fail flops, which is a matter of the top's logic and buffering,
not of the bank's budget.

Exceptions
----------

Each exception below also carries its reason in the constraint file, right
above it. A bound is the pair ``set_max_delay 1000 -ignore_clock_latency``
and ``set_false_path -hold``, from the ports or between the clocks named.

==============================  ===============  =================================
exception                       modes            reason
==============================  ===============  =================================
case on test_mode (top)         all four         the tester holds it for a whole
                                                 test
case on scan_en                 func, capture,   no shift, for the whole mode
                                bist
case on bist_mode               bist             held at 1 through a March C- run
                                                 (see Modes)
bound from the reset ports      all four         core_rst_n and fabric_rst_n are
                                                 asserted into reset
                                                 synchronizers, trst_n clears the
                                                 TAP directly
bound, core_clk to fabric_clk   func, capture,   request FIFO write pointer, fill
                                bist             FIFO read pointer, request words
bound, fabric_clk to core_clk   func, capture,   fill FIFO write pointer, request
                                bist             FIFO read pointer, fill words
bound, core_clk to tck          func, capture,   BIST done and running, fail bits
                                bist             behind the synchronized done
bound, tck to core_clk          func, capture,   MBIST_RUN request
                                bist
bound, scan_clk and tck         shift            the BIST crossings, both ways
==============================  ===============  =================================

The 1000 ps bound is the specification's longest bound on a crossing. It
keeps every bit of a Gray pointer, and the FIFO words that the pointer
releases, within one period of the faster clock. The bound ignores clock
latency, because the two trees have no common timing, and the hold check
is dropped because it means nothing between unrelated clocks. No clock
groups and no full false paths are used in any mode.

The kit's SRAM views are typical only, so the bank's constraints give the
SRAM cells a derate of 10% where all other cells and nets get 5%.

Constraints for synthesis and layout
------------------------------------

Synthesis and layout close all four modes from one file for each level,
because their repair sees only one set of constraints. This file sets no
case analysis. test_mode and scan_en stay free, so that shift paths and
scan_en's buffer tree are repaired, and clock gates whose test enable is
scan_en keep passing the clock.

Shift paths are repaired under core_clk, whose tree they share. Only at the
top does shift mode add paths that the functional clocks leave unchecked:
with one clock on both trees, every path between a core flop and a fabric
flop gets a real hold check. So the file adds scan_clk on the clock pins,
physically exclusive of core_clk and fabric_clk, and the flow repairs those
paths too. scan_clk also gives test_mode and scan_en a budget of half its
period, since they change only between shift and capture.

The views of the hardened bank are written with the environment variable
TBC_TIMING_VIEW set, which drops the driving cells. A driving cell on the
clock pin would otherwise be counted into every arc of the view.

Status
------

On the routed top of run top-13, with the views of bank-8, the sign-off's
constraint and timing checks (sdc, constrained, exceptions, slack, clocks)
pass in all four modes at all three corners, and so does the bank's own
run. The sign-off reads the core clock trunk's 0.16 um wires at the
minimum width's resistance, and the router at their width, so the top's
last step is a timing ECO that closes setup, hold and port skew on both
readings (records of runs top-12 and top-13). The worst
sign-off slack is +8.8 ps of setup, on a half-cycle scan path out of a
bank, and +8.3 ps of hold, with the port registers within 43.5 ps of the
mean register arrival. The flat timing of the top with all eight bank
netlists and parasitics, on the router's extraction, passes in every mode
at both corners (worst setup +24.3 ps inside the banks, worst hold
+8.7 ps at the fast corner), with the core_clk port registers within
16.9 ps of the mean register arrival.
It found one exception, in an earlier run, that named the banks' scan_in
pins as path ends, which only the block view cuts, and that exception now
goes through them.

Every core_clk register of both levels arrives 299.1 to 347.6 ps after
the core_clk pin at the slow corner in run top-13, within the plan's
about 350 ps (design review R11). It was 313.5 to 356.6 ps in run top-12,
and 409.6 to 473.6 ps up to run top-10. The port budgets hold either way, because the constraints count
them from the mean arrival of the clock at its registers.
