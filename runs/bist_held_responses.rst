BIST behind held responses
==========================

The fault
---------

The BIST controller waits until the top and every bank have been idle for
eight cycles in a row (Minden-TBC specification, BIST controller). The
top's idle term is built in ``rtl/top/tbc_top.v`` from the port registers,
spine queues, crossbar registers, response grants, the configuration
decoder and the fill link, all with AND. The fault below makes the fill
link's idle alone enough::

    old: & (grant_busy == 4'd0) & config_idle & link_idle;
    new: & (grant_busy == 4'd0) & config_idle | link_idle;

With it, a run starts while a response port still holds responses that
a consumer has not taken, as long as the banks and the fill link are
idle. At the ports the run then ends and the ports reopen before those
responses are taken, which Minden-TBC interface, BIST against traffic,
does not allow. The mbist run of the top bench started its run in
mid-traffic with consumers that take a response in 80% of the cycles, so
no response waited at a port for the eight idle cycles, and the run
passed with the fault.

The check
---------

The mbist run now holds a second BIST run behind port 0. After the first
run and a new warm-up it stops port 0's consumer, sends four fetches of
warm sectors on banks 0 to 3, which fit in the port's six output places,
and checks that they went to no L2 request, that port 0 shows a response
and that exactly these four are outstanding. Then it writes MBIST_RUN
with 1 and, from five cycles after the tck edge that ends Update-DR:

- no request port may show tpN_req_ready high for 2,000 cycles and the
  MBIST_STATUS read after them,
- that MBIST_STATUS read must show running and not done,
- after the consumer resumes, the ports may reopen no earlier than 645
  cycles after the last held response was taken, the time from
  bist_start to bist_done (Minden-TBC specification, Memory BIST), and
- MBIST_STATUS then shows done, not running, and no fail bit.

The bench's scoreboard checks the four held responses as usual.

Runs
----

All runs are of the top bench of this record's commit, with the
simulator named in ``tools/README.rst`` on four threads and
``+test=mbist``, on the RTL of commit f0ee443, which this commit does
not change.

==========================================  ====================  =====================================
RTL                                         seeds                 result
==========================================  ====================  =====================================
as committed, core_clk 1.0 ns               1 to 100              all pass; ports reopen 659 cycles
                                                                  after the last held response in
                                                                  every seed
as committed, core_clk 1.3 ns               2 to 4                all pass
as committed, core_clk 0.9, 1.1, 1.7, 2.3   5                     all pass
with the fault above                        1 to 30               all fail, three errors each
==========================================  ====================  =====================================

The sign-off command's bench check (``--only bench``) ran the twelve
runs of the top bench as well: all 17 items pass on the RTL, and with
the fault in a scratch clone only the mbist run fails, with the same
three errors.

Seed 1 with the fault, in the simulator named above::

    ERROR cycle 20173: tp0_req_ready high while port 0 held responses from before the run
    ERROR cycle 23133: MBIST_STATUS done 1 running 0 while port 0 held responses from before the run
    BIST behind held responses: last one taken at cycle 23138, ports reopened at cycle 23138
    ERROR cycle 23138: ports reopened 0 cycles after the held responses were taken, before a whole run
    BENCH FAIL: 3 errors

The fault was put into a copy of ``tbc_top.v`` outside the repository for
these runs. The sign-off command's own mutants of the top are separate
and are counted in the sign-off records.

What this leaves
----------------

The check holds only port 0's output places busy. No run holds the port
registers, spine queues, crossbar registers or the configuration decoder
busy for eight cycles while the banks and the fill link are idle, so a
fault that dropped one of those terms alone is not known to be caught.
