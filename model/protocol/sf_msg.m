-- ============================================================================
-- sf_msg.m : snoop filter coherence message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule variants
-- ----------------------------------------------------------------------------
const
  CORES   : 2;
  LINES   : 3;
  WAYS    : 2;
  ENTRIES : 2;

  -- Every variant is 0 in the checked model. The Makefile sets one at a
  -- time to 1 and expects the checker to fail.
  EVICT_RETRY    : 0;   -- EVICT on a pending victim answered with conflict
  LOOSE_ORDER    : 0;   -- LLC sends a later request while an EVICT awaits retry
  HOLD_BINV      : 0;   -- core holds a back-invalidate behind its own request
  KEEP_LATE_FILL : 0;   -- core keeps a fill that a back-invalidate overtook
  SKIP_PET_CHECK : 0;   -- LLC reads memory at once when a snooped core has no copy
  DIRTY_E_ONLY   : 0;   -- claim that only E victims return dirty data

type
  Core  : scalarset(CORES);
  Line  : scalarset(LINES);
  Entry : scalarset(ENTRIES);
  Way   : 0..WAYS-1;

  Op         : enum { RD_SHARED, RD_UNIQUE };
  CacheState : enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  DirState   : enum { DIR_I, DIR_S, DIR_E };
  Phase      : enum { IDLE, QUEUED, SNOOP, CHECK, FILL };
  SnoopKind  : enum { SNOOP_NONE, SNOOP_INV, SNOOP_DOWN };

  Presence : array [Core] of boolean;

  DirEntry : record
    state    : DirState;
    tag      : Line;
    presence : Presence;
  end;

  PetEntry : record
    busy    : boolean;
    line    : Line;
    mask    : Presence;
    owned   : boolean;
    dirty   : boolean;
    written : boolean;
  end;

  DirtySlot : record
    busy  : boolean;
    entry : Entry;
    fresh : boolean;
  end;

  Ack : record
    valid : boolean;
    dirty : boolean;
    fresh : boolean;
  end;

  CacheLine : record
    state : CacheState;
    fresh : boolean;
  end;

  Request : record
    phase     : Phase;
    op        : Op;
    line      : Line;
    exclusive : boolean;
    poisoned  : boolean;
    fresh     : boolean;
  end;

  EvictRequest : record
    busy  : boolean;
    line  : Line;
    tried : boolean;
  end;

  LlcSnoop : record
    kind      : SnoopKind;
    requester : Core;
    line      : Line;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  dir     : array [Way] of DirEntry;
  pointer : Way;
  pet     : array [Entry] of PetEntry;
  slot    : DirtySlot;
  binv    : array [Core] of array [Entry] of boolean;
  ack     : array [Core] of array [Entry] of Ack;
  cache   : array [Core] of array [Line] of CacheLine;
  req     : array [Core] of Request;
  evq     : array [Core] of EvictRequest;
  snoop   : array [Core] of LlcSnoop;
  memory  : array [Line] of boolean;

-- ----------------------------------------------------------------------------
-- Filter lookups
-- ----------------------------------------------------------------------------
function Pending(l : Line) : boolean;
begin
  return exists e : Entry do pet[e].busy & pet[e].line = l end;
end;

function HitWay(l : Line) : 0..WAYS;
begin
  for w : Way do
    if dir[w].state != DIR_I & dir[w].tag = l then
      return w;
    end;
  end;
  return WAYS;
end;

function FreeWay() : 0..WAYS;
begin
  for w : Way do
    if dir[w].state = DIR_I then
      return w;
    end;
  end;
  return WAYS;
end;

function NeedsVictim(l : Line) : boolean;
begin
  return HitWay(l) = WAYS & FreeWay() = WAYS;
end;

function Active(c : Core) : boolean;
begin
  return req[c].phase = SNOOP | req[c].phase = CHECK | req[c].phase = FILL;
end;

function Outstanding(c : Core; l : Line) : boolean;
begin
  return req[c].phase != IDLE & req[c].line = l;
end;

-- ----------------------------------------------------------------------------
-- LLC transaction steps
-- ----------------------------------------------------------------------------

-- The LLC serialises its own transactions for one line, from the filter's
-- response until the fill reaches the core.
function LineBusy(c : Core; l : Line) : boolean;
begin
  return exists d : Core do d != c & Active(d) & req[d].line = l end;
end;

function OrderAllows(c : Core) : boolean;
begin
  if !evq[c].busy | evq[c].line != req[c].line then
    return true;
  end;
  return LOOSE_ORDER = 1 & evq[c].tried;
end;

procedure StartFill(c : Core);
var l : Line;
begin
  l := req[c].line;
  assert memory[l] "fill reads stale memory";
  req[c].fresh := true;
  req[c].phase := FILL;
end;

procedure SendSnoop(d : Core; c : Core; kind : SnoopKind);
begin
  assert snoop[d].kind = SNOOP_NONE "second LLC snoop to one core";
  snoop[d].kind := kind;
  snoop[d].requester := c;
  snoop[d].line := req[c].line;
end;

-- The response carries the presence but not the state, so the LLC downgrades
-- a single other holder whether the directory had it as E or S.
procedure StartLlc(c : Core; p : Presence);
var others : 0..CORES;
var sent : boolean;
begin
  others := 0;
  for d : Core do
    if d != c & p[d] then
      others := others + 1;
    end;
  end;
  req[c].exclusive := others = 0;
  sent := false;

  for d : Core do
    if d != c & p[d] then
      if req[c].op = RD_UNIQUE then
        SendSnoop(d, c, SNOOP_INV);
        sent := true;
      elsif others = 1 then
        SendSnoop(d, c, SNOOP_DOWN);
        sent := true;
      end;
    end;
  end;

  if sent then
    req[c].phase := SNOOP;
  else
    StartFill(c);
  end;
end;

-- ----------------------------------------------------------------------------
-- Pending-eviction table
-- ----------------------------------------------------------------------------
procedure TryFree(e : Entry);
begin
  if (forall d : Core do !pet[e].mask[d] end) & (!pet[e].dirty | pet[e].written) then
    undefine pet[e];
    pet[e].busy := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

-- Data is held as a flag on every copy that says whether it is the latest
-- value. A store marks every other copy of the line stale, wherever it is.
procedure Write(l : Line);
begin
  memory[l] := false;
  for d : Core do
    if cache[d][l].state != CACHE_I then
      cache[d][l].fresh := false;
    end;
    if req[d].phase = FILL & req[d].line = l then
      req[d].fresh := false;
    end;
    for e : Entry do
      if ack[d][e].valid & ack[d][e].dirty & pet[e].line = l then
        ack[d][e].fresh := false;
      end;
    end;
  end;
  if slot.busy & pet[slot.entry].line = l then
    slot.fresh := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for w : Way do
    undefine dir[w];
    dir[w].state := DIR_I;
  end;
  pointer := 0;

  for e : Entry do
    undefine pet[e];
    pet[e].busy := false;
  end;
  undefine slot;
  slot.busy := false;

  for c : Core do
    for e : Entry do
      binv[c][e] := false;
      undefine ack[c][e];
      ack[c][e].valid := false;
    end;
    for l : Line do
      undefine cache[c][l];
      cache[c][l].state := CACHE_I;
    end;
    undefine req[c];
    req[c].phase := IDLE;
    undefine evq[c];
    evq[c].busy := false;
    undefine snoop[c];
    snoop[c].kind := SNOOP_NONE;
  end;

  for l : Line do
    memory[l] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------
ruleset c : Core; l : Line do

  rule "core load miss"
    req[c].phase = IDLE & cache[c][l].state = CACHE_I
  ==>
  begin
    req[c].phase := QUEUED;
    req[c].op := RD_SHARED;
    req[c].line := l;
    req[c].poisoned := false;
  end;

  rule "core store miss or upgrade"
    req[c].phase = IDLE & (cache[c][l].state = CACHE_I | cache[c][l].state = CACHE_S)
  ==>
  begin
    req[c].phase := QUEUED;
    req[c].op := RD_UNIQUE;
    req[c].line := l;
    req[c].poisoned := false;
  end;

  rule "core store to E"
    cache[c][l].state = CACHE_E
  ==>
  begin
    Write(l);
    cache[c][l].state := CACHE_M;
    cache[c][l].fresh := true;
  end;

  -- The dirty data reaches the LLC ahead of the EVICT and of any later
  -- message of the core for the line, so memory is written here.
  rule "core evicts"
    cache[c][l].state != CACHE_I & !Outstanding(c, l) & !evq[c].busy
  ==>
  begin
    if cache[c][l].state = CACHE_M then
      memory[l] := cache[c][l].fresh;
    end;
    undefine cache[c][l];
    cache[c][l].state := CACHE_I;
    evq[c].busy := true;
    evq[c].line := l;
    evq[c].tried := false;
  end;

end;

ruleset c : Core do

  rule "core takes fill"
    req[c].phase = FILL
  ==>
  var l : Line;
  begin
    l := req[c].line;
    if !req[c].poisoned | KEEP_LATE_FILL = 1 then
      cache[c][l].fresh := req[c].fresh;
      if req[c].op = RD_UNIQUE | req[c].exclusive then
        cache[c][l].state := CACHE_E;
      else
        cache[c][l].state := CACHE_S;
      end;
    end;
    undefine req[c];
    req[c].phase := IDLE;
  end;

  -- With two cores a transaction snoops one core at most, so the LLC takes
  -- its next step as the reply arrives.
  rule "core answers LLC snoop"
    snoop[c].kind != SNOOP_NONE
  ==>
  var l : Line;
  var r : Core;
  var gone : boolean;
  begin
    l := snoop[c].line;
    r := snoop[c].requester;
    gone := cache[c][l].state = CACHE_I;
    if !gone then
      if cache[c][l].state = CACHE_M then
        memory[l] := cache[c][l].fresh;
      end;
      if snoop[c].kind = SNOOP_INV then
        undefine cache[c][l];
        cache[c][l].state := CACHE_I;
      else
        cache[c][l].state := CACHE_S;
      end;
    end;
    undefine snoop[c];
    snoop[c].kind := SNOOP_NONE;

    if gone & SKIP_PET_CHECK = 0 then
      req[r].phase := CHECK;
    else
      StartFill(r);
    end;
  end;

end;

ruleset c : Core; e : Entry do

  rule "core answers back-invalidate"
    binv[c][e]
    & (HOLD_BINV = 0 | !Outstanding(c, pet[e].line))
  ==>
  var l : Line;
  begin
    l := pet[e].line;
    binv[c][e] := false;
    ack[c][e].valid := true;
    if cache[c][l].state = CACHE_M then
      ack[c][e].dirty := true;
      ack[c][e].fresh := cache[c][l].fresh;
    else
      ack[c][e].dirty := false;
    end;
    undefine cache[c][l];
    cache[c][l].state := CACHE_I;
    if Outstanding(c, l) then
      req[c].poisoned := true;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- LLC as requester
-- ----------------------------------------------------------------------------

-- A conflicted read changes nothing and is sent again later, so the model
-- leaves it queued instead of firing a rule that returns the same state.
ruleset c : Core do

  rule "filter performs read"
    req[c].phase = QUEUED & OrderAllows(c)
    & !LineBusy(c, req[c].line)
    & !Pending(req[c].line) & !NeedsVictim(req[c].line)
  ==>
  var l : Line;
  var w : 0..WAYS;
  var p : Presence;
  var only : boolean;
  begin
    l := req[c].line;
    w := HitWay(l);
    if w < WAYS then
      p := dir[w].presence;
      if req[c].op = RD_SHARED then
        only := forall d : Core do p[d] = (d = c) end;
        if dir[w].state = DIR_E & !only then
          dir[w].state := DIR_S;
        end;
        dir[w].presence[c] := true;
      else
        for d : Core do
          dir[w].presence[d] := d = c;
        end;
        dir[w].state := DIR_E;
      end;
    else
      w := FreeWay();
      for d : Core do
        p[d] := false;
        dir[w].presence[d] := d = c;
      end;
      dir[w].state := DIR_E;
      dir[w].tag := l;
    end;
    StartLlc(c, p);
  end;

  rule "filter sends EVICT"
    evq[c].busy
  ==>
  var l : Line;
  var w : 0..WAYS;
  var p : Presence;
  begin
    l := evq[c].line;
    if Pending(l) then
      if EVICT_RETRY = 1 then
        evq[c].tried := true;
      else
        undefine evq[c];
        evq[c].busy := false;
      end;
    else
      w := HitWay(l);
      if w < WAYS & dir[w].presence[c] then
        assert cache[c][l].state = CACHE_I
          & !(Active(c) & req[c].line = l & !req[c].poisoned)
          "EVICT removes a core that holds the line or awaits its fill";
        dir[w].presence[c] := false;
        if forall d : Core do !dir[w].presence[d] end then
          undefine dir[w];
          dir[w].state := DIR_I;
        end;
      end;
      undefine evq[c];
      evq[c].busy := false;
    end;
  end;

  -- A snooped core without its copy may have returned dirty data to a
  -- back-invalidate. The LLC sends LOOKUP until it no longer conflicts, so
  -- that the writeback has been accepted before memory is read.
  rule "LLC LOOKUP clears"
    req[c].phase = CHECK & !Pending(req[c].line)
  ==>
  begin
    StartFill(c);
  end;

end;

ruleset c : Core; e : Entry do

  rule "filter allocates over victim"
    req[c].phase = QUEUED & OrderAllows(c)
    & !LineBusy(c, req[c].line)
    & !Pending(req[c].line) & NeedsVictim(req[c].line)
    & !pet[e].busy
  ==>
  var w : Way;
  var p : Presence;
  begin
    w := pointer;
    pet[e].busy := true;
    pet[e].line := dir[w].tag;
    pet[e].mask := dir[w].presence;
    pet[e].owned := dir[w].state = DIR_E;
    pet[e].dirty := false;
    pet[e].written := false;
    for d : Core do
      if dir[w].presence[d] then
        binv[d][e] := true;
      end;
    end;
    pointer := (w + 1) % WAYS;

    dir[w].tag := req[c].line;
    dir[w].state := DIR_E;
    for d : Core do
      p[d] := false;
      dir[w].presence[d] := d = c;
    end;
    StartLlc(c, p);
  end;

  -- The mesh holds a dirty acknowledgment until a slot is free, as the
  -- response credits do.
  rule "filter takes acknowledgment"
    ack[c][e].valid & (!ack[c][e].dirty | !slot.busy)
  ==>
  begin
    assert pet[e].busy & pet[e].mask[c] "acknowledgment not expected";
    if ack[c][e].dirty then
      assert !pet[e].dirty "second dirty acknowledgment";
      assert DIRTY_E_ONLY = 0 | pet[e].owned "dirty acknowledgment from an S victim";
      cover "dirty acknowledgment from an S victim" !pet[e].owned;
      slot.busy := true;
      slot.entry := e;
      slot.fresh := ack[c][e].fresh;
      pet[e].dirty := true;
    end;
    pet[e].mask[c] := false;
    undefine ack[c][e];
    ack[c][e].valid := false;
    TryFree(e);
  end;

end;

-- ----------------------------------------------------------------------------
-- Home agent
-- ----------------------------------------------------------------------------
rule "home agent accepts writeback"
  slot.busy
==>
var e : Entry;
begin
  e := slot.entry;
  memory[pet[e].line] := slot.fresh;
  pet[e].written := true;
  undefine slot;
  slot.busy := false;
  TryFree(e);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "at most one writable copy and none beside readers"
  forall l : Line do
    forall c : Core do
      (cache[c][l].state = CACHE_E | cache[c][l].state = CACHE_M)
      -> forall d : Core do d = c | cache[d][l].state = CACHE_I end
    end
  end;

invariant "every copy holds the last written value"
  forall l : Line do
    forall c : Core do
      cache[c][l].state != CACHE_I -> cache[c][l].fresh
    end
  end;

-- A holder dropped from the presence by RD_UNIQUE stays valid until the LLC
-- invalidate reaches it.
invariant "every copy is tracked by the filter"
  forall l : Line do
    forall c : Core do
      cache[c][l].state != CACHE_I
      -> (exists w : Way do
            dir[w].state != DIR_I & dir[w].tag = l & dir[w].presence[c]
          end)
       | (exists e : Entry do
            pet[e].busy & pet[e].line = l & pet[e].mask[c] & binv[c][e]
          end)
       | (snoop[c].kind = SNOOP_INV & snoop[c].line = l)
    end
  end;

liveness "every request completes and every entry is freed"
  (forall e : Entry do !pet[e].busy end)
  & (forall c : Core do req[c].phase = IDLE & !evq[c].busy end)
  & !slot.busy;
