-- Bank pipeline of Minden-TBC, one rule a core_clk cycle, one set

const
  PORTS : 2;
  INDEX_SECTORS : 3;
  VERTEX_SECTORS : 2;
  ENTRIES : 2;
  WAITERS : 2 * ENTRIES;
  WAITER_CAP : 3;
  POOL : 3;
  POOL_CAP : 2;
  REQUESTS : 3;
  LAST_STAGE : 8;
  IDLE_LIMIT : 16;
  PORT_0_CAN_STALL : false;

  -- rule choices, set by the Makefile to replay a counterexample
  READY_COUNTS_CLAIMS : true;
  FORWARD_MERGED_WORD : true;
  REPLAY_PASSES_BLOCKED_PORT : true;
  FREE_AFTER_COMPARE : true;

type
  Port : 0..PORTS-1;
  PortChoice : 0..PORTS;
  Way : 0..1;
  IndexSector : 0..INDEX_SECTORS-1;
  VertexSector : 0..VERTEX_SECTORS-1;
  Sector : 0..INDEX_SECTORS-1;
  EntryId : 0..ENTRIES-1;
  EntryChoice : 0..ENTRIES;
  RequestCount : 0..REQUESTS;
  Stage : 0..LAST_STAGE;
  Count : 0..16;
  WaiterPlace : 0..WAITERS-1;
  WaiterCount : 0..WAITERS;
  PoolPlace : 0..POOL-1;
  PoolCount : 0..POOL;

  Kind : enum { IndexKind, VertexKind };

  -- Gone marks the slot of a first-pass fetch that left as a waiter, because
  -- the top still sends its scheduled grant
  OpKind : enum { Hole, Gone, Fetch, IndexReplay, VertexReplay, FillIndex, FillVertex };

  TagWay : record
    valid : boolean;
    sector : Sector;
  end;
  TagWord : array [Way] of TagWay;

  Op : record
    kind : OpKind;
    port : Port;
    retry : boolean;
    entry : EntryId;
    index : IndexSector;
    vertex : VertexSector;
    word : TagWord;
    merged : TagWord;
  end;

  SlotKind : enum { NewRequest, Reserved, Kept };
  Slot : record
    kind : SlotKind;
    ready : array [Port] of boolean;
    op : Op;
  end;

  EntryState : enum { Free, Open, Filling, Held };
  MergeEntry : record
    state : EntryState;
    kind : Kind;
    sector : Sector;
  end;

  WaiterState : enum { Waiting, Ready, Parked };
  Waiter : record
    state : WaiterState;
    kind : Kind;
    port : Port;
    index : IndexSector;
    vertex : VertexSector;
    entry : EntryId;
  end;

var
  stage : array [Stage] of Op;
  slot_next : Slot;
  slot_after : Slot;

  itag : TagWord;
  ilru : Way;
  idata : array [Way] of IndexSector;
  vtag : TagWord;
  vlru : Way;
  vdata : array [Way] of VertexSector;

  entry : array [EntryId] of MergeEntry;
  fill_pending : boolean;
  fill_entry : EntryId;

  waiter : array [WaiterPlace] of Waiter;
  waiter_count : WaiterCount;

  pool : array [PoolPlace] of Port;
  pool_count : PoolCount;

  grant : array [Port] of boolean;
  pending : array [Port] of boolean;

  accepted : RequestCount;
  outstanding : array [Port] of RequestCount;

  stalled : boolean;
  quiet : boolean;
  idle : 0..IDLE_LIMIT;

-- sector contents

function vertex_of(s : IndexSector) : VertexSector;
begin
  return s % VERTEX_SECTORS;
end;

-- operation classes

function answers(k : OpKind) : boolean;
begin
  return k = Fetch | k = IndexReplay | k = VertexReplay;
end;

function index_path(k : OpKind) : boolean;
begin
  return k = Fetch | k = IndexReplay | k = FillIndex;
end;

function vertex_path(k : OpKind) : boolean;
begin
  return k = Fetch | k = IndexReplay | k = VertexReplay | k = FillVertex;
end;

procedure clear_op(var o : Op);
begin
  o.kind := Hole;
  undefine o.port;
  undefine o.retry;
  undefine o.entry;
  undefine o.index;
  undefine o.vertex;
  undefine o.word;
  undefine o.merged;
end;

-- counts behind the ready rule

-- a place is held from issue until the response leaves or the op waits
function held(p : Port) : Count;
var n : Count;
begin
  n := 0;
  for s : Stage do
    if answers(stage[s].kind) & stage[s].port = p then
      n := n + 1;
    end;
  end;
  for i : PoolPlace do
    if i < pool_count & pool[i] = p then
      n := n + 1;
    end;
  end;
  return n;
end;

-- operations that can still miss and need a waiter place
function missers(p : Port) : Count;
var n : Count;
begin
  n := 0;
  for s : Stage do
    if s <= 6 & answers(stage[s].kind) & stage[s].port = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiters_of(p : Port) : WaiterCount;
var n : WaiterCount;
begin
  n := 0;
  for i : WaiterPlace do
    if i < waiter_count & waiter[i].port = p then
      n := n + 1;
    end;
  end;
  return n;
end;

-- issue slots already promised but not yet in the issue register
function claims(p : Port) : 0..2;
var n : 0..2;
begin
  n := 0;
  if (slot_next.kind = NewRequest & slot_next.ready[p])
     | (slot_next.kind = Reserved & answers(slot_next.op.kind) & slot_next.op.port = p) then
    n := n + 1;
  end;
  if (slot_after.kind = NewRequest & slot_after.ready[p])
     | (slot_after.kind = Reserved & answers(slot_after.op.kind) & slot_after.op.port = p) then
    n := n + 1;
  end;
  return n;
end;

function claims_total() : 0..2;
var n : 0..2;
begin
  n := 0;
  if (slot_next.kind = NewRequest & exists p : Port do slot_next.ready[p] end)
     | (slot_next.kind = Reserved & answers(slot_next.op.kind)) then
    n := n + 1;
  end;
  if (slot_after.kind = NewRequest & exists p : Port do slot_after.ready[p] end)
     | (slot_after.kind = Reserved & answers(slot_after.op.kind)) then
    n := n + 1;
  end;
  return n;
end;

function pool_room(p : Port) : boolean;
var total : 0..32;
begin
  total := 0;
  for q : Port do
    total := total + held(q);
  end;
  if READY_COUNTS_CLAIMS then
    return held(p) + claims(p) + 1 <= POOL_CAP & total + claims_total() + 1 <= POOL;
  else
    return held(p) < POOL_CAP & total < POOL;
  end;
end;

function waiter_room(p : Port) : boolean;
var busy : 0..32;
begin
  busy := 0;
  for q : Port do
    busy := busy + missers(q);
  end;
  if READY_COUNTS_CLAIMS then
    return waiter_count + busy + claims_total() + 1 <= WAITERS
         & waiters_of(p) + missers(p) + claims(p) + 1 <= WAITER_CAP;
  else
    return waiter_count + busy <= WAITERS & waiters_of(p) + missers(p) <= WAITER_CAP;
  end;
end;

-- waiter store, kept oldest first

procedure remove_waiter(i : WaiterPlace);
begin
  for j : WaiterPlace do
    if j >= i & j < WAITERS-1 then
      waiter[j] := waiter[j+1];
    end;
  end;
  undefine waiter[WAITERS-1];
  waiter_count := waiter_count - 1;
end;

procedure add_waiter(o : Op; k : Kind; st : WaiterState; e : EntryId);
begin
  assert waiter_count < WAITERS "waiter store overflows";
  assert waiters_of(o.port) < WAITER_CAP "a port exceeds its share of the waiter store";
  waiter[waiter_count].state := st;
  waiter[waiter_count].kind := k;
  waiter[waiter_count].port := o.port;
  if k = IndexKind then
    waiter[waiter_count].index := o.index;
  else
    waiter[waiter_count].vertex := o.vertex;
  end;
  if st = Waiting then
    waiter[waiter_count].entry := e;
  end;
  waiter_count := waiter_count + 1;
end;

procedure free_entry(e : EntryId);
begin
  entry[e].state := Free;
  undefine entry[e].kind;
  undefine entry[e].sector;
end;

-- a miss searches the merge table at its compare stage
procedure miss(o : Op; k : Kind; s : Sector);
var found : boolean;
var chosen : EntryId;
begin
  found := false;
  for e : EntryId do
    if (entry[e].state = Open | entry[e].state = Filling) & entry[e].kind = k & entry[e].sector = s then
      assert !found "two merge entries own one sector";
      found := true;
      chosen := e;
    end;
  end;

  if found then
    if o.retry then
      free_entry(o.entry);
    end;
    add_waiter(o, k, Waiting, chosen);
    return;
  end;

  if o.retry then
    chosen := o.entry;
    found := true;
  else
    for e : EntryId do
      if !found & entry[e].state = Free then
        chosen := e;
        found := true;
      end;
    end;
  end;

  if found then
    entry[chosen].state := Open;
    entry[chosen].kind := k;
    entry[chosen].sector := s;
    add_waiter(o, k, Waiting, chosen);
  else
    add_waiter(o, k, Parked, 0);
  end;
end;

-- the fill op merges its sector into the word it read and writes it back
procedure install(var word : TagWord; var lru : Way; s : Sector; var victim : Way);
begin
  for w : Way do
    assert !(word[w].valid & word[w].sector = s) "sector installed twice";
  end;
  if !word[0].valid then
    victim := 0;
  elsif !word[1].valid then
    victim := 1;
  else
    victim := lru;
  end;
  word[victim].valid := true;
  word[victim].sector := s;
  lru := 1 - victim;
end;

procedure respond(p : Port);
begin
  assert outstanding[p] > 0 "a port gets more responses than requests";
  outstanding[p] := outstanding[p] - 1;
end;

procedure push_pool(o : Op);
begin
  assert pool_count < POOL "response pool overflows";
  pool[pool_count] := o.port;
  pool_count := pool_count + 1;
end;

procedure pop_pool(i : PoolPlace);
begin
  for j : PoolPlace do
    if j >= i & j + 1 < pool_count then
      pool[j] := pool[j+1];
    end;
  end;
  undefine pool[pool_count-1];
  pool_count := pool_count - 1;
end;

function done() : boolean;
begin
  return outstanding[1] = 0 & (stalled | outstanding[0] = 0);
end;

-- on a quiet path L2 completes the lowest open entry at once
function first_fill() : EntryChoice;
var chosen : EntryChoice;
begin
  chosen := ENTRIES;
  if !fill_pending then
    for e : EntryId do
      if entry[ENTRIES-1-e].state = Open then
        chosen := ENTRIES-1-e;
      end;
    end;
  end;
  return chosen;
end;

function port_open(p : Port) : boolean;
begin
  return !(stalled & p = 0);
end;

startstate "power on"
begin
  for s : Stage do
    clear_op(stage[s]);
  end;
  slot_next.kind := NewRequest;
  slot_after.kind := NewRequest;
  for p : Port do
    slot_next.ready[p] := false;
    slot_after.ready[p] := false;
  end;
  undefine slot_next.op;
  undefine slot_after.op;
  for w : Way do
    itag[w].valid := false;
    undefine itag[w].sector;
    vtag[w].valid := false;
    undefine vtag[w].sector;
  end;
  undefine idata;
  undefine vdata;
  ilru := 0;
  vlru := 0;
  for e : EntryId do
    free_entry(e);
  end;
  fill_pending := false;
  undefine fill_entry;
  waiter_count := 0;
  undefine waiter;
  pool_count := 0;
  undefine pool;
  for p : Port do
    grant[p] := false;
    pending[p] := false;
  end;
  accepted := 0;
  for p : Port do
    outstanding[p] := 0;
  end;
  stalled := false;
  quiet := false;
  idle := 0;
end;

-- port 0 may stop taking responses for good, at any time
rule "port 0 stops taking responses"
  PORT_0_CAN_STALL & !stalled & !quiet
==>
begin
  stalled := true;
end;

-- one core_clk cycle: the top may present a fetch, and L2 may complete a sector
ruleset present : PortChoice; sector : IndexSector; complete : EntryChoice do
  rule "cycle"
    (present = PORTS -> sector = 0)
    & (present < PORTS -> slot_next.kind = NewRequest & slot_next.ready[present] & accepted < REQUESTS & !quiet)
    & (complete < ENTRIES -> entry[complete].state = Open & !fill_pending)
    & (quiet -> complete = first_fill())
  ==>
  var next : array [Stage] of Op;
  var decided : Slot;
  var chosen : 0..WAITERS;
  var sent : boolean;
  var hit : boolean;
  var way : Way;
  var eff : TagWord;
  var releases : array [EntryId] of boolean;
  var grant_next : array [Port] of boolean;
  var progress : boolean;
  begin
    progress := false;
    -- schedule the issue slot three cycles ahead, from this cycle's registers
    clear_op(decided.op);
    for p : Port do
      decided.ready[p] := false;
    end;
    if slot_next.kind = Reserved & (slot_next.op.kind = FillIndex | slot_next.op.kind = FillVertex) then
      decided.kind := Kept;
    elsif fill_pending then
      decided.kind := Reserved;
      decided.op.kind := (entry[fill_entry].kind = IndexKind) ? FillIndex : FillVertex;
      decided.op.entry := fill_entry;
      if entry[fill_entry].kind = IndexKind then
        decided.op.index := entry[fill_entry].sector;
      else
        decided.op.vertex := entry[fill_entry].sector;
      end;
      fill_pending := false;
      undefine fill_entry;
    else
      -- replay first, then a parked miss that can take a free entry
      chosen := WAITERS;
      for i : WaiterPlace do
        if chosen = WAITERS & i < waiter_count & waiter[i].state = Ready then
          chosen := i;
        end;
      end;
      if chosen < WAITERS & !pool_room(waiter[chosen].port) then
        chosen := WAITERS;
        if REPLAY_PASSES_BLOCKED_PORT then
          for i : WaiterPlace do
            if chosen = WAITERS & i < waiter_count & waiter[i].state = Ready & pool_room(waiter[i].port) then
              chosen := i;
            end;
          end;
        end;
      end;
      if chosen = WAITERS & exists e : EntryId do entry[e].state = Free end then
        for i : WaiterPlace do
          if chosen = WAITERS & i < waiter_count & waiter[i].state = Parked & pool_room(waiter[i].port) then
            chosen := i;
          end;
        end;
      end;

      if chosen < WAITERS then
        decided.kind := Reserved;
        decided.op.kind := (waiter[chosen].kind = IndexKind) ? IndexReplay : VertexReplay;
        decided.op.port := waiter[chosen].port;
        if waiter[chosen].kind = IndexKind then
          decided.op.index := waiter[chosen].index;
        else
          decided.op.vertex := waiter[chosen].vertex;
        end;
        decided.op.retry := waiter[chosen].state = Parked;
        if decided.op.retry then
          -- a retry holds the lowest free entry until its compare
          for e : EntryId do
            if entry[ENTRIES-1-e].state = Free then
              decided.op.entry := ENTRIES-1-e;
            end;
          end;
          entry[decided.op.entry].state := Held;
        end;
        remove_waiter(chosen);
      else
        decided.kind := NewRequest;
        for p : Port do
          decided.ready[p] := pool_room(p) & waiter_room(p);
        end;
      end;
    end;

    -- grants for the response two cycles on
    for p : Port do
      grant_next[p] := port_open(p)
        & (((stage[7].kind = Fetch | stage[7].kind = Gone) & stage[7].port = p) | pending[p]);
    end;

    -- respond: a fresh response first when its port is granted, else the
    -- oldest pooled response of a granted port
    sent := false;
    if answers(stage[8].kind) then
      if stage[8].kind = Fetch & port_open(stage[8].port) then
        assert grant[stage[8].port] "a hit misses its scheduled grant";
      end;
      if grant[stage[8].port] then
        respond(stage[8].port);
        sent := true;
        progress := true;
      end;
    end;
    if !sent then
      chosen := WAITERS;
      for i : PoolPlace do
        if chosen = WAITERS & i < pool_count & grant[pool[i]] then
          chosen := i;
        end;
      end;
      if chosen < WAITERS then
        respond(pool[chosen]);
        pop_pool(chosen);
        progress := true;
      end;
      if answers(stage[8].kind) then
        push_pool(stage[8]);
      end;
    end;

    for e : EntryId do
      releases[e] := false;
    end;

    -- stages 0 to 7 move one place; tag reads first, then compares
    for s : Stage do
      if s < LAST_STAGE then
        next[s+1] := stage[s];
      end;
    end;

    if index_path(stage[0].kind) then
      next[1].word := itag;
    end;
    if vertex_path(stage[4].kind) then
      next[5].word := vtag;
    end;

    -- vertex compare
    if vertex_path(stage[6].kind) then
      if FORWARD_MERGED_WORD & stage[7].kind = FillVertex then
        eff := stage[7].merged;
      else
        eff := stage[6].word;
      end;
      assert eff = vtag "vertex compare sees a stale tag word";
      undefine next[7].word;

      if stage[6].kind = FillVertex then
        assert stage[4].kind = Hole "the vertex tag write slot is not empty";
        install(eff, vlru, stage[6].vertex, way);
        vtag := eff;
        vdata[way] := stage[6].vertex;
        next[7].merged := eff;
        if FREE_AFTER_COMPARE then
          releases[stage[6].entry] := true;
        end;
      else
        hit := false;
        for w : Way do
          if eff[w].valid & eff[w].sector = stage[6].vertex then
            hit := true;
            way := w;
          end;
        end;
        if hit then
          assert vdata[way] = stage[6].vertex "a vertex hit reads another sector";
          vlru := 1 - way;
          if stage[6].retry then
            free_entry(stage[6].entry);
          end;
          next[7].retry := false;
          undefine next[7].entry;
        else
          miss(stage[6], VertexKind, stage[6].vertex);
          if stage[6].kind = Fetch then
            next[7].kind := Gone;
            undefine next[7].retry;
            undefine next[7].entry;
            undefine next[7].index;
            undefine next[7].vertex;
          else
            clear_op(next[7]);
          end;
        end;
      end;
    end;

    -- index compare
    if index_path(stage[2].kind) then
      if FORWARD_MERGED_WORD & stage[3].kind = FillIndex then
        eff := stage[3].merged;
      else
        eff := stage[2].word;
      end;
      assert eff = itag "index compare sees a stale tag word";
      undefine next[3].word;

      if stage[2].kind = FillIndex then
        assert stage[0].kind = Hole "the index tag write slot is not empty";
        install(eff, ilru, stage[2].index, way);
        itag := eff;
        idata[way] := stage[2].index;
        next[3].merged := eff;
        if FREE_AFTER_COMPARE then
          releases[stage[2].entry] := true;
        end;
      else
        hit := false;
        for w : Way do
          if eff[w].valid & eff[w].sector = stage[2].index then
            hit := true;
            way := w;
          end;
        end;
        if hit then
          assert idata[way] = stage[2].index "an index hit reads another sector";
          ilru := 1 - way;
          if stage[2].retry then
            free_entry(stage[2].entry);
          end;
          next[3].retry := false;
          undefine next[3].entry;
          next[3].vertex := vertex_of(stage[2].index);
          undefine next[3].index;
        else
          miss(stage[2], IndexKind, stage[2].index);
          if stage[2].kind = Fetch then
            next[3].kind := Gone;
            undefine next[3].retry;
            undefine next[3].entry;
            undefine next[3].index;
            undefine next[3].vertex;
          else
            clear_op(next[3]);
          end;
        end;
      end;
    end;

    -- issue register
    if slot_next.kind = NewRequest then
      clear_op(next[0]);
      if present < PORTS then
        next[0].kind := Fetch;
        next[0].port := present;
        next[0].retry := false;
        next[0].index := sector;
        accepted := accepted + 1;
        outstanding[present] := outstanding[present] + 1;
      end;
    elsif slot_next.kind = Kept then
      clear_op(next[0]);
    else
      next[0] := slot_next.op;
      progress := true;
      if !FREE_AFTER_COMPARE & (next[0].kind = FillIndex | next[0].kind = FillVertex) then
        releases[next[0].entry] := true;
      end;
    end;

    -- an entry frees its waiters once its fill op has passed the compare
    for e : EntryId do
      if releases[e] then
        for i : WaiterPlace do
          if i < waiter_count & waiter[i].state = Waiting & waiter[i].entry = e then
            waiter[i].state := Ready;
            undefine waiter[i].entry;
          end;
        end;
        free_entry(e);
      end;
    end;

    -- the fill op's merged word is only needed by the operation behind it
    if next[4].kind = FillIndex then
      undefine next[4].merged;
    end;
    if next[8].kind = FillVertex then
      undefine next[8].merged;
    end;
    if next[8].kind = FillIndex | next[8].kind = FillVertex | next[8].kind = Gone then
      clear_op(next[8]);
    end;

    stage := next;
    slot_next := slot_after;
    slot_after := decided;
    grant := grant_next;

    for p : Port do
      pending[p] := exists i : PoolPlace do i < pool_count & pool[i] = p end;
    end;

    if quiet then
      if progress | done() then
        idle := 0;
      else
        assert idle < IDLE_LIMIT "no progress on a quiet path";
        idle := idle + 1;
      end;
    end;

    if complete < ENTRIES then
      entry[complete].state := Filling;
      fill_pending := true;
      fill_entry := complete;
    end;
  end;
end;

invariant "response pool within its size and caps"
  held(0) + held(1) <= POOL & held(0) <= POOL_CAP & held(1) <= POOL_CAP;

-- every accepted request that has not been answered is held exactly once
function in_bank(p : Port) : Count;
var n : Count;
begin
  n := held(p) + waiters_of(p);
  if slot_next.kind = Reserved & answers(slot_next.op.kind) & slot_next.op.port = p then
    n := n + 1;
  end;
  if slot_after.kind = Reserved & answers(slot_after.op.kind) & slot_after.op.port = p then
    n := n + 1;
  end;
  return n;
end;

invariant "every outstanding request is held once"
  forall p : Port do in_bank(p) = outstanding[p] end;

invariant "waiters point at open entries"
  forall i : WaiterPlace do
    (i < waiter_count & waiter[i].state = Waiting)
      -> (entry[waiter[i].entry].state = Open | entry[waiter[i].entry].state = Filling)
  end;

-- Progress is checked on a quiet path from every state: the top sends no more
-- fetches and L2 returns each sector at once, so the path is deterministic.
-- On it some operation must issue or some response leave at least every
-- IDLE_LIMIT cycles until every request is answered (every port-1 request,
-- once port 0 has stalled).
rule "top goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

