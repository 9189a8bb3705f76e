-- Fill link of Minden-TBC: one bank, the top's core side, both FIFOs and L2

const
  ENTRIES : 2;
  ADDRESSES : 2;
  INDEX_BEATS : 2;
  VERTEX_BEATS : 3;
  REQUEST_FIFO : 2;
  L2_PLACES : 2;
  FILL_FIFO : 2;
  INVALIDATES : 2;
  CORE_RESETS : 1;
  FABRIC_RESETS : 1;
  REPEATS : 0;
  OUTSTANDING_MAX : REQUEST_FIFO + L2_PLACES + FILL_FIFO;

  -- rule choices, set by the Makefile to replay a counterexample
  CLEAR_BUFFER_ON_ALLOCATION : false;
  LINK_DOWN_RESETS_MISS_PORT : true;
  COUNT_EVERY_LAST_BEAT : false;
  CLEAR_ONLY_IF_SET_AT_BEAT_0 : true;

type
  EntryId : 0..ENTRIES-1;
  Address : 0..ADDRESSES-1;
  Generation : 0..1;
  Epoch : 0..INVALIDATES;
  BeatNumber : 0..VERTEX_BEATS-1;
  BeatCount : 0..VERTEX_BEATS;
  RequestPlace : 0..REQUEST_FIFO-1;
  RequestCount : 0..REQUEST_FIFO;
  L2Place : 0..L2_PLACES-1;
  L2Count : 0..L2_PLACES;
  FillPlace : 0..FILL_FIFO-1;
  FillCount : 0..FILL_FIFO;
  Outstanding : 0..OUTSTANDING_MAX;

  EntryState : enum { Free, Unissued, Issued };
  ResetPhase : enum { Running, Waiting, Held };

  -- seq is a model-only tag that tells two requests of one entry apart
  Request : record
    entry : EntryId;
    gen : Generation;
    address : Address;
    seq : 0..1;
  end;

  -- version is the memory epoch at which L2 read the sector, and copy
  -- marks the beats of a sector that L2 sends a second time
  Beat : record
    request : Request;
    number : BeatNumber;
    version : Epoch;
    copy : boolean;
  end;

  MergeEntry : record
    state : EntryState;
    address : Address;
    gen : Generation;
    epoch : Epoch;
  end;

  Assembly : record
    count : BeatCount;
    entry : EntryId;
    seq : 0..1;
    version : Epoch;
    torn : boolean;
  end;

  L2Slot : record
    full : boolean;
    request : Request;
  end;

var
  -- bank
  entry : array [EntryId] of MergeEntry;
  bank_gen : Generation;
  miss_credit : 0..1;
  next_seq : 0..1;
  buffer : Assembly;

  -- top, core domain: the outstanding-sector bits of the bank's entries,
  -- whether the sector now arriving had its bit set at beat 0, and the
  -- single count of the weaker reading (COUNT_EVERY_LAST_BEAT)
  miss_queue_full : boolean;
  miss_queue : Request;
  pending : array [EntryId] of boolean;
  awaited : boolean;
  outstanding : Outstanding;
  draining : boolean;

  -- request FIFO, core to fabric
  request_fifo : array [RequestPlace] of Request;
  request_count : RequestCount;

  -- fill FIFO, fabric to core
  fill_fifo : array [FillPlace] of Beat;
  fill_count : FillCount;

  -- top, fabric domain
  request_credits : L2Count;
  fill_freed : FillCount;

  -- L2, and the entry of a copy whose beat 0 has not yet reached the core
  -- side
  l2 : array [L2Place] of L2Slot;
  serving : boolean;
  serve_place : L2Place;
  serve_request : Request;
  serve_beat : BeatNumber;
  serve_version : Epoch;
  serve_copy : boolean;
  fill_credits : FillCount;
  repeats_left : 0..REPEATS;
  copy_ahead : boolean;
  copy_entry : EntryId;

  -- memory epoch, advanced by each invalidate
  epoch : Epoch;

  -- resets
  core_reset : boolean;
  core_side : ResetPhase;
  fabric_side : ResetPhase;
  core_resets_left : 0..CORE_RESETS;
  fabric_resets_left : 0..FABRIC_RESETS;
  quiet : boolean;

-- helpers

-- address 0 is an index sector and address 1 a vertex sector, which is
-- shown with three beats instead of four
function beats(a : Address) : BeatCount;
begin
  return (a = 0) ? INDEX_BEATS : VERTEX_BEATS;
end;

function link_up() : boolean;
begin
  return core_side = Running & !core_reset;
end;

-- fill_link_up as the bank sees it, low during the drain
function bank_link_up() : boolean;
begin
  return link_up() & !draining;
end;

function fabric_up() : boolean;
begin
  return fabric_side = Running;
end;

function last_beats_in_fifo() : FillCount;
var n : FillCount;
begin
  n := 0;
  for i : FillPlace do
    if i < fill_count & !fill_fifo[i].copy & fill_fifo[i].number = beats(fill_fifo[i].request.address) - 1 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a request of entry e in the request FIFO or in L2, or the last beat of
-- its sector in the fill FIFO
function in_flight(e : EntryId) : boolean;
begin
  for i : RequestPlace do
    if i < request_count & request_fifo[i].entry = e then
      return true;
    end;
  end;
  for i : L2Place do
    if l2[i].full & l2[i].request.entry = e then
      return true;
    end;
  end;
  for i : FillPlace do
    if i < fill_count & !fill_fifo[i].copy & fill_fifo[i].request.entry = e
       & fill_fifo[i].number = beats(fill_fifo[i].request.address) - 1 then
      return true;
    end;
  end;
  return false;
end;

function none_outstanding() : boolean;
begin
  if COUNT_EVERY_LAST_BEAT then
    return outstanding = 0;
  end;
  return forall e : EntryId do !pending[e] end;
end;

procedure clear_outstanding();
begin
  outstanding := 0;
  for e : EntryId do
    pending[e] := false;
  end;
  awaited := false;
end;

function l2_count() : L2Count;
var n : L2Count;
begin
  n := 0;
  for i : L2Place do
    if l2[i].full then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_buffer();
begin
  buffer.count := 0;
  undefine buffer.entry;
  undefine buffer.seq;
  undefine buffer.version;
  undefine buffer.torn;
end;

procedure free_entry(e : EntryId);
begin
  entry[e].state := Free;
  undefine entry[e].address;
  undefine entry[e].gen;
  undefine entry[e].epoch;
end;

procedure clear_request_fifo();
begin
  request_count := 0;
  undefine request_fifo;
end;

procedure clear_fill_fifo();
begin
  fill_count := 0;
  undefine fill_fifo;
  copy_ahead := false;
  undefine copy_entry;
end;

procedure pop_request_fifo();
begin
  for i : RequestPlace do
    if i < REQUEST_FIFO-1 then
      request_fifo[i] := request_fifo[i+1];
    end;
  end;
  undefine request_fifo[REQUEST_FIFO-1];
  request_count := request_count - 1;
end;

procedure pop_fill_fifo();
begin
  for i : FillPlace do
    if i < FILL_FIFO-1 then
      fill_fifo[i] := fill_fifo[i+1];
    end;
  end;
  undefine fill_fifo[FILL_FIFO-1];
  fill_count := fill_count - 1;
end;

procedure clear_l2();
begin
  for i : L2Place do
    l2[i].full := false;
    undefine l2[i].request;
  end;
  serving := false;
  undefine serve_place;
  undefine serve_request;
  undefine serve_beat;
  undefine serve_version;
  undefine serve_copy;
  copy_ahead := false;
  undefine copy_entry;
end;

procedure reset_miss_port();
begin
  miss_credit := 1;
  miss_queue_full := false;
  undefine miss_queue;
end;

-- the bank takes one beat that the core side passes on
procedure bank_beat(b : Beat);
var e : EntryId;
begin
  e := b.request.entry;
  if entry[e].state != Issued | entry[e].gen != b.request.gen | entry[e].address != b.request.address then
    return;
  end;

  if b.number = 0 then
    buffer.count := 1;
    buffer.entry := e;
    buffer.seq := b.request.seq;
    buffer.version := b.version;
    buffer.torn := false;
  elsif buffer.count = b.number & buffer.entry = e then
    buffer.count := buffer.count + 1;
    if buffer.seq != b.request.seq | buffer.version != b.version then
      buffer.torn := true;
    end;
  else
    return;
  end;

  if buffer.count = beats(b.request.address) then
    -- an entry of the current generation installs what it got
    if entry[e].gen = bank_gen then
      assert !buffer.torn "sector completed from beats of two requests";
      assert buffer.version >= entry[e].epoch "stale sector installed";
    end;
    free_entry(e);
    clear_buffer();
  end;
end;

startstate "power on"
begin
  for e : EntryId do
    free_entry(e);
  end;
  bank_gen := 0;
  next_seq := 0;
  clear_buffer();
  reset_miss_port();
  clear_outstanding();
  draining := false;
  clear_request_fifo();
  clear_fill_fifo();
  request_credits := L2_PLACES;
  fill_freed := 0;
  clear_l2();
  fill_credits := FILL_FIFO;
  repeats_left := REPEATS;
  epoch := 0;
  core_reset := false;
  core_side := Running;
  fabric_side := Running;
  core_resets_left := CORE_RESETS;
  fabric_resets_left := FABRIC_RESETS;
  quiet := false;
end;

-- bank: a miss allocates an entry

-- A copy comes directly behind its sector, and its beat 0 passes the core
-- side before the bank can send a request for the entry, before such a
-- request reaches the request FIFO and, outside a drain, before the bank can
-- allocate the entry again (Minden-TBC specification, Fill link).
function copy_holds(e : EntryId) : boolean;
begin
  return copy_ahead & copy_entry = e;
end;

function allocatable(e : EntryId) : boolean;
begin
  return entry[e].state = Free & !copy_holds(e);
end;

ruleset a : Address do
  rule "allocate"
    !core_reset
    & exists e : EntryId do allocatable(e) end
    & !exists e : EntryId do
        entry[e].state != Free & entry[e].address = a & entry[e].gen = bank_gen
      end
  ==>
  var chosen : EntryId;
  begin
    -- lowest free entry, as the hardware picks it
    for e : EntryId do
      if allocatable(ENTRIES-1-e) then
        chosen := ENTRIES-1-e;
      end;
    end;
    entry[chosen].state := Unissued;
    entry[chosen].address := a;
    entry[chosen].gen := bank_gen;
    entry[chosen].epoch := epoch;
    if CLEAR_BUFFER_ON_ALLOCATION then
      clear_buffer();
    end;
  end;
end;

ruleset e : EntryId do
  rule "send miss"
    bank_link_up() & miss_credit = 1 & entry[e].state = Unissued & !copy_holds(e)
  ==>
  begin
    assert !miss_queue_full "miss arrives at a full miss queue";
    miss_credit := 0;
    entry[e].state := Issued;
    miss_queue_full := true;
    miss_queue.entry := e;
    miss_queue.gen := entry[e].gen;
    miss_queue.address := entry[e].address;
    miss_queue.seq := next_seq;
    next_seq := 1 - next_seq;
  end;
end;

-- software rewrites memory and invalidates, once no old entry is open
rule "invalidate"
  !core_reset & epoch < INVALIDATES
  & !exists e : EntryId do entry[e].state != Free & entry[e].gen != bank_gen end
==>
begin
  bank_gen := 1 - bank_gen;
  epoch := epoch + 1;
end;

-- top, core domain

rule "miss to request FIFO"
  link_up() & !draining & miss_queue_full & request_count < REQUEST_FIFO
  & !copy_holds(miss_queue.entry)
==>
begin
  request_fifo[request_count] := miss_queue;
  request_count := request_count + 1;
  if COUNT_EVERY_LAST_BEAT then
    assert outstanding < OUTSTANDING_MAX "outstanding count overflows";
    outstanding := outstanding + 1;
  else
    assert !pending[miss_queue.entry] "entry requested while outstanding";
    pending[miss_queue.entry] := true;
  end;
  miss_queue_full := false;
  undefine miss_queue;
  assert miss_credit = 0 "miss credit returned to a bank that holds one";
  miss_credit := 1;
end;

rule "pop fill beat"
  link_up() & fill_count > 0
==>
var b : Beat;
begin
  b := fill_fifo[0];
  pop_fill_fifo();
  assert fill_freed < FILL_FIFO "more fill places freed than exist";
  fill_freed := fill_freed + 1;

  if b.number = 0 then
    awaited := pending[b.request.entry];
    if b.copy then
      copy_ahead := false;
      undefine copy_entry;
    end;
  end;

  if b.number = beats(b.request.address) - 1 then
    if COUNT_EVERY_LAST_BEAT then
      assert outstanding > 0 "outstanding count underflows";
      outstanding := outstanding - 1;
    elsif awaited | !CLEAR_ONLY_IF_SET_AT_BEAT_0 then
      pending[b.request.entry] := false;
    end;
    awaited := false;
  end;

  if draining then
    if none_outstanding() then
      draining := false;
    end;
  else
    bank_beat(b);
  end;
end;

-- top, fabric domain

rule "send request to L2"
  fabric_up() & request_count > 0 & request_credits > 0
==>
var placed : boolean;
begin
  request_credits := request_credits - 1;
  placed := false;
  for i : L2Place do
    if !placed & !l2[i].full then
      l2[i].full := true;
      l2[i].request := request_fifo[0];
      placed := true;
    end;
  end;
  assert placed "request arrives at a full L2 buffer";
  pop_request_fifo();
end;

rule "return fill credit"
  fabric_up() & fill_freed > 0
==>
begin
  fill_freed := fill_freed - 1;
  assert fill_credits < FILL_FIFO "L2 holds more fill credits than places";
  fill_credits := fill_credits + 1;
end;

-- L2: any buffered request, beats of one sector back to back, and a sector
-- may be sent a second time directly behind the first

ruleset i : L2Place do
  rule "L2 starts a sector"
    fabric_up() & !serving & l2[i].full
  ==>
  begin
    serving := true;
    serve_place := i;
    serve_request := l2[i].request;
    serve_beat := 0;
    serve_version := epoch;
    serve_copy := false;
  end;
end;

ruleset again : boolean do
  rule "L2 sends a beat"
    fabric_up() & serving & fill_credits > 0
    & (!again | (!serve_copy & repeats_left > 0 & serve_beat = beats(serve_request.address) - 1))
  ==>
  begin
    assert fill_count < FILL_FIFO "beat arrives at a full fill FIFO";
    fill_fifo[fill_count].request := serve_request;
    fill_fifo[fill_count].number := serve_beat;
    fill_fifo[fill_count].version := serve_version;
    fill_fifo[fill_count].copy := serve_copy;
    fill_count := fill_count + 1;
    fill_credits := fill_credits - 1;

    if serve_beat = beats(serve_request.address) - 1 then
      if !serve_copy then
        l2[serve_place].full := false;
        undefine l2[serve_place].request;
        undefine serve_place;
        assert request_credits < L2_PLACES "request credit returned twice";
        request_credits := request_credits + 1;
      end;
      if again then
        repeats_left := repeats_left - 1;
        serve_beat := 0;
        serve_copy := true;
        copy_ahead := true;
        copy_entry := serve_request.entry;
      else
        serving := false;
        undefine serve_request;
        undefine serve_beat;
        undefine serve_version;
        undefine serve_copy;
      end;
    else
      serve_beat := serve_beat + 1;
    end;
  end;
end;

-- core reset alone: the FIFO pointers and the outstanding count survive

rule "core reset asserted"
  !quiet & !core_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset := true;
  for e : EntryId do
    free_entry(e);
  end;
  bank_gen := 0;
  clear_buffer();
  reset_miss_port();
  draining := true;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
  if none_outstanding() then
    draining := false;
  end;
end;

-- fabric reset alone: each side clears through its own copy, and the two
-- copies overlap, so neither side releases before both have asserted

rule "fabric reset asserted"
  !quiet & fabric_side = Running & core_side = Running & fabric_resets_left > 0
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  fabric_side := Waiting;
  core_side := Waiting;
end;

rule "fabric side enters reset"
  fabric_side = Waiting
==>
begin
  fabric_side := Held;
  clear_request_fifo();
  clear_fill_fifo();
  request_credits := 0;
  fill_freed := 0;
  clear_l2();
  fill_credits := 0;
end;

rule "core side enters reset"
  core_side = Waiting
==>
begin
  core_side := Held;
  clear_request_fifo();
  clear_fill_fifo();
  clear_outstanding();
  draining := false;
  for e : EntryId do
    if entry[e].state = Issued then
      entry[e].state := Unissued;
    end;
  end;
  clear_buffer();
  if LINK_DOWN_RESETS_MISS_PORT then
    reset_miss_port();
  end;
end;

rule "fabric side leaves reset"
  fabric_side = Held & core_side != Waiting
==>
begin
  fabric_side := Running;
  request_credits := L2_PLACES;
  fill_credits := FILL_FIFO;
end;

rule "core side leaves reset"
  core_side = Held & fabric_side != Waiting
==>
begin
  core_side := Running;
end;

-- no reset starts after this, for the liveness check
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- credits

invariant "request credits conserved"
  fabric_up() -> request_credits + l2_count() = L2_PLACES;

invariant "fill credits conserved"
  (fabric_up() & core_side = Running)
    -> fill_credits + fill_count + fill_freed = FILL_FIFO;

invariant "miss credit conserved"
  !core_reset -> miss_credit + (miss_queue_full ? 1 : 0) = 1;

invariant "outstanding sectors exact"
  (fabric_up() & core_side = Running)
    -> (COUNT_EVERY_LAST_BEAT
          ? outstanding = request_count + l2_count() + last_beats_in_fifo()
          : forall e : EntryId do pending[e] = in_flight(e) end);

invariant "drain only while sectors are outstanding"
  draining & !core_reset -> !none_outstanding();

-- every open entry gets its sector once resets stop
liveness "every miss is filled"
  quiet -> (
    forall e : EntryId do entry[e].state = Free end
    & !miss_queue_full & request_count = 0 & fill_count = 0 & l2_count() = 0
    & !serving & none_outstanding() & !draining & link_up() & fabric_up()
  );
