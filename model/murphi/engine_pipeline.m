-- history read-modify-write of one pair, cycle by cycle: SRAM read latency,
-- per-leg in-flight slots, write-back buffer, bypass and the background scrub

const
  INDEXES: 2;
  BUFFER: 2;
  VERSIONS: 4;
  -- a port's fragment starts are at least this many cycles apart
  START_SPACING: 3;
  -- a scrub token is issued only every so many idle cycles, to keep the model small
  SCRUB: true;

type
  leg_t: 0..1;
  index_t: 0..INDEXES-1;
  version_t: 0..VERSIONS-1;
  spacing_t: 0..START_SPACING;
  kind_t: enum { K_NONE, K_WORD, K_SCRUB };

  token_t: record
    kind: kind_t;
    leg: leg_t;
    index: index_t;
    start: boolean;
    last: boolean;
    data: version_t;
  end;

  slot_t: record
    active: boolean;
    index: index_t;
    value: version_t;
  end;

  entry_t: record
    valid: boolean;
    index: index_t;
    value: version_t;
  end;

var
  sram: array [index_t] of version_t;
  golden: array [index_t] of version_t;
  stage0: token_t;
  stage1: token_t;
  stage2: token_t;
  slots: array [leg_t] of slot_t;
  buffer: array [0..BUFFER-1] of entry_t;
  last_write: entry_t;
  leg_in_fragment: array [leg_t] of boolean;
  leg_index: array [leg_t] of index_t;
  since_start: array [leg_t] of spacing_t;
  scrub_index: index_t;

procedure clear_token(var t: token_t);
begin
  undefine t;
  t.kind := K_NONE;
end;

-- newest copy of an entry, as the decision stage sees it

function resolve(i: index_t; from_sram: version_t): version_t;
var v: version_t;
begin
  v := from_sram;
  if last_write.valid & last_write.index = i then
    v := last_write.value;
  end;
  for b: 0..BUFFER-1 do
    if buffer[b].valid & buffer[b].index = i then
      v := buffer[b].value;
    end;
  end;
  for l: leg_t do
    if slots[l].active & slots[l].index = i then
      v := slots[l].value;
    end;
  end;
  return v;
end;

function busy(i: index_t): boolean;
begin
  return (slots[0].active & slots[0].index = i) | (slots[1].active & slots[1].index = i)
    | (stage0.kind = K_WORD & stage0.index = i) | (stage1.kind = K_WORD & stage1.index = i);
end;

procedure push_write(i: index_t; v: version_t);
var placed: boolean;
begin
  placed := false;
  -- coalesce with a pending write of the same entry
  for b: 0..BUFFER-1 do
    if buffer[b].valid & buffer[b].index = i then
      buffer[b].value := v;
      placed := true;
    end;
  end;
  if !placed then
    for b: 0..BUFFER-1 do
      if !placed & !buffer[b].valid then
        buffer[b].valid := true;
        buffer[b].index := i;
        buffer[b].value := v;
        placed := true;
      end;
    end;
  end;
  assert placed "write-back buffer overflow";
end;

-- one clock cycle with an optional new word

procedure cycle(arrive: boolean; l: leg_t; i: index_t; start: boolean; last: boolean);
var v: version_t;
    write_done: entry_t;
    sram_busy: boolean;
begin
  -- stage 2: decision and table update
  undefine write_done;
  write_done.valid := false;
  if stage2.kind = K_WORD then
    if stage2.start then
      v := resolve(stage2.index, stage2.data);
    else
      assert slots[stage2.leg].active & slots[stage2.leg].index = stage2.index "continuation without its slot";
      v := slots[stage2.leg].value;
    end;
    assert v = golden[stage2.index] "decision saw a stale entry";
    v := (v + 1) % VERSIONS;
    golden[stage2.index] := v;
    -- the other leg's copy of the same stream sees the update in the next cycle
    for m: leg_t do
      if slots[m].active & slots[m].index = stage2.index then
        slots[m].value := v;
      end;
    end;
    slots[stage2.leg].active := true;
    slots[stage2.leg].index := stage2.index;
    slots[stage2.leg].value := v;
    if stage2.last then
      push_write(stage2.index, v);
      slots[stage2.leg].active := false;
      undefine slots[stage2.leg].index;
      undefine slots[stage2.leg].value;
    end;
  elsif stage2.kind = K_SCRUB then
    -- a scrub of an entry in flight is abandoned and tried again
    if !busy(stage2.index) then
      v := resolve(stage2.index, stage2.data);
      assert v = golden[stage2.index] "scrub saw a stale entry";
      v := (v + 1) % VERSIONS;
      golden[stage2.index] := v;
      push_write(stage2.index, v);
      scrub_index := (scrub_index + 1) % INDEXES;
    end;
  end;

  -- memory port: a word's read first, then the oldest write, then a scrub read
  sram_busy := false;
  if stage0.kind = K_WORD & stage0.start then
    stage0.data := sram[stage0.index];
    sram_busy := true;
  end;
  if !sram_busy & buffer[0].valid then
    sram[buffer[0].index] := buffer[0].value;
    write_done := buffer[0];
    for b: 0..BUFFER-2 do
      buffer[b] := buffer[b + 1];
    end;
    undefine buffer[BUFFER-1];
    buffer[BUFFER-1].valid := false;
    sram_busy := true;
  end;
  if !sram_busy & stage0.kind = K_NONE & SCRUB then
    stage0.kind := K_SCRUB;
    stage0.index := scrub_index;
    stage0.start := true;
    stage0.last := true;
    stage0.data := sram[scrub_index];
  end;

  -- pipeline advance
  stage2 := stage1;
  stage1 := stage0;
  if arrive then
    stage0.kind := K_WORD;
    stage0.leg := l;
    stage0.index := i;
    stage0.start := start;
    stage0.last := last;
    undefine stage0.data;
  else
    clear_token(stage0);
  end;
  last_write := write_done;
end;

ruleset l: leg_t; i: index_t; last: boolean do
  rule "word"
    (leg_in_fragment[l] -> leg_index[l] = i)
    & (leg_in_fragment[l] | since_start[l] = START_SPACING)
  ==>
  var start: boolean;
  begin
    start := !leg_in_fragment[l];
    if start then
      since_start[l] := 0;
    end;
    leg_in_fragment[l] := !last;
    leg_index[l] := i;
    for m: leg_t do
      if m != l & since_start[m] < START_SPACING then
        since_start[m] := since_start[m] + 1;
      end;
    end;
    cycle(true, l, i, start, last);
    if !leg_in_fragment[l] then
      undefine leg_index[l];
    end;
  end;
end;

rule "idle cycle"
  true
==>
begin
  for m: leg_t do
    if since_start[m] < START_SPACING then
      since_start[m] := since_start[m] + 1;
    end;
  end;
  cycle(false, 0, 0, false, false);
end;

startstate
begin
  for i: index_t do
    sram[i] := 0;
    golden[i] := 0;
  end;
  clear_token(stage0);
  clear_token(stage1);
  clear_token(stage2);
  for l: leg_t do
    undefine slots[l];
    slots[l].active := false;
    leg_in_fragment[l] := false;
    undefine leg_index[l];
    since_start[l] := START_SPACING;
  end;
  for b: 0..BUFFER-1 do
    undefine buffer[b];
    buffer[b].valid := false;
  end;
  undefine last_write;
  last_write.valid := false;
  scrub_index := 0;
end;

invariant "one slot per leg holds a stream while its fragment passes"
  forall l: leg_t do
    leg_in_fragment[l] -> (slots[l].active | (stage0.kind = K_WORD & stage0.leg = l)
      | (stage1.kind = K_WORD & stage1.leg = l) | (stage2.kind = K_WORD & stage2.leg = l))
  end;
