-- history read-modify-write of one pair, cycle by cycle: the SRAM read at the input,
-- the lookup stage with its line allocation, the update stage on the line, the shared
-- entry lines with their write-back, and the task lane beside the words (cuts, clears and
-- scrub visits); make model also runs it with tasks on two indexes and two lines, since
-- three indexes and lines with tasks take too long

const
  INDEXES: 3;
  LINES: 3;
  VERSIONS: 3;
  -- a port's fragment starts are at least this many cycles apart
  START_SPACING: 2;
  TASKS: false;

type
  leg_t: 0..1;
  index_t: scalarset(INDEXES);
  line_t: 0..LINES-1;
  version_t: 0..VERSIONS-1;
  spacing_t: 0..START_SPACING;
  kind_t: enum { K_NONE, K_WORD };

  token_t: record
    kind: kind_t;
    leg: leg_t;
    index: index_t;
    start: boolean;
    last: boolean;
    -- SRAM data of a fragment start
    data: version_t;
    -- lines compared and the slot read a cycle ahead of the lookup
    hits: array [line_t] of boolean;
    slot_active: boolean;
    slot_line: line_t;
    -- lookup results: the line and whether the update stage is on it in the same cycle
    allocated: boolean;
    has_line: boolean;
    line: line_t;
    follows: boolean;
    -- the index of the task in its update, compared at the input, and whether that task's
    -- update in the lookup's cycle was on the lookup's line
    same_task: boolean;
    task_follows: boolean;
  end;

  -- a task reads the SRAM at its issue and updates its entry two cycles later
  task_t: record
    valid: boolean;
    index: index_t;
    data: version_t;
    -- lines compared a cycle ahead of the update, and the indexes of the allocations of that
    -- cycle (the word lookup's and the previous task's)
    hits: array [line_t] of boolean;
    same_word: boolean;
    same_task: boolean;
  end;

  line_rec_t: record
    valid: boolean;
    dirty: boolean;
    index: index_t;
    value: version_t;
  end;

  slot_t: record
    active: boolean;
    line: line_t;
  end;

var
  sram: array [index_t] of version_t;
  golden: array [index_t] of version_t;
  stage1: token_t;
  stage2: token_t;
  stage3: token_t;
  lines: array [line_t] of line_rec_t;
  slots: array [leg_t] of slot_t;
  task1: task_t;
  task2: task_t;
  task_allocated: boolean;
  task_allocated_line: line_t;
  leg_in_fragment: array [leg_t] of boolean;
  leg_index: array [leg_t] of index_t;
  since_start: array [leg_t] of spacing_t;

procedure clear_token(var t: token_t);
begin
  undefine t;
  t.kind := K_NONE;
end;

procedure clear_task(var t: task_t);
begin
  undefine t;
  t.valid := false;
end;

function referenced(n: line_t): boolean;
begin
  return (slots[0].active & slots[0].line = n) | (slots[1].active & slots[1].line = n);
end;

-- one clock cycle with an optional new word; every stage reads the registers as they
-- were at the start of the cycle

procedure cycle(arrive: boolean; l: leg_t; i: index_t; start: boolean; last: boolean; issue: boolean;
                task_index: index_t);
var start_lines: array [line_t] of line_rec_t;
    start_slots: array [leg_t] of slot_t;
    update: boolean;
    update_line: line_t;
    update_value: version_t;
    release: boolean;
    drain: boolean;
    drain_line: line_t;
    hit: boolean;
    free: boolean;
    chosen: line_t;
    allocate: boolean;
    next3: token_t;
    seen: version_t;
    word_read: boolean;
    task_hit: boolean;
    task_line: line_t;
    task_update: boolean;
    task_value: version_t;
    task_alloc: boolean;
    task_cancel: boolean;
    hit_free: boolean;
    free_count: 0..LINES;
    next_task2: task_t;
    start_task2: task_t;
begin
  start_lines := lines;
  start_slots := slots;
  start_task2 := task2;

  -- update stage: the line holds the newest entry; the lookup's view is stale by exactly
  -- the update of the previous cycle when it says so
  update := false;
  release := false;
  undefine update_line;
  undefine update_value;
  if stage3.kind != K_NONE & stage3.has_line then
    assert start_lines[stage3.line].valid & start_lines[stage3.line].index = stage3.index
      "update stage on a line of another stream";
    assert start_lines[stage3.line].value = golden[stage3.index] "update stage saw a stale entry";
    update := true;
    update_line := stage3.line;
    update_value := (golden[stage3.index] + 1) % VERSIONS;
    golden[stage3.index] := update_value;
    if stage3.last then
      release := true;
    end;
  end;

  -- memory port: a fragment start's read first, then a write-back of a line that no
  -- fragment refers to, then a task read
  word_read := arrive & start;
  drain := false;
  undefine drain_line;
  if !word_read then
    for n: line_t do
      if !drain & start_lines[n].valid & start_lines[n].dirty
         & !((start_slots[0].active & start_slots[0].line = n) | (start_slots[1].active & start_slots[1].line = n)) then
        drain := true;
        drain_line := n;
      end;
    end;
  end;
  if drain then
    sram[start_lines[drain_line].index] := start_lines[drain_line].value;
    lines[drain_line].dirty := false;
  end;

  -- lookup stage: a continuation uses its slot's line, a start finds the stream's
  -- line or loads a free one from the SRAM data
  next3 := stage2;
  next3.has_line := false;
  next3.follows := false;
  next3.task_follows := false;
  undefine next3.line;
  undefine seen;
  next3.allocated := false;
  if stage2.kind = K_WORD & !stage2.start then
    if stage2.slot_active then
      next3.has_line := true;
      next3.line := stage2.slot_line;
      seen := start_lines[next3.line].value;
    end;
  elsif stage2.kind != K_NONE then
    -- only the previous cycle's allocations changed a line since the compare
    hit := false;
    undefine chosen;
    for n: line_t do
      if stage3.kind != K_NONE & stage3.allocated & stage3.line = n then
        if stage3.index = stage2.index then
          hit := true;
          chosen := n;
        end;
      elsif task_allocated & task_allocated_line = n then
        if stage2.same_task then
          hit := true;
          chosen := n;
        end;
      elsif stage2.hits[n] then
        hit := true;
        chosen := n;
      end;
    end;
    assert hit = exists n: line_t do start_lines[n].valid & start_lines[n].index = stage2.index endexists
      "early compare disagrees with the lines";
    allocate := false;
    if !hit then
      free := false;
      for n: line_t do
        if !free & (!start_lines[n].valid
            | (!start_lines[n].dirty
               & !((start_slots[0].active & start_slots[0].line = n) | (start_slots[1].active & start_slots[1].line = n))
               & !(stage3.kind != K_NONE & stage3.has_line & stage3.line = n))) then
          free := true;
          chosen := n;
        end;
      end;
      assert free "no free line for a fragment start";
      allocate := free;
    end;
    if hit | allocate then
      next3.has_line := true;
      next3.line := chosen;
      if hit then
        seen := start_lines[chosen].value;
      else
        seen := stage2.data;
      end;
    end;
    next3.allocated := allocate;
    if allocate then
      lines[chosen].valid := true;
      lines[chosen].dirty := false;
      lines[chosen].index := stage2.index;
      lines[chosen].value := stage2.data;
    end;
  end;
  if next3.kind != K_NONE & next3.has_line & stage3.kind != K_NONE & stage3.has_line
     & stage3.line = next3.line then
    next3.follows := true;
  end;
  -- task update: in its line, merged after the update stage's write of the same line, or in a
  -- free line, hit or loaded from its read, while another line stays free for a fragment start;
  -- otherwise the task and the one behind it are cancelled
  task_update := false;
  task_alloc := false;
  task_cancel := false;
  undefine task_line;
  undefine task_value;
  if task2.valid then
    task_hit := false;
    for n: line_t do
      if stage3.kind != K_NONE & stage3.allocated & stage3.line = n then
        if task2.same_word then
          task_hit := true;
          task_line := n;
        end;
      elsif task_allocated & task_allocated_line = n then
        if task2.same_task then
          task_hit := true;
          task_line := n;
        end;
      elsif task2.hits[n] then
        task_hit := true;
        task_line := n;
      end;
    end;
    assert task_hit = exists n: line_t do start_lines[n].valid & start_lines[n].index = task2.index endexists
      "task compare disagrees with the lines";
    -- a free line that the task hits is taken as a fill takes one, and the write-back cannot
    -- hand it back before a fragment start needs it
    if task_hit then
      hit_free := !start_lines[task_line].dirty
              & !((start_slots[0].active & start_slots[0].line = task_line) | (start_slots[1].active & start_slots[1].line = task_line))
              & !(stage3.kind != K_NONE & stage3.has_line & stage3.line = task_line)
              & !(next3.kind != K_NONE & next3.has_line & next3.line = task_line);
      free_count := 0;
      for n: line_t do
        if !start_lines[n].valid
           | (!start_lines[n].dirty
              & !((start_slots[0].active & start_slots[0].line = n) | (start_slots[1].active & start_slots[1].line = n))
              & !(stage3.kind != K_NONE & stage3.has_line & stage3.line = n)
              & !(next3.kind != K_NONE & next3.has_line & next3.line = n)) then
          free_count := free_count + 1;
        end;
      end;
    else
      hit_free := false;
    end;
    if task_hit & hit_free & free_count < 2 then
      task_cancel := true;
    elsif task_hit then
      if update & update_line = task_line then
        assert (start_lines[task_line].value + 1) % VERSIONS = golden[task2.index] "task merged with a stale entry";
      else
        assert start_lines[task_line].value = golden[task2.index] "task saw a stale line";
      end;
      task_update := true;
    else
      assert task2.data = golden[task2.index] "task read a stale entry";
      assert !next3.allocated "a task and a word allocated in one cycle";
      free_count := 0;
      for n: line_t do
        if !start_lines[n].valid
           | (!start_lines[n].dirty
              & !((start_slots[0].active & start_slots[0].line = n) | (start_slots[1].active & start_slots[1].line = n))
              & !(stage3.kind != K_NONE & stage3.has_line & stage3.line = n)
              & !(next3.kind != K_NONE & next3.has_line & next3.line = n)) then
          free_count := free_count + 1;
          task_line := n;
        end;
      end;
      if free_count >= 2 then
        task_update := true;
        task_alloc := true;
      else
        task_cancel := true;
      end;
    end;
    if task_update then
      task_value := (golden[task2.index] + 1) % VERSIONS;
      golden[task2.index] := task_value;
      if next3.kind != K_NONE & next3.has_line & next3.line = task_line then
        next3.task_follows := true;
      end;
    end;
  end;

  -- the lookup sees the newest entry but for the writes of the update stage and of the task
  -- in the same cycle, and says which of them were on its line
  if next3.kind != K_NONE & next3.has_line then
    seen := (seen + (next3.follows ? 1 : 0) + (next3.task_follows ? 1 : 0)) % VERSIONS;
    assert seen = golden[next3.index] "lookup missed an update";
    if next3.follows then
      assert update "lookup follows no update";
    end;
  end;

  -- register updates: the update stage writes its line, the lookup takes its slot after the
  -- update stage's release
  if update then
    lines[update_line].value := update_value;
    lines[update_line].dirty := true;
  end;
  if task_update then
    if task_alloc then
      lines[task_line].valid := true;
      lines[task_line].index := task2.index;
    end;
    lines[task_line].value := task_value;
    lines[task_line].dirty := true;
  end;
  if release then
    slots[stage3.leg].active := false;
    undefine slots[stage3.leg].line;
  end;
  if next3.kind = K_WORD & next3.start then
    slots[next3.leg].active := next3.has_line;
    if next3.has_line then
      slots[next3.leg].line := next3.line;
    else
      undefine slots[next3.leg].line;
    end;
  end;

  -- task lane: the next update compares its lines now; a task is issued with a read in any
  -- cycle that no fragment start or write-back takes
  next_task2 := task1;
  if task1.valid then
    for n: line_t do
      next_task2.hits[n] := start_lines[n].valid & start_lines[n].index = task1.index;
    end;
    next_task2.same_word := stage2.kind != K_NONE & stage2.index = task1.index;
    next_task2.same_task := task2.valid & task2.index = task1.index;
  end;
  task_allocated := task_alloc;
  if task_alloc then
    task_allocated_line := task_line;
  else
    undefine task_allocated_line;
  end;
  if task_cancel then
    clear_task(task2);
    clear_task(task1);
  else
    task2 := next_task2;
    clear_task(task1);
    if issue & !word_read & !drain then
      task1.valid := true;
      task1.index := task_index;
      task1.data := sram[task_index];
    end;
  end;

  -- input: a word reads the SRAM at once
  if stage1.kind != K_NONE then
    stage1.same_task := start_task2.valid & stage1.index = start_task2.index;
    for n: line_t do
      stage1.hits[n] := start_lines[n].valid & start_lines[n].index = stage1.index;
    end;
    if stage1.kind = K_WORD & !stage1.start then
      if next3.kind = K_WORD & next3.start & next3.leg = stage1.leg then
        stage1.slot_active := next3.has_line;
        if next3.has_line then
          stage1.slot_line := next3.line;
        else
          undefine stage1.slot_line;
        end;
      else
        stage1.slot_active := start_slots[stage1.leg].active;
        if start_slots[stage1.leg].active then
          stage1.slot_line := start_slots[stage1.leg].line;
        else
          undefine stage1.slot_line;
        end;
      end;
    end;
  end;
  stage3 := next3;
  stage2 := stage1;
  if arrive then
    stage1.kind := K_WORD;
    stage1.leg := l;
    stage1.index := i;
    stage1.start := start;
    stage1.last := last;
    if start then
      stage1.data := sram[i];
    else
      undefine stage1.data;
    end;
    undefine stage1.hits;
    undefine stage1.slot_active;
    undefine stage1.slot_line;
    undefine stage1.allocated;
    undefine stage1.has_line;
    undefine stage1.line;
    undefine stage1.follows;
    undefine stage1.same_task;
    undefine stage1.task_follows;
  else
    clear_token(stage1);
  end;
end;

ruleset l: leg_t; i: index_t; last: boolean; t: index_t; issue: boolean do
  rule "word"
    (leg_in_fragment[l] -> leg_index[l] = i)
    & (leg_in_fragment[l] | since_start[l] = START_SPACING)
    & (TASKS | !issue)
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
    if !start & since_start[l] < START_SPACING then
      since_start[l] := since_start[l] + 1;
    end;
    cycle(true, l, i, start, last, issue, t);
    if !leg_in_fragment[l] then
      undefine leg_index[l];
    end;
  end;
end;

-- a task of any entry may be issued in any cycle, which covers every order of a pass and
-- every cut and clear
ruleset i: index_t; issue: boolean do
  rule "idle cycle"
    TASKS | !issue
  ==>
  begin
    for m: leg_t do
      if since_start[m] < START_SPACING then
        since_start[m] := since_start[m] + 1;
      end;
    end;
    cycle(false, 0, i, false, false, issue, i);
  end;
end;

startstate
begin
  for i: index_t do
    sram[i] := 0;
    golden[i] := 0;
  end;
  clear_token(stage1);
  clear_token(stage2);
  clear_token(stage3);
  clear_task(task1);
  clear_task(task2);
  task_allocated := false;
  undefine task_allocated_line;
  for n: line_t do
    undefine lines[n];
    lines[n].valid := false;
  end;
  for l: leg_t do
    undefine slots[l];
    slots[l].active := false;
    leg_in_fragment[l] := false;
    undefine leg_index[l];
    since_start[l] := START_SPACING;
  end;
end;

invariant "one slot per leg holds a stream while its fragment passes"
  forall l: leg_t do
    leg_in_fragment[l] -> (slots[l].active | (stage1.kind = K_WORD & stage1.leg = l)
      | (stage2.kind = K_WORD & stage2.leg = l) | (stage3.kind = K_WORD & stage3.leg = l))
  end;

invariant "one line per stream"
  forall m: line_t do
    forall n: line_t do
      (m != n & lines[m].valid & lines[n].valid) -> lines[m].index != lines[n].index
    end
  end;
