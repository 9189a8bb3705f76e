Bank layout 6: final flow and sign-off
======================================

This is the flow as it stands. It differs from run 4 in two ways that
were meant to change nothing: the second pass over the tree, which had
never kept a round, was taken out, and the skew bound moved into the
tools' own settings. The tree came out the same (205.7 ps mean insertion
at the clock tree stage), but the setup and hold repair that follows no
longer ran after an extra parasitics estimate, and ended with three fewer
cells and 2.7 ps more hold slack at the end. The run was repeated on the
newest bank constraints (fill outputs now carry an output delay) and gave
the same databases, byte for byte. The RTL then changed (bank layout 7),
so these figures stand for the RTL before fill_ready was added.

=====================  ==========  ==========  ==========  ==========  ==========
figure                 placement   clock tree  glob. rte   det. rte    final
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS (slow)       +58.7 ps    +44.4 ps    +36.5 ps    -           +42.7 ps
setup TNS (slow)       0           0           0           -           0
hold WNS (fast)        -           +10.0 ps    +10.1 ps    -           +6.8 ps
insertion mean (slow)  -           205.7 ps    208.4 ps    -           197.1 ps
insertion max (slow)   -           220.6 ps    228.1 ps    -           214.2 ps
skew (slow, nominal)   -           21.8 ps     30.6 ps     -           25.9 ps
overflow               -           -           16 tracks   -           -
router violations      -           -           -           0           -
SLVT share             1.4%        2.5%        2.5%        -           2.5%
hold buffers           -           4.2%        5.9%        -           5.9%
cell area              4,978 um2   5,314 um2   5,419 um2   -           5,419 um2
=====================  ==========  ==========  ==========  ==========  ==========

The overflow is over the global router's derated capacity, on 16 edges
with free tracks; no edge was short of tracks. The routed bank uses M2 to
M6 (305 mm of wire, none on M1 or M7).

The timing views give rsp_data[0] a clock-to-output of 267, 197 and
159 ps at the slow, typical and fast corners (smallest slew and load), and
a clock tree path of 198 to 225 ps at the slow corner, so each corner was
written in its own session.

Sign-off
--------

The whole sign-off (``signoff run signoff/tbc_bank.toml``) took 24 minutes
and failed, with every layout and timing check passed. A second run of
the timing checks alone, on the constraints as they were changed during
the first, gave the same slacks.

=====================  ===============
sign-off figure        value
=====================  ===============
setup slack            54.4 ps (func, SS)
hold slack             6.2 ps (func, FF)
clock latency          197.3 ps
clock skew             25.6 ps
port skew              7.7 ps
clock slew             28.5 ps
router violations      0
DRC violations         0
cell area              5,419 um2
=====================  ===============

These checks failed:

- bench (0 of 9 runs), and with it coverage, mutants, gatesim (0 of 18),
  power, ir and goals. Every bench run stops at cycle 513 with "warm-up
  sent 38 misses for 32 sectors", and later "at most 14 sectors open,
  expected the table to fill at 16": the bench still expects 16 merge
  entries, where the RTL has 14. It fails on the RTL as well, so the
  layout is not the cause.
- structure: the lockup latches scan_lockup_0 and scan_lockup_1 are not
  listed under an allowed latch entry.
- record: runs/signoff.csv has no row for tbc_bank yet.

Not checked: power and IR drop, which need a passing workload. Every path
through an SRAM rests on the typical-only SRAM model, so its slack is an
estimate. The DRC deck ran on 54 of the die's 266 windows.
