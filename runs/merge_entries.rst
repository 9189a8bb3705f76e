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
