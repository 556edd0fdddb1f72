-- closing passes of one pair after port faults, at the level of entries: the walker, the
-- pass marks, the fragment starts that close an entry first, and faults of either leg at any
-- time; each step is atomic, since the pipeline model checks where the updates land

const
  INDEXES: 3;
  FAULTS: 2;

type
  leg_t: 0..1;
  index_t: 0..INDEXES-1;
  count_t: 0..INDEXES;
  generation_t: 0..FAULTS;
  -- a copy that needs an abort word when it is closed: an undecided head or a frame it supplies
  copy_t: enum { C_NONE, C_PLAIN, C_ABORTING };

  entry_t: record
    pass: boolean;
    copy: array [leg_t] of copy_t;
    -- the leg's fault count when the copy opened
    epoch: array [leg_t] of generation_t;
    -- a stale copy that the pass leaves for the age limit (Limits)
    left: array [leg_t] of boolean;
    -- a copy that opened where the close could not be done first (Limits)
    exposed: array [leg_t] of boolean;
  end;

var
  entries: array [index_t] of entry_t;
  parity: boolean;
  close_leg: leg_t;
  close_left: count_t;
  both_left: count_t;
  walker: index_t;
  faults: 0..FAULTS;
  generation: array [leg_t] of generation_t;

function ahead(x: index_t): boolean;
begin
  return both_left > 0 & (x + INDEXES - walker) % INDEXES < both_left;
end;

-- whether a close at this entry is due now, and for which legs
function due(x: index_t): boolean;
begin
  if close_left = 0 then
    return false;
  elsif ahead(x) then
    return entries[x].pass = parity;
  else
    return entries[x].pass != parity;
  end;
end;

function closes(x: index_t; l: leg_t): boolean;
begin
  if !due(x) then
    return false;
  elsif ahead(x) then
    return true;
  elsif both_left > 0 then
    return l != close_leg;
  else
    return l = close_leg;
  end;
end;

procedure close(x: index_t; l: leg_t);
begin
  if entries[x].copy[l] != C_NONE then
    assert entries[x].epoch[l] != generation[l] | entries[x].exposed[l]
      "the pass closed a copy that its leg opened after its fault";
  end;
  entries[x].copy[l] := C_NONE;
  entries[x].epoch[l] := 0;
  entries[x].left[l] := false;
  entries[x].exposed[l] := false;
end;

-- stale copies of a leg that the running round will not close any more
procedure leave(l: leg_t);
begin
  for x: index_t do
    if entries[x].copy[l] != C_NONE & entries[x].epoch[l] != generation[l] & !closes(x, l) then
      entries[x].left[l] := true;
    end;
  end;
end;

ruleset l: leg_t do
  rule "leg faults"
    faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    generation[l] := generation[l] + 1;
    if close_left = 0 then
      parity := !parity;
      close_leg := l;
      close_left := INDEXES;
      both_left := 0;
    elsif both_left = 0 & l != close_leg then
      -- the first leg's round goes on for both legs; an entry ahead that a fragment start has
      -- closed for the first leg before this fault counts as closed for both
      parity := !parity;
      both_left := close_left;
      close_left := INDEXES;
      for x: index_t do
        if ahead(x) & entries[x].pass != parity & entries[x].copy[l] != C_NONE then
          entries[x].left[l] := true;
        end;
      end;
    else
      -- a second fault of a leg that the round closes already
      leave(l);
    end;
  end;
end;

rule "walker visits"
  true
==>
var x: index_t;
var second: leg_t;
begin
  x := walker;
  second := 1 - close_leg;
  if close_left > 0 then
    if both_left > 0 then
      if entries[x].pass = parity then
        -- one abort a visit; a second leg that also needs one is left for the age limit
        if entries[x].copy[close_leg] = C_ABORTING & entries[x].copy[second] = C_ABORTING then
          close(x, close_leg);
          entries[x].left[second] := entries[x].epoch[second] != generation[second];
        else
          close(x, close_leg);
          close(x, second);
        end;
      end;
      entries[x].pass := parity;
      both_left := both_left - 1;
      if both_left = 0 then
        close_leg := second;
      end;
    elsif entries[x].pass != parity then
      close(x, close_leg);
      entries[x].pass := parity;
    end;
    close_left := close_left - 1;
  end;
  walker := (walker + 1) % INDEXES;
end;

ruleset l: leg_t; x: index_t; kind: copy_t do
  rule "fragment start"
    kind != C_NONE
  ==>
  var exposed: boolean;
  var dropped: boolean;
  var mark: boolean;
  begin
    exposed := false;
    dropped := false;
    if due(x) then
      mark := parity;
      if ahead(x) then
        mark := !parity;
      end;
      if closes(x, 1 - l) & entries[x].copy[1 - l] = C_ABORTING then
        -- no close here: the abort belongs to the other leg's port
        exposed := true;
      else
        dropped := closes(x, l) & entries[x].copy[l] = C_ABORTING;
        if closes(x, close_leg) then
          close(x, close_leg);
        end;
        if closes(x, 1 - close_leg) then
          close(x, 1 - close_leg);
        end;
        entries[x].pass := mark;
      end;
    end;
    -- a frame start meets a stale copy of its own leg only where the close was not done
    if entries[x].copy[l] != C_NONE & entries[x].epoch[l] != generation[l] then
      assert entries[x].left[l] | exposed "a fragment start met a stale copy of its own leg";
      exposed := true;
    end;
    if !dropped then
      if entries[x].copy[l] != C_NONE & entries[x].exposed[l] then
        exposed := true;
      end;
      entries[x].copy[l] := kind;
      entries[x].epoch[l] := generation[l];
      entries[x].left[l] := false;
      entries[x].exposed[l] := exposed;
    end;
  end;
end;

ruleset l: leg_t; x: index_t do
  rule "copy ends"
    entries[x].copy[l] != C_NONE
  ==>
  begin
    entries[x].copy[l] := C_NONE;
    entries[x].epoch[l] := 0;
    entries[x].left[l] := false;
    entries[x].exposed[l] := false;
  end;
end;

startstate
begin
  for x: index_t do
    entries[x].pass := false;
    for l: leg_t do
      entries[x].copy[l] := C_NONE;
      entries[x].epoch[l] := 0;
      entries[x].left[l] := false;
      entries[x].exposed[l] := false;
    end;
  end;
  parity := false;
  close_leg := 0;
  close_left := 0;
  both_left := 0;
  walker := 0;
  faults := 0;
  for l: leg_t do generation[l] := 0; end;
end;

-- every stale copy is closed by the end of the round, but for the limits
invariant "no stale copy after the round"
  close_left = 0 ->
  forall x: index_t do forall l: leg_t do
    (entries[x].copy[l] != C_NONE & entries[x].epoch[l] != generation[l]) -> entries[x].left[l]
  end end;

invariant "every entry holds the parity after the round"
  close_left = 0 -> forall x: index_t do entries[x].pass = parity end;

invariant "both legs closed only within the first leg's round"
  both_left <= close_left;
