Minden-TBC specification
========================

Minden-TBC is the leaf triangle cache of one ray-tracing core. The
traversal units ask it for triangles of BVH leaves on four request ports,
and it answers each fetch with the three vertices of the triangle. On hits
without bank conflicts it returns four triangles a cycle at 1.0 GHz.

The cache is built as eight identical bank partitions (tbc_bank, instances
u_bank0 to u_bank7) under a top level (tbc_top). The top holds the port
registers, the request and response crossbars, the L2 fill link, the
configuration registers, the test access port and the BIST controller. The
design is implemented on ASAP7 with 64 SRAM macros. The planning figures
are about 25,000 instances in each bank and 15,000 at the top, about
215,000 placed instances in all. They stand until the first synthesis
counts replace them.

What is seen at the ports and registers is given in Minden-TBC interface.
This document describes how the design produces it, and derives the sizes
and margins that the floorplan and the constraints use.

Sectors and addresses
---------------------

BVH leaves are stored as two kinds of sector. An index sector (32 bytes)
holds eight triangle entries, and each entry names one vertex sector by a
20-bit pointer and three of its vertices by 4-bit slots. A vertex sector
(64 bytes) holds ten vertices, each three 16-bit coordinates relative to
the leaf origin. The bit layouts and the address fields are given in
Minden-TBC interface, Data formats.

Both kinds of tag are 22 bits. An index sector is addressed by its 30-bit
IA, which also selects the bank. A vertex sector is addressed by its 27-bit
VA, formed from the configured vertex window and the entry's pointer, and
it is cached in the bank of the index sector that named it. The dependent
vertex read therefore never leaves the bank, and one vertex sector can be
held in two banks at once. This is harmless because sectors are read-only
between invalidates.

For example, a fetch of triangle 5 at IA ``30'h00ABC5D`` goes to bank 5,
index set 11, with index tag ``22'hABC``. If entry 5 of that sector holds
pointer ``20'h12345`` and the vertex window is ``7'h05``, the vertex sector
address is ``27'h0512345``, its set is 5 and its tag ``22'h2891A``.

==============  ===============  ===============  =================
content         ways x sets      per bank         whole cache
==============  ===============  ===============  =================
index sectors   2 x 32           64 (2 KB)        512 (16 KB)
vertex sectors  4 x 32           128 (8 KB)       1,024 (64 KB)
==============  ===============  ===============  =================

Requests and responses
----------------------

Requests are 48 bits and responses 176 bits, in the formats of Minden-TBC
interface, Request (48 bits) and Response (176 bits). A fetch names an
index sector and a triangle number from 0 to 7. A configuration packet
(op 01 or 10) reads or writes a register of the configuration unit at the
top and never reaches a bank.

Every accepted request gets exactly one response on the port that sent it.
Responses of one port can come back in any order, so the requester matches
them by the 13-bit request tag. A fetch whose entry is empty (all three
slots 15) or has a bad slot is answered with status EMPTY or BAD_SLOT at
the normal latency, without a vertex lookup. The status does not say
whether the fetch hit or missed the cache.

Bank
----

Each bank holds the sectors of one eighth of the index address space,
together with the vertex sectors that those index sectors name. A bank
takes at most one fetch a cycle, runs it through a ten-stage pipeline that
never stalls, and sends a hit back nine cycles after it entered. Misses go
to a merge table that folds every request for one sector onto one fill
from L2.

Memories
~~~~~~~~

=============  ================  ========  ====================================
instance       kit cell          words     content and word address
=============  ================  ========  ====================================
u_itag         fakeram_32x46     32 x 46   index tags of ways 0 and 1, word set
u_vtag0        fakeram_32x46     32 x 46   vertex tags of ways 0 and 1, word set
u_vtag1        fakeram_32x46     32 x 46   vertex tags of ways 2 and 3, word set
u_idata        fakeram7_64x256   64 x 256  index sectors, word {way, set}
u_vdata0, 1    fakeram7_64x256   64 x 256  vertex ways 0 and 1, low and high
                                           halves, word {way[0], set}
u_vdata2, 3    fakeram7_64x256   64 x 256  vertex ways 2 and 3, low and high
                                           halves, word {way[0], set}
=============  ================  ========  ====================================

A tag word holds the lower way of its macro in bits ``[22:0]`` and the
upper way in ``[45:23]``, with the 22-bit tag in the low bits of each half.
Bits 22 and 45 are written as zero and never read. The valid bits are kept
in flip-flops instead, so that an invalidate clears a whole bank in one
cycle. The replacement state is also in flip-flops: one bit a set for the
index tags, naming the way not used last, and three bits of tree LRU a set
for the vertex tags. Of the tree bits, bit 0 chooses between ways 0 and 1
and ways 2 and 3, bit 1 chooses within ways 0 and 1, and bit 2 within ways
2 and 3. A hit or a fill points the bits on its path away from its own
way.

Each macro sits behind a wrapper (tbc_sram_32x46 or tbc_sram_64x256) that
holds the BIST multiplexers, and the macro inside it is named u_ram, so the
full names are u_itag/u_ram and so on. A macro reads or writes one word a
cycle, has no write mask, and gives its read data from a register inside
the macro in the cycle after the address. Each operation uses each macro
in one fixed cycle of the pipeline, so two operations never want the same
macro in the same cycle.

Pipeline
~~~~~~~~

An operation is in cycle 0 while it is in the issue register. A fetch is
loaded into that register by the very edge that accepts it on req\_ (see
Minden-TBC interface, Request handshake), so a hit leaves on rsp\_ in cycle
9 when its port is granted. The requirement allows 11 cycles, which leaves
two cycles of margin.

=====  ================  =======================================================
cycle  stage             work for a fetch
=====  ================  =======================================================
0      issue             index set address to u_itag
1      index tag read    tag word out of u_itag, registered
2      index compare     2-way compare with the valid bits, way select and LRU
                         update, merge table search on a miss, u_idata address
                         {way, set}
3      index data read   256-bit index sector out of u_idata, registered
4      entry select      one triangle entry of eight, EMPTY and BAD_SLOT
                         decided, VA formed from the vertex window, vertex set
                         address to u_vtag0 and u_vtag1
5      vertex tag read   both vertex tag words, registered
6      vertex compare    4-way compare and way select, LRU update, merge table
                         search on a miss, address {way[0], set} to the
                         u_vdata pair of way[1]
7      vertex data read  512 bits out of one u_vdata pair, registered
8      slot select       three vertices of ten, response assembled
9      respond           response on rsp\_, or held in its response pool place
=====  ================  =======================================================

The index compare and the vertex compare are the two tight cycles, since
each follows a macro read and ends in the next macro's address. The slot
select is the widest, because vertex 5 straddles the two halves of a pair
(bits ``[287:240]``) and every slot chooses among ten 48-bit vertices.

An EMPTY or BAD_SLOT entry skips the vertex macros and is answered in cycle
9 with zero vertex fields. An operation that misses at cycle 2 or 6 leaves
the pipeline there as a waiter or a parked miss (see Misses and the merge
table) and frees its pool place.

Issue and request ready
~~~~~~~~~~~~~~~~~~~~~~~

The issue register takes, in this order of priority:

1. a fill op, which also keeps empty the issue slot two cycles after its
   own;
2. a replay of a released waiter;
3. a retry of a parked miss;
4. a fetch from req\_.

The bank's request ready (req_ready, one bit for each traversal port) is a
register. A ready bit high in cycle c-2 lets the top present a fetch in
cycle c-1, which is then in the issue register in cycle c. The bank
therefore plans each issue slot three cycles ahead, in the cycle that
computes the ready register for it, and gives the first three kinds of
operation their slots at that point.

Bit p is set for slot c only when all of these hold:

- slot c is not taken by a fill op, a fill op's empty slot, a replay or a
  retry;
- the response pool has a free place, and port p holds fewer places than
  its cap;
- the waiter store has a free place for every fetch in the pipeline and for
  the one being admitted, and port p's share of the store stays within its
  cap with that fetch counted;
- the bank is out of reset and bist_mode is low.

The counts include every operation already planned for an earlier slot. An
accepted fetch therefore always issues at once, and a fetch that cannot
issue waits in the top, never inside the bank.

Response pool and grants
~~~~~~~~~~~~~~~~~~~~~~~~

The response pool has 16 places, and each port may hold at most 12 of
them. A fetch, replay or retry takes a place at issue. It gives the place
back when its response leaves on rsp\_, or when it misses and becomes a
waiter or a parked miss. Fill ops take no place. A hit holds its place for
the ten cycles from issue to the respond stage, so one port that streams a
hit a cycle into one bank uses ten places, within its cap.

The bank sends at most one response a cycle. The top grants a port at a
bank two cycles ahead of the response, by the rules of Minden-TBC
interface, Response grants. In cycle 8 the bank looks at the grants it has
registered for cycle 9. If the fresh response at the slot select stage
belongs to a granted port, it goes to rsp\_. Otherwise one waiting pool
response of a granted port goes, chosen round-robin over the ports, and the
fresh response is written into its pool place. rsp_pending[p] is set while
a response of port p waits in the pool.

The caps keep one stalled port from blocking the others. A port whose
consumer stops taking responses can fill only 12 pool places, and only
three quarters of the waiter store, so the bank keeps accepting and
answering fetches of the other ports, at a lower rate.

Misses and the merge table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge table has MERGE_ENTRIES entries, the bank's sizing parameter
(16 planned, 8 to 24 allowed). An entry holds a valid bit, the kind of
sector, its 27-bit address (IA[29:3] or VA), a generation bit and an issued
bit. A miss at the index compare or the vertex compare searches every open
entry of its kind for its address:

- an open entry of the current generation with the same address: the miss
  becomes a waiter of that entry;
- no such entry and a free entry: the miss allocates it, becomes its first
  waiter and queues a fill request;
- no such entry and a full table: the miss is parked in the waiter store.

An entry allocated in one cycle is seen by the search in the next cycle, so
two misses of one sector in consecutive cycles share one entry. The bank
sends the fill requests of unissued entries oldest first on miss\_, one at
a time under its single miss credit, and sets the issued bit of each entry
it sends. While fill_link_up is low it sends none, and it clears every
issued bit so that those entries are sent again when the link is back. The
request carries the entry number and its generation (Minden-TBC interface,
Fill link request).

Waiters, replays and parked misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The waiter store holds 2 x MERGE_ENTRIES places (32 at 16 entries), shared
by waiters and parked misses. Each port may hold at most three quarters of
the places (24 at 16 entries). A place holds the port, request tag and
triangle, the kind, the merge entry, and either IA[29:3] or, for a vertex
miss, the VA and the three slots. A waiter and a parked miss hold no
response pool place. The ready rule keeps a free place for every fetch in
the pipeline, so a miss always finds one and no miss is ever dropped.

An entry releases its waiters when its fill op has passed the compare
stage. Released waiters replay oldest first, each when its port has a free
pool place, so a port with a stalled consumer never holds back the replays
of another port. An index-miss waiter replays as a fetch from the issue
stage. A vertex-miss waiter replays with its own VA and slots and skips the
index macros, so its index sector need not still be cached. A replay or a
retry keeps its place until it has passed its compare stage. If it misses
again it goes through the merge table again and keeps the place.

When an entry frees and misses are parked, the entry is held for the oldest
parked miss whose port has a free pool place, which is then retried. A
retry that misses again takes the held entry. A retry that hits, or that
finds an entry of its sector opened in the meantime, passes the held entry
to the next parked miss.

Invalidate and generations
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has one generation bit. A cfg_inval pulse flips it and clears
every index and vertex valid bit in the same cycle. The entries that were
open then belong to the old generation. They still receive their fills but
install nothing and take no new waiters. Their waiters are released when
the sector has arrived and replay as usual, and since nothing was
installed, a replay misses again and joins or allocates an entry of the
current generation. A miss after the invalidate never joins an old entry,
so it reads the sector from L2 again.

cfg_inval_busy is high while an old entry is open. The configuration unit
sends the next invalidate only when every bank's busy is low, so there are
never more than two generations in a bank, and a fill matches only an
entry with its own number and generation. A fill requested before an
invalidate can therefore never complete an entry allocated after it.

A complete sector of an old entry makes no fill op. The entry is freed and
its waiters are released at once. A fill op whose entry becomes old
between its issue and its compare stage sets no valid bit. An invalidate
in the cycle of a fill op's compare stage clears the valid bit that the
fill op sets.

Fill assembly
~~~~~~~~~~~~~

Fill beats arrive on fill\_ with their beat number, kind, entry, generation
and address, and the beats of one sector arrive one after another. On beat
0 the bank compares the beat with every open entry, and the beat is taken
only by an entry with the same number, generation, kind and address whose
sector has not yet arrived. A beat that matches none is dropped. Beat n
above 0 is taken only when beats 0 to n-1 of the same entry are already
held. Beat 0 always restarts the assembly, and any other beat out of order
is dropped. The per-beat valid bits are cleared at allocation, on core
reset and while fill_link_up is low.

A stale beat after a reset can therefore complete nothing. A whole stale
sector of the right entry and generation has the right data, because the
data is read-only within a generation. Beats of an old-generation entry are
checked for order in the same way but not stored.

The fill buffer holds each sector from its first beat until its fill op
has written the data macro. It has six half-sector places of 256 bits. An
index sector takes one place at beat 0 and a vertex sector a second one at
beat 2. The depth follows from the timing. A vertex sector whose last beat
arrives in cycle x issues its fill op in slot x+3 at the earliest and
writes u_vdata six cycles after that, and an index sector writes u_idata
two cycles after its issue. Worked through for every order of index and
vertex sectors arriving back to back at one beat a cycle, at most six
places are in use (three vertex sectors in a row). The pipeline model
checks that the buffer never overflows.

Fill ops
~~~~~~~~

A complete sector of a current entry becomes a fill op. It has first
priority at issue and never waits for replays or response space. It takes
the macros in the same cycles as a fetch, and the issue slot two cycles
after it is kept empty so that it can write the merged tag word in that
slot's tag cycle.

=====  ==========================  ==========================================
cycle  index fill op               vertex fill op
=====  ==========================  ==========================================
0      set address to u_itag       nothing
1      old tag word out            nothing
2      Victim way chosen, merged   nothing
       word formed, valid bit
       and LRU set. u_itag
       written in the empty
       slot's cycle 0, u_idata
       written at {way, set}.
       Waiters released.
4      nothing                     set address to u_vtag0 and u_vtag1
5      nothing                     old tag words out
6      nothing                     Victim way chosen, merged word formed,
                                   valid bit and LRU set. The vertex tag
                                   macro of that way written in the empty
                                   slot's cycle 4, u_vdata pair written at
                                   {way[0], set}. Waiters released.
=====  ==========================  ==========================================

The victim is the lowest-numbered invalid way of the set, or else the way
that the replacement state names. Because it comes from flip-flops and not
from the tag compare, the merged word (the new tag in the victim half, the
other half as read) costs only a multiplexer after the macro's read data.

Three operations see the fill op in different ways:

- An operation issued before the fill op compares against the old word. If
  it misses on the incoming sector it joins the entry, which still has its
  waiters until the fill op has passed the compare stage.
- The operation issued one cycle after the fill op read the old word from
  the macro. Its compare takes the merged word from a forward register
  when the set matches, and it sees the valid and LRU flip-flops already
  updated.
- An operation issued three or more cycles after the fill op reads the
  merged word from the macro.

The data macro is written in the fill op's own data cycle, after every
older operation has read that word and before any younger one reads it.

Statistics
~~~~~~~~~~

cfg_hit pulses once for each fetch answered without any fill (HIT, EMPTY or
BAD_SLOT on its first pass), and cfg_miss once for each merge entry
allocated. The configuration unit adds them up in HIT_COUNT and MISS_COUNT.

Top level
---------

=================  ===========================================================
unit               content
=================  ===========================================================
port stage         a two-place skid buffer for each request port and an
                   output stage of six places for each response port, in the
                   south strip
request crossbar   fetches to bank IA[2:0], round-robin over the ports that
                   the bank is ready for; configuration packets to the
                   configuration unit
response crossbar  grant logic for each port, a 9:1 selection (eight banks
                   and the configuration unit) into a spine register, then
                   the output stage
fill link          a miss queue place for each bank, miss arbiter, request
                   FIFO to the fabric side, fill FIFO from it, credits,
                   outstanding-sector count, fill broadcast
configuration      registers, broadcast to the banks, invalidate sequencing,
                   counters
test               IEEE 1149.1 TAP, BIST controller, reset synchronizers
=================  ===========================================================

Every bank port is registered inside the bank, and the top controls the
flow to and from a bank only by registered ready bits, grants and credits.
No path runs from a bank flop through the top back into a bank flop.

Port stage
~~~~~~~~~~

A request port's skid buffer gives a registered tpN_req_ready and accepts a
request a cycle while its head moves on. Its head goes either to the bank
that the request names or to the configuration unit, so a port whose head
waits for a busy bank holds its later requests behind it.

A response port's output stage is a FIFO whose head is the output register
that drives tpN_rsp_valid and tpN_rsp_data. A place is reserved when a
grant is given for the port and filled when the response arrives. The
grant loop (grant decision, grant at the bank, response on rsp\_, spine
register, output register, taken by the consumer, count updated) is six
cycles, so six places let one port take a response every cycle from one
bank. tpN_rsp_ready reaches only the output stage and the grant logic,
never a bank.

Request crossbar
~~~~~~~~~~~~~~~~

Each cycle, for each bank, the crossbar chooses round-robin among the ports
whose skid head is a fetch for that bank and whose req_ready bit the bank
showed in that cycle. The winner is registered into the bank's req\_ inputs
and taken from its skid buffer. Fetches from two ports to one bank in the
same cycle are a bank conflict, and the loser waits in its skid buffer. A
configuration packet at a skid head goes to the configuration unit when
that unit is free.

Response crossbar and grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant logic of port p gives at most one grant a cycle, and only while
the port's output stage has a free place after every grant in flight. It
grants, in this order:

1. the bank to which the crossbar presented a fetch of port p eight cycles
   earlier, so that a hit leaves in cycle 9 without waiting;
2. round-robin among the banks whose rsp_pending[p] bit is set and the
   configuration unit when it holds a response for the port.

Two ports may grant the same bank in one cycle. The bank then sends one
response and the other grant is lost. A lost grant, or a grant for a fetch
that missed, releases its reserved place when no response for the port
comes from that bank in the expected cycle. The bank's responses land in
the spine register of their port, which feeds the output stage in the
south strip one cycle later.

Fill link
~~~~~~~~~

Each bank sends fill requests on miss\_ into its own miss queue place in
the top, and the top returns the bank's credit on miss_credit when the
place empties. The miss arbiter takes the queues round-robin and writes
the requests into the request FIFO (four places, Gray-coded pointers). It
fills in the bank field, and for an index sector also IA[2:0], from the
bank that sent the request. The fabric side sends them on l2_req\_ under
the L2 request credits.

Fill beats from l2_fill\_ are written by the fabric side into the fill FIFO
(eight beats), which is exactly the eight fill credits that L2 holds. The
core side reads one beat a cycle into the fill broadcast register, which
drives the shared fill\_ fields of every bank and the fill_valid of the
named bank. The fabric side pulses l2_fill_credit once for each place that
the core side frees.

The outstanding-sector count, in the core domain, counts the requests
written into the request FIFO minus the sectors whose last beat has left
the fill FIFO. It is cleared only by the core-side copy of the fabric
reset, so it survives a core reset. At most eight banks of 24 entries can
be waiting for sectors, 192 in all, so eight bits are enough.

The link is down while the core-side copy of the fabric reset is asserted.
While it is down the top holds fill_link_up low to every bank, drops every
miss that arrives and returns its credit at once, and reads nothing from
the fill FIFO. A bank that sees fill_link_up low marks its issued entries
unissued, so a miss that the top dropped is sent again once the link is up.

Configuration
~~~~~~~~~~~~~

The configuration unit takes one packet at a time from the request
crossbar and answers it on the port that sent it. Its registers are listed
in Minden-TBC interface, Configuration registers. A write to VWINDOW is
broadcast to every bank over registers, and the response is sent only
after a fixed delay of at least the broadcast depth, so that the new value
is in every bank before any request accepted after the response can reach
one. A write to INVALIDATE waits until cfg_inval_busy is low in every bank,
then pulses cfg_inval, and answers after the pulse has reached every bank.
While CONTROL[0] is set, the counters add up the cfg_hit and cfg_miss
pulses of all eight banks, up to eight of each a cycle.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and
the instructions of Minden-TBC interface, TAP instructions. It has no
boundary-scan register, because its ports are inside the chip. Its flops
are cleared directly by trst_n, so it follows TMS from the first TCK edge
after trst_n rises, and tdo is driven from a falling-edge register.

MBIST_RUN with Update-DR of 1 sets a request flag in the TCK domain. The
BIST controller synchronizes the flag, starts a run on its rising edge,
and returns the synchronized flag as an acknowledge, which clears it. A
request that is still high across a core reset starts no run. Because
trst_n can only lower the flag, a TAP reset never starts a run. Capture-DR
of MBIST_STATUS samples the done and running flags through synchronizers,
and the 64 fail bits directly. The fail bits are stable once done is set,
and are valid only then.

BIST controller
~~~~~~~~~~~~~~~

A run goes through these steps:

1. The request ports are closed (tpN_req_ready low on all four).
2. The controller waits until the skid buffers, the crossbar registers,
   the spine registers and output stages, the miss queues and the fill link
   are empty and every bank's bist_idle is high, sampled after the transit
   depth of the crossbars has passed. Every request accepted before step 1
   has then been answered and taken.
3. bist_mode is raised to every bank, and bist_start pulses. The banks
   clear every valid bit and their replacement state, and run March C- on
   their eight macros.
4. When every bank's bist_done is high, the controller collects the 64 fail
   bits, sets done, lowers bist_mode and opens the ports.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

==========  ===================  ========  =======================================
clock       port                 period    domain
==========  ===================  ========  =======================================
core_clk    core_clk             1.0 ns    banks, crossbars, configuration, BIST,
                                           core side of both FIFOs
fabric_clk  fabric_clk           1.25 ns   L2 link side of both FIFOs
tck         tck                  20 ns     TAP
scan_clk    core_clk and         10 ns     every scanned flop, shift mode only
            fabric_clk
==========  ===================  ========  =======================================

The three functional clocks are asynchronous to one another. In shift mode
the tester drives one 100 MHz clock into both core_clk and fabric_clk, and
the shift constraints define it as scan_clk on both ports.

==========================  ============  ============  ==================================
crossing                    from          to            synchronizer
==========================  ============  ============  ==================================
request FIFO write pointer  core_clk      fabric_clk    tbc_sync on each bit, Gray code
fill FIFO read pointer      core_clk      fabric_clk    tbc_sync on each bit, Gray code
fill FIFO write pointer     fabric_clk    core_clk      tbc_sync on each bit, Gray code
fabric reset, core copy     fabric_rst_n  core_clk      reset synchronizer
MBIST_RUN request           tck           core_clk      tbc_sync
BIST acknowledge            core_clk      tck           tbc_sync
BIST done and running       core_clk      tck           tbc_sync
BIST fail bits              core_clk      tck           none, stable once done is set
==========================  ============  ============  ==================================

Each crossing is bounded by set_max_delay of 1.0 ns with no hold check.
The FIFO contents are read only under the synchronized pointers.

Resets
~~~~~~

Each reset port (core_rst_n, fabric_rst_n, trst_n) is low active and may
be asserted asynchronously. ASAP7 scan flops have no asynchronous clear,
so every scanned register uses a synchronous reset. Every reset
synchronizer is tbc_reset_sync: two asynchronously cleared stages followed
by two ordinary flops on the destination clock, and only the ordinary
flops' output is used as the domain's synchronous reset. An assertion near
a clock edge therefore never changes a synchronous reset input inside its
setup and hold window. This matters most for the FIFO pointers, which a
core reset leaves as they are. The core-side copy of the fabric reset is
built in the same way. In test_mode each reset port drives its domain's
reset directly. The top pipelines the synchronized core reset to the
banks' core_rst_n ports. The TAP is the exception to all of this, because
its flops are cleared directly by trst_n as IEEE 1149.1 intends.

The fill FIFOs' pointers and the link credits belong to the fabric
domain's reset, because the L2 stop shares fabric_rst_n. Each domain can
be reset alone while the others run. What is seen at the ports in each
case, and what the first access after the reset returns, is given in
Minden-TBC interface, Resets.

A core reset clears the banks (valid bits, merge entries, waiters, pool,
fill buffer), the port stage, the crossbars, the miss queues, the
configuration registers and the BIST controller. It leaves the core sides
of both FIFOs, their pointers and the outstanding-sector count as they
are, because L2 may still return sectors requested before the reset. When
the core reset ends, the fill link drains: it reads and drops every fill
beat and takes no miss from the banks until the outstanding count is zero.
Then it works normally. The banks accept fetches during the drain, and
their misses wait in the merge tables until the drain ends. The first fetch
after a core reset therefore misses, and it is answered from a fill that is
requested after the drain.

A fabric reset clears both FIFOs, each side through its own synchronized
copy of fabric_rst_n, reinitializes the credits and clears the
outstanding-sector count. The banks keep their entries and waiters, drop
any partly assembled sector, and send their issued entries again once the
link is up. Hits go on being answered throughout, and a fetch that misses
in the first cycle after a fabric reset is answered once its fill request
has been sent on the restarted link.

The core side must be in its copy of the fabric reset before the fabric
side's cleared write pointer reaches it through the pointer synchronizer,
so that the jump back to zero is never read as a count. A beat read in
the window before that is a whole beat that the FIFO once held, which the
assembly rules either use correctly or drop. The fill link model checks
this window.

A TAP reset returns the TAP to Test-Logic-Reset with IDCODE selected. It
does not touch the core or fabric domains, and a BIST run in progress goes
on to its end. The first TCK edge after trst_n rises already moves the TAP
controller by TMS.

Modes
~~~~~

=======  =========  =======  ===============================================
mode     test_mode  scan_en  clocks
=======  =========  =======  ===============================================
func     0          0        core_clk, fabric_clk, tck
shift    1          1        scan_clk, tck
capture  1          0        core_clk, fabric_clk, tck, at speed
bist     0          0        core_clk, fabric_clk, tck, with bist_mode
                             held at 1
=======  =========  =======  ===============================================

Each mode has its own constraints, and every mode is closed at both
levels. In bist mode the wrappers' BIST multiplexers select the engine, so
the paths from the March C- engines to the macros are the ones timed.

Test
----

Scan chains
~~~~~~~~~~~

There are 16 top-level chains, from scan_in[k] to scan_out[k]. Chain k
passes through a share of the top's flops, then through segment k mod 2 of
bank k/2, and back to scan_out[k]. Each bank has two segments, stitched in
placement order after the first global placement and equal in length to
within one flop. The top's shares set the balance, and the chains must be
equal to within 2%. The fabric-domain flops are spread over at least five
chains, at their ends.

A lockup latch (DLLx1, through tbc_lockup, clocked by the launching
segment's clock) ends every segment that passes into another partition or
another clock domain. A chain therefore has one latch where it enters its
bank and one where it leaves it (on the bank's scan_out, inside the top).
Where a chain carries fabric-domain flops, they follow that second latch.
The FIFO pointer synchronizers are scanned and stitched as one ordered
segment, and no chain ends on a synchronizer's first stage. The reset synchronizers and
the TAP are not scanned, and the TAP bench covers the TAP.

The flow swaps flops to SDFHx1 after the floorplan. SDFHx1 has only a QN
output, so every scan flop inverts the data passing through it. A pattern
comes out of a chain inverted when the chain holds an odd number of flops,
and each flop holds the loaded value inverted once for every flop ahead of
it. The scan shift simulation expects exactly that. The scan-chain
description is written as a scan DEF with ORDERED and FLOATING segments.

Memory BIST
~~~~~~~~~~~

Each bank has a March C- engine that tests its eight macros in parallel at
core speed, with solid backgrounds of all zeros and all ones. In the usual
notation, with addresses rising (up), falling (down) or in either order
(any), the test is::

  {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}

That is ten operations a word, so a run takes 640 cycles on the 64-word
data macros, and the 32-word tag macros finish after 320. A macro's fail
bit is set on the first read that returns a wrong word and stays set until
the next bist_start or reset. bist_done is cleared at bist_start and set
at the end of the run. The run ends by reading zeros, and the valid bits
stay cleared from bist_start to the end of the run, so every fetch after
BIST misses.

While bist_mode is high a bank accepts no request and ignores fill beats.
The BIST controller makes sure that none are in flight (see BIST
controller). BIST is started and read through the TAP instructions of
Minden-TBC interface, TAP instructions.

Floorplan
---------

Bank floorplan
~~~~~~~~~~~~~~

The bank outline is set from the scan-swapped netlist at the chosen
MERGE_ENTRIES, at 54% utilization of cells and macros, with an aspect of
about 1.4:1. The derivation is in Sizes. The planning figure is 128 um
along the spine edge and 179 um deep.

The following describes a lower-row bank, whose spine edge is north. A
band of about 20 um along the spine edge holds the port registers, the
response pool and the pins. Below it the macros form two walls with a
logic column between them, and every macro keeps a 2 um halo:

- The west wall (MY, pins east) holds u_idata next to the band, then
  u_vdata0, then u_vdata2.
- The east wall (R0, pins west) holds u_itag, u_vtag0 and u_vtag1 stacked
  next to the band, then u_vdata1 facing u_vdata0, and u_vdata3 facing
  u_vdata2.

Each 512-bit read thus converges on the slot select from the two halves of
a pair. The merge table, the fill buffer and the BIST engine sit in the
logic column near the band.

Across the bank, the walls take 2 x 33.25 = 66.5 um and four halo edges
8 um, which leaves a logic column of about 53 um in 128 um. Down a wall,
three 46.8 um macros take 140.4 um under the 20 um band, and four halo
edges 8 um, which leaves about 10 um to spare in 179 um. The three tag
macros stack to 3 x 11.2 + 2 x 2 = 37.6 um, within the depth of u_idata.

The bank has 476 signal pins, all on the spine edge on M5, in the
crossbar's bit order. At one pin every four M5 tracks (0.192 um) they take
about 91 um of the 128 um edge. The bank routes on M1 to M6.

Top floorplan
~~~~~~~~~~~~~

The top die is about 546 um wide and 435 um high (planning figure). From
south to north it holds:

- a south strip of about 12 um with the port registers and pin buffers;
- the lower row, banks 0 to 3 from west to east, in R0;
- a spine of about 60 um, set by the horizontal wiring of the response
  crossbar;
- the upper row, banks 4 to 7, mirrored about the horizontal axis (MX), so
  that their spine edges face south.

Channels between banks are 8 um, within the 10 um limit. Across, the rows
take 4 x 128 + 3 x 8 = 536 um, with 5 um to each die edge. Up, the strip,
two rows and the spine take 12 + 179 + 60 + 179 = 430 um, with 5 um to the
north edge.

Every wide interface is on the south edge. From west to east it holds port
0, port 1, the L2 link with core_clk, fabric_clk and their resets, port 2
and port 3, each port under its own bank column, in the pin order of the
intersection units and the L2 stop that abut there. That is 4 x 228 + 218 =
1,130 signal pins, about one for every 0.48 um of the edge. The test pins
(tck, tms, tdi, tdo, trst_n, test_mode, scan_en, scan_in, scan_out) are on
the west edge. The top routes on M1 to M7, and its wires cross the lower
row on M7, which is vertical and free over the banks.

Clocking
--------

The core clock enters at the middle of the south edge. Its insertion delay
is budgeted across the two levels at the slow corner:

- at most 200 ps inside a bank, from its core_clk pin;
- about 350 ps from the core_clk pin of the top to every core_clk register
  of both levels, the south strip included.

Port budgets count from the mean clock arrival at the registers that
launch or capture the port's data, not from the core_clk pin, so the
insertion delay itself costs the ports nothing. What the budgets do limit
is the spread of arrivals around that mean. A response must reach its pin
450 ps before the next edge, which with the 30 ps setup uncertainty leaves
1000 - 450 - 30 = 520 ps after the mean arrival for the output register's
clock-to-output delay, the pin buffer and the wire, less whatever the
register's own clock lags the mean. The insertion budgets above keep that
lag small by keeping the south strip's branches short.

A response could not cross from a bank to the south edge in one cycle and
still meet that window, so the response crossbar has its spine register.
The top's tree balances the spine registers to the banks' pin latency plus
their internal latency, taken from the bank's timing view.

With a minimum input delay of zero, an input that reaches its first
register early needs hold margin only against that register's lag behind
the mean arrival, so the port registers are placed on branches close to
the mean.

===============================  ==============================================
item                             figure
===============================  ==============================================
setup uncertainty                30 ps (25 ps fabric_clk)
hold uncertainty                 8 ps
traversal ports (tp\*)           inputs 400 ps, outputs 450 ps, in func,
                                 capture and bist
L2 link (l2\_\*)                 625 ps in and out, against fabric_clk
scan ports (scan\_\*)            50% of scan_clk, in shift
TAP ports                        50% of tck, tdo against its falling edge
crossings                        set_max_delay 1.0 ns, no hold check
bank ports                       set in the bank's constraints, with every
                                 bank port registered inside the bank
SLVT share                       at most 32% of instances
hold buffers                     under 10% of cell area
===============================  ==============================================

Power
-----

The bank's grid has M1 and M2 rails and M5 and M6 straps, and the M6
straps are its supply pins. The top adds M7 straps that drop onto the
banks' M6, and an M8 and M9 mesh under the bumps. M8 and M9 carry power
only. The bumps are on a 50 um array over the die, VDD and VSS alternating
in a checkerboard, about 11 by 9 sites at the planned die size. The feed
points are where the M9 straps pass under each bump's pad.

Static IR drop must stay under 3% of each rail at 1.25 times the power of
the full-rate hit workload. Drop scales with current, so the limit is
3% / 1.25 = 2.4% at the workload's own power. The drops of the two levels
add, and the budget is split as 0.6% for the bank and 1.8% for the top.

Macro power is taken at one access a cycle, 4.0 mW for each 64x256 and
1.0 mW for each 32x46, which is 5 x 4.0 + 3 x 1.0 = 23 mW for a bank and
184 mW for the eight. This bounds the workload from above. At four hits a
cycle on four banks, an active bank reads u_itag, u_idata, both vertex tag
macros and one pair of data macros a cycle, about 15 mW, and the other
four banks are idle.

Sizes
-----

Macros
~~~~~~

A bank's macros take 5 x 33.25 x 46.8 + 3 x 6.08 x 11.2 = 7,780.5 + 204.3
= 7,985 um2, and the 64 macros of the cache 63,878 um2.

Flops
~~~~~

The bank's flop count follows from the field widths above. These are
planning figures at MERGE_ENTRIES = 16, until the first synthesis.

===================  ==============================================  ======
unit                 content                                         flops
===================  ==============================================  ======
tag state            valid bits 64 + 128, replacement 32 + 96           320
port inputs          req\_ 46, fill\_ 168, grants, configuration,       230
                     BIST, credit, link
pipeline             cycles 0 to 8, forward words                       720
merge table          16 entries x 31 bits                               496
waiter store         32 places x 65 bits, age order                   2,240
response pool        16 places x 166 bits                             2,660
fill buffer          6 places x 256 bits, sector state                1,580
port outputs         rsp\_ 166, miss\_ 38, ready and status 22          226
BIST engine          address, element, state                             40
total                                                                 8,510
===================  ==============================================  ======

Each merge entry adds 31 bits of table and two waiter places, about 160
flops, so the count is about 7,200 at 8 entries and 9,800 at 24.

The top's count is about 8,100 at the same stage. Most of it is the output
stages (4 x 6 x 164), the fill FIFO (8 x 170), the skid buffers, the miss
queues and the spine registers. About 1,450 of the top's flops are in the
fabric domain, mostly the fill FIFO, whose storage is written by the
fabric side.

Bank outline
~~~~~~~~~~~~

At about 8,500 flops as SDFHx1 (1.35 x 0.27 = 0.3645 um2 each) and about
16,500 other instances at an average of 0.08 um2, the bank's cells take
about 3,100 + 1,300 = 4,400 um2. With the macros at 54% utilization the
outline is (7,985 + 4,400) / 0.54, about 23,000 um2, which at 1.4:1 is
about 128 x 179 um (22,900 um2). The five 64x256 macros alone take 34% of
it. This outline is a planning figure until the scan-swapped netlist sets
it.

Scan
~~~~

With the bank and top counts above, the scanned flops number about
8 x 8,510 + 8,000 = 76,000, or about 4,750 a chain. Each bank segment holds
about 4,250 and the top's share about 500 on average. A 2% balance is then
about 95 flops, and one load shifts in about 48 us at 100 MHz.

Verification
------------

The specification and a reference model of the cache come before the RTL,
and the benches take their expected results from the model. Two small
Murphi models are checked before the RTL of the units they cover, at the
smallest size at which requests collide:

- the fill link's messages, credits and each reset alone, in which a
  message that a state does not expect is an error;
- the bank pipeline cycle by cycle, with the tag arrays, the merge table,
  the waiters, the parked misses, the fill buffer and the fill ops, and
  only the stalls and forwards given here.

They check ownership, data, order and deadlock, and each counterexample
becomes a bench test. The bank bench measures FIGURE hit_latency_max_cycles
over hits mixed with misses, fills and replays, and the top bench's
workload run sends four hits a cycle to four different banks and prints
FIGURE hit_triangles_per_cycle. The review findings and the runs that
cover them are listed in Minden-TBC design review.
