-- ============================================================================
-- sf_pipe.m : bank lookup and eviction pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule variants
-- ----------------------------------------------------------------------------
const
  -- Every variant is 0 in the checked model. The Makefile sets one at a
  -- time to 1 and expects the checker to fail.
  SLOT_THREE        : 0;   -- scheduler may issue three cycles after the last issue
  NO_INTERLOCK      : 0;   -- no same-set interlock
  LATE_MATCH        : 0;   -- victim visible to the match only once its mask is written
  NO_ACK_BYPASS     : 0;   -- acknowledgment read ignores the write in the same cycle
  DROP_SECOND_ALLOC : 0;   -- allocation while the buffer is occupied is not refused
  ACK_BEFORE_SENT   : 0;   -- acknowledgment taken while its snoop is still queued

  -- Two entries never use up three skid credits, so a second passing run
  -- sets ONE_CREDIT to reach a buffer that waits for its credit.
  ONE_CREDIT : 0;

  CORES        : 2;
  LINES        : 5;     -- lines 0 to 2 in set 0, lines 3 and 4 in set 1
  WAYS         : 1;
  ENTRIES      : 2;
  SKID         : 3 - 2 * ONE_CREDIT;
  DEPTH        : 6;
  MAX_REQUESTS : 4;

  ISSUE_CHOICES : 10;    -- RD_SHARED of each line by each core
  ACK_CHOICES   : 12;    -- clean, first dirty or early clean flit, core, entry

type
  Core  : 0..CORES-1;
  Line  : 0..LINES-1;
  Set   : 0..1;
  Way   : 0..WAYS-1;
  Entry : 0..ENTRIES-1;
  Age   : 0..DEPTH-1;

  Presence : array [Core] of boolean;

  Stage : record
    valid  : boolean;
    line   : Line;
    core   : Core;
    match  : boolean;
    writes : boolean;
  end;

  DirWay : record
    valid    : boolean;
    tag      : Line;
    presence : Presence;
  end;

  PetEntry : record
    busy    : boolean;
    line    : Line;
    visible : boolean;
    written : boolean;
    sent    : boolean;
    mask    : Presence;
    pending : Presence;
    dirty   : boolean;
    wbdone  : boolean;
  end;

  AllocBuffer : record
    full  : boolean;
    entry : Entry;
    mask  : Presence;
  end;

  AckWrite : record
    valid : boolean;
    entry : Entry;
    mask  : Presence;
    left  : boolean;
  end;

  DirtyBeat : record
    valid : boolean;
    core  : Core;
    entry : Entry;
  end;

  DirtySlot : record
    busy     : boolean;
    entry    : Entry;
    complete : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  stage   : array [Age] of Stage;
  dir     : array [Set] of array [Way] of DirWay;
  pointer : Way;
  pet     : array [Entry] of PetEntry;
  buffer  : AllocBuffer;
  ackw    : AckWrite;
  beat    : DirtyBeat;
  slot    : DirtySlot;
  credits : 0..SKID;
  queue   : array [0..SKID-1] of Entry;
  issued  : 0..MAX_REQUESTS;
  rest    : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function SetOf(l : Line) : Set;
begin
  if l >= 3 then
    return 1;
  end;
  return 0;
end;

function Empty(p : Presence) : boolean;
begin
  return forall c : Core do !p[c] end;
end;

-- Cycles since the last issue, counted before the pipeline shifts
function SinceIssue() : 1..DEPTH+1;
begin
  for a : Age do
    if stage[a].valid then
      return a + 1;
    end;
  end;
  return DEPTH + 1;
end;

function LastSet() : Set;
begin
  for a : Age do
    if stage[a].valid then
      return SetOf(stage[a].line);
    end;
  end;
  return 0;
end;

function IssueLine(k : 0..ISSUE_CHOICES) : Line;
begin
  return (k - 1) / CORES;
end;

function IssueCore(k : 0..ISSUE_CHOICES) : Core;
begin
  return (k - 1) % CORES;
end;

function IssueAllowed(k : 0..ISSUE_CHOICES) : boolean;
var since : 1..DEPTH+1;
begin
  if k = 0 then
    return true;
  end;
  if issued = MAX_REQUESTS then
    return false;
  end;
  since := SinceIssue();
  if since = 1 | (since = 3 & SLOT_THREE = 0) then
    return false;
  end;
  if NO_INTERLOCK = 0 & since < 4 & since <= DEPTH & LastSet() = SetOf(IssueLine(k)) then
    return false;
  end;
  return true;
end;

function AckDirty(k : 0..ACK_CHOICES) : boolean;
begin
  return (k - 1) / 4 = 1;
end;

function AckEarly(k : 0..ACK_CHOICES) : boolean;
begin
  return (k - 1) / 4 = 2;
end;

function AckCore(k : 0..ACK_CHOICES) : Core;
begin
  return ((k - 1) % 4) / 2;
end;

function AckEntry(k : 0..ACK_CHOICES) : Entry;
begin
  return (k - 1) % 2;
end;

function Queued(e : Entry) : boolean;
begin
  return pet[e].busy & pet[e].written & !pet[e].sent;
end;

-- A flit comes from a core still in the mask of an entry whose snoop has left
-- the skid queue. An early flit names an entry whose snoop is still queued and
-- must be ignored. The second flit of a dirty acknowledgment fills the next
-- cycle.
function AckAllowed(k : 0..ACK_CHOICES) : boolean;
var c : Core;
var e : Entry;
begin
  if k = 0 then
    return true;
  end;
  if beat.valid then
    return false;
  end;
  c := AckCore(k);
  e := AckEntry(k);
  if AckEarly(k) then
    return Queued(e) & pet[e].pending[c];
  end;
  if !(pet[e].busy & pet[e].sent & pet[e].pending[c]) then
    return false;
  end;
  if AckDirty(k) then
    return !slot.busy & !pet[e].dirty;
  end;
  return true;
end;

-- Every event after the last request is finite, so a bank that can no
-- longer free its entries ends in a state whose only cycle returns to itself.
-- The checker runs with stuttering deadlock detection, which reports it.
function Quiet() : boolean;
begin
  return issued = MAX_REQUESTS
    & (forall a : Age do !stage[a].valid end)
    & (forall e : Entry do !pet[e].busy end)
    & !ackw.valid & !beat.valid & !slot.busy;
end;

procedure Free(e : Entry);
begin
  assert !Queued(e) "entry freed while its snoop is queued";
  undefine pet[e];
  pet[e].busy := false;
  pet[e].visible := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for a : Age do
    undefine stage[a];
    stage[a].valid := false;
  end;
  -- The sets start full, with both cores on line 0, so that every request
  -- that misses evicts.
  for s : Set do
    for w : Way do
      dir[s][w].valid := true;
      dir[s][w].presence[0] := true;
      dir[s][w].presence[1] := s = 0;
    end;
  end;
  dir[0][0].tag := 0;
  dir[1][0].tag := 3;
  pointer := 0;
  for e : Entry do
    undefine pet[e];
    pet[e].busy := false;
    pet[e].visible := false;
  end;
  undefine buffer;
  buffer.full := false;
  undefine ackw;
  ackw.valid := false;
  undefine beat;
  beat.valid := false;
  undefine slot;
  slot.busy := false;
  credits := SKID;
  undefine queue;
  issued := 0;
  rest := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
ruleset issue : 0..ISSUE_CHOICES; flit : 0..ACK_CHOICES; credit : boolean; wbdone : boolean do
  rule "cycle"
    IssueAllowed(issue) & AckAllowed(flit)
    & (!credit | credits < SKID)
    & (!wbdone | (slot.busy & slot.complete))
  ==>
  var read_port  : boolean;
  var write_port : boolean;
  var buffered   : boolean;
  var written    : AckWrite;
  var counted    : boolean;
  var early      : boolean;
  var expected   : Presence;
  var value      : Presence;
  var c          : Core;
  var e          : Entry;
  var l          : Line;
  var s          : Set;
  var w          : 0..WAYS;
  var victim     : Way;
  var free_entry : 0..ENTRIES;
  begin

    -- Idle cycles after the last request toggle rest, so that the checker
    -- does not take the drained bank for a deadlock.
    if Quiet() then
      rest := !rest;
    end;

    -- Shift and issue
    for a := DEPTH - 1 to 1 by -1 do
      stage[a] := stage[a - 1];
    end;
    undefine stage[0];
    stage[0].valid := false;
    if issue != 0 then
      stage[0].valid := true;
      stage[0].line := IssueLine(issue);
      stage[0].core := IssueCore(issue);
      stage[0].writes := false;
      issued := issued + 1;
    end;

    buffered := buffer.full;
    written := ackw;

    -- Directory read and PET match, issue + 2
    read_port := stage[2].valid;
    if stage[2].valid then
      l := stage[2].line;
      for a := 3 to 5 do
        assert !(stage[a].valid & SetOf(stage[a].line) = SetOf(l))
          "set read before the earlier write";
      end;
      stage[2].match := exists i : Entry do pet[i].visible & pet[i].line = l end;
      assert stage[2].match | !(exists i : Entry do pet[i].busy & pet[i].line = l end)
        "request misses a pending victim";
    end;

    -- Directory write, issue + 5
    write_port := stage[5].valid & stage[5].writes;
    assert !(read_port & write_port) "directory port used twice";

    -- Acknowledgment read, bypassing the write in the same cycle
    undefine ackw;
    ackw.valid := false;
    early := flit != 0 & AckEarly(flit);
    counted := beat.valid | (flit != 0 & !AckDirty(flit) & (!early | ACK_BEFORE_SENT = 1));
    cover "acknowledgment ignored before its snoop left" early & !counted;
    if counted then
      if beat.valid then
        c := beat.core;
        e := beat.entry;
        slot.complete := true;
        undefine beat;
        beat.valid := false;
      else
        c := AckCore(flit);
        e := AckEntry(flit);
      end;
      if written.valid & written.entry = e & NO_ACK_BYPASS = 0 then
        value := written.mask;
      else
        value := pet[e].mask;
      end;
      value[c] := false;
      if !early then
        pet[e].pending[c] := false;
      end;
      ackw.valid := true;
      ackw.entry := e;
      ackw.mask := value;
      ackw.left := pet[e].sent;
    elsif flit != 0 & AckDirty(flit) then
      beat.valid := true;
      beat.core := AckCore(flit);
      beat.entry := AckEntry(flit);
      slot.busy := true;
      slot.entry := AckEntry(flit);
      slot.complete := false;
      pet[AckEntry(flit)].dirty := true;
    end;

    -- PET write port: acknowledgment first, then the allocation buffer
    -- The buffer writes only with a skid credit, and its snoop goes to the
    -- station's skid queue in the same cycle.
    if written.valid then
      e := written.entry;
      assert written.left "mask changed before the snoop left";
      pet[e].mask := written.mask;
      expected := pet[e].pending;
      if counted & ackw.entry = e then
        expected[c] := true;
      end;
      assert pet[e].mask = expected "mask wrong after acknowledgment";
      if Empty(pet[e].mask) & (!pet[e].dirty | pet[e].wbdone) & !(ackw.valid & ackw.entry = e) then
        Free(e);
      end;
    elsif buffered & credits > 0 then
      e := buffer.entry;
      pet[e].mask := buffer.mask;
      pet[e].written := true;
      queue[SKID - credits] := e;
      credits := credits - 1;
      if LATE_MATCH = 1 then
        pet[e].visible := true;
      end;
      undefine buffer;
      buffer.full := false;
    end;

    -- Oldest snoop leaves for the mesh port
    -- The credit returned in this cycle is counted for the next write.
    if credit then
      pet[queue[0]].sent := true;
      for i := 0 to SKID - 1 do
        if i + 1 < SKID - credits then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[SKID - 1 - credits];
      credits := credits + 1;
    end;

    -- Writeback accepted
    if wbdone then
      e := slot.entry;
      pet[e].wbdone := true;
      undefine slot;
      slot.busy := false;
      if Empty(pet[e].mask) & !(ackw.valid & ackw.entry = e) then
        Free(e);
      end;
    end;

    -- Hit, victim and conflict, issue + 3
    if stage[3].valid then
      l := stage[3].line;
      c := stage[3].core;
      s := SetOf(l);
      w := WAYS;
      for i : Way do
        if dir[s][i].valid & dir[s][i].tag = l then
          w := i;
        end;
      end;

      if stage[3].match then
        -- conflict, nothing changes
      elsif w < WAYS then
        if !dir[s][w].presence[c] then
          dir[s][w].presence[c] := true;
          stage[3].writes := true;
        end;
      else
        w := WAYS;
        for i : Way do
          if w = WAYS & !dir[s][i].valid then
            w := i;
          end;
        end;
        free_entry := ENTRIES;
        for i : Entry do
          if free_entry = ENTRIES & !pet[i].busy then
            free_entry := i;
          end;
        end;

        if w < WAYS then
          dir[s][w].valid := true;
          dir[s][w].tag := l;
          for d : Core do
            dir[s][w].presence[d] := d = c;
          end;
          stage[3].writes := true;
        elsif free_entry < ENTRIES & (!buffer.full | DROP_SECOND_ALLOC = 1) then
          cover "allocation taken in the cycle the buffer writes" buffered & !buffer.full;
          victim := pointer;
          e := free_entry;
          pet[e].busy := true;
          pet[e].line := dir[s][victim].tag;
          pet[e].visible := LATE_MATCH = 0;
          pet[e].written := false;
          pet[e].sent := false;
          pet[e].pending := dir[s][victim].presence;
          pet[e].dirty := false;
          pet[e].wbdone := false;
          if !buffer.full then
            buffer.full := true;
            buffer.entry := e;
            buffer.mask := dir[s][victim].presence;
          end;
          pointer := (victim + 1) % WAYS;
          dir[s][victim].tag := l;
          for d : Core do
            dir[s][victim].presence[d] := d = c;
          end;
          stage[3].writes := true;
        else
          cover "allocation refused while the buffer is occupied" buffer.full & free_entry < ENTRIES;
        end;
      end;
    end;

  end;
end;
