Minden-TBC interface
====================

This document gives what is seen at the ports and registers of tbc_top and
tbc_bank, closely enough to verify the design from it. The design itself is
described in the specification (Minden-TBC specification). Bit fields are
written ``[msb:lsb]``. Cycle numbers count core_clk edges.

Data formats
------------

Index sector
~~~~~~~~~~~~

An index sector is 32 bytes (256 bits) and holds eight triangle entries.
Entry ``j`` is bits ``[32j+31:32j]`` of the sector.

============  =====================================================
bits          field
============  =====================================================
``[31:12]``   vertex sector pointer (20 bits)
``[11:8]``    slot 2
``[7:4]``     slot 1
``[3:0]``     slot 0
============  =====================================================

Slots 0 to 9 name a vertex of the vertex sector. An entry whose three slots
are all 15 is an empty triangle. Any other slot value above 9 is a bad slot.

Vertex sector
~~~~~~~~~~~~~

A vertex sector is 64 bytes (512 bits). Vertex ``i`` (0 to 9) is bits
``[48i+47:48i]``, with x in ``[15:0]``, y in ``[31:16]`` and z in
``[47:32]`` of the vertex. Bits ``[511:480]`` are reserved and are never
returned.

Addresses
~~~~~~~~~

The index sector address (IA) is 30 bits in 32-byte units. The bank is
``IA[2:0]``, the index set ``IA[7:3]`` and the index tag ``IA[29:8]``.

The vertex sector address (VA) is 27 bits in 64-byte units,
``VA = {VWINDOW[6:0], pointer[19:0]}``. The vertex set is ``VA[4:0]`` and
the vertex tag ``VA[26:5]``. A vertex sector is cached in the bank of the
index sector that named it.

Request (48 bits)
~~~~~~~~~~~~~~~~~

=============  ===================  ==========================================
bits           fetch (op 00)        configuration (op 01 write, 10 read)
=============  ===================  ==========================================
``[47:46]``    ``00``               ``01`` or ``10`` (``11`` gives an error)
``[45:16]``    IA                   ``[45:40]`` register, ``[39:16]`` data
``[15:13]``    triangle 0 to 7      unused
``[12:0]``     request tag          request tag
=============  ===================  ==========================================

Response (176 bits)
~~~~~~~~~~~~~~~~~~~

==============  =============================================================
bits            field
==============  =============================================================
``[175:128]``   vertex named by slot 2
``[127:80]``    vertex named by slot 1
``[79:32]``     vertex named by slot 0; a configuration read returns its data
                in ``[55:32]``
``[31:19]``     request tag
``[18:16]``     triangle number (zero for configuration packets and op 11)
``[15:13]``     status
``[12:0]``      zero
==============  =============================================================

======  ===============  =====================================================
status  name             meaning
======  ===============  =====================================================
0       HIT              the three vertices are valid
1       EMPTY            the entry's slots are all 15; vertex fields are zero
2       BAD_SLOT         a slot above 9, not all 15; vertex fields are zero
3       CONFIG           configuration read data, or a write acknowledged
4       ERROR            op ``11``, an unknown register, or a write to a
                         read-only register; vertex fields are zero
======  ===============  =====================================================

The status of a fetch does not say whether it hit or missed the cache.
EMPTY and BAD_SLOT responses read no vertex sector. In a CONFIG or ERROR
response every bit of ``[175:32]`` outside the read data is zero, and a
write acknowledgment carries zero data.

Fill link request (40 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===============================================================
bits          field
============  ===============================================================
``[39]``      kind: 0 index sector (2 beats), 1 vertex sector (4 beats)
``[38:36]``   bank
``[35:31]``   merge entry of that bank
``[30]``      generation of that entry
``[29:0]``    IA (the top puts the bank number in ``[2:0]``), or VA in
              ``[26:0]`` with ``[29:27]`` zero
============  ===============================================================

Fill beat
~~~~~~~~~

A beat has 128 data bits and a 42-bit information field. L2 returns bits
``[39:0]`` of the request unchanged in ``l2_fill_info[39:0]`` and the beat
number in ``l2_fill_info[41:40]``. Beat ``n`` carries sector bits
``[128n+127:128n]``. The beats of one sector arrive one after another on the
link, beat 0 first, with no beat of another sector between them. Idle
cycles may come between them. Sectors may return in any order. L2 sends a
sector a second time only directly behind the first: the copy's beat 0
comes in the fabric cycle after the first's last beat, or L2 sends no
copy.
The cache reads ``l2_fill_info`` and ``l2_fill_data`` only in a cycle
with ``l2_fill_valid`` high, so they may hold any value in other cycles.

Top level ports (tbc_top)
-------------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  ===  =====  ==================================================
port            dir  width  description
==============  ===  =====  ==================================================
core_clk        in   1      1.0 GHz core clock; scan_clk in shift mode
core_rst_n      in   1      core reset, low active, asserted
                            asynchronously (shortest pulse in Resets)
fabric_clk      in   1      800 MHz fill link clock; scan_clk in shift mode
fabric_rst_n    in   1      fabric reset, low active, shared with the L2
                            stop (shortest pulse in Resets)
tck             in   1      50 MHz test clock
trst_n          in   1      TAP reset, low active, clears the TAP directly
==============  ===  =====  ==================================================

Traversal ports (N = 0 to 3, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==============================================
port                dir  width  description
==================  ===  =====  ==============================================
tpN_req_valid       in   1      request valid
tpN_req_ready       out  1      request accepted at an edge where both are 1
tpN_req_data        in   48     request
tpN_rsp_valid       out  1      response valid
tpN_rsp_ready       in   1      response taken at an edge where both are 1
tpN_rsp_data        out  176    response
==================  ===  =====  ==============================================

tpN_req_ready and tpN_rsp_valid, tpN_rsp_data come straight from registers.
tpN_req_ready does not depend on tpN_req_valid in the same cycle. Every
accepted request gets exactly one response on the port that sent it.
Responses of one port may return in any order, so the request tag is the
only way to match them. tpN_req_ready is low while the core domain is in
reset, while BIST runs, and for the cycles the configuration decoder needs.
tpN_req_valid may fall, and tpN_req_data change, before the request is
accepted.

L2 fill link (fabric_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==============================================
port                dir  width  description
==================  ===  =====  ==============================================
l2_req_valid        out  1      one fill request in this cycle
l2_req_data         out  40     fill request
l2_req_credit       in   1      L2 frees one request place
l2_fill_valid       in   1      one fill beat in this cycle
l2_fill_info        in   42     beat number, and the request's bits
l2_fill_data        in   128    beat data
l2_fill_credit      out  1      the cache frees one fill FIFO place
==================  ===  =====  ==============================================

After fabric_rst_n rises the cache holds 4 request credits (L2's request
buffer) and L2 holds 8 fill credits (the fill FIFO). Each valid cycle
spends one credit of its channel, and each credit pulse returns one. Both
sides clear their credit counts while fabric_rst_n is low. All l2\_ outputs
come straight from fabric_clk registers.

Test ports
~~~~~~~~~~

==================  ===  =====  ==============================================
port                dir  width  description
==================  ===  =====  ==============================================
tms, tdi            in   1      IEEE 1149.1, sampled on the rising tck edge
tdo                 out  1      changes on the falling tck edge
test_mode           in   1      1 in shift and capture; resets bypass their
                                synchronizers
scan_en             in   1      1 in shift
scan_in             in   16     chain inputs
scan_out            out  16     chain outputs
==================  ===  =====  ==============================================

Bank ports (tbc_bank)
---------------------

Every input is registered inside the bank before it is used, and every
output comes from a bank register. Only the core_clk domain is in the bank.

==================  ===  =====  ==============================================
port                dir  width  description
==================  ===  =====  ==============================================
core_clk            in   1      core clock
core_rst_n          in   1      synchronous reset from the top, low active,
                                held low for at least three cycles: after
                                a shorter reset, a fetch presented in the
                                first cycle after it can be allowed by a
                                req_ready from before the reset, and is
                                lost
req_valid           in   1      a fetch for this bank
req_port            in   2      traversal port of the fetch
req_addr            in   27     ``IA[29:3]``
req_tri             in   3      triangle
req_tag             in   13     request tag
req_ready           out  4      bit p high in cycle t: a port-p fetch
                                presented in cycle t+1 is accepted
rsp_grant           in   4      bit p high in cycle t: the bank may present
                                one port-p response in cycle t+2
rsp_pending         out  4      bit p: the bank holds a port-p response
                                that waits for a grant
rsp_valid           out  1      a response in this cycle
rsp_port            out  2      its traversal port
rsp_data            out  176    the response, as on tpN_rsp_data
miss_valid          out  1      one fill request in this cycle
miss_data           out  37     ``{kind, entry[4:0], generation,
                                address[29:0]}``, index address with
                                ``[2:0]`` zero
miss_credit         in   1      one miss place freed in the top
fill_valid          in   1      a fill beat for this bank
fill_beat           in   2      beat number
fill_kind           in   1      0 index, 1 vertex
fill_entry          in   5      merge entry
fill_gen            in   1      generation
fill_addr           in   30     sector address as on the link; for an
                                index sector ``[2:0]`` is not used
fill_data           in   128    beat data
fill_link_up        in   1      fabric domain out of reset, link running
fill_ready          out  1      high in cycle t: beat 0 of a sector presented
                                in cycle t+1 is accepted
cfg_vwindow         in   7      vertex window; a fetch presented in cycle
                                t uses the value of cycle t+3, or after an
                                index miss the value when its replay
                                selects the entry
cfg_inval           in   1      one-cycle invalidate, sent only while
                                cfg_inval_busy is low, and at least four
                                cycles after the previous pulse (busy shows
                                a pulse three cycles later); a fetch
                                presented in the cycle of the pulse or
                                later is answered only from sectors
                                requested after it
cfg_inval_busy      out  1      an entry of the previous generation is open
cfg_hit             out  1      one-cycle count of a fetch answered
                                without a fill
cfg_miss            out  1      one-cycle count of a merge entry allocated
bist_mode           in   1      BIST selected; no request and no fill
bist_start          in   1      one-cycle start of March C-
bist_idle           out  1      nothing in the pipeline, no open entry, no
                                waiter and no held response
bist_done           out  1      the last run has ended
bist_fail           out  8      itag, vtag0, vtag1, idata, vdata0 to vdata3
test_mode           in   1      test mode
scan_en             in   1      scan shift enable
scan_in             in   2      segment inputs
scan_out            out  2      segment outputs
==================  ===  =====  ==============================================

Request handshake
~~~~~~~~~~~~~~~~~

The top presents at most one fetch a cycle to a bank, and only for a port
whose req_ready bit was high in the cycle before. The edge at the end of
that cycle loads the fetch into the issue register (cycle 0), and a hit
leaves on rsp\_ in cycle 9. The bank starts with one miss credit after
core_rst_n and sends a miss only while it holds a credit.

Response grants
~~~~~~~~~~~~~~~

The top grants port p at bank b in cycle t only when port p has room for a
response arriving in cycle t+2. For each fetch that it presents to bank b
in cycle k, it grants that fetch's port at bank b in cycle k+8, so a hit
leaves in cycle 9 without waiting. It grants in other cycles to banks whose
rsp_pending bit is set. A grant that finds nothing to send is lost. The bank
presents at most one response a cycle, a fresh hit first when its port is
granted.

Fill handshake
~~~~~~~~~~~~~~

The top presents beat 0 of a sector to a bank in cycle t+1 only if the
bank's fill_ready was high in cycle t. A high fill_ready means that a sector
buffer is kept for that beat, in addition to the one taken by a beat 0
presented in cycle t. The later beats of the sector follow beat 0 without a
handshake and are always accepted. fill_ready is low during reset, while
fill_link_up is low and while bist_mode is high.

A beat presented in cycle t is taken only if fill_link_up is high in
cycles t and t+1. A sector that loses its last beat this way is not
installed, and its entry is sent again once the link is up, as is every
entry still waiting for its sector.

While beat 0 waits for its bank, the beats of other banks behind it in the
fill FIFO wait too. The wait is short, because fill ops take the first
issue slot in a bank and free their buffers in a fixed number of cycles.
In the drain after a core reset the top drops beats without the handshake.
A bank sends one fill request for each merge entry that it allocates, and
sends it again only after fill_link_up has been low.

Configuration registers
-----------------------

A configuration packet (op 01 or 10) arriving on any port is answered on
that port with status CONFIG or ERROR. Addresses are ``req[45:40]``.

=======  ==============  ====  =================================================
address  name            type  content
=======  ==============  ====  =================================================
0x00     IDENT           RO    ``24'h7BC001``
0x01     VWINDOW         RW    ``[6:0]`` vertex window, reset 0
0x02     CONTROL         RW    ``[0]`` counters enabled, reset 0
0x03     INVALIDATE      WO    any write invalidates every bank
0x04     HIT_COUNT       RW    fetches answered without a fill, 24 bits,
                               wraps; a write loads it
0x05     MISS_COUNT      RW    merge entries allocated, 24 bits, wraps;
                               a write loads it
0x06     STATUS          RO    ``[0]`` fill link up, ``[1]`` BIST running,
                               ``[2]`` BIST done since reset
=======  ==============  ====  =================================================

Bits outside the listed fields are ignored on a write and read as zero. A
read of a write-only register returns zero with status CONFIG. A write to
a read-only register, and any access to another address, returns ERROR and
changes nothing.

TAP instructions
----------------

The instruction register is 4 bits and selects IDCODE after reset.

============  ======  ========================================================
name          code    data register
============  ======  ========================================================
IDCODE        0001    32 bits, ``32'h107BC001``
MBIST_RUN     1000    1 bit; Update-DR with 1 starts a BIST run
MBIST_STATUS  1001    66 bits: ``[0]`` done, ``[1]`` running, ``[65:2]`` fail
                      bit of bank b macro m at ``2 + 8b + m``. Poll done for
                      the end of a run. done and running are synchronized
                      separately, so one capture as a run starts or ends can
                      read both 0 or both 1.
BYPASS        1111    1 bit; every unlisted code selects it too
============  ======  ========================================================

The IDCODE's manufacturer field is zero and is to be set at chip
integration.

Ordering and outcomes
---------------------

Two rules hold throughout: every accepted request gets exactly one
response on the port that sent it, and the responses of one port may come
back in any order. This section gives the outcome wherever requests can
meet on one address or one resource, or says that their order is free.
The cycles of a bank operation count from the cycle in which it is in the
bank's issue register (cycle 0), as in Request handshake.

One sector from two ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Fetches of one index sector from two ports, in the same cycle or a few
cycles apart, go to the same bank, which takes them one at a time (see
Bank conflicts). If the sector is not cached, the first fetch to reach its
compare stage allocates a merge entry, and every later one joins that
entry until the sector is installed. L2 receives one fill request for the
sector, MISS_COUNT counts one entry for it, and both fetches are answered
from that one fill. The order of the two responses is free.

The same holds for two fetches of one sector from one port, and for
fetches of different index sectors in one bank that name one vertex
sector. Fetches in two banks that name one vertex sector each bring it into
their own bank, so L2 receives one request for it from each bank.

A miss and a fill of one sector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a sector's fill is being installed, a fetch of that sector is
answered in one of two ways. A fetch that reaches its compare stage before
the fill op's compare stage joins the open entry and is answered from the
fill. A fetch issued after the fill op hits. No fetch falls between them,
because the entry keeps taking waiters until its fill op has passed the
compare stage, the issue slot two cycles after a fill op is always empty,
and the operation issued in the cycle after a fill op sees the new tag.
Which of the two a given fetch gets depends on timing inside the bank and
is not part of the interface. Both give the same response.

A fill that matches no open entry of its bank (by entry number,
generation, kind and address) is dropped and changes nothing. A sector
that L2 sends a second time (Fill beat) is dropped in the same way,
because an entry takes no more beats once it holds its whole sector.

A fetch behind a fill op
~~~~~~~~~~~~~~~~~~~~~~~~

A fill op writes the new sector's tag into one way of a set. A fetch of the
same set that is issued in the cycle after the fill op compares against
the tag word as the fill op leaves it: the new tag in the victim way, and
the other way of that tag macro unchanged. This holds although the tag
macro still returns the old word to that fetch. The fetch therefore hits
on the new sector and on a sector held in another way, and misses only on
the sector that the fill op evicted. A fetch issued before the fill op
sees the set as it was.

The victim is the lowest-numbered invalid way of the set, or else the
least recently used way (for the vertex tags, the tree LRU way described
in Minden-TBC specification, Memories).

Bank conflicts
~~~~~~~~~~~~~~

A bank takes at most one fetch a cycle. When the fetches at the heads of
two or more request ports name one bank in the same cycle, the top
presents one of them, chosen round-robin among the ports that the bank is
ready for, and the others wait in the top. A waiting fetch holds back the
later requests of its own port, but not those of other ports. The order in
which a bank takes fetches of different ports is free. Fetches of one port
reach the banks in the order in which they were accepted, although their
responses may still return in any order. Four ports that hit in four
different banks are answered at one triangle a cycle each.

Stalled response ports
~~~~~~~~~~~~~~~~~~~~~~

A port whose consumer holds tpN_rsp_ready low keeps its responses in its
output stage and in the banks' response pools. In each bank it can hold at
most 12 of the 16 pool places and 18 of the 24 waiter places. Because a
port counts the issue slots already promised to it, a held port can stop a
place or two below 12. The other ports go on receiving responses from
every bank, at a lower rate where the pool is the limit, and the fill link
keeps moving.

In each bank the pooled responses of one port leave round-robin over the
16 pool places, so a waiting response is passed by at most 15 pooled
responses of its port from that bank. A fresh hit whose port is granted
in cycle 8 leaves at once and can pass it as well, so the interface gives
no strict bound on how many later responses of a port and bank come
first. No bound is given either on how long a pending response waits
while its port takes responses and streams fetches. The port's grant
logic then leaves a grant cycle free for pending responses from time to
time (Minden-TBC specification, Response crossbar and grants), but a
fresh hit of another port at the same bank takes the bank's response
slot first, and the grant is lost.

In the top, grants are given for each pair of bank and port, so stalled
ports never hold back the responses of other ports there. In a bank, two
stalled ports can together hold all 16 pool places. That bank then
accepts no fetch from any port until one of the stalled consumers takes
responses again. No response is lost, and fills go on, since fill ops need
no pool place.

Configuration against fetches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write is seen by every request, on any port, that is
accepted after the write's response has appeared on its port. A request
accepted earlier may see the old value or the new one. A fetch uses one
vertex window value, the one in its bank when the fetch selects its entry,
and a fetch that waits for a vertex sector keeps the vertex address that it
formed.

The configuration unit executes one packet at a time. Packets of one port
are taken in the order in which they were accepted, so a read after a write
on the same port returns the written value. Between packets of different
ports that arrive together the order is free, the write taken last wins,
and a read returns the value before or after a write of another port.

HIT_COUNT and MISS_COUNT count events in the banks, which reach the
counters a few cycles later. A read may or may not include fetches
answered shortly before it. A write loads the counter, and increments that
reach it in the same cycle are dropped. Events in flight when CONTROL[0]
changes may or may not be counted.

Invalidate against fetches and open misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response to a write of INVALIDATE is sent after every bank has cleared
its valid bits and advanced its generation. A fetch accepted after that
response, on any port, is answered only from sectors whose fill requests
left the cache after the invalidate was accepted. If memory is rewritten
before the invalidate is sent, such a fetch therefore returns the new
data.

A fetch accepted before the response may return the old triangle, the new
one, or the old index entry with the new vertex sector, because the two
sectors are looked up at different times.

Merge entries that are open at the invalidate still receive their fills.
Those fills answer the entries' waiters through a replay, which misses and
reads the sector again, and they install nothing. A sector may therefore
be requested twice, once in each generation, and the two requests differ
in the generation bit.

A second invalidate is answered only when no bank has an entry of the
previous generation open, that is, once every fill requested before the
first invalidate has returned. Until then the configuration unit takes no
other packet, so a configuration packet on any port waits at the head of
its port, and holds back that port's later requests. Fetches on other ports
go on. If the fill link is down, the wait lasts until the link is up and
those fills have returned.

BIST against traffic
~~~~~~~~~~~~~~~~~~~~

After Update-DR of MBIST_RUN with 1, the cache closes all four request
ports (tpN_req_ready low) within five core_clk cycles of the tck edge that
ends Update-DR. Every request accepted before the ports closed is
answered, and BIST starts only when all of those responses have been
taken, so a consumer that holds tpN_rsp_ready low delays the run. Every
fill requested before the run has returned before it starts. No request is
accepted while BIST runs, and L2 receives no fill request. On a quiet cache
a run keeps the ports closed for 656 core_clk cycles.

When the run ends, the ports reopen with every valid bit clear, and every
fetch misses until its sector has been read from L2 again. This includes
fetches whose tags are zero, although the macros hold zeros after March
C-. The configuration registers keep their values through a run. An
MBIST_RUN while a run is waiting or in progress starts no second run.

Resets
------

Each reset port may be asserted alone in mid-traffic while the other
domains run. While a domain is in reset, none of its ports accepts a
transfer. core_rst_n is held low for at least four core_clk cycles, and
fabric_rst_n for at least four fabric_clk cycles and four core_clk
cycles.

Core reset
~~~~~~~~~~

Within four core_clk cycles after core_rst_n falls, tpN_req_ready and
tpN_rsp_valid are low, and they stay low while the core domain is in
reset. Every request accepted and not yet answered, and every response not
yet taken, is lost. The rule that every accepted request is answered holds
between core resets. The configuration registers return to their reset
values, the counters and STATUS[2] clear, and a BIST run in progress stops
with done and the fail bits clear.

The fill link keeps its FIFOs and credits, because the L2 ports belong to
the fabric domain. The cache goes on sending the fill requests already in
its request FIFO. The core side of the fill FIFO drains it while the core
domain is in reset and drops every beat, and each beat taken returns its
fill credit, so L2 may go on sending. The core side keeps draining after
the reset, as described below.

tpN_req_ready rises within 16 core_clk cycles after core_rst_n rises. A
fetch accepted then, including one presented in the first cycle after the
reset ends, misses, since every valid bit is clear. The cache first drops
every beat of the sectors requested before the reset, and sends new fill
requests only when all of those sectors have returned. The first fetches
after a core reset are therefore answered from data that L2 reads after
the reset, never from a fill requested before it. A configuration read
returns the reset values.

Fabric reset
~~~~~~~~~~~~

Within four fabric_clk cycles after fabric_rst_n falls, l2_req_valid and
l2_fill_credit are low, and they stay low while fabric_rst_n is low. Both
sides hold no credits, and STATUS[0] reads 0 until the link is up again. The core domain goes on.
Hits are answered as usual, and misses wait in the banks. A sector that
was partly received is dropped. Every fill request that was sent or queued
before the reset is sent again after it, with its entry number and
generation.

After fabric_rst_n rises, the cache holds 4 request credits and L2 holds 8
fill credits, the link comes up, STATUS[0] reads 1 and the banks send
their open entries. L2 receives one request after the reset for each entry
that was open, and no sector split by the reset is ever installed. Every
request accepted before, during or after a fabric reset is answered. A
fetch presented in the first cycle after the reset ends is answered as
usual, at once on a hit and from a fill requested on the restarted link on
a miss.

TAP reset
~~~~~~~~~

trst_n low clears the TAP at once, into Test-Logic-Reset with IDCODE in the
instruction register. The core and fabric domains are not affected. Traffic
goes on, a BIST run in progress continues to its end, and a TAP reset never
starts a run.

After trst_n rises, the TAP follows TMS from the first rising tck edge. For
example, TMS 0, 1, 0, 0 on the first four edges reaches Shift-DR with
IDCODE selected, and the following edges shift out ``32'h107BC001`` from
its least significant bit. MBIST_STATUS reads the state of the last run,
which a TAP reset does not change.
