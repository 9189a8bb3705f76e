Runs
====

One row for each run that reached a stage worth keeping. WNS and TNS are
setup at the slow corner, hold WNS at the fast corner, both from the
flow's own report of the stage named. Overflow is that of global routing
after its last repair, in tracks over the router's adjusted capacity, and
DRC counts the detailed router's violations. Where the table says "before
last", the figure is the one before the last round of rerouting, whose
result was not kept. On top-9 and top-10 each of the 9 edges over the
adjusted capacity still had free tracks, so no edge was over its real
capacity. Cell area leaves out taps and
fill. Runs marked stand-in used the stand-in bank views and are estimates.
The record of each run is named in the notes.

=============  =====  =============  ========  ========  =============  ================  ===  ===============  =======================================================================================
run            level  stage reached  WNS (ps)  TNS (ps)  hold WNS (ps)  overflow          DRC  cell area (um2)  notes
=============  =====  =============  ========  ========  =============  ================  ===  ===============  =======================================================================================
bank-1         bank   clock tree     31.9      0.0       10.0           -                 -    5,368            RVT tree, 142 to 360 ps of latency (bank_layout_1.rst)
bank-2         bank   global route   28.0      0.0       10.5           17 on 17 edges    -    5,403            SLVT tree, a buffer for each SRAM (bank_layout_2.rst)
bank-3         bank   clock tree     24.0      -         9.8            -                 -    -                leaf slew 50 ps, dropped (bank_layout_3.rst)
bank-4         bank   GDS            41.8      0.0       4.1            23 on 23 edges    0    5,428            first routed bank, whole sign-off (bank_layout_4.rst)
bank-5         bank   global route   33.2      -         10.1           18 tracks         -    -                no BUFx4f or BUFx6f in the tree, dropped (bank_layout_5.rst)
bank-6         bank   GDS            42.7      0.0       6.8            16 on 16 edges    0    5,419            final flow, whole sign-off (bank_layout_6.rst)
bank-7         bank   GDS            31.3      0.0       6.3            59 on 53 edges    0    5,392            changed RTL with fill_ready, whole sign-off (bank_layout_7.rst)
bank-8         bank   GDS            24.3      0.0       3.3            59 on 38 edges    0    5,404            macro grid over the tag SRAMs; IR drop 0.43%; whole sign-off (bank_layout_8.rst)
bank-9         bank   sign-off       -         -         -              -                 0    5,404            bank-8 database with the mutant tests in the bench; SIGNOFF PASS, setup +39.9 ps, hold +3.5 ps (excerpts/bank-9_signoff.txt)
top-standin-1  top    global route   -119.5    -587.7    10.0           611 on 607 edges  -    6,480.5          stand-in views; scan ports miss; 13.3% hold cells (top_layout.rst)
top-standin-2  top    global route   29.7      0.0       10.0           458 on 458 edges  -    6,881.3          bank latency in the stand-in's arcs; 18.8% hold cells (top_layout.rst)
top-standin-3  top    global route   31.6      0.0       10.1           84 on 82 edges    -    6,295.4          HB delay cells for hold; adjustment 0.15 (top_layout.rst)
top-standin-4  top    global route   35.4      0.0       -28.4          10 on 10 edges    -    6,402.6          adjustment 0.10, 60 passes (top_layout.rst)
top-1          top    GDS            41.3      0.0       8.4            4 on 4 edges      0    6,024.9          bank views of its first routed run; 7.1% hold cells (top_layout.rst)
top-2          top    GDS            0.3       0.0       8.0            7 on 7 edges      0    6,658.0          later bank views and top RTL; 12.5% hold cells; sign-off groups (top_layout.rst)
top-3          top    GDS            11.6      0.0       10.1           6 on 6 edges      0    6,339.6          chains stitched gate by gate; 7.9% hold cells (top_layout.rst)
top-4          top    GDS            -13.2     -17.5     10.6           20 on 20 edges    0    6,194.4          fabric_clk tree delayed to core_clk; 3.4% hold cells; sign-off groups (top_signoff.rst)
top-5          top    GDS            50.5      0.0       5.1            4 on 4 edges      0    6,219.6          bank-8 views, current RTL; 4.6% hold cells; sign-off groups (top_layout_5.rst)
top-6          top    GDS            74.9      0.0       12.7           6 on 6 edges      0    6,204.2          flow constraints carry the functional scan_out budgets; 3.1% hold cells; sign-off groups (top_layout_6.rst)
top-7          top    GDS            31.3      0.0       7.0            20 before last    0    6,068.3          wide M8 and M9 mesh; drop 2.29%, one slew pin; sign-off groups (top_layout_7.rst)
top-8          top    GDS            -47.0     -617.4    8.2            16 before last    0    6,122.9          120 um wire bound after global routing, dropped (top_layout_7.rst)
top-9          top    GDS            107.9     0.0       10.5           9 on 9 edges      0    6,059.3          M7 pairs over the bank middles, slew ECO after routing; drop 1.68% (top_layout_7.rst)
top-10         top    GDS            107.9     0.0       10.5           9 on 9 edges      0    6,059.3          top-9 rebuilt from commit 158cd48, equal to it; sign-off (top_signoff_10.rst)
release-1      both   sign-off       -         -         -              -                 0    6,059.3          make signoff on a clean clone of c331ffa; SIGNOFF PASS at both levels, top setup +100.6 ps, hold +9.2 ps (release_1.rst)
top-11a        top    GDS            41.4      0.0       10.1           8 on 8 edges      0    6,004.2          core_clk trunk of three levels, 0.16 um wires; bank pins 172 to 179 ps (top_clock_11.rst)
top-11b        top    GDS            -0.0      0.0       9.8            -                 0    -                trunk of two levels at 0.288 um; bank pins 138 to 153 ps, dropped (top_clock_11.rst)
top-11c        top    GDS            35.5      0.0       9.1            11 on 11 edges    0    6,246.7          trunk of two levels at the minimum width; bank pins 174 to 216 ps, dropped (top_clock_11.rst)
top-11         top    sign-off       73.9      0.0       3.4            13 on 13 edges    0    5,990.0          trunk of two levels, 0.16 um; registers 305 to 357 ps; sign-off fails setup, hold and port skew on its extraction of the trunk, flat timing passes (top_clock_11.rst)
release-2      both   sign-off       -         -         -              -                 0    5,990.0          make signoff on a clean clone of 1e7eb1b, equal to bank-8 and top-11; SIGNOFF PASS tbc_bank, SIGNOFF OPEN tbc_top on the tool rows, own checks all pass (release_2.rst)
top-12         top    sign-off       58.4      0.0       12.1           -                 0    6,008.1          timing ECO on top-11's routed database against the router's and the sign-off's extraction; sign-off timing groups pass, setup +7.2 ps, hold +10.8 ps, port skew 41.5 ps (top_eco_12.rst)
release-3      both   sign-off       -         -         -              -                 0    6,008.1          make signoff on a clean clone of 6c0e787, equal to bank-8 and top-12; SIGNOFF PASS at both levels, top setup +7.2 ps, hold +10.8 ps, own checks 10 of 10 (release_3.rst)
release-4      both   sign-off       -         -         -              -                 0    6,008.1          make signoff in a checkout of 3370ac4 on a rebuilt machine, then --release at both levels; SIGNOFF PASS at both levels, figures equal to release-3 (release_4.rst)
release-5      both   sign-off       -         -         -              -                 0    6,008.1          make signoff at f6ddef5 on a replaced machine, then --release at 95cf63d with the slow_core bench run; SIGNOFF PASS at both levels, top mutants 27 of 30 (release_5.rst)
top-13a        top    GDS            69.4      0.0       10.4           1 on 1 edge       0    5,954.6          a trunk buffer for each bank column; banks within 348.1 ps, south strip to 353.7 ps behind the ECO's delay buffer (top_clock_13.rst)
top-13b        top    sign-off       69.4      0.0       10.4           1 on 1 edge       0    5,954.3          south tap swapped to BUFx12f (RVT) by the ECO; registers within 347.6 ps; sign-off setup +8.8 ps, hold +3.8 ps (top_clock_13.rst)
top-13         top    sign-off       43.8      0.0       15.0           1 on 1 edge       0    5,957.9          ECO hold margin 15 ps; sign-off setup +8.8 ps, hold +8.3 ps, port skew 43.5 ps (top_clock_13.rst)
release-6      both   sign-off       -         -         -              -                 0    5,957.9          make signoff on a clean clone of d35e07d, equal to bank-8 and top-13, then --release at 29ec082; SIGNOFF PASS at both levels (release_6.rst)
release-7      both   sign-off       -         -         -              -                 0    5,957.9          make signoff on a clean clone of 6422a7e, equal to release-6, then --release at 6422a7e; SIGNOFF PASS, bank mutants 30 of 30 and 20 of 20 (release_7.rst)
bench-seeds    both   bench          -         -         -              -                 -    -                every bench run with seeds 2 to 21: three bench faults, fixed; top mutant 31 caught by fill_burst (bench_seeds.rst)
release-8      both   sign-off       -         -         -              -                 0    5,957.9          --release at f2ef915 on release-7's build, with the fixed benches; SIGNOFF PASS at both levels (release_8.rst)
bench-soak     both   bench          -         -         -              -                 -    -                every bench run with seeds 22 to 421: five bench faults, fixed; seeds 1 to 421 pass after (bench_soak.rst)
release-9      both   sign-off       -         -         -              -                 0    5,957.9          make signoff --release on a clean clone of 794f6e2 on a replaced machine; SIGNOFF PASS at both levels, bank mutant 6 survives the caps run (release_9.rst)
release-10     both   sign-off       -         -         -              -                 0    5,957.9          --release at 2ebb800 on release-9's build, caps run with one response at a time; SIGNOFF PASS at both levels (release_10.rst)
ci-time        both   CI             -         -         -              -                 -    -                top bench's warm-up in one loop, its C++ from 59.5 to 4.3 MB; CI on a fresh clone of f50c729 in 15 min 21 s (ci_time.rst)
bench-soak-2   both   bench          -         -         -              -                 -    -                every bench run with seeds 422 to 821 on the benches of 052edfe: all 9,600 pass (bench_soak.rst)
release-11     both   sign-off       -         -         -              -                 0    5,957.9          --release at 052edfe on release-9's build, top bench with the one-loop warm-up; SIGNOFF PASS at both levels (release_11.rst)
surv-mutants   top    bench          -         -         -              -                 -    -                slow consumers and repeated sectors in the top bench; top mutants 90 and 96 caught, seeds 1 to 1,000 of both runs pass (surviving_mutants.rst)
release-12     top    sign-off       -         -         -              -                 0    5,957.9          --release at a28599d on release-9's build; SIGNOFF PASS, top mutants 27 of 30 and 19 of 20 (release_12.rst)
bench-soak-3   both   bench          -         -         -              -                 -    -                every bench run with seeds 1,001 to 1,400 on the benches of 216f871: all 9,600 pass (bench_soak.rst)
release-13     both   sign-off       -         -         -              -                 0    5,957.9          make signoff --release on a clean clone of 216f871; SIGNOFF PASS at both levels and every own check, layout equal to release-9 (release_13.rst)
top-14a        top    sign-off       19.8      0.0       15.3           -                 0    6,226.9          RTL fixes D1 and D2; sign-off port skew 50.9 ps and one slew pin at 0.335 ns fail (top_layout_14.rst)
top-14         top    GDS            19.8      0.0       13.9           -                 0    6,230.6          two delay cells after the south tap, design repair on sign-off parasitics (top_layout_14.rst)
release-14     both   sign-off       -         -         -              -                 0    6,230.6          make signoff --record on a clean clone of d622842; bank PASS, top FAIL on one slew pin only, own checks pass (release_14.rst)
top-15         top    sign-off       19.8      0.0       15.3           -                 0    6,234.9          26 long-wire drivers swapped by the timing ECO; sign-off electrical, slack and clocks pass but for the stale pending row (release_15.rst)
release-15     both   sign-off       -         -         -              -                 0    6,234.9          make signoff --release on a clean clone of 129c68b; SIGNOFF PASS at both levels, own checks pass (release_15.rst)
bist-held      top    bench          -         -         -              -                 -    -                a second BIST run in the mbist run waits behind four responses held at port 0; seeds 1 to 100 pass, a fault that lets the fill link's idle alone start a run fails with every seed (bist_held_responses.rst)
release-16     both   sign-off       -         -         -              -                 0    6,234.9          make signoff --release on a clean clone of 18b6a87, with the held-run check in the top bench; SIGNOFF PASS at both levels, own checks 10 of 10, figures equal to release-15 (release_16.rst)
=============  =====  =============  ========  ========  =============  ================  ===  ===============  =======================================================================================
