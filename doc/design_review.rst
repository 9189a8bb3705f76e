Minden-TBC design review
========================

The plan was reviewed twice before design work, each time by readers who
had only the requirements and the plan and reported only faults they could
show with a failing case. Rows R1 to R11 come from the first review and C1
to C5 from the second. The fix column gives the rule that is now in
Minden-TBC specification or Minden-TBC interface. No test or run has been
made yet, so every row is open until the run in its last column passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A hit waits in the bank's input register while the issue stage takes
       a fill op and its empty slot, so it issues in cycle 4 and leaves in
       cycle 13, past the 11-cycle limit. Giving new requests priority
       instead starves fills and replays.
     - high
     - The accepting edge loads the issue register, so a hit leaves in
       cycle 9. The bank's registered ready for each port is low for every
       slot that a fill op, its empty slot, a replay or a retry will take,
       so an accepted fetch issues at once and waiting happens in the top
       (Minden-TBC specification, Issue and request ready).
     - * Bank bench, run mixing misses, fills and replays into a hit
         stream and printing FIGURE hit_latency_max_cycles over every hit.
       * Pipeline model.
     - not yet run
   * - R2
     - A consumer holds tp0_rsp_ready low. Port-0 responses fill a bank's
       single in-order queue, replays find no space, the next fill op waits
       behind them, the bank stops taking beats, and the shared fill FIFO
       stops all eight banks and the other three ports.
     - high
     - Fill ops have first priority and need no response space. Responses
       go to a pool with a cap of 12 of 16 places for each port and leave
       in any order. Partial: this holds for one stalled port. Two stalled
       ports can fill one bank's pool, and that bank then stops for every
       port until one resumes (Minden-TBC interface, Stalled response ports).
     - Top bench, run with one response port held not ready for a few
       thousand cycles while the other ports run hits and misses.
     - not yet run
   * - R3
     - With every merge entry open and a long fill latency, new misses park
       without bound and a miss at the compare stage finds no place, so a
       request is lost. If parked misses held pool places instead, replays
       would find none and the bank would stop with every port ready.
     - high
     - Waiters and parked misses hold no pool place. The ready rule keeps a
       waiter place for every fetch in the pipeline. Parked misses retry
       oldest first and take the next entry that frees (specification,
       Waiters, replays and parked misses).
     - * Bank bench, run with more distinct misses than MERGE_ENTRIES in
         flight and a long fill latency, checking one response for every
         request.
       * Pipeline model, deadlock check.
     - not yet run
   * - R4
     - A miss on sector X opens an entry and L2 reads the old X. Software
       rewrites X and invalidates. A fetch of X accepted after the
       invalidate's response joins the old entry, gets the old X, and the
       entry installs it as valid.
     - high
     - An invalidate flips a generation bit and clears the valid bits.
       Old-generation entries install nothing and take no new waiters. A
       second invalidate waits until no old entry is open (specification,
       Invalidate and generations).
     - Top bench, run that misses on X, changes X in the backing memory,
       invalidates and fetches X again, expecting the new data.
     - not yet run
   * - R5
     - The top raises a registered ready for a bank, the port's consumer
       then drops tp0_rsp_ready, and the bank's response has nowhere to
       go. Raising ready only when the port register is sure to be empty
       gives one response every two cycles, 2 triangles a cycle in all.
     - high
     - The bank sends a response only under a grant that the top gives two
       cycles ahead, when the port's output stage has a place for it. The
       top grants each fetch's port eight cycles after presenting it, so
       hits leave in cycle 9 (Minden-TBC interface, Response grants). This replaces
       the first fix, landing buffers under credits, which failed C4 and
       C5.
     - * Top bench, workload run (FIGURE hit_triangles_per_cycle at least
         4.0).
       * Top bench, run with random tpN_rsp_ready checking one response for
         every request.
     - not yet run
   * - R6
     - A core reset arrives after beat 0 of sector X has reached a bank. A
       new miss on X allocates an entry after the reset, and the old beat 1
       completes it with the new beat 0, so triangles come back swapped. A
       fabric reset in mid-fill does the same.
     - high
     - Beats carry their number, entry and generation, a sector's beats
       are consecutive on the link, and a bank assembles in beat order,
       restarts on beat 0, drops beats out of order and clears the per-beat
       valid bits at allocation and on either reset (Minden-TBC specification, Fill
       assembly).
     - * Top bench, runs asserting core_rst_n and fabric_rst_n each alone
         in the middle of a fill, with a fetch of the same sector in the
         first cycle after the reset ends.
       * Fill link model.
     - not yet run
   * - R7
     - A fetch passes the port at the edge that closes the ports. The banks
       read idle while it is still in the skid buffer and crossbar
       register, BIST starts, and the fetch then reads March patterns or
       its fill writes a macro under test, failing a good macro.
     - high
     - Idle includes the skid buffers, crossbar and spine registers, output
       stages, miss queues and fill link, sampled after the transit depth.
       A bank takes no request and no fill while bist_mode is high
       (Minden-TBC specification, BIST controller).
     - Top bench, run that loads MBIST_RUN through the TAP in mid-traffic
       and expects every request answered and no fail bit.
     - not yet run
   * - R8
     - With trst_n through a two-stage synchronizer, the TAP stays in
       Test-Logic-Reset for two TCK edges after trst_n rises, so a host
       that moves to Shift-IR at once loads the wrong instruction.
     - medium
     - The TAP's flops are cleared directly by trst_n, and only the signals
       between the TAP and the core are synchronized (Minden-TBC specification, TAP).
     - TAP bench, run that reads IDCODE from the first TCK edge after
       trst_n rises.
     - not yet run
   * - R9
     - In a 120 x 168 um outline the macros take 7,985 um2 of 20,160 um2,
       and about 6,200 scan flops take 2,250 um2 more, which leaves less
       than an INVx1 for each other instance at 54% utilization.
     - high
     - The outline is set from the scan-swapped netlist at the chosen
       MERGE_ENTRIES. The planning figure is about 128 x 179 um and the die
       about 546 x 435 um (Minden-TBC specification, Sizes).
     - * First synthesis cell count.
       * Utilization report of the bank floorplan script.
     - not yet run
   * - R10
     - Three stacked 46.8 um macros and the 20 um band take 160.4 of 168 um,
       which leaves 7.6 um for four 2 um halo edges and squeezes the logic
       column below 50 um.
     - medium
     - The larger outline of R9 leaves about 10 um to spare in depth after
       the halos, and every macro keeps its 2 um halo (Minden-TBC specification, Bank
       floorplan).
     - Floorplan check script on the placed bank (halos, orientation, pin
       sides).
     - not yet run
   * - R11
     - Output data must reach the pin by 1000 - 450 - 30 = 520 ps, so the
       port registers must be clocked within about 365 ps, while a
       bank-to-port response path in one cycle (about 740 ps) needs them
       clocked late.
     - medium
     - The response crossbar has a spine register ahead of the south strip.
       Clock insertion is budgeted at most 200 ps inside a bank and about
       350 ps to every core_clk register of both levels (specification,
       Clocking).
     - * Top timing after clock tree synthesis at the slow corner in func
         mode with the port budgets.
       * Flat timing script.
     - not yet run
   * - C1
     - Vertex sector V has an open entry and L2 has read the old V. V is
       rewritten and invalidated, a new fetch allocates a new entry, and
       the old fill, which carries no generation, completes the new entry
       with old data. A core reset does the same with fills still on the
       link.
     - high
     - Every fill request carries its entry number and generation, L2
       returns them in every beat, and a beat matches only its own entry.
       After a core reset the fill link drops every beat and sends no miss
       until an outstanding-sector count that survives the reset reaches
       zero (Minden-TBC specification, Fill link).
     - * Top bench, run that holds an old fill across an invalidate and
         releases it after a new miss on the same sector.
       * Top bench, run with a core reset while fills are held on the link,
         fetching the same sectors after it.
       * Fill link model.
     - not yet run
   * - C2
     - March C- leaves every macro word at zero, but the valid flip-flops
       keep their values. After BIST on a warm cache, a fetch with a zero
       tag hits a zero tag in a valid way and returns three zero vertices
       with HIT status instead of missing.
     - high
     - bist_start clears every index and vertex valid bit and the
       replacement state, and they stay clear until the run ends
       (Minden-TBC specification, Memory BIST).
     - Top bench, run that warms the cache, runs BIST through the TAP, then
       fetches an index address with a zero tag at vertex window 0,
       expecting a miss and L2's data.
     - not yet run
   * - C3
     - core_rst_n falls near a clock edge while the fill FIFO is read. The
       asynchronously cleared synchronizer output drives synchronous logic
       and changes inside its window, so the read pointer, which a core
       reset keeps, captures a mix of old and new bits and the FIFO skips
       or repeats beats.
     - high
     - Every reset synchronizer (tbc_reset_sync) follows its two
       asynchronously cleared stages with two ordinary flops, and only
       their output is used as a synchronous reset. The core-side copy of
       the fabric reset is built the same way (Minden-TBC specification, Resets).
     - * Clock-domain crossing check of both levels in sign-off.
       * Four-state reset simulation of each level.
     - not yet run
   * - C4
     - Port 0 stops taking responses after fetches to bank 2. Its responses
       take the shared landing buffer and credits of bank 2, so a port-1
       hit in bank 2 cannot leave though port 1 is ready. Port 0's misses
       can also fill the waiter store, which holds ready low for every
       port.
     - high
     - Landing buffers are replaced by grants for each port (see R5). Each
       port may hold three quarters of the waiter store, and replays are
       chosen among ports that have a free pool place. Partial: as in R2,
       this holds for one stalled port. Two stalled ports can together
       fill one bank's pool or waiter store.
     - * Top bench, run with port 0 held not ready after fetches to one
         bank while port 1 hits and misses in that bank.
       * Bank bench, run in which one port's misses fill its share of the
         waiter store.
     - not yet run
   * - C5
     - Each port streams hits from its own bank. With two or three landing
       places under a registered credit, a bank sends three responses every
       four cycles at best, 3.0 triangles a cycle, and a workload that
       rotates over eight banks hides it.
     - high
     - Grants are given two cycles ahead and each port's output stage has
       a place for every grant in flight (six), so one port takes a
       response every cycle from one bank (Minden-TBC specification, Port stage).
     - Top bench, run in which each port stays on its own bank, printing
       FIGURE hit_triangles_per_cycle (at least 4.0).
     - not yet run
