Minden-TBC design review
========================

The plan was reviewed twice before design work, each time against the
requirements and the plan alone, and only faults that could be shown with a
failing case were reported. Rows R1 to R11 come from the first review and
C1 to C5 from the second. Rows F1, F2 and P1 are the faults that the
protocol models found (Protocol models, Faults found). Rows D1 and D2 are
faults of the top's RTL that were shown with a failing case after both
levels had been signed off. Their fixes change the configuration unit and
the fill link, and the new bench checks fail on the RTL before the fixes. The fix column gives
the rule as built, which is now in Minden-TBC specification or Minden-TBC
interface. The last two columns name the runs that cover each row and their
result in run release-13, at commit 216f871.

The bank bench runs are workload, parked, invalidate, grant_hold, bist,
core_reset, link_down, window, caps, replacement, fill_order and random
(seed 1). The top bench runs are workload, random (seed 1), port_stall,
config, invalidate, core_reset, fabric_reset, mbist, conflict,
replacement, fill_burst and slow_core. All of them pass on the RTL and on
the final netlists in the sign-off of run release-13. Both protocol models
pass with ``make model``, which runs outside the sign-off and CI.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 22 10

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
     - * Bank bench, workload run (FIGURE hit_latency_max_cycles 9).
       * Pipeline model.
     - pass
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
     - * Top bench, port_stall run.
       * Bank bench, grant_hold run (bank side).
     - pass for one stalled port; two stay open
   * - R3
     - With every merge entry open and a long fill latency, new misses park
       without bound and a miss at the compare stage finds no place, so a
       request is lost. If parked misses held pool places instead, replays
       would find none and the bank would stop with every port ready.
     - high
     - Waiters and parked misses hold no pool place. The ready rule keeps a
       waiter place for every operation that can still miss. While an entry
       is free, one parked miss at a time is retried, chosen round-robin
       among those whose port has a pool place (Minden-TBC specification,
       Waiters, replays and parked misses).
     - * Bank bench, parked run.
       * Pipeline model, deadlock check.
     - pass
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
     - * Bank bench, invalidate run.
       * Top bench, invalidate run.
     - pass
   * - R5
     - The top raises a registered ready for a bank, the port's consumer
       then drops tp0_rsp_ready, and the bank's response has nowhere to
       go. Raising ready only when the port register is sure to be empty
       gives one response every two cycles, 2 triangles a cycle in all.
     - high
     - The bank sends a response only under a grant that the top gives two
       cycles ahead, when the port's output stage has a place for it. The
       top grants each fetch's port eight cycles after presenting it, so
       hits leave in cycle 9 (Minden-TBC interface, Response grants). This
       replaces the first fix, landing buffers under credits, which failed
       C4 and C5.
     - * Top bench, workload run (FIGURE hit_triangles_per_cycle 4.000).
       * Top bench, random run, seed 1.
     - pass
   * - R6
     - A core reset arrives after beat 0 of sector X has reached a bank. A
       new miss on X allocates an entry after the reset, and the old beat 1
       completes it with the new beat 0, so triangles come back swapped. A
       fabric reset in mid-fill does the same.
     - high
     - Beats carry their number, entry and generation, a sector's beats
       are consecutive on the link, and a bank assembles in beat order,
       restarts on beat 0, drops beats out of order and clears the per-beat
       valid bits on core reset and while fill_link_up is low (Minden-TBC
       specification, Fill assembly).
     - * Bank bench, core_reset and link_down runs.
       * Top bench, core_reset and fabric_reset runs.
       * Fill link model.
     - pass
   * - R7
     - A fetch passes the port at the edge that closes the ports. The banks
       read idle while it is still in the skid buffer and crossbar
       register, BIST starts, and the fetch then reads March patterns or
       its fill writes a macro under test, failing a good macro.
     - high
     - Idle includes the port registers, spine queues, crossbar registers,
       grants in flight, output stages, miss places and fill link, held for
       eight cycles in a row. A bank takes no request and no fill while
       bist_mode is high (Minden-TBC specification, BIST controller).
     - Top bench, mbist run.
     - pass
   * - R8
     - With trst_n through a two-stage synchronizer, the TAP stays in
       Test-Logic-Reset for two TCK edges after trst_n rises, so a host
       that moves to Shift-IR at once loads the wrong instruction.
     - medium
     - The TAP's flops are cleared directly by trst_n, and only the signals
       between the TAP and the core are synchronized (Minden-TBC
       specification, TAP).
     - Top bench, every run. Each starts by reading IDCODE from the first
       tck edge after trst_n rises.
     - pass
   * - R9
     - In a 120 x 168 um outline the macros take 7,985 um2 of 20,160 um2,
       and about 6,200 scan flops take 2,250 um2 more, which leaves less
       than an INVx1 for each other instance at 54% utilization.
     - high
     - The outline is set from the scan-swapped netlist at the chosen
       MERGE_ENTRIES (Minden-TBC specification, Sizes).
     - * Synthesis at 12 entries, 24,918 cells (Merge table size, Second
         sweep, after the third sector buffer).
       * Runs bank-7 and bank-8, 130.464 x 181.980 um at 54.05%.
     - pass
   * - R10
     - Three stacked 46.8 um macros and the 20 um band take 160.4 of 168 um,
       which leaves 7.6 um for four 2 um halo edges and squeezes the logic
       column below 50 um.
     - medium
     - The larger outline of R9 leaves about 13.6 um to spare in depth
       after the halos, and every macro keeps its 2 um halo (Minden-TBC
       specification, Bank floorplan).
     - Floorplan check script on the placed bank (halos, orientation, pin
       sides), 37 of 37 checks.
     - pass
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
     - Runs top-11 to top-13 and the flat timing of top-13 with bank-8.
       The output budgets pass in every mode and corner, and every
       core_clk register of both levels arrives 299.1 to 347.6 ps after
       the core_clk pin at the slow corner, within the 365 ps derived here
       and the plan's figure of about 350 ps. The top reaches the bank
       pins over a trunk of two buffers at 115 to 135 ps. Up to run top-10
       the tree builder's own tree reached them after 236 to 266 ps, and
       the registers arrived 409.6 to 473.6 ps after the pin.
     - pass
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
       until no sector requested before the reset is outstanding, by one
       bit for each bank and merge entry that survives the reset
       (Minden-TBC specification, Fill link).
     - * Bank bench, invalidate run.
       * Top bench, invalidate and core_reset runs.
       * Fill link model.
     - pass
   * - C2
     - March C- leaves every macro word at zero, but the valid flip-flops
       keep their values. After BIST on a warm cache, a fetch with a zero
       tag hits a zero tag in a valid way and returns three zero vertices
       with HIT status instead of missing.
     - high
     - bist_start clears every index and vertex valid bit and the
       replacement state, and they stay clear until the run ends
       (Minden-TBC specification, Memory BIST).
     - * Bank bench, bist run.
       * Top bench, mbist run.
     - pass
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
       the fabric reset is built the same way, and the test-mode bypass is
       built from kit cells (Minden-TBC specification, Resets).
     - Top bench, core_reset run. It checks the outcome of a core reset in
       mid-fill, but a reset near a clock edge cannot show in zero-delay
       simulation, so the synchronizer itself is left to the sign-off's
       crossing check. That check failed at the top in run top-4, on the
       scan outputs and on list entries, and has passed at both levels in
       every release run (6 of 6 items in the bank and 14 of 14 at the
       top in run release-13).
     - pass
   * - C4
     - Port 0 stops taking responses after fetches to bank 2. Its responses
       take the shared landing buffer and credits of bank 2, so a port-1
       hit in bank 2 cannot leave though port 1 is ready. Port 0's misses
       can also fill the waiter store, which holds ready low for every
       port.
     - high
     - Landing buffers are replaced by grants for each pair of bank and
       port (see R5), so a stalled port reserves nothing in the top that
       another port needs, and no number of stalled ports can block the
       others there. In the bank each port may hold 12 of the 16 pool
       places and 18 of the 24 waiter places, and replays are chosen among
       ports that have a free pool place. Partial: two held ports can
       together hold all 16 pool places of one bank and block the other
       ports at that bank. This remains a weakness of the design.
     - * Top bench, port_stall run.
       * Bank bench, grant_hold run.
     - pass for one stalled port; two stay open
   * - C5
     - Each port streams hits from its own bank. With two or three landing
       places under a registered credit, a bank sends three responses every
       four cycles at best, 3.0 triangles a cycle, and a workload that
       rotates over eight banks hides it.
     - high
     - Grants are given two cycles ahead and each port's output stage has
       a place for every grant in flight (six), so one port takes a
       response every cycle from one bank (Minden-TBC specification, Port
       stage).
     - Top bench, workload run, each port on its own bank (FIGURE
       hit_triangles_per_cycle 4.000).
     - pass
   * - F1
     - The bank holds beat 0 of entry 1's sector when a new miss allocates
       entry 0. Clearing the assembly at allocation drops beat 0, beat 1 is
       then out of order and dropped, L2 never sends the sector again, and
       entry 1 and its waiters wait forever.
     - high
     - An allocation leaves the sector buffers alone. A buffer records the
       entry and generation of the beat 0 it holds and takes beat n only
       for that entry with beat n-1 held (Minden-TBC specification, Fill
       assembly).
     - * Bank bench, link_down run (a new entry opens between the beats of
         an index and of a vertex sector).
       * Fill link model.
     - pass
   * - F2
     - A miss waits in the top's miss place across a fabric reset, and the
       bank sends its entry again after link-up, so L2 holds two requests
       for one entry and generation. After two invalidates the second
       request completes a new entry of the same number and generation
       with old data.
     - high
     - While the link is down the top drops every queued and arriving miss
       and returns its credit on miss_credit, and misses enter the request
       FIFO only while the link is up. Link-down lasts at least four cycles
       (Minden-TBC specification, Fill link).
     - * Top bench, fabric_reset run (a miss queued in the top across a
         fabric reset, then two invalidates).
       * Fill link model.
     - pass
   * - P1
     - Read as "a pool place is free under the cap now", the ready rule
       lets the top present three fetches of one port in a row before any
       has issued, and the port then holds more places than its cap.
     - high
     - The ready rule counts every promised issue slot as a fetch of its
       port, for the pool and for the waiter store (Minden-TBC
       specification, Issue and request ready).
     - * Bank bench, grant_hold run (a held port offered a fetch on every
         ready cycle).
       * Pipeline model.
     - pass
   * - D1
     - Port 0's consumer holds tp0_rsp_ready low behind 20 hits, and port
       0 sends a read of IDENT. The configuration unit executes it and
       waits for a grant of port 0, which needs a free place in port 0's
       output stage. It takes no other packet meanwhile, so a read on
       port 1 and the fetch behind it wait until port 0 takes responses
       again, and a core whose port 0 waits for data fetched on port 1
       deadlocks.
     - high
     - The configuration unit holds one response place for each port and
       takes the next packet at once. A port whose place is in use takes
       no further configuration packet (Minden-TBC specification,
       Configuration).
     - * Top bench, port_stall run (register reads and hits on ports 1 to
         3 answered within 100 cycles while port 0 is stopped).
     - pass
   * - D2
     - L2 sends a sector twice, directly one behind the other, and the
       copy is dropped. The outstanding-sector count was decremented by
       both last beats, wrapped below zero and never returned to zero, so
       after the next core reset the fill link drained for ever and an
       MBIST_RUN closed the ports for good. With other sectors out, the
       count instead reached zero while a sector requested before the
       reset was still on its way.
     - high
     - One outstanding bit for each bank and merge entry, set when its
       request enters the request FIFO and cleared by the last beat of its
       sector only if it was set at that sector's beat 0 (Minden-TBC
       specification, Fill link).
     - * Top bench, fill_burst run (each sector sent a second time
         directly behind the first, then a core reset with misses, then a
         BIST run).
       * Top bench, core_reset run (each bank's merge entries, one at a
         time, held last at L2 across a core reset, with no fill request
         before that sector has returned).
       * Fill link model, fill_link_repeat check and two counterexamples
         of the old rule.
     - pass
