-- Galena-RMP hazard and issue pipeline, one rule firing per core_clk cycle

const
  ENTRIES: 3;
  SLOTS: 2;
  LINES: 2;
  GROUPS: 1;
  MAX_LIMIT: 2;
  BOUND: 1;

  -- broken variants, each false in the checked configuration
  BUG_NO_RELEASE_BYPASS: false;
  BUG_EARLY_WRITE: false;
  BUG_NO_MARK: false;

  NONE: ENTRIES;
  NO_SLOT: SLOTS;

type
  Entry: 0..ENTRIES-1;
  Pred: 0..ENTRIES;
  Slot: 0..SLOTS-1;
  SlotChoice: 0..SLOTS;
  Line: 0..LINES-1;

  Group: 0..GROUPS-1;
  Count: 0..MAX_LIMIT;
  Limit: 0..MAX_LIMIT;

  EntrySet: array [Entry] of boolean;

  Opcode: enum {RD, WR};
  EntryState: enum {FREE, WAITING, ISSUED};
  HazardEntry: record
    state: EntryState;
    line: Line;
    op: Opcode;
    pred: Pred;
    tail: boolean;
    beats: 0..2;
    overtaken: 0..BOUND+1;
  end;

  SlotState: enum {SFREE, SBUSY, SDATA};
  ReturnSlot: record
    state: SlotState;
    entry: Entry;
  end;

  Request: record
    valid: boolean;
    line: Line;
    op: Opcode;
  end;

var
  entries: array [Entry] of HazardEntry;
  free: EntrySet;
  releasing: EntrySet;
  input: Request;
  writeOrder: array [0..ENTRIES-1] of Entry;
  writeCount: 0..ENTRIES;
  slots: array [Slot] of ReturnSlot;
  creditsInUse: array [Group] of Count;
  limit: array [Group] of Limit;
  farHeld: array [Group] of Count;
  pointer: Entry;
  marked: Pred;
  markPointer: Entry;

  -- same-line entries allocated before each entry
  before: array [Entry] of array [Entry] of boolean;

function groupOf(l: Line): Group;
begin
  return l % GROUPS;
end;

procedure clearEntry(e: Entry);
begin
  entries[e].state := FREE;
  undefine entries[e].line;
  undefine entries[e].op;
  undefine entries[e].pred;
  undefine entries[e].tail;
  undefine entries[e].beats;
  undefine entries[e].overtaken;
end;

function ready(e: Entry): boolean;
begin
  return entries[e].state = WAITING & entries[e].pred = NONE
    & (entries[e].op = RD | entries[e].beats = 2 | BUG_EARLY_WRITE);
end;

function freeSlots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slots[s].state = SFREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- a credit and a slot for e, allowing for the marked entry's reservation
function resources(e: Entry): boolean;
var g: Group;
begin
  g := groupOf(entries[e].line);
  if creditsInUse[g] >= limit[g] then return false; endif;
  if marked != NONE & marked != e & groupOf(entries[marked].line) = g then return false; endif;
  if entries[e].op = RD then
    if freeSlots() = 0 then return false; endif;
    if marked != NONE & marked != e & entries[marked].op = RD & freeSlots() = 1 then return false; endif;
  endif;
  return true;
end;

function issuable(e: Entry; lookup: boolean): boolean;
begin
  return ready(e) & resources(e) & !(entries[e].op = RD & lookup);
end;

function countTrue(a: EntrySet): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if a[e] then n := n + 1; endif;
  endfor;
  return n;
end;

startstate
begin
  for e: Entry do
    clearEntry(e);
    free[e] := true;
    releasing[e] := false;
    for f: Entry do before[e][f] := false; endfor;
  endfor;
  input.valid := false;
  undefine input.line;
  undefine input.op;
  undefine writeOrder;
  writeCount := 0;
  for s: Slot do
    slots[s].state := SFREE;
    undefine slots[s].entry;
  endfor;
  for g: Group do
    creditsInUse[g] := 0;
    limit[g] := MAX_LIMIT;
    farHeld[g] := 0;
  endfor;
  pointer := 0;
  marked := NONE;
  markPointer := 0;
endstartstate;

-- Inputs that only load a register are separate rules, which fire between
-- cycles. The cycle rule takes those that meet its logic in the same cycle.

-- write completion decoded, released in the next cycle
ruleset e: Entry do
  rule "write completion"
    entries[e].state = ISSUED & entries[e].op = WR & !releasing[e]
  ==>
  begin
    releasing[e] := true;
  end;
endruleset;

ruleset g: Group do
  rule "credit return"
    farHeld[g] > 0
  ==>
  begin
    creditsInUse[g] := creditsInUse[g] - 1;
    farHeld[g] := farHeld[g] - 1;
  end;
endruleset;

ruleset s: Slot do
  rule "fabric takes read data"
    slots[s].state = SDATA
  ==>
  begin
    slots[s].state := SFREE;
    undefine slots[s].entry;
  end;
endruleset;

ruleset g: Group; v: Limit do
  rule "limit write"
    limit[g] != v
  ==>
  begin
    limit[g] := v;

    -- A limit of 0 drops the group's mark, so its entries count overtakes
    -- afresh from there.
    if v = 0 then
      for e: Entry do
        if entries[e].state = WAITING & groupOf(entries[e].line) = g then
          entries[e].overtaken := 0;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- request: 0 none, else opcode and line
-- rxRead: return header for a slot, looked up in the read-tag memory
ruleset request: 0..2*LINES; beat: boolean; rxRead: SlotChoice do
rule "cycle"
  (rxRead = NO_SLOT | slots[rxRead].state = SBUSY)
  & (!beat | writeCount > 0)
==>
var
  next: array [Entry] of HazardEntry;
  nextFree: EntrySet;
  nextReleasing: EntrySet;
  lookup: boolean;
  match: Pred;
  n: Pred;
  chosen: Pred;
  candidate: Entry;
  g: Group;
  s: SlotChoice;
  head: Entry;
begin
  next := entries;
  lookup := rxRead != NO_SLOT;

  -- release from the register, numbers free from the next cycle
  nextFree := free;
  for e: Entry do
    if releasing[e] then
      assert entries[e].state = ISSUED "release of an entry that is not issued";
      nextFree[e] := true;
      for f: Entry do
        if entries[f].state = WAITING & entries[f].pred = e then next[f].pred := NONE; endif;
        before[f][e] := false;
        before[e][f] := false;
      endfor;
    endif;
  endfor;

  -- issue select, round-robin from the pointer
  chosen := NONE;
  for k := 0 to ENTRIES-1 do
    candidate := (pointer + k) % ENTRIES;
    if chosen = NONE & issuable(candidate, lookup) then chosen := candidate; endif;
  endfor;

  if chosen != NONE then
    g := groupOf(entries[chosen].line);
    for e: Entry do
      if e != chosen & entries[e].state != FREE & entries[e].line = entries[chosen].line then
        assert !before[chosen][e] "issue with an earlier same-line request outstanding";
      endif;
      if e != chosen & ready(e)
         & (issuable(e, lookup) | groupOf(entries[e].line) = g
            | (entries[e].op = RD & entries[chosen].op = RD & freeSlots() = 1)) then
        if entries[e].overtaken <= BOUND then next[e].overtaken := entries[e].overtaken + 1; endif;
      endif;
    endfor;
    assert entries[chosen].op = RD | entries[chosen].beats = 2 "write issued without its own data";
    next[chosen].state := ISSUED;
    next[chosen].overtaken := 0;
    creditsInUse[g] := creditsInUse[g] + 1;
    farHeld[g] := farHeld[g] + 1;
    assert farHeld[g] <= limit[g] "far side holds more than the limit";
    if entries[chosen].op = RD then
      s := NO_SLOT;
      for t: Slot do
        if s = NO_SLOT & slots[t].state = SFREE then s := t; endif;
      endfor;
      slots[s].state := SBUSY;
      slots[s].entry := chosen;
    endif;
    pointer := (chosen + 1) % ENTRIES;
    if marked = chosen then marked := NONE; endif;
  endif;

  -- A mark whose group is set to a limit of 0 is dropped. Otherwise one
  -- ready entry that lacks a credit or a slot is marked, in a rotation of
  -- the mark's own that moves only when an entry is marked.
  if marked != NONE then
    if limit[groupOf(entries[marked].line)] = 0 then marked := NONE; endif;
  elsif !BUG_NO_MARK then
    for k := 0 to ENTRIES-1 do
      candidate := (markPointer + k) % ENTRIES;
      if marked = NONE & candidate != chosen & ready(candidate) & !resources(candidate)
         & limit[groupOf(entries[candidate].line)] != 0 then
        marked := candidate;
        markPointer := (candidate + 1) % ENTRIES;
      endif;
    endfor;
  endif;

  -- compare and allocate
  if input.valid then
    match := NONE;
    for e: Entry do
      if entries[e].state != FREE & entries[e].line = input.line & entries[e].tail
         & (!releasing[e] | BUG_NO_RELEASE_BYPASS) then
        match := e;
      endif;
    endfor;
    n := NONE;
    for e: Entry do
      if n = NONE & free[e] then n := e; endif;
    endfor;
    assert n != NONE "no free entry for an accepted request";
    assert !releasing[n] & entries[n].state = FREE "entry number held twice";
    if match != NONE then next[match].tail := false; endif;
    next[n].state := WAITING;
    next[n].line := input.line;
    next[n].op := input.op;
    next[n].pred := match;
    next[n].tail := true;
    next[n].overtaken := 0;
    if input.op = WR then
      next[n].beats := 0;
      writeOrder[writeCount] := n;
      writeCount := writeCount + 1;
    else
      undefine next[n].beats;
    endif;
    nextFree[n] := false;
    for f: Entry do
      before[n][f] := entries[f].state != FREE & !releasing[f] & entries[f].line = input.line;
    endfor;
  endif;

  -- write data, in the order of the writes
  if beat then
    head := writeOrder[0];
    next[head].beats := entries[head].beats + 1;
    if next[head].beats = 2 then
      for i := 0 to ENTRIES-2 do
        if i + 1 < writeCount then writeOrder[i] := writeOrder[i+1]; endif;
      endfor;
      writeCount := writeCount - 1;
      undefine writeOrder[writeCount];
    endif;
  endif;

  -- apply the releases
  for e: Entry do
    if releasing[e] then
      undefine next[e];
      next[e].state := FREE;
    endif;
  endfor;

  -- RX decode: the lookup holds the read-tag port this cycle
  nextReleasing := releasing;
  for e: Entry do nextReleasing[e] := false; endfor;
  if rxRead != NO_SLOT then
    nextReleasing[slots[rxRead].entry] := true;
    slots[rxRead].state := SDATA;
  endif;

  -- accept a request while an entry will be free for its compare
  if request != 0 & countTrue(nextFree) >= 1 then
    input.valid := true;
    input.line := (request-1) / 2;
    if (request-1) % 2 = 0 then input.op := RD; else input.op := WR; endif;
  else
    input.valid := false;
    undefine input.line;
    undefine input.op;
  endif;

  entries := next;
  free := nextFree;
  releasing := nextReleasing;
end;
endruleset;

invariant "predecessor is a live earlier entry on the same line"
  forall e: Entry do
    (entries[e].state = WAITING & entries[e].pred != NONE)
    -> (entries[entries[e].pred].state != FREE
        & entries[entries[e].pred].line = entries[e].line
        & before[e][entries[e].pred])
  endforall;

invariant "one owner per entry number"
  forall e: Entry do
    free[e] -> entries[e].state = FREE
  endforall;

invariant "one owner per return slot"
  forall s: Slot do
    slots[s].state = SBUSY -> entries[slots[s].entry].state = ISSUED & entries[slots[s].entry].op = RD
  endforall;

invariant "ready entry overtaken at most BOUND times"
  forall e: Entry do
    entries[e].state = WAITING -> entries[e].overtaken <= BOUND
  endforall;
