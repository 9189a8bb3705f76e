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
design is implemented on ASAP7 with 64 SRAM macros. A bank synthesizes to
24,918 cells at 12 merge entries (Merge table size, Second sweep, after the
third sector buffer), and the top placed 41,138 cells in run top-4, hold
cells included.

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
from L2. The bank's sizing parameter MERGE_ENTRIES is 12.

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
                         update, u_idata address {way, set} on a hit
3      entry select      one triangle entry of eight from the index sector, VA
                         formed from the vertex window
4      slot check        EMPTY and BAD_SLOT decided, vertex set address to
                         u_vtag0 and u_vtag1
5      vertex tag read   both vertex tag words, registered
6      vertex compare    4-way compare and way select, LRU update, address
                         {way[0], set} to the u_vdata pair of way[1], slots
                         decoded, merge table search for a miss of either kind
7      vertex select     three vertices of ten out of the 512-bit pair,
                         registered; a miss joins, allocates or parks
8      respond           response loaded into rsp\_ or into its pool place
9      on rsp\_          response on rsp\_, or held in the pool
=====  ================  =======================================================

The index compare and the vertex compare are the two tight cycles, since
each follows a macro read and ends in the next macro's address. The vertex
select is the widest, because vertex 5 straddles the two halves of a pair
(bits ``[287:240]``) and every slot chooses among ten 48-bit vertices. The
slots are decoded in cycle 6, so the 512-bit read meets only an AND-OR tree
on its way to the vertex register.

An EMPTY or BAD_SLOT entry skips the vertex macros and is answered in cycle
9 with zero vertex fields. An index miss at cycle 2 reads no more macros
but stays in the pipeline, so both kinds of miss search the merge table in
cycle 6. The table therefore sees at most one search, one allocation and
one waiter write a cycle. In cycle 7 the miss leaves the pipeline as a
waiter or a parked miss (see Misses and the merge table) and frees its pool
place.

Issue and request ready
~~~~~~~~~~~~~~~~~~~~~~~

The issue register takes, in this order of priority:

1. a fill op, which also keeps empty the issue slot two cycles after its
   own;
2. a replay of a released waiter or a retry of a parked miss;
3. a fetch from req\_.

The bank's request ready (req_ready, one bit for each traversal port) is a
register. A ready bit high in cycle c-2 lets the top present a fetch in
cycle c-1, which is then in the issue register in cycle c. The bank
therefore plans each issue slot three cycles ahead, in the cycle that
computes the ready register for it, and gives fill ops, replays and retries
their slots at that point.

Bit p is set for slot c only when all of these hold:

- slot c is not taken by a fill op, a fill op's empty slot, a replay or a
  retry;
- the response pool has a free place, and port p holds fewer places than
  its cap of 12;
- the waiter store has a free place for every operation that can still
  miss and for the one being admitted, and port p's share of the store
  stays within its cap of 18 with that fetch counted;
- the bank is out of reset and bist_mode is low.

The counts include every slot already promised. A ready bit promises the
issue slot two cycles later, and an open slot is counted as if it brought
a fetch of its port, whether or not the top uses it. A port held by its
consumer can therefore stop a place or two below its cap of 12. An
accepted fetch always issues at once, and a fetch that cannot issue waits
in the top, never inside the bank.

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
registered for cycle 9. If the fresh response in cycle 8 belongs to a
granted port, it goes to rsp\_. Otherwise one waiting pool response of a
granted port goes, chosen round-robin over the ports, and the fresh
response is written into its pool place. rsp_pending[p] is set while a
response of port p waits in the pool.

The caps keep one stalled port from blocking the others. A port whose
consumer stops taking responses can fill only 12 pool places and 18 of the
24 waiter places, so the bank keeps accepting and answering fetches of the
other ports, at a lower rate. Two stalled ports are not covered. Together
they can hold all 16 pool places of one bank, and that bank then accepts
no fetch from any port until one of the two consumers takes responses
again. This is a known weakness of the design.

Misses and the merge table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge table has MERGE_ENTRIES entries, the bank's sizing parameter
(12, from 8 to 24 allowed). The size is the one whose synthesized cell
count comes nearest the planned 25,000 (Merge table size). An entry holds
a valid bit, the kind of sector, its 27-bit address (IA[29:3] or VA), a
generation bit and an issued bit. In cycle 6 a miss of either kind
searches every open entry of its kind for its address, and in cycle 7 it
acts on the registered result:

- an open entry of the current generation with the same address: the miss
  becomes a waiter of that entry;
- no such entry and a free entry: the miss allocates it, becomes its first
  waiter and queues a fill request;
- no such entry and a full table: the miss is parked in the waiter store.

An entry allocated in one cycle is seen by the search in the next cycle, so
two misses of one sector in consecutive cycles share one entry. The bank
sends the fill requests of unissued entries on miss\_, one at a time under
its single miss credit, and sets the issued bit of each entry it sends.
The top returns the credit on miss_credit. While fill_link_up is low the
bank sends none, and it clears every issued bit so that those entries are
sent again when the link is back. This is the only case in which a bank
sends a second fill request for an open entry. The request carries the
entry number and its generation (Minden-TBC interface, Fill link
request).

Waiters, replays and parked misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The waiter store holds 2 x MERGE_ENTRIES places (24), shared by waiters and
parked misses. Each port may hold at most three quarters of them (18). A
place holds the port, request tag and triangle, the kind, the merge entry,
and either IA[29:3] or, for a vertex miss, the VA and the three slots. A
waiter and a parked miss hold no response pool place. The ready rule keeps
a free place for every operation that can still miss, so a miss always
finds one and no miss is ever dropped.

An entry releases its waiters when its fill op has passed cycle 6. Released
waiters replay in round-robin order, not oldest first, and only a waiter
whose port has a free pool place is chosen, so a port with a stalled
consumer never holds back the replays of another port. An index-miss waiter
replays as a fetch from the issue stage. A vertex-miss waiter replays with
its own VA and slots and skips the index macros, so its index sector need
not still be cached. A replay or a retry keeps its waiter place until cycle
7. If it misses again it goes through the merge table again and keeps the
place.

While an entry is free and misses are parked, one parked miss whose port
has a free pool place is retried, chosen round-robin like the replays. Only
one retry is in flight at a time. A retry goes through the merge table
like any other miss, so it joins an entry of its sector, allocates the
free entry, or parks again if another miss took the entry first. The
replays and the retry share the second place in the issue priority, and a
replay goes first when its port has room.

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

A complete sector of an old entry makes a fill op that installs nothing.
It frees the entry and releases its waiters in cycle 6, as every fill op
does. A fill op whose entry becomes old between its issue and its compare
stage sets no valid bit. An invalidate in the cycle of a fill op's compare
stage clears the valid bit that the fill op sets.

Fill assembly
~~~~~~~~~~~~~

Fill beats arrive on fill\_ with their beat number, kind, entry, generation
and address, and the beats of one sector arrive one after another. On beat
0 the bank compares the beat with every open entry, and the beat is taken
only by an entry with the same number, generation, kind and address whose
sector has not yet arrived. A beat that matches none is dropped. Beat n
above 0 is taken only when beats 0 to n-1 of the same entry are already
held. Beat 0 always restarts the assembly, and any other beat out of order
is dropped. The per-beat valid bits are cleared by a new beat 0, on core
reset and while fill_link_up is low. An allocation leaves them alone.

A stale beat after a reset can therefore complete nothing. A whole stale
sector of the right entry and generation has the right data, because the
data is read-only within a generation. Beats of an old-generation entry are
checked for order in the same way but not stored.

The fill buffer holds each sector from its beat 0 until its fill op has
passed cycle 6. It has three sector buffers of 512 bits, each with a valid
bit for every beat. Beat 0 takes the buffer left assembling by an
interrupted sector, or else the lowest free one, and each later beat loads
only its own 128-bit lane.

Beat 0 of a sector is sent to a bank only under the bank's registered
fill_ready (Minden-TBC interface, Fill handshake). Ready high in cycle t
admits a beat 0 in cycle t+1, so the bank counts against its free buffers
every beat 0 that may already be on its way. The top holds a beat 0 at the
head of the fill FIFO until its bank is ready, and the later beats of the
sector follow without a handshake. A bank therefore never drops a sector
for want of a buffer.

A fill rate is measured over a burst of sectors into one bank, from the
first beat 0 to the last, divided by the number of sectors less one. At
the top, the beats 0 are timed by the fill credits that the core side
returns as it takes them from the fill FIFO.

Three buffers keep up with the link for vertex sectors. In the bank
testbench (run fill_order) a burst of 12 back-to-back vertex sectors is
taken at 4.55 core cycles a sector, and the run requires 5.0 or less. The
link itself delivers one vertex sector every 5 core cycles (four beats of
1.25 ns).

Index sectors come faster than a bank can take them. Once a burst has
settled, a buffer comes free again 12 cycles after its beat 0, so a bank
takes back-to-back index sectors at three every 12 core cycles,
against the link's one every 2.5 cycles. A run of index fills to one bank
therefore fills the fill FIFO, and L2 waits for credits. The fill_order run
sends a burst of 12 index sectors, which is taken at 3.91 cycles a sector,
and requires 4.0 or less. The top bench's fill_burst run sends such a
burst into each bank in turn. It measures 3.91 or 4.09 cycles a sector and
requires 4.2 or less, which leaves room for the credits' clock crossing.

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
4      nothing                     set address to u_vtag0 and u_vtag1
5      nothing                     old tag words out
6      Waiters released, sector    Victim way chosen, merged word formed,
       buffer freed.               valid bit and LRU set. The vertex tag
                                   macro of that way written in the empty
                                   slot's cycle 4, u_vdata pair written at
                                   {way[0], set}. Waiters released, sector
                                   buffer freed.
=====  ==========================  ==========================================

The victim is the lowest-numbered invalid way of the set, or else the way
that the replacement state names. Because it comes from flip-flops and not
from the tag compare, the merged word (the new tag in the victim half, the
other half as read) costs only a multiplexer after the macro's read data.

Three operations see the fill op in different ways:

- An operation issued before the fill op compares against the old word. If
  it misses on the incoming sector it joins the entry, which takes
  waiters until the fill op has passed cycle 6.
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
port stage         for each request port a port register in the south strip
                   and a four-place queue in the spine, for each response
                   port an output register and four places in the south
                   strip
request crossbar   fetches to bank IA[2:0], round-robin over the ports that
                   the bank is ready for; configuration packets to the
                   configuration unit
response crossbar  grant logic for each port, a 9:1 selection (eight banks
                   and the configuration unit) into a spine register, then
                   the output stage
fill link          a miss place for each bank, miss arbiter, request
                   FIFO to the fabric side, fill FIFO from it, credits,
                   outstanding-sector bits, fill broadcast
configuration      registers, broadcast to the banks, invalidate sequencing,
                   counters, a response place for each port
test               IEEE 1149.1 TAP, BIST controller, reset synchronizers
=================  ===========================================================

Every bank port is registered inside the bank, and the top controls the
flow to and from a bank only by registered ready bits, grants and credits.
No path runs from a bank flop through the top back into a bank flop.

Port stage
~~~~~~~~~~

An accepted request is first held in the port register in the south
strip, next to its pins, and one cycle later written into the port's spine
queue of four places. tpN_req_ready comes from a register and is set while
the port holds one of four credits, one for each queue place. A place
freed in cycle c is offered again in c+2 and its next request reaches the
queue head in c+4, so four places carry one request a cycle. The queue head
goes either to the bank that the request names or to the configuration
unit, so a port whose head waits for a busy bank holds its later requests
behind it.

A fetch accepted at the edge that ends cycle c is in the port register in
c+1, at the queue head in c+2 and on the bank's req\_ in c+3 when the
bank is ready. It is in the bank's issue register in c+4, and a hit is on
rsp\_ in c+13, in the spine register in c+14 and on tpN_rsp\_ in c+15, 15
cycles after the accepting edge.

Each response port has six places: the spine register, the output register
that drives tpN_rsp_valid and tpN_rsp_data, and four places behind the
output register. Every response from the spine register is written into a
place, and the output register loads the next one from a place, or
straight from the spine register when no place holds one. A place is
reserved when a grant is given for the port, and a place taken by the
grant decision of cycle d is free again for the decision of cycle d+6, so
six places let one port take a response every cycle from one bank.
tpN_rsp_ready only enables the clock gate of the output register. The
places and their pointers follow one cycle later, so no counter or gate
enable waits for the consumer, and tpN_rsp_ready never reaches a bank.

Request crossbar
~~~~~~~~~~~~~~~~

Each cycle, for each bank, the crossbar chooses round-robin among the ports
whose queue head is a fetch for that bank and whose req_ready bit the bank
showed in that cycle. The winner is registered into the bank's req\_ inputs
and taken from its spine queue. Fetches from two ports to one bank in the
same cycle are a bank conflict, and the loser waits in its spine queue. A
port on hold (see Response crossbar and grants) is passed over for that
cycle. A configuration packet at a queue head goes to the configuration
unit when that unit is free.

Response crossbar and grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant logic of port p gives at most one grant a cycle, and only while
the port's output stage has a free place after every grant in flight. It
grants, in this order:

1. the bank to which the crossbar presented a fetch of port p eight cycles
   earlier, so that a hit leaves in cycle 9 without waiting;
2. round-robin among the banks whose rsp_pending[p] bit is set and the
   configuration unit when the port's response place in that unit is full.

The grants are given for each pair of source and port, and the
configuration unit answers each port from a place of its own, so a port
whose consumer has stopped reserves places only in its own output stage
and never holds back a grant of another port. Two ports may grant the same
bank in one cycle. The bank then sends one response and the other grant is
lost. A lost grant, or a grant for a fetch that missed, releases its
reserved place when no response for the port comes from that bank in the
expected cycle. The bank's responses land in the spine register of their
port, which feeds the output stage in the south strip one cycle later.

A port that streams fetches gets a scheduled grant in every cycle, so a
pending response of that port could be passed over for as long as the
stream lasts. After 16 cycles in which a pending response loses to
scheduled grants, the port's spine queue is held for one cycle. No fetch of
the port is presented in that cycle, which leaves a grant cycle free for
the pending response eight cycles later.

Fill link
~~~~~~~~~

Each bank sends fill requests on miss\_ into its own miss place in the
top, and the top returns the bank's credit on miss_credit when the place
empties. The miss arbiter takes the places round-robin and writes
the requests into the request FIFO (four places, Gray-coded pointers). It
fills in the bank field, and for an index sector also IA[2:0], from the
bank that sent the request. The fabric side sends them on l2_req\_ under
the L2 request credits.

Fill beats from l2_fill\_ are written by the fabric side into the fill FIFO
(eight beats), which is exactly the eight fill credits that L2 holds. The
core side reads one beat a cycle into the fill broadcast register, which
drives the shared fill\_ fields of every bank and the fill_valid of the
named bank. A beat 0 leaves the FIFO only in a cycle in which its bank's
fill_ready is high, and it holds the beats behind it until then. The wait
is short, because fill ops have first priority at a bank's issue and free
their buffers a fixed number of cycles later. The fabric side pulses
l2_fill_credit once for each place that the core side frees.

The outstanding-sector bits, in the core domain, hold one bit for each bank
and merge entry, 96 in all, and a sector is outstanding while its bit is
set. A bit is set in the cycle after the request of its bank and entry is
written into the request FIFO. It is cleared by the last beat of a sector
with that bank and entry in l2_fill_info, but only if it was already set
when that sector's beat 0 was broadcast. A sector that L2 sends a second
time (Minden-TBC interface, Fill beat) therefore finds the bit clear and
clears nothing, even when its entry is requested again between the copy's
beat 0 and its last beat, because the copy's beat 0 is broadcast before
a new request of its entry can set the bit. The core side can read it at
most two cycles after the first's last beat (see Clocks). Held for its
bank's fill_ready, it leaves at most seven cycles after the bank takes
the first's fill op, while a new request of the first's entry sets its
bit at least 16 cycles after that take (the entry is freed nine cycles
after the take, then allocated, sent on miss\_ and forwarded). A drain
also drops the beats read in the two cycles after its last old beat, so
the copy of its last sector is dropped with it. One bit an entry is
enough, because a bank requests an entry again only after its sector has
arrived or after the link has been down, and no bit is set when the link
comes up again.

The bits are set from a register of the forwarded bank, so that they add no
load to the miss arbiter's path into the request FIFO, and cleared from the
fill broadcast register, one cycle after the beat left the FIFO, so that no
path runs from the fabric-clocked FIFO words into them. Only the core-side
copy of the fabric reset clears them, so they survive a core reset.

The link is down while the core-side copy of the fabric reset is asserted,
during a core reset and the drain after it, and for three cycles more.
fill_link_up is therefore low for at least four cycles. While the link is
down the top holds fill_link_up low to every bank, drops every miss in its
miss places and every miss that arrives, and returns the credit of each on
miss_credit. Misses are written into the request FIFO only while the link
is up. A bank that sees fill_link_up low marks its issued entries
unissued, so a miss that the top dropped is sent again once the link is
up. The four cycles cover the register stages of miss\_ and fill_link_up
between bank and top, so a miss sent just before the bank saw the link go
down still finds it down in the top, and its credit is back in the bank
before the bank sees the link up.

Configuration
~~~~~~~~~~~~~

The configuration unit executes one packet at a time, taken round-robin
from the queue heads, and answers it on the port that sent it. Its
registers are listed in Minden-TBC interface, Configuration registers.

Each port has one response place in the unit, which holds the request tag,
the status and the read value. The answer is written into the place of its
port, and a full place is a pending response of that port's grant logic
(source 8). A grant puts the answer on the port's own input of the 9:1
selection two cycles later, as a bank does, so the answers of two ports
never compete for one grant. The unit takes no packet from a port whose
place is full or whose answer is on its way to the spine register. A port
whose consumer has stopped therefore holds only its own place, and the
unit goes on taking the packets of the other ports. A further
configuration packet of the stopped port waits at the head of its queue.

A write to VWINDOW is broadcast to every bank over registers, and its
answer is written into the place only after a fixed delay of at least the
broadcast depth, so that the new value is in every bank before any request
accepted after the response can reach one. A write to INVALIDATE waits
until cfg_inval_busy is low in every bank, then pulses cfg_inval, and its
answer is written after the pulse has reached every bank.
While CONTROL[0] is set, the counters add up the cfg_hit and cfg_miss
pulses of all eight banks, up to eight of each a cycle.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and
the instructions of Minden-TBC interface, TAP instructions. It has no
boundary-scan register, because its ports are inside the chip. Its flops
are cleared directly by trst_n, so it follows TMS from the first TCK edge
after trst_n rises, and tdo is driven from a falling-edge register.

MBIST_RUN with Update-DR of 1 sets a request flag in the TCK domain,
which stays high until the next Capture-DR, at least two TCK cycles. The
BIST controller synchronizes the flag and starts a run on its rising edge.
A request that is still high across a core reset starts no run. Because
trst_n can only lower the flag, a TAP reset never starts a run. Capture-DR
of MBIST_STATUS samples the done and running flags through synchronizers,
and the 64 fail bits directly. The fail bits are stable once done is set,
and are valid only then.

BIST controller
~~~~~~~~~~~~~~~

A run goes through these steps:

1. The request ports are closed (tpN_req_ready low on all four).
2. The controller waits until the port registers and spine queues, the
   crossbar registers, the grants in flight and output stages, the miss
   places and the fill link are empty and every bank's bist_idle is high,
   all of them for eight cycles in a row, which is longer than the transit
   depth of the crossbars. Every request accepted before step 1 has then
   been answered and taken.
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

The three functional clocks are asynchronous to one another. Function is
specified for core_clk periods from 1.0 to 3.5 ns and fabric_clk periods
from 1.25 ns to twice the core_clk period and at most 2.75 ns, at any
phase. The bound of twice the core_clk period has the copy of a sector
that ends the drain after a core reset read inside the drain (see Fill
link), and all bounds together keep each period below three periods of
the other clock, as a fabric reset needs (see Resets). Longer
core_clk periods, such as the eighth of the core rate in one bench run
(see Verification), are specified only while fabric_rst_n stays high. In
shift mode the tester drives one 100 MHz clock into both core_clk and
fabric_clk, and the shift constraints define it as scan_clk on both
ports.

==========================  ============  ============  ==================================
crossing                    from          to            synchronizer
==========================  ============  ============  ==================================
request FIFO write pointer  core_clk      fabric_clk    tbc_sync on each bit, Gray code
fill FIFO read pointer      core_clk      fabric_clk    tbc_sync on each bit, Gray code
fill FIFO write pointer     fabric_clk    core_clk      tbc_sync on each bit, Gray code
fabric reset, core copy     fabric_rst_n  core_clk      reset synchronizer
MBIST_RUN request           tck           core_clk      tbc_sync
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
built in the same way.

In test_mode each reset port drives its domain's reset directly. The
bypass is built from kit cells, an inverter and an AND-OR cell
(INVx1_ASAP7_75t_R and AO22x1_ASAP7_75t_R). A synthesized multiplexer kept
a consensus term that left the raw reset live in func mode, where the case
analysis on test_mode must cut it, and the crossing check rejected it.

The synchronized core reset reaches each bank and each large unit of the
top through a reset register of its own, so the reset tree is cut into
short pieces that leave reset in the same cycle. The fill link has local
reset stages on both sides, for the core reset and both copies of the
fabric reset. The TAP is the exception to all of this, because its flops
are cleared directly by trst_n as IEEE 1149.1 intends.

The fill FIFOs' pointers and the link credits belong to the fabric
domain's reset, because the L2 stop shares fabric_rst_n. Each domain can
be reset alone while the others run. What is seen at the ports in each
case, and what the first access after the reset returns, is given in
Minden-TBC interface, Resets.

A core reset clears the banks (valid bits, merge entries, waiters, pool,
fill buffer), the port stage, the crossbars, the miss places, the
configuration registers and the BIST controller. It leaves the core sides
of both FIFOs, their pointers and the outstanding-sector bits as they
are, because L2 may still return sectors requested before the reset. When
the core reset ends, the fill link drains: it reads and drops every fill
beat and takes no miss from the banks until no sector is outstanding.
Then it works normally. The banks accept fetches during the drain, and
their misses wait in the merge tables until the drain ends. The first fetch
after a core reset therefore misses, and it is answered from a fill that is
requested after the drain.

A fabric reset clears both FIFOs, each side through its own synchronized
copy of fabric_rst_n, reinitializes the credits and clears the
outstanding-sector bits. The banks keep their entries and waiters, drop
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

The fill link's core-side reset stage falls at the third core_clk edge
after fabric_rst_n falls. The write pointer clears at the fourth
fabric_clk edge and reaches the core side at the second core_clk edge
after that, so the order holds when the first core_clk edge after the
fall comes before that fourth fabric_clk edge. At any phase this needs the
core_clk period below three fabric_clk periods. The fabric side must likewise be in its reset
before the core side's cleared pointers reach it, which needs the
fabric_clk period below three core_clk periods.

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
levels. In bist mode the case analysis holds the bank's bist_mode port at
1. The wrappers' BIST multiplexers are selected by a register inside the
bank (bist_select), and case analysis does not pass through a register, so
bist mode times the functional paths into the macros as well as those from
the March C- engines. It is a superset of what a BIST run uses, never
optimistic.

Test
----

Scan chains
~~~~~~~~~~~

There are 16 top-level chains, from scan_in[k] to scan_out[k]. Chain k
enters segment k mod 2 of bank k/2 straight from scan_in[k], then passes
through a share of the top's core_clk flops in placement order, and ends
at scan_out[k]. Each bank has two segments of equal length to within one
flop, about 4,200 to 4,500 flops each at the bank netlists so far, and
each ends in the bank's own lockup latch. The top's shares set the
balance, and the chains must be equal to within 2%. In run top-4 every
chain held 4,731 or 4,732 flops, a spread of 0.02%.

The fabric_clk flops sit in the fill link between the four middle banks,
so they end the chains of those banks, chains 2 to 5 and 10 to 13. On
these chains a lockup latch (DLLx1, clocked by core_clk) follows the core
flops, and the fabric_clk flops come after it. Every chain therefore ends
on a rising-edge flop. Within a chain the flops under one clock gate follow
one another, which saves hold cells on the scan inputs. Each tbc_sync
instance is stitched as an ordered pair, first stage then second, so no
chain ends on a first stage. The reset synchronizers and the TAP are not
scanned, and the TAP bench covers the TAP.

In func, capture and bist the scan outputs are timed against the clock of
the chain's last flop, fabric_clk for chains 2 to 5 and 10 to 13 and
core_clk for the others. scan_in[k] reaches only the first flop of a bank
segment, which takes its functional input while scan_en is low, so in
those modes the setup check from scan_in into a bank's scan input is cut
(Minden-TBC timing constraints).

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

That is ten operations a word, 640 cycles over the 64 words of the data
macros, and the 32-word tag macros take part in the lower half of each
sweep. Each wrapper checks its own reads and reports a mismatch two cycles
after the read. bist_done therefore rises 645 cycles after bist_start: one
cycle in the bank's input register, one to start the engine, the 640
operations and three for the check of the last read. A macro's fail
bit is set on the first read that returns a wrong word and stays set until
the next bist_start or reset. bist_start also clears every index and vertex
valid bit and the replacement state. bist_done is cleared at bist_start and
set at the end of the run. The run ends by reading zeros, and the valid
bits stay cleared from bist_start to the end of the run, so every fetch
after BIST misses.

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
about 1.4:1. The derivation is in Sizes. In run bank-7 the outline is
130.5 um along the spine edge and 182.0 um deep.

The following describes a lower-row bank, whose spine edge is north. A
band of about 20 um along the spine edge holds the port registers, the
response pool and the pins. Below it the macros form two walls with a
logic column between them, and every macro keeps a 2 um halo:

- The west wall (MY, pins east) holds u_idata next to the band, then
  u_vdata0, then u_vdata2.
- The east wall (R0, pins west) holds u_itag, u_vtag0 and u_vtag1 stacked
  next to the band, then u_vdata1 facing u_vdata0, and u_vdata3 facing
  u_vdata2.

Each 512-bit read thus converges on the vertex select from the two halves of
a pair. The merge table, the fill buffer and the BIST engine sit in the
logic column near the band.

Across the bank, the walls take 2 x 33.25 = 66.5 um and four halo edges
8 um, which leaves a logic column of about 56 um in 130.5 um. Down a wall,
three 46.8 um macros take 140.4 um under the 20 um band, and four halo
edges 8 um, which leaves about 13.6 um to spare in 182.0 um. The three tag
macros stack to 3 x 11.2 + 2 x 2 = 37.6 um, within the depth of u_idata.

The bank has 477 signal pins, all on the spine edge on M5, in the
crossbar's bit order, with fill_ready right after fill_link_up. At one pin
every four M5 tracks (0.192 um) they take about 92 um of the 130.5 um
edge. The bank routes on M1 to M6.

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

The bank pins are the latest sinks of the top's tree, because each bank
adds its own tree of about 200 ps behind its pin. The top therefore takes
them off the tree builder and drives them from a trunk of seven BUFx24
cells:

- a root buffer beside the core_clk pin, whose wire runs straight up the
  middle channel between banks 1 and 2, about 225 um to the spine centre;
- at the spine centre, one buffer for each column of banks, whose wire
  runs along the spine to that column and drops to the pins of its lower
  and upper bank;
- two tap buffers, one beside the root in the south strip and one at the
  spine centre, from which the tree builder grows the register trees.

A column's wire carries only its own two pins, so the pins of the outer
columns are not charged through the wire to the inner ones.

Each bank pin is thus two buffers from the core_clk pin. The channel has
no rows, so the crossing cannot be repeated, and the trunk's wires run at
0.16 um on M6 and M7, the first width above the minimum that those layers
allow, with a fifth of the resistance. The register trees behind the
clock gates are built first, so that the trees on the taps count their
latency, and each tap is then delayed by whole buffers until the mean
arrival of its registers is within half a buffer of the banks' mean
register arrival, which is the pin's arrival plus the bank view's clock
tree path.

The router's extraction of run top-13 puts the bank pins 115 to 135 ps
after the core_clk pin. The sign-off's extraction reads the trunk's wide
wires at the minimum width's resistance, which puts the bank pins and the
spine's tap about 100 ps later at the slow corner. The routed top is
therefore closed on both readings by a timing ECO after fill. It swaps
the south tap's buffer for a slower cell, just enough that the strip's
port registers stay within the port-skew bar of the mean register
arrival on the sign-off's reading, and pads every hold miss of either
reading with delay cells while setup stays met on both. With it, the
flat timing of run top-13 puts every core_clk register of both levels
299 to 348 ps after the core_clk pin at the slow corner.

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
scan ports (scan\_\*)            50% of scan_clk, in shift; in func,
                                 capture and bist 500 ps against core_clk,
                                 and 625 ps against fabric_clk for
                                 scan_out of chains 2 to 5 and 10 to 13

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

The mesh decides the top's drop. Under the banks the cache draws about
2.4 W/mm2, so each VDD bump, one per 5,000 um2, feeds about 17 mA. The M8
and M9 straps are therefore 2.0 um wide, the widest the layers allow, and
alternate VDD and VSS every 3.125 um. Each net then has 32% of each layer,
a sheet of 0.401 x 6.25 / 2.0 = 1.25 ohm a square, and two straps of a net
lie wholly under every 16 um pad, which feeds them at ten points. With
1.6 um straps every 12.5 um (3.1 ohm a square) the spreading alone cost
about 18 mV.

The M7 straps come in VDD and VSS pairs 0.54 um apart, twelve pairs to a
bank column (11.556 um), and one pair straddles the middle of every bank.
The sign-off's drop analysis takes a hardened bank's current from the
middle of each of its M6 supply pins, so a strap there keeps that current
off the 0.288 um pins.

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

The bank's flop count follows from the field widths above. The table gives
that estimate at MERGE_ENTRIES = 12.

===================  ==============================================  ======
unit                 content                                         flops
===================  ==============================================  ======
tag state            valid bits 64 + 128, replacement 32 + 96           320
port inputs          req\_ 46, fill\_ 168, grants, configuration,       230
                     BIST, credit, link
pipeline             cycles 0 to 8, forward words                       720
merge table          12 entries x 31 bits                               372
waiter store         24 places x 55 bits, flags                       1,440
response pool        16 places x 166 bits                             2,660
fill buffer          3 sector buffers x 512 bits, beat valid bits,    1,580
                     sector state
port outputs         rsp\_ 166, miss\_ 38, ready and status 23          227
BIST engine          address, element, state                             40
total                                                                 7,589
===================  ==============================================  ======

Synthesis gives 8,659 registers at 12 entries (Merge table size, Second
sweep, after the third sector buffer), about 14% above the estimate. Each
merge entry adds about 180 registers and 580 cells, mostly its address
comparators and two waiter places.

The top has 8,359 scanned flops in run top-14.
Most of them are in the output stages (4 ports x 6 places), the fill FIFO
(8 x 170), the port registers and spine queues (4 x 5 x 48), and the miss
places. 1,438 of them are in the fabric domain, mostly the fill FIFO,
whose storage is written by the fabric side.

Bank outline
~~~~~~~~~~~~

In run bank-7 the 8,659 flops as SDFHx1 and the other cells take
4,848 um2. At 54% utilization with the macros, cells and macros need
(7,985 + 4,848) / 0.54, about 23,760 um2. The outline of that run is
130.5 x 182.0 um (23,742 um2, aspect 1.395), which puts the utilization at
54.05%. The five 64x256 macros alone take 33% of
it.

Scan
~~~~

With 8,659 flops in each bank and 8,359 at the top, the chains hold
8 x 8,659 + 8,359 = 77,631 flops, or about 4,852 a chain. Each bank
segment holds about 4,330 and the top's share about 522 on average. A 2%
balance is then about 97 flops, and one load shifts in about 48 us at
100 MHz.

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
becomes a bench test. ``make model`` runs both. The bank bench measures
FIGURE hit_latency_max_cycles over hits mixed with misses, fills and
replays (9 against the limit of 11), and the top bench's workload run
sends four hits a cycle, first with each port on its own bank and then
rotating over the banks, and prints FIGURE hit_triangles_per_cycle
(4.000). In every top run L2 drives random values on the beat fields
while ``l2_fill_valid`` is low, and one run slows the core clock to an
eighth of its rate, longer than a credit's way back to L2, so that the
fill FIFO fills to its last place between two reads. The port_stall run
ends with every port taking a response in a quarter of the cycles, and
fails when a response is passed by more than 64 later fetches of its
port to the same bank. The fill_burst run ends with L2 sending every
sector a second time as the interface allows, directly behind the first
whenever it holds a fill credit for the copy's beat 0. The core_reset run
ends with a core reset for each bank and merge entry, while L2 holds that
entry's sector and returns every other sector first, and fails on a fill
request before that sector has returned. The review findings
and the runs that cover them are listed in Minden-TBC design review.
