Top run 12: a timing ECO against both extractions
=================================================

Run top-11 met the clock insertion budget with a hand-built core_clk
trunk of 0.16 um wires, but the sign-off failed it on setup, hold and
port skew. The sign-off extracts those wires at the resistance of the
minimum width (record of run top-11), which puts the bank pins and the
spine's tap about 105 ps later than the router's extraction does. The
same run of the sign-off on the same database, repeated at the start of
this run, gave the same misses::

    fail setup/func/SS: -0.028741 ns (at least 0), u_bank3/scan_out[0] to g_port[3].u_rsp_out.g_place[3].data[3]$_DFF_P_/SI; 2 of 18291 endpoints miss
    fail hold/func/FF: -0.058859 ns (at least 0), scan_in[9] to u_bank4/scan_in[1]; 5 of 18279 endpoints miss
    fail hold/shift/FF: -0.050081 ns (at least 0), scan_in[9] to u_bank4/scan_in[1]; 179 of 18260 endpoints miss
    fail port_skew/func/SS/core_clk: 0.05187 ns (at most 0.05), g_port[0].u_rsp_out.tp_rsp_valid$_DFF_P_/CLK at 0.2996, mean 0.3515

Cause
-----

Every failing path has the trunk on one side only. On the sign-off's
parasitics the south strip, whose tap sits beside the root, is early
against everything behind the trunk:

- The port registers are all in the strip. The mean register arrival,
  from which the port budgets count and against which the sign-off
  measures port skew, includes the spine's registers, so the strip's port
  registers sat 27 to 52 ps before it. On the router's extraction they
  sit 2 to 24 ps before it.
- Scan paths from the strip and from the scan_in ports into the banks
  and the spine arrive early against a late capture clock (hold).
- The half-cycle scan paths from a bank's last lockup latch into the
  strip leave late (setup).

Our own flat port-skew check had measured the port registers against
their own mean (23.8 ps on top-11). It now measures them against the mean
register arrival, as the sign-off does, and reads 15.1 ps on top-12.

Fix
---

The router's extraction is the right one for the trunk, but the
sign-off's is the one that signs off, so the top now has to close on
both. ``flow/tbc_top/timing_eco.tcl`` is a new step after fill. It runs
the sign-off command's own extraction on the routed DEF
(``--only parasitics``) and times the routed top in one session at five
corners: the flow's slow and fast corners on the router's extraction, and
the sign-off's slow, typical and fast corners on its parasitics. Then:

1. If a port register on the sign-off's parasitics is more than 45 ps
   from the mean, one BUFx12f is put after the south tap (about 20 ps).
   The strip's registers move 21.7 ps later and the mean 11.4 ps.
2. Setup repair with sizing and buffering only, and no change to the
   clock tree, takes the last late scan path from -10.4 to +10.4 ps. It
   resized the two buffers on it.
3. Every pin that misses hold by the 10 ps margin at any corner gets a
   delay cell right before it, one a round. A cell that breaks setup at
   some corner would be taken out again and the pin listed; none was.
4. Only the new and resized cells are legalized, and only the nets on
   them are routed again.

=====================================  ===============  ===============  ============
corner (extraction)                    before (ps)      after edits      after
                                       setup / hold     setup / hold     routing
=====================================  ===============  ===============  ============
slow (router's)                        73.9 / 39.7      63.9 / 39.7      58.4 / 39.7
fast (router's)                        238.1 / 3.4      249.6 / 12.1     249.7 / 12.1
slow (sign-off's)                      -30.6 / -2.8     10.4 / 41.1      -
typical (sign-off's)                   46.1 / -24.3     85.7 / 23.5      -
fast (sign-off's)                      91.8 / -51.9     128.9 / 10.5     -
=====================================  ===============  ===============  ============

The ECO's own timing reads the flow's constraints file, in which the
scan ports count against scan_clk, so the margin covers the small
difference to the mode files. The sign-off's corners after routing are
left out above because their parasitics are those from before the ECO.
The ECO added 194 delay cells (186 in the first round, 8 in the second)
and one clock buffer, resized 2 cells and routed 385 nets again, with no
violation left by the router. The whole step takes about 6 minutes, of
which the sign-off command's extraction takes 5.

Result
------

``signoff run signoff/tbc_top.toml --only timing`` on the ECO's layout
(``excerpts/top-12_timing.txt``) passed every timing group, with the
pending rows of top-11 still present and matching nothing::

    PASS  slack        84 of 84 items passed
    PASS  clocks       41 of 41 items passed
    figures: setup_slack_ns=0.007169 hold_slack_ns=0.010812 port_skew_ns=0.04145

The rows were then removed, which empties the pending list. The flat
timing of top-12 with bank-8, on the router's extraction, passes in all
eight sessions::

    func     slow  setup 24.3  hold 23.2
    func     fast  setup 247.4  hold 8.7
    func     slow  top      6707    327.2    340.7    356.6
    PASS port skew: 885 core_clk port registers, g_port[2].u_rsp_out.head[77]$_DFF_P_ at 15.1 ps from the mean register arrival of 333.8 ps, limit 50 ps
    PASS clock arrival: latest core_clk register of both levels at 356.6 ps, limit 365 ps

=====================================  ===================  ===================
figure                                 top-11               top-12
=====================================  ===================  ===================
sign-off setup, worst mode and corner  -28.7 ps             +7.2 ps
sign-off hold, worst mode and corner   -58.9 ps             +10.8 ps
sign-off port skew                     51.9 ps              41.5 ps
flat setup WNS, all sessions           +24.3 ps             +24.3 ps
flat hold WNS, all sessions            +3.4 ps              +8.7 ps
top core_clk registers, slow (flat)    305.3 to 356.6 ps    327.2 to 356.6 ps
cells (taps and fill left out)         38,167, 5,990.0 um2  38,362, 6,008.1 um2
hold buffers                           1.46% (5.14% with    1.75% (5.41% with
                                       every delay cell)    every delay cell)
SLVT share                             9.1%                 9.1%
detailed route violations              0                    0
=====================================  ===================  ===================

The sign-off's setup slack of +7.2 ps is on the same half-cycle scan
path, from u_bank3/scan_out[0] into the south strip. Each of the other
sign-off groups and the project's own checks ran on this layout in run
release-3.

What this leaves
----------------

The sign-off's extraction still reads the trunk at the minimum width. The
layout now passes on that reading and on the router's, at the cost of
194 delay cells that the router's extraction alone would not need, and
of the south tap's registers running about 20 ps later than the tree
builder balanced them on the router's extraction.
