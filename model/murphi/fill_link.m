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
  OUTSTANDING_MAX : REQUEST_FIFO + L2_PLACES + FILL_FIFO;

  -- rule choices, set by the Makefile to replay a counterexample
  CLEAR_BUFFER_ON_ALLOCATION : false;
  LINK_DOWN_RESETS_MISS_PORT : true;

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

  -- version is the memory epoch at which L2 read the sector
  Beat : record
    request : Request;
    number : BeatNumber;
    version : Epoch;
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

  -- top, core domain
  miss_queue_full : boolean;
  miss_queue : Request;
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

  -- L2
  l2 : array [L2Place] of L2Slot;
  serving : boolean;
  serve_place : L2Place;
  serve_beat : BeatNumber;
  serve_version : Epoch;
  fill_credits : FillCount;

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

function fabric_up() : boolean;
begin
  return fabric_side = Running;
end;

function last_beats_in_fifo() : FillCount;
var n : FillCount;
begin
  n := 0;
  for i : FillPlace do
    if i < fill_count & fill_fifo[i].number = beats(fill_fifo[i].request.address) - 1 then
      n := n + 1;
    end;
  end;
  return n;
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
  undefine serve_beat;
  undefine serve_version;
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
  if entry[e].state = Free | entry[e].gen != b.request.gen | entry[e].address != b.request.address then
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
  outstanding := 0;
  draining := false;
  clear_request_fifo();
  clear_fill_fifo();
  request_credits := L2_PLACES;
  fill_freed := 0;
  clear_l2();
  fill_credits := FILL_FIFO;
  epoch := 0;
  core_reset := false;
  core_side := Running;
  fabric_side := Running;
  core_resets_left := CORE_RESETS;
  fabric_resets_left := FABRIC_RESETS;
  quiet := false;
end;

-- bank: a miss allocates an entry

ruleset a : Address do
  rule "allocate"
    !core_reset
    & exists e : EntryId do entry[e].state = Free end
    & !exists e : EntryId do
        entry[e].state != Free & entry[e].address = a & entry[e].gen = bank_gen
      end
  ==>
  var chosen : EntryId;
  begin
    -- lowest free entry, as the hardware picks it
    for e : EntryId do
      if entry[ENTRIES-1-e].state = Free then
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
    link_up() & miss_credit = 1 & entry[e].state = Unissued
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
==>
begin
  request_fifo[request_count] := miss_queue;
  request_count := request_count + 1;
  assert outstanding < OUTSTANDING_MAX "outstanding count overflows";
  outstanding := outstanding + 1;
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

  if b.number = beats(b.request.address) - 1 then
    assert outstanding > 0 "outstanding count underflows";
    outstanding := outstanding - 1;
  end;

  if draining then
    if outstanding = 0 then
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

-- L2: any buffered request, beats of one sector back to back

ruleset i : L2Place do
  rule "L2 starts a sector"
    fabric_up() & !serving & l2[i].full
  ==>
  begin
    serving := true;
    serve_place := i;
    serve_beat := 0;
    serve_version := epoch;
  end;
end;

rule "L2 sends a beat"
  fabric_up() & serving & fill_credits > 0
==>
begin
  assert fill_count < FILL_FIFO "beat arrives at a full fill FIFO";
  fill_fifo[fill_count].request := l2[serve_place].request;
  fill_fifo[fill_count].number := serve_beat;
  fill_fifo[fill_count].version := serve_version;
  fill_count := fill_count + 1;
  fill_credits := fill_credits - 1;

  if serve_beat = beats(l2[serve_place].request.address) - 1 then
    l2[serve_place].full := false;
    undefine l2[serve_place].request;
    serving := false;
    undefine serve_place;
    undefine serve_beat;
    undefine serve_version;
    assert request_credits < L2_PLACES "request credit returned twice";
    request_credits := request_credits + 1;
  else
    serve_beat := serve_beat + 1;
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
  if outstanding = 0 then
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
  outstanding := 0;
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

invariant "outstanding count exact"
  (fabric_up() & core_side = Running)
    -> outstanding = request_count + l2_count() + last_beats_in_fifo();

invariant "drain only while sectors are outstanding"
  draining & !core_reset -> outstanding > 0;

-- every open entry gets its sector once resets stop
liveness "every miss is filled"
  quiet -> (
    forall e : EntryId do entry[e].state = Free end
    & !miss_queue_full & request_count = 0 & fill_count = 0 & l2_count() = 0
    & outstanding = 0 & !draining & link_up() & fabric_up()
  );
