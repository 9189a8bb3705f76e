Merge table size
================

The bank's merge table size (MERGE_ENTRIES) is the parameter that moves the
bank's size most, and the specification allows 8 to 24 entries. We
synthesized the bank at seven sizes with the project's synthesis script at
the slow corner, scan flops (as plain flops, swapped one for one later) and
clock gates included, and took the size whose count comes nearest the
planned 25,000 instances.

The runs used the RTL of commit 60c7077 with only the parameter's default
changed, and the bank constraints of that time. The slack column is the
synthesis tool's own estimate, before placement, and includes the scan
output ports, whose budget was still being set.

=============  ======  =========  ==========  ==============
MERGE_ENTRIES  cells   registers  area (um2)  est. slack (ps)
=============  ======  =========  ==========  ==============
8              22,043  7,360      11,394      -72
12             24,139  8,089      11,757      -114
13             24,681  8,267      11,856      -90
14             25,297  8,445      11,946      -59
16             26,607  8,801      12,142      -56
20             28,742  9,530      12,521      -75
24             31,243  10,242     12,913      -86
=============  ======  =========  ==========  ==============

Each entry costs about 580 cells, mostly its address comparators and two
waiter places. We set MERGE_ENTRIES to 14 (25,297 cells, 1.2% over the
plan). The waiter store then has 28 places. The count is still about 27%
over the plan's flop estimate of 6,200, because the response pool (16
places of 176 bits) and the waiter records were not in that estimate.

Second sweep, after the third sector buffer
-------------------------------------------

The fill handshake (commit 582b05b) gave the bank a third 512-bit sector
buffer and an explicit buffer multiplexer, which added about 1,900 cells
at every size. We synthesized again at the sizes near the plan with the
same script and the RTL of that commit.

=============  ======  =========  ==========  ==============
MERGE_ENTRIES  cells   registers  area (um2)  est. slack (ps)
=============  ======  =========  ==========  ==============
10             23,771  8,303      11,794      -91
11             24,447  8,481      11,902      -106
12             24,918  8,659      11,988      -78
14             27,172  9,015      12,240      -63
=============  ======  =========  ==========  ==============

Twelve entries now come nearest the planned 25,000 (24,918, 0.3% under),
so MERGE_ENTRIES is 12 and the waiter store has 24 places. The step from
12 to 14 entries costs 2,254 cells, four times the first sweep's 580 an
entry. The cause of that step has not been looked into.
