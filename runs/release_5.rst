Release run 5: a replaced machine, and a full fill FIFO in the top bench
========================================================================

Rebuild
-------

The machine had been replaced, with nothing in its build folder.
``make signoff`` ran in a checkout of commit f6ddef5 from 14:43 to 15:36
on 15 cores and passed all ten steps (``excerpts/release-5_steps.txt``).
The top's DEF came out byte for byte that of top-12 and release-3, and
the record check found the 15 figures of the bank and the 16 of the top
equal to ``signoff.csv``.

Surviving mutants
-----------------

The sign-off command's mutant check, run alone on the top (``--only
design,bench,mutants``), listed seven survivors, four of the 30 drawn over
all modules and three of the 20 in control logic. Each was read against
the RTL and the interface:

======  =========================================  ==============================================
mutant  change                                     what it can show at the ports
======  =========================================  ==============================================
5       bank 5's BIST done flag set at the start   nothing: the BIST controller waits for all
        of a run                                   eight flags, and the other banks finish in
                                                   the same cycle as bank 5
6       bank 1's replay pick by fixed priority     only the order of responses, which the
                                                   interface leaves free
14      fill FIFO word 7 written in every fabric   a full FIFO's oldest beat is overwritten
        cycle while it is the next to be written   (see below)
21      request arbiter mask of bank 0 not reset   only the order of requests after a core reset
90      response pool pick of bank 2, port 1,      only the order of responses
        advanced in every cycle
96      bank 0's merge entry 10 stays issued once  nothing: the entry is freed a few cycles
        its sector is complete                     later, before a fabric reset could bring the
                                                   link up and resend it, and L2 sends no sector
                                                   twice
98      a vertex tag read for a triangle with a    nothing: the read's result is not used
        bad slot
======  =========================================  ==============================================

Mutant 14 needs the fill FIFO to hold eight beats, with its oldest in
word 7. No run reached that. At the normal clock ratio the core side reads
a beat every cycle, and a freed place takes about five fabric cycles to
come back to L2 as a credit, so one credit is always on its way and the
FIFO never holds more than seven. The new run slow_core slows the core
clock by a factor of 8, longer than the credit's way back, so that L2 fills
the last place between two reads, first with misses on every bank and then
with misses on two banks. L2 now also drives random values on
``l2_fill_info`` and ``l2_fill_data`` in every cycle without a beat, which
the interface allows. Run with mutant 14, slow_core stops on its progress
watchdog with 115 requests outstanding. With a slowdown of 4 it still
passed, and at 6 and 8 it failed, as the credit loop predicts.

=====================  ================  ================
top mutants            before            after
=====================  ================  ================
all modules            26 of 30          27 of 30
control logic          17 of 20          17 of 20
bench runs             11                12
=====================  ================  ================

The bank's own mutant check left one survivor, mutant 105, which restarts
the release count of every scheduled fill buffer when any buffer is taken.
It only delays fill_ready after back-to-back sectors, and the fill_order
run's bound of 5.0 cycles a sector, which the link's own rate sets, still
holds.

Sign-off with the release bars
------------------------------

The sign-off command then ran whole on each level with ``--release`` at
commit 95cf63d, on the same build, the bank at ``-j 6`` (15 minutes) beside
the top at ``-j 8`` (58 minutes)::

    SIGNOFF PASS tbc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's bench now has 12 runs and its gate-level check 24 items, the
slow_core run on both netlists among them. The mutant check caught 27 of
the 30 mutants drawn over all modules and 17 of the 20 in control logic,
and the bank's 30 and 19, as before. The record check found every figure
within its tolerance of ``signoff.csv``. The top's power on the workload
run rose from 462.3 to 463.4 mW, because the fill data inputs now toggle
in idle cycles, and the static drop stayed at 1.68% on VDD and 1.74% on
VSS. Setup and hold slack are those of release-3: setup +39.9 ps in the
bank and +7.2 ps at the top, hold +3.5 and +10.8 ps. The verdict lines are in ``excerpts/release-5_tbc_bank.txt``
and ``excerpts/release-5_tbc_top.txt``.

CI
--

``.ci/run`` passed all seven steps on a fresh clone of commit fb037db,
which adds this record's first version, with an empty environment and no
home folder, in 19 minutes 24 seconds with nothing else running
(``excerpts/release-5_ci.txt``). The top's bench with its mutants took
1,163 s, against 1,074 s in release-4, so CI came within 36 seconds of
its 20-minute aim. The top's bench had six cores, while the layout steps,
which end about ten minutes in, had eight. Commit 7902be8 gives it seven,
and CI on a fresh clone of that commit then passed in 17 minutes 17
seconds, with the top's bench at 1,037 s (``excerpts/release-5_ci7.txt``).

What was not run
----------------

The release sign-off ran on the build of f6ddef5, since commit 95cf63d
changes only the top's testbench and documents. The survivors other than
14 were analysed by reading the RTL, and no test was written for them,
since none changes what the interface specifies. ``signoff.csv`` was not
renewed, so it keeps release-3's power figure.
