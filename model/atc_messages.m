-- SIZES
const
  SLICES: 2;
  CREDITS: 2;

type
  SliceId: 0..SLICES-1;        -- slice s serves host s
  Credit: 0..CREDITS;
  UpCount: 0..CREDITS;
  DownCount: 0..CREDITS+1;

  -- host 0's granule G lies in extent X and host 1's in extent Y
  Extent: enum { NO_EXTENT, EXT_X, EXT_Y };
  Key: enum { KEY_G, KEY_OTHER };   -- KEY_OTHER only holds a credit
  Seen: array [Extent] of boolean;  -- releases completed when a header was accepted

  WalkPhase: enum { WALK_IDLE, WALK_INDEX, WALK_DONE };
  WalkSlot: record
    phase: WalkPhase;
    key: Key;
    index_read: Extent;
    result: Extent;
  end;

  DownKind: enum { DN_FILL, DN_RELEASE };
  DownMessage: record
    kind: DownKind;
    key: Key;
    result: Extent;
    released: Extent;
  end;

  EntryState: enum { ENTRY_IDLE, ENTRY_NEED_WALK, ENTRY_WALKING, ENTRY_FILLED };
  ReleaseState: enum { RELEASE_IDLE, RELEASE_DRAIN, RELEASE_ACKS };
  Step: enum { FW_HOLD, FW_ENTRY, FW_INDEX, FW_UNHOLD, FW_RELEASE, FW_WAIT, FW_DONE };

var
  -- SLICES
  credits: array [SliceId] of Credit;
  way: array [SliceId] of Extent;               -- cached translation of G
  entry: array [SliceId] of EntryState;
  parked_seen: array [SliceId] of Seen;
  scanning: array [SliceId] of boolean;
  scan_extent: array [SliceId] of Extent;
  up_ack: array [SliceId] of boolean;           -- pulse in the top station

  -- CHANNELS
  up: array [SliceId] of array [0..CREDITS-1] of Key;
  up_count: array [SliceId] of UpCount;
  down: array [SliceId] of array [0..CREDITS] of DownMessage;
  down_count: array [SliceId] of DownCount;

  -- TABLE
  index_key: array [SliceId] of Extent;
  table_entry: array [SliceId] of Extent;
  hold: array [SliceId] of boolean;
  walk: array [SliceId] of WalkSlot;
  release: ReleaseState;
  release_extent: Extent;
  acked: array [SliceId] of boolean;

  -- FIRMWARE
  step: array [SliceId] of Step;
  hold_pending: 0..SLICES;                      -- SLICES when no set-hold waits
  released: Seen;                               -- completions seen by firmware

function own_extent(h: SliceId): Extent;
begin
  return (h = 0) ? EXT_X : EXT_Y;
end;

procedure push_down(s: SliceId; m: DownMessage);
begin
  assert down_count[s] <= CREDITS "down channel overflow";
  down[s][down_count[s]] := m;
  down_count[s] := down_count[s] + 1;
end;

procedure translate(x: Extent; seen: Seen);
begin
  assert !seen[x] "header accepted after a release completed used the released extent";
end;

-- SLICE
ruleset s: SliceId do

  rule "header"
    entry[s] = ENTRY_IDLE
  ==>
  begin
    if way[s] != NO_EXTENT then
      translate(way[s], released);
    else
      entry[s] := ENTRY_NEED_WALK;
      parked_seen[s] := released;
    endif;
  end;

  rule "walk request"
    entry[s] = ENTRY_NEED_WALK & credits[s] > 0
  ==>
  begin
    assert up_count[s] < CREDITS "up channel overflow";
    up[s][up_count[s]] := KEY_G;
    up_count[s] := up_count[s] + 1;
    credits[s] := credits[s] - 1;
    entry[s] := ENTRY_WALKING;
  end;

  rule "other walk request"
    credits[s] > 0
  ==>
  begin
    assert up_count[s] < CREDITS "up channel overflow";
    up[s][up_count[s]] := KEY_OTHER;
    up_count[s] := up_count[s] + 1;
    credits[s] := credits[s] - 1;
  end;

  rule "down message"
    down_count[s] > 0
  ==>
  var m: DownMessage;
  begin
    m := down[s][0];
    for i: 0..CREDITS-1 do
      if i + 1 < down_count[s] then
        down[s][i] := down[s][i + 1];
      endif;
    endfor;
    undefine down[s][down_count[s] - 1];
    down_count[s] := down_count[s] - 1;

    if m.kind = DN_FILL then
      assert !scanning[s] & !up_ack[s] "fill between a release and its acknowledgement";
      assert credits[s] < CREDITS "fill with no walk outstanding";
      credits[s] := credits[s] + 1;
      if m.key = KEY_G then
        assert entry[s] = ENTRY_WALKING "fill for an entry that is not walking";
        if m.result = NO_EXTENT then
          entry[s] := ENTRY_IDLE;
          undefine parked_seen[s];
        else
          way[s] := m.result;
          entry[s] := ENTRY_FILLED;
        endif;
      endif;
    else
      assert !scanning[s] & !up_ack[s] "second release before the first was acknowledged";
      scanning[s] := true;
      scan_extent[s] := m.released;
    endif;
  end;

  rule "replay"
    entry[s] = ENTRY_FILLED
  ==>
  begin
    if way[s] != NO_EXTENT then
      translate(way[s], parked_seen[s]);
      entry[s] := ENTRY_IDLE;
      undefine parked_seen[s];
    else
      entry[s] := ENTRY_NEED_WALK;
    endif;
  end;

  -- every earlier fill has been applied, because the down channel is in order
  rule "release scan"
    scanning[s]
  ==>
  begin
    if way[s] = scan_extent[s] then
      way[s] := NO_EXTENT;
    endif;
    scanning[s] := false;
    undefine scan_extent[s];
    up_ack[s] := true;
  end;

  -- up_ack is its own wire and needs no credit and no place in the up channel
  rule "acknowledgement"
    up_ack[s]
  ==>
  begin
    assert release = RELEASE_ACKS & !acked[s] "unexpected up_ack";
    acked[s] := true;
    up_ack[s] := false;
  end;

end;

-- TABLE
ruleset s: SliceId do

  rule "start walk"
    up_count[s] > 0 & walk[s].phase = WALK_IDLE & !hold[s] & release = RELEASE_IDLE
  ==>
  begin
    walk[s].key := up[s][0];
    if up_count[s] = 2 then
      up[s][0] := up[s][1];
    endif;
    undefine up[s][up_count[s] - 1];
    up_count[s] := up_count[s] - 1;
    walk[s].phase := WALK_INDEX;
    if walk[s].key = KEY_G then
      walk[s].index_read := index_key[s];
    endif;
  end;

  rule "bank read"
    walk[s].phase = WALK_INDEX
  ==>
  begin
    if walk[s].key = KEY_G then
      assert table_entry[s] = walk[s].index_read "walk read a half-edited list";
      walk[s].result := table_entry[s];
      undefine walk[s].index_read;
    endif;
    walk[s].phase := WALK_DONE;
  end;

  rule "fill"
    walk[s].phase = WALK_DONE
  ==>
  var m: DownMessage;
  begin
    undefine m;
    m.kind := DN_FILL;
    m.key := walk[s].key;
    if m.key = KEY_G then
      m.result := walk[s].result;
    endif;
    push_down(s, m);
    undefine walk[s];
    walk[s].phase := WALK_IDLE;
  end;

end;

rule "release broadcast"
  release = RELEASE_DRAIN & forall s: SliceId do walk[s].phase = WALK_IDLE end
==>
var m: DownMessage;
begin
  undefine m;
  m.kind := DN_RELEASE;
  m.released := release_extent;
  for s: SliceId do
    push_down(s, m);
    acked[s] := false;
  endfor;
  release := RELEASE_ACKS;
end;

rule "release complete"
  release = RELEASE_ACKS & forall s: SliceId do acked[s] end
==>
begin
  released[release_extent] := true;
  for h: SliceId do
    if step[h] = FW_WAIT & own_extent(h) = release_extent then
      step[h] := FW_DONE;
    endif;
  endfor;
  release := RELEASE_IDLE;
  undefine release_extent;
  undefine acked;
end;

-- FIRMWARE
-- For each host in turn or interleaved: hold, remove the extent from the
-- list (entry, then index key), clear the hold, release, wait for completion.
ruleset h: SliceId do

  rule "set hold"
    step[h] = FW_HOLD & hold_pending = SLICES
  ==>
  begin
    hold[h] := true;
    hold_pending := h;
  end;

  rule "hold done"
    hold_pending = h & walk[h].phase = WALK_IDLE
  ==>
  begin
    hold_pending := SLICES;
    step[h] := FW_ENTRY;
  end;

  rule "write entry"
    step[h] = FW_ENTRY & hold_pending = SLICES
  ==>
  begin
    table_entry[h] := NO_EXTENT;
    step[h] := FW_INDEX;
  end;

  rule "write index key"
    step[h] = FW_INDEX & hold_pending = SLICES
  ==>
  begin
    index_key[h] := NO_EXTENT;
    step[h] := FW_UNHOLD;
  end;

  rule "clear hold"
    step[h] = FW_UNHOLD & hold_pending = SLICES
  ==>
  begin
    hold[h] := false;
    step[h] := FW_RELEASE;
  end;

  -- a release while another is busy is refused and tried again later
  rule "release command"
    step[h] = FW_RELEASE & hold_pending = SLICES
  ==>
  begin
    if release = RELEASE_IDLE then
      release := RELEASE_DRAIN;
      release_extent := own_extent(h);
      step[h] := FW_WAIT;
    endif;
  end;

end;

startstate
begin
  for s: SliceId do
    credits[s] := CREDITS;
    way[s] := NO_EXTENT;
    entry[s] := ENTRY_IDLE;
    undefine parked_seen[s];
    scanning[s] := false;
    undefine scan_extent[s];
    up_ack[s] := false;
    undefine up[s];
    up_count[s] := 0;
    undefine down[s];
    down_count[s] := 0;
    index_key[s] := own_extent(s);
    table_entry[s] := own_extent(s);
    hold[s] := false;
    undefine walk[s];
    walk[s].phase := WALK_IDLE;
    step[s] := FW_HOLD;
  endfor;
  release := RELEASE_IDLE;
  undefine release_extent;
  undefine acked;
  hold_pending := SLICES;
  for x: Extent do
    released[x] := false;
  endfor;
end;

-- PROPERTIES
function fills_down(s: SliceId): DownCount;
var n: DownCount;
begin
  n := 0;
  for i: 0..CREDITS do
    if i < down_count[s] then
      if down[s][i].kind = DN_FILL then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "credits are conserved"
  forall s: SliceId do
    credits[s] + up_count[s] + (walk[s].phase != WALK_IDLE ? 1 : 0) + fills_down(s) = CREDITS
  end;

invariant "no walk starts during a release"
  release != RELEASE_ACKS | forall s: SliceId do walk[s].phase = WALK_IDLE end;

liveness "every release completes and every slice settles"
  forall h: SliceId do
    step[h] = FW_DONE & entry[h] = ENTRY_IDLE & credits[h] = CREDITS
  end;
