-- SIZES
const
  WAYS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  DEPTH: 3;       -- input queue of a channel
  HEADERS: 2;     -- headers offered on each channel
  FLIPS: 1;       -- single-bit upsets that the environment may inject
  DRAIN_CYCLES: 40;

type
  Chan: 0..1;     -- 0 Req, 1 RwD
  Gran: 0..1;     -- two granules in one set
  Way: 0..WAYS-1;
  EntryId: 0..ENTRIES-1;
  SlotCount: 0..SLOTS;
  QueueCount: 0..DEPTH;
  WalkCount: 0..ENTRIES;
  Seq: 0..HEADERS;

  -- A covers granule 0, C granule 1, B is A and C merged
  Extent: enum { EXT_A, EXT_B, EXT_C };

  Header: record
    g: Gran;
    seq: Seq;
  end;

  StageKind: enum { EMPTY, FRESH, REPLAY };
  Stage: record
    kind: StageKind;
    hdr: Header;
    entry: EntryId;   -- replays only
  end;

  Slot: record
    ch: Chan;
    seq: Seq;
    replaying: boolean;
  end;

  EntryState: enum { FREE, WALKING, REPLAYING };
  Entry: record
    state: EntryState;
    g: Gran;
    unmapped: boolean;
    count: SlotCount;
    slot: array [0..SLOTS-1] of Slot;   -- in acceptance order
  end;

  CacheWay: record
    valid: boolean;
    ext: Extent;
  end;

  Walk: record
    entry: EntryId;
    arrived: boolean;
    unmapped: boolean;
    ext: Extent;
  end;

  FillPhase: enum { FILL_IDLE, FILL_READ, FILL_WRITE };

var
  -- HEAD SIDE
  permit1: array [Chan] of boolean;
  permit2: array [Chan] of boolean;
  queue: array [Chan] of array [0..DEPTH-1] of Header;
  queue_count: array [Chan] of QueueCount;
  s1: array [Chan] of Stage;       -- input register
  s2: array [Chan] of Stage;       -- SRAM read, decided at the match register
  next_seq: array [Chan] of array [Gran] of Seq;
  next_leave: array [Chan] of array [Gran] of Seq;
  offered: array [Chan] of Seq;

  -- CACHE SET
  ways: array [Way] of CacheWay;
  flipped: array [Way] of array [Chan] of boolean;
  stuck: boolean;
  stuck_way: Way;
  stuck_chan: Chan;
  hint_valid: boolean;
  hint_way: Way;
  pointer: Way;
  flips_left: 0..FLIPS;

  -- MISS ENTRIES AND WALKS
  entries: array [EntryId] of Entry;
  walks: array [0..ENTRIES-1] of Walk;
  walk_count: WalkCount;
  fill_phase: FillPhase;

-- EXTENTS
function covers(x: Extent; g: Gran): boolean;
begin
  switch x
  case EXT_A: return g = 0;
  case EXT_C: return g = 1;
  else return true;
  endswitch;
end;

function overlaps(x: Extent; y: Extent): boolean;
begin
  return exists g: Gran do covers(x, g) & covers(y, g) end;
end;

function syndrome_bad(w: Way; c: Chan): boolean;
begin
  return flipped[w][c] | (stuck & stuck_way = w & stuck_chan = c);
end;

function clean(w: Way): boolean;
begin
  return !syndrome_bad(w, 0) & !syndrome_bad(w, 1);
end;

-- CACHE ACCESS
procedure invalidate(w: Way);
begin
  ways[w].valid := false;
  undefine ways[w].ext;
  flipped[w][0] := false;
  flipped[w][1] := false;
end;

-- every valid way with a bad syndrome on this copy is cleared, and none of them hits
function lookup(c: Chan; g: Gran): boolean;
var hits: 0..WAYS;
begin
  hits := 0;
  for w: Way do
    if ways[w].valid then
      if syndrome_bad(w, c) then
        invalidate(w);
        hint_valid := true;
        hint_way := w;
      elsif covers(ways[w].ext, g) then
        hits := hits + 1;
      endif;
    endif;
  endfor;
  assert hits <= 1 "two ways hit one granule";
  return hits = 1;
end;

-- ORDER
procedure leave(c: Chan; h: Header);
begin
  assert h.seq = next_leave[c][h.g] "header left out of order";
  next_leave[c][h.g] := next_leave[c][h.g] + 1;
end;

-- ENTRIES
function entry_of(g: Gran): 0..ENTRIES;
begin
  for e: EntryId do
    if entries[e].state != FREE then
      if entries[e].g = g then
        return e;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: EntryId do
    if entries[e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function has_channel(e: EntryId; c: Chan): boolean;
begin
  return exists i: 0..SLOTS-1 do i < entries[e].count & entries[e].slot[i].ch = c end;
end;

function slot_of(e: EntryId; c: Chan; seq: Seq): 0..SLOTS-1;
begin
  for i: 0..SLOTS-1 do
    if i < entries[e].count then
      if entries[e].slot[i].ch = c & entries[e].slot[i].seq = seq then
        return i;
      endif;
    endif;
  endfor;
  error "replay has no slot";
end;

function older_in_entry(e: EntryId; i: 0..SLOTS-1; c: Chan): boolean;
begin
  return exists j: 0..SLOTS-1 do j < i & entries[e].slot[j].ch = c end;
end;

procedure push_walk(e: EntryId);
begin
  assert walk_count < ENTRIES "walk queue overflow";
  assert !(exists k: 0..ENTRIES-1 do k < walk_count & walks[k].entry = e end) "second walk for one entry";
  walks[walk_count].entry := e;
  walks[walk_count].arrived := false;
  walk_count := walk_count + 1;
end;

procedure park(e: EntryId; c: Chan; h: Header);
var n: SlotCount;
begin
  n := entries[e].count;
  entries[e].slot[n].ch := c;
  entries[e].slot[n].seq := h.seq;
  entries[e].slot[n].replaying := false;
  entries[e].count := n + 1;
end;

procedure remove_slot(e: EntryId; i: 0..SLOTS-1);
var n: SlotCount;
begin
  n := entries[e].count;
  for j: 0..SLOTS-2 do
    if j >= i & j + 1 < n then
      entries[e].slot[j] := entries[e].slot[j + 1];
    endif;
  endfor;
  undefine entries[e].slot[n - 1];
  entries[e].count := n - 1;
  if entries[e].count = 0 & entries[e].state = REPLAYING then
    undefine entries[e];
    entries[e].state := FREE;
  endif;
end;

-- INPUT QUEUE
-- A header that cannot park goes back to the front of its queue, and the
-- header behind it in the input register follows it, so the channel re-reads
-- from the failed header on.
procedure send_back(c: Chan);
var n: 0..2;
begin
  n := 1;
  if s1[c].kind = FRESH then
    n := 2;
  endif;
  assert queue_count[c] + n <= DEPTH "input queue overflow on send-back";
  for j: 0..DEPTH-1 do
    if DEPTH - 1 - j + n < DEPTH & DEPTH - 1 - j < queue_count[c] then
      queue[c][DEPTH - 1 - j + n] := queue[c][DEPTH - 1 - j];
    endif;
  endfor;
  queue[c][0] := s2[c].hdr;
  if n = 2 then
    queue[c][1] := s1[c].hdr;
    undefine s1[c];
    s1[c].kind := EMPTY;
  endif;
  queue_count[c] := queue_count[c] + n;
end;

procedure pop_queue(c: Chan);
begin
  for j: 0..DEPTH-2 do
    if j + 1 < queue_count[c] then
      queue[c][j] := queue[c][j + 1];
    endif;
  endfor;
  undefine queue[c][queue_count[c] - 1];
  queue_count[c] := queue_count[c] - 1;
end;

-- MATCH STAGE
procedure decide_fresh(c: Chan);
var h: Header;
var e: 0..ENTRIES;
var hit: boolean;
begin
  h := s2[c].hdr;
  e := entry_of(h.g);
  hit := lookup(c, h.g);
  if e = ENTRIES then
    if hit then
      leave(c, h);
    else
      e := free_entry();
      if e = ENTRIES then
        send_back(c);
      else
        entries[e].state := WALKING;
        entries[e].g := h.g;
        entries[e].unmapped := false;
        entries[e].count := 0;
        park(e, c, h);
        push_walk(e);
      endif;
    endif;
  elsif entries[e].state = REPLAYING & !has_channel(e, c) & hit then
    leave(c, h);
  elsif entries[e].count = SLOTS then
    send_back(c);
  else
    park(e, c, h);
    if entries[e].state = REPLAYING & !has_channel(e, c) then
      entries[e].state := WALKING;
      push_walk(e);
    endif;
  endif;
end;

-- replays are not matched against their own entry
procedure decide_replay(c: Chan);
var h: Header;
var e: EntryId;
var i: 0..SLOTS-1;
var hit: boolean;
begin
  h := s2[c].hdr;
  e := s2[c].entry;
  i := slot_of(e, c, h.seq);
  hit := lookup(c, h.g);
  if older_in_entry(e, i, c) then
    -- an older replay of this channel missed and went round again, so this one waits
    entries[e].slot[i].replaying := false;
  elsif entries[e].unmapped | hit then
    leave(c, h);
    remove_slot(e, i);
  else
    entries[e].slot[i].replaying := false;
    if entries[e].state = REPLAYING then
      entries[e].state := WALKING;
      push_walk(e);
    endif;
  endif;
end;

-- FILL
function victim(): Way;
begin
  for w: Way do
    if !ways[w].valid & !(hint_valid & hint_way = w) then
      return w;
    endif;
  endfor;
  if hint_valid & hint_way = pointer then
    return (pointer + 1) % WAYS;
  endif;
  return pointer;
end;

procedure write_fill();
var e: EntryId;
var w: Way;
var x: Extent;
begin
  e := walks[0].entry;
  assert entries[e].state = WALKING "fill for an entry that is not walking";
  if walks[0].unmapped then
    entries[e].unmapped := true;
  else
    entries[e].unmapped := false;
    x := walks[0].ext;
    if !(exists v: Way do ways[v].valid & clean(v) & covers(ways[v].ext, entries[e].g) end) then
      w := victim();
      for v: Way do
        if v != w & ways[v].valid then
          if overlaps(ways[v].ext, x) then
            invalidate(v);
          endif;
        endif;
      endfor;
      ways[w].valid := true;
      ways[w].ext := x;
      flipped[w][0] := false;
      flipped[w][1] := false;
      hint_valid := false;
      undefine hint_way;
      pointer := (w + 1) % WAYS;
    endif;
  endif;
  entries[e].state := REPLAYING;

  for k: 0..ENTRIES-2 do
    if k + 1 < walk_count then
      walks[k] := walks[k + 1];
    endif;
  endfor;
  undefine walks[walk_count - 1];
  walk_count := walk_count - 1;
end;

-- INPUT STAGE
function replay_ready(c: Chan): 0..ENTRIES;
begin
  for e: EntryId do
    if entries[e].state = REPLAYING then
      for i: 0..SLOTS-1 do
        if i < entries[e].count then
          if entries[e].slot[i].ch = c & !entries[e].slot[i].replaying then
            return e;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return ENTRIES;
end;

procedure load_input(c: Chan);
var e: 0..ENTRIES;
var found: boolean;
begin
  e := replay_ready(c);
  if e != ENTRIES then
    found := false;
    for i: 0..SLOTS-1 do
      if !found & i < entries[e].count then
        if entries[e].slot[i].ch = c & !entries[e].slot[i].replaying then
          entries[e].slot[i].replaying := true;
          s1[c].kind := REPLAY;
          s1[c].entry := e;
          s1[c].hdr.g := entries[e].g;
          s1[c].hdr.seq := entries[e].slot[i].seq;
          found := true;
        endif;
      endif;
    endfor;
  elsif queue_count[c] > 0 then
    s1[c].kind := FRESH;
    s1[c].hdr := queue[c][0];
    pop_queue(c);
  endif;
end;

function occupancy(c: Chan): 0..DEPTH + 2;
var n: 0..DEPTH + 2;
begin
  n := queue_count[c];
  if s1[c].kind = FRESH then n := n + 1; endif;
  if s2[c].kind = FRESH then n := n + 1; endif;
  return n;
end;

function walk_pending(): boolean;
begin
  return exists k: 0..ENTRIES-1 do k < walk_count & !walks[k].arrived end;
end;

function drained(): boolean;
begin
  return forall c: Chan do forall g: Gran do next_leave[c][g] = next_seq[c][g] end end;
end;

-- ONE CORE CYCLE
-- offer: 0 none, 1 granule 0, 2 granule 1
-- answer: 0 none, 1 own extent, 2 merged extent, 3 unmapped
-- upset: 0 none, else way (upset-1)/2 on channel (upset-1)%2
procedure cycle(offer0: 0..2; offer1: 0..2; answer: 0..3; upset: 0..4);
var blocked: boolean;
var found: boolean;
var g: Gran;
var h: Header;
var ready: boolean;
begin
  blocked := fill_phase != FILL_IDLE;

  -- match stage, Req first so that RwD sees an entry that Req opens
  for c: Chan do
    switch s2[c].kind
    case FRESH: decide_fresh(c);
    case REPLAY: decide_replay(c);
    else
    endswitch;
    undefine s2[c];
    s2[c].kind := EMPTY;
  endfor;

  -- fill answer from the table
  if answer != 0 then
    found := false;
    for k: 0..ENTRIES-1 do
      if !found & k < walk_count then
        if !walks[k].arrived then
          walks[k].arrived := true;
          g := entries[walks[k].entry].g;
          walks[k].unmapped := answer = 3;
          if answer = 1 then
            walks[k].ext := (g = 0) ? EXT_A : EXT_C;
          elsif answer = 2 then
            walks[k].ext := EXT_B;
          endif;
          found := true;
        endif;
      endif;
    endfor;
  endif;

  -- fill read and write, two cycles with no lookup read
  switch fill_phase
  case FILL_READ:
    fill_phase := FILL_WRITE;
  case FILL_WRITE:
    write_fill();
    fill_phase := FILL_IDLE;
  else
  endswitch;
  if fill_phase = FILL_IDLE & walk_count > 0 then
    if walks[0].arrived then
      fill_phase := FILL_READ;
    endif;
  endif;

  -- input register to SRAM read, then arrivals and the next input
  for c: Chan do
    if !blocked & s1[c].kind != EMPTY then
      s2[c] := s1[c];
      undefine s1[c];
      s1[c].kind := EMPTY;
    endif;

    if (c = 0 & offer0 != 0) | (c = 1 & offer1 != 0) then
      g := (c = 0) ? offer0 - 1 : offer1 - 1;
      assert queue_count[c] < DEPTH "header lost at the input";
      h.g := g;
      h.seq := next_seq[c][g];
      queue[c][queue_count[c]] := h;
      queue_count[c] := queue_count[c] + 1;
      next_seq[c][g] := next_seq[c][g] + 1;
      offered[c] := offered[c] + 1;
    endif;

    if s1[c].kind = EMPTY then
      load_input(c);
    endif;
  endfor;

  -- bit upset in one copy
  if upset != 0 then
    flipped[(upset - 1) / 2][(upset - 1) % 2] := true;
    flips_left := flips_left - 1;
  endif;

  -- registered permit, good for a header two cycles later
  for c: Chan do
    ready := occupancy(c) + (permit1[c] ? 1 : 0) + 1 <= DEPTH;
    permit2[c] := permit1[c];
    permit1[c] := ready;
  endfor;
end;

ruleset offer0: 0..2; offer1: 0..2; answer: 0..3; upset: 0..4 do
rule "cycle"
  (offer0 = 0 | (permit2[0] & offered[0] < HEADERS)) &
  (offer1 = 0 | (permit2[1] & offered[1] < HEADERS)) &
  (answer = 0 | walk_pending()) &
  (upset = 0 | (flips_left > 0 & ways[(upset - 1) / 2].valid))
==>
begin
  cycle(offer0, offer1, answer, upset);
end;
end;

-- From any state, with no new headers, no upsets and a table that answers
-- every walk at once with the granule's own extent, the slice must empty
-- within DRAIN_CYCLES. This stands in for a liveness property, which rumur
-- cannot prove at this state count in reasonable time.
rule "drain"
  !drained()
==>
var n: 0..DRAIN_CYCLES;
begin
  n := 0;
  while !drained() & n < DRAIN_CYCLES do
    cycle(0, 0, walk_pending() ? 1 : 0, 0);
    n := n + 1;
  end;
  assert drained() "headers still inside after the drain cycles";
end;

-- RESET, WITH OR WITHOUT ONE STUCK CELL
ruleset fault: 0..4 do
startstate
begin
  for c: Chan do
    permit1[c] := false;
    permit2[c] := false;
    queue_count[c] := 0;
    undefine queue[c];
    undefine s1[c];
    s1[c].kind := EMPTY;
    undefine s2[c];
    s2[c].kind := EMPTY;
    offered[c] := 0;
    for g: Gran do
      next_seq[c][g] := 0;
      next_leave[c][g] := 0;
    endfor;
  endfor;

  for w: Way do
    ways[w].valid := false;
    undefine ways[w].ext;
    flipped[w][0] := false;
    flipped[w][1] := false;
  endfor;
  stuck := fault != 0;
  if stuck then
    stuck_way := (fault - 1) / 2;
    stuck_chan := (fault - 1) % 2;
  else
    undefine stuck_way;
    undefine stuck_chan;
  endif;
  hint_valid := false;
  undefine hint_way;
  pointer := 0;
  flips_left := (fault = 0) ? FLIPS : 0;

  for e: EntryId do
    undefine entries[e];
    entries[e].state := FREE;
  endfor;
  undefine walks;
  walk_count := 0;
  fill_phase := FILL_IDLE;
end;
end;

-- PROPERTIES
invariant "one entry for each granule"
  forall e: EntryId do forall f: EntryId do
    (e != f & entries[e].state != FREE & entries[f].state != FREE) -> entries[e].g != entries[f].g
  end end;
