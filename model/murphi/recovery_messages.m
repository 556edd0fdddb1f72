-- recovery protocol of one stream of one pair, at the level of fragment words

const
  SEQS: 4;
  LEN: 4;
  SEQ_BYTE: 2;
  HIST: 3;
  FAULTS: 1;
  CORRUPTIONS: 1;
  CUTS: 2;
  -- the lagging source's fault loses the newer copies that the leading leg brought meanwhile
  CHECK_CLEAN_LEG: false;

type
  leg_t: 0..1;
  seq_t: 0..SEQS-1;
  frame_t: 0..SEQS;
  pos_t: 0..LEN;
  copy_t: enum { C_NONE, C_MEMBER, C_DROP, C_UNDECIDED };
  state_t: enum { F_IDLE, F_OPEN };
  class_t: enum { K_NEW, K_DUP, K_ROGUE, K_UNMARKED };

  word_t: record
    frame: seq_t;
    offset: 0..LEN-1;
    good: boolean;
    frag_start: boolean;
    frag_end: boolean;
    frame_start: boolean;
    frame_end: boolean;
    seq_valid: boolean;
    fcs_good: boolean;
  end;

  leg_state_t: record
    frame: frame_t;
    pos: pos_t;
    in_frag: boolean;
    faulted: boolean;
    copy_bad: boolean;
    context_valid: boolean;
    context_count: pos_t;
    context_good: boolean;
    own_good: boolean;
  end;

  slot_t: record
    active: boolean;
    deciding: boolean;
    head_bytes: pos_t;
    head_good: boolean;
    head_frame: seq_t;
    partner_valid: boolean;
    partner_count: pos_t;
    partner_good: boolean;
  end;

  record_t: record
    valid: boolean;
    recovery: seq_t;
    history: array [1..HIST-1] of boolean;
    state: state_t;
    open_seq: seq_t;
    count: pos_t;
    copy: array [leg_t] of copy_t;
    source: leg_t;
    opener: leg_t;
    held: array [leg_t] of boolean;
    crc_valid: boolean;
    crc_good: boolean;
  end;

  east_t: record
    open: boolean;
    undecided: boolean;
    frame: seq_t;
    count: pos_t;
    bad: boolean;
  end;

var
  legs: array [leg_t] of leg_state_t;
  slots: array [leg_t] of slot_t;
  stream: record_t;
  east: array [leg_t] of east_t;
  delivered: array [seq_t] of boolean;
  last_delivered: frame_t;
  faults: 0..FAULTS;
  -- a hold lifted by a fault or by a second hold, or a head cut without hold, gives up order
  hold_lifted: boolean;
  leg_faults: array [leg_t] of 0..FAULTS;
  corruptions: 0..CORRUPTIONS;
  cuts: 0..CUTS;
  cut: array [seq_t] of boolean;

-- east side checker

procedure east_bytes(e: leg_t; f: seq_t; first: pos_t; last: pos_t; good: boolean);
begin
  assert east[e].open "bytes for a stream with no open frame";
  assert first = east[e].count "bytes out of order or with a gap";
  if f != east[e].frame then
    east[e].bad := true;
  end;
  if !good then
    east[e].bad := true;
  end;
  east[e].count := last;
end;

procedure east_open(e: leg_t; f: seq_t; undecided: boolean);
begin
  assert !east[e].open "frame started twice on one east stream";
  east[e].open := true;
  east[e].undecided := undecided;
  east[e].frame := f;
  east[e].count := 0;
  east[e].bad := false;
end;

procedure east_end(e: leg_t; abort: boolean);
begin
  assert east[e].open "end for a stream with no open frame";
  if !abort then
    assert !east[e].bad "frame delivered with a wrong or corrupted byte";
    assert east[e].count = LEN "frame delivered short";
    assert !delivered[east[e].frame] "frame delivered twice";
    assert hold_lifted | last_delivered = SEQS | east[e].frame > last_delivered "frame delivered out of sequence order";
    delivered[east[e].frame] := true;
    last_delivered := east[e].frame;
  end;
  undefine east[e];
  east[e].open := false;
end;

-- history

function classify(s: seq_t): class_t;
var d: -SEQS..SEQS;
begin
  if !stream.valid then
    return K_NEW;
  end;
  d := stream.recovery - s;
  if d < 0 then
    return K_NEW;
  elsif d = 0 then
    return K_DUP;
  elsif d < HIST then
    if stream.history[d] then
      return K_DUP;
    else
      return K_NEW;
    end;
  else
    return K_ROGUE;
  end;
end;

procedure commit(s: seq_t);
var d: -SEQS..SEQS;
begin
  if !stream.valid then
    stream.valid := true;
    stream.recovery := s;
    for i: 1..HIST-1 do stream.history[i] := false; end;
  else
    d := stream.recovery - s;
    if d < 0 then
      for i: 1..HIST-1 do
        if i + d >= 1 then
          stream.history[i] := stream.history[i + d];
        elsif i + d = 0 then
          stream.history[i] := true;
        else
          stream.history[i] := false;
        end;
      end;
      -- shifting loops upward would overwrite, so redo from the top
      stream.recovery := s;
    else
      stream.history[d] := true;
    end;
  end;
end;

-- frame close: the latched partner contexts belonged to this frame

procedure frame_idle();
begin
  stream.state := F_IDLE;
  stream.crc_valid := false;
  stream.count := 0;
  undefine stream.open_seq;
  undefine stream.source;
  undefine stream.opener;
  undefine stream.crc_good;
  for l: leg_t do
    if slots[l].active then
      slots[l].partner_valid := false;
    end;
  end;
end;

-- a hold that would leave both legs held lifts both, since each would wait for the other

procedure hold_leg(l: leg_t);
begin
  if stream.held[1 - l] then
    stream.held[1 - l] := false;
    stream.held[l] := false;
    hold_lifted := true;
  else
    stream.held[l] := true;
  end;
end;

-- frame close with release; a joined copy of the other leg is dropped with it and will
-- not come again, so its leg's copy is awaited only where it has not joined

procedure release_frame();
begin
  if stream.copy[1 - stream.source] != C_MEMBER then
    hold_leg(stream.source);
  end;
  for l: leg_t do
    if stream.copy[l] = C_MEMBER then
      stream.copy[l] := C_DROP;
    end;
  end;
  frame_idle();
end;

procedure end_frame(good: boolean);
begin
  if good then
    commit(stream.open_seq);
    east_end(stream.opener, false);
    for l: leg_t do
      if stream.copy[l] = C_MEMBER then
        stream.copy[l] := C_DROP;
      end;
    end;
    frame_idle();
  else
    east_end(stream.opener, true);
    release_frame();
  end;
end;

-- a copy ends a fragment: the delivered-byte CRC is kept only while a copy is in flight

procedure fragment_ended(l: leg_t);
begin
  slots[l].active := false;
  undefine slots[l].partner_valid;
  undefine slots[l].partner_count;
  undefine slots[l].partner_good;
  if !slots[1 - l].active then
    stream.crc_valid := false;
    undefine stream.crc_good;
  end;
end;

-- an open frame that no copy can supply any more ends with abort

procedure check_orphan();
begin
  if stream.state = F_OPEN & stream.copy[0] != C_MEMBER & stream.copy[1] != C_MEMBER then
    east_end(stream.opener, true);
    release_frame();
  end;
end;

-- leg closed by a fault or a cut fragment

procedure close_leg(l: leg_t);
begin
  if slots[l].deciding then
    slots[l].deciding := false;
    undefine slots[l].head_bytes;
    undefine slots[l].head_good;
    undefine slots[l].head_frame;
  end;
  if stream.copy[l] = C_UNDECIDED then
    east_end(l, true);
  end;
  if stream.state = F_OPEN & stream.copy[l] = C_MEMBER & stream.source = l then
    if slots[1 - l].active & stream.copy[1 - l] = C_MEMBER & stream.crc_valid then
      stream.source := 1 - l;
    else
      east_end(stream.opener, true);
      release_frame();
    end;
  end;
  stream.copy[l] := C_NONE;
  fragment_ended(l);
  check_orphan();
end;

-- the partner context seeds the delivered-byte CRC when its count is the delivered count

procedure seed_from_partner(l: leg_t);
begin
  if !stream.crc_valid & slots[l].partner_valid & slots[l].partner_count = stream.count then
    stream.crc_valid := true;
    stream.crc_good := slots[l].partner_good;
  end;
end;

-- sequence of a copy from leg l, with the hold of a leg that must not overtake

function classify_leg(l: leg_t; s: seq_t): class_t;
var c: class_t;
begin
  c := classify(s);
  if c = K_NEW & stream.held[l] & (!stream.valid | s != stream.recovery + 1) then
    c := K_UNMARKED;
  end;
  return c;
end;

procedure open_frame(l: leg_t; s: seq_t; count: pos_t);
begin
  stream.held[l] := false;
  stream.state := F_OPEN;
  stream.open_seq := s;
  stream.source := l;
  stream.opener := l;
  stream.copy[l] := C_MEMBER;
  stream.count := count;
end;

procedure refuse(l: leg_t; c: class_t);
begin
  -- a new copy that is not taken holds its leg, so that the leg cannot overtake
  if c = K_NEW | c = K_UNMARKED then
    hold_leg(l);
  end;
  stream.copy[l] := C_DROP;
end;

-- one word from leg l

procedure take_word(l: leg_t; w: word_t);
var c: class_t;
    passing: boolean;
begin
  if w.frag_start then
    slots[l].active := true;
    -- the partner context seeds the CRC only if it is the idle source's copy of the open frame
    slots[l].partner_valid := legs[1 - l].context_valid & stream.state = F_OPEN
      & stream.source = 1 - l & stream.copy[1 - l] = C_MEMBER & !slots[1 - l].active;
    slots[l].partner_count := legs[1 - l].context_count;
    slots[l].partner_good := legs[1 - l].context_good & legs[1 - l].frame = w.frame;
    -- a member copy that starts another fragment takes the seed at once; a new copy
    -- keeps it for its join, which proves that both copies are of the same frame
    if !w.frame_start & stream.copy[l] = C_MEMBER then
      seed_from_partner(l);
    end;
  end;

  if w.frame_start then
    stream.copy[l] := C_NONE;
    slots[l].deciding := true;
    slots[l].head_bytes := 0;
    slots[l].head_good := true;
    slots[l].head_frame := w.frame;
  end;

  if slots[l].deciding then
    -- head of a new copy, held by the packer until the sequence is known
    if w.seq_valid then
      slots[l].deciding := false;
      c := classify_leg(l, w.frame);
      if stream.state = F_OPEN & w.frame = stream.open_seq then
        stream.copy[l] := C_MEMBER;
        seed_from_partner(l);
      elsif stream.state = F_IDLE & c = K_NEW & !(stream.copy[l] = C_UNDECIDED) then
        open_frame(l, w.frame, w.offset + 1);
        east_open(l, w.frame, false);
        east_bytes(l, w.frame, 0, slots[l].head_bytes, slots[l].head_good);
        east_bytes(l, w.frame, w.offset, w.offset + 1, w.good);
        stream.crc_valid := true;
        stream.crc_good := slots[l].head_good & w.good;
      else
        refuse(l, c);
      end;
      undefine slots[l].head_bytes;
      undefine slots[l].head_good;
      undefine slots[l].head_frame;
    else
      slots[l].head_bytes := w.offset + 1;
      slots[l].head_good := slots[l].head_good & w.good;
      if w.frag_end then
        -- head ended before its sequence: sent east undecided under its own leg
        slots[l].deciding := false;
        if !stream.held[l] & !(stream.state = F_OPEN & stream.opener = l) then
          stream.copy[l] := C_UNDECIDED;
          east_open(l, w.frame, true);
          east_bytes(l, w.frame, 0, slots[l].head_bytes, slots[l].head_good);
        else
          hold_leg(l);
          stream.copy[l] := C_DROP;
        end;
        undefine slots[l].head_bytes;
        undefine slots[l].head_good;
        undefine slots[l].head_frame;
      end;
    end;

  elsif stream.copy[l] = C_UNDECIDED then
    -- continuation of an undecided head: its own leg is its only supplier
    east_bytes(l, w.frame, w.offset, w.offset + 1, w.good);
    if w.seq_valid then
      c := classify_leg(l, w.frame);
      if stream.state = F_OPEN & w.frame = stream.open_seq then
        east_end(l, true);
        stream.copy[l] := C_MEMBER;
      elsif stream.state = F_IDLE & c = K_NEW then
        open_frame(l, w.frame, w.offset + 1);
      else
        east_end(l, true);
        refuse(l, c);
      end;
    end;

  elsif stream.copy[l] = C_MEMBER then
    passing := false;
    if w.offset <= stream.count & stream.count < w.offset + 1 then
      if stream.source = l then
        passing := true;
      elsif !slots[stream.source].active | stream.copy[stream.source] != C_MEMBER then
        -- without a delivered-byte CRC the source does not change, and the frame waits for it
        if stream.crc_valid then
          passing := true;
          stream.source := l;
        end;
      end;
    end;
    if passing then
      east_bytes(stream.opener, w.frame, w.offset, w.offset + 1, w.good);
      stream.count := w.offset + 1;
      if stream.crc_valid then
        stream.crc_good := stream.crc_good & w.good;
      end;
      if w.frame_end then
        if stream.crc_valid then
          end_frame(stream.crc_good);
        else
          end_frame(w.fcs_good);
        end;
        stream.copy[l] := C_NONE;
      end;
    elsif w.frame_end & stream.copy[l] != C_NONE then
      stream.copy[l] := C_NONE;
    end;

  elsif stream.copy[l] = C_DROP then
    if w.frame_end then
      stream.copy[l] := C_NONE;
    end;
  end;

  if w.frag_end then
    fragment_ended(l);
  end;
  check_orphan();
end;

-- legs: each ONU sends frames 0 to SEQS-1 on both legs

ruleset l: leg_t; split: boolean; bad: boolean do
  rule "leg sends a byte"
    !legs[l].faulted & legs[l].frame < SEQS & (!bad | corruptions < CORRUPTIONS)
    & (!split | legs[l].pos < LEN - 1)
  ==>
  var w: word_t;
  begin
    if bad then
      corruptions := corruptions + 1;
      legs[l].copy_bad := true;
    end;
    w.frame := legs[l].frame;
    w.offset := legs[l].pos;
    w.good := !bad;
    w.frag_start := !legs[l].in_frag;
    w.frame_start := legs[l].pos = 0;
    w.seq_valid := legs[l].pos = SEQ_BYTE;
    w.frame_end := legs[l].pos = LEN - 1;
    w.frag_end := split | w.frame_end;
    w.fcs_good := !legs[l].copy_bad;
    legs[l].own_good := legs[l].own_good & !bad;
    legs[l].pos := legs[l].pos + 1;
    legs[l].in_frag := !w.frag_end;
    if w.frag_end then
      legs[l].context_valid := !w.frame_end;
      legs[l].context_count := legs[l].pos;
      legs[l].context_good := legs[l].own_good;
    end;
    if w.frame_end then
      legs[l].frame := legs[l].frame + 1;
      legs[l].pos := 0;
      legs[l].copy_bad := false;
      legs[l].own_good := true;
      legs[l].context_valid := false;
      legs[l].context_count := 0;
      legs[l].context_good := true;
    end;
    take_word(l, w);
  end;
end;

ruleset l: leg_t do
  rule "leg faults"
    !legs[l].faulted & faults < FAULTS & legs[l].frame < SEQS
  ==>
  var hold: boolean;
  begin
    faults := faults + 1;
    leg_faults[l] := leg_faults[l] + 1;
    legs[l].faulted := true;
    legs[l].in_frag := false;
    legs[l].context_valid := false;
    legs[l].context_count := 0;
    legs[l].context_good := true;
    -- the leg is held where the stream is valid or where the fault closed a copy of it, and a
    -- hold that it had stays
    hold := stream.held[l] | stream.valid | stream.copy[l] != C_NONE | slots[l].active;
    close_leg(l);
    stream.held[l] := hold;
    -- a fault that holds nothing, on a stream that is not valid, gives up order in the same way
    if !hold then
      hold_lifted := true;
    end;
    for m: leg_t do
      if m != l then
        if stream.held[m] then
          hold_lifted := true;
        end;
        stream.held[m] := false;
      end;
    end;
  end;
end;

ruleset l: leg_t; skip: 1..2 do
  rule "leg recovers, frames sent meanwhile are lost"
    legs[l].faulted
  ==>
  begin
    legs[l].faulted := false;
    if legs[l].frame + skip > SEQS then
      legs[l].frame := SEQS;
    else
      legs[l].frame := legs[l].frame + skip;
    end;
    legs[l].pos := 0;
    legs[l].copy_bad := false;
    legs[l].own_good := true;
  end;
end;

-- the output path cuts the east frame or head of a leg's port
ruleset l: leg_t do
  rule "output path cuts"
    cuts < CUTS & ((stream.state = F_OPEN & stream.opener = l) | stream.copy[l] = C_UNDECIDED | slots[l].deciding)
  ==>
  begin
    cuts := cuts + 1;
    if stream.state = F_OPEN & stream.opener = l then
      cut[stream.open_seq] := true;
      east_end(l, true);
      release_frame();
    elsif stream.copy[l] = C_UNDECIDED then
      cut[east[l].frame] := true;
      east_end(l, true);
      stream.copy[l] := C_DROP;
      hold_lifted := true;
    else
      -- a head cut before its decision holds nothing
      cut[slots[l].head_frame] := true;
      slots[l].deciding := false;
      undefine slots[l].head_bytes;
      undefine slots[l].head_good;
      undefine slots[l].head_frame;
      stream.copy[l] := C_DROP;
      hold_lifted := true;
    end;
  end;
end;

rule "all sent"
  legs[0].frame = SEQS & legs[1].frame = SEQS
==>
begin
end;

startstate
begin
  for l: leg_t do
    legs[l].frame := 0;
    legs[l].pos := 0;
    legs[l].in_frag := false;
    legs[l].faulted := false;
    legs[l].copy_bad := false;
    legs[l].context_valid := false;
    legs[l].context_count := 0;
    legs[l].context_good := true;
    legs[l].own_good := true;
    slots[l].active := false;
    slots[l].deciding := false;
    undefine slots[l].head_bytes;
    undefine slots[l].head_good;
    undefine slots[l].head_frame;
    undefine slots[l].partner_valid;
    undefine slots[l].partner_count;
    undefine slots[l].partner_good;
    undefine east[l];
    east[l].open := false;
    stream.copy[l] := C_NONE;
    stream.held[l] := false;
  end;
  stream.valid := false;
  undefine stream.recovery;
  for i: 1..HIST-1 do stream.history[i] := false; end;
  stream.state := F_IDLE;
  undefine stream.open_seq;
  stream.count := 0;
  undefine stream.source;
  undefine stream.opener;
  stream.crc_valid := false;
  undefine stream.crc_good;
  for s: seq_t do delivered[s] := false; end;
  last_delivered := SEQS;
  faults := 0;
  hold_lifted := false;
  for l: leg_t do leg_faults[l] := 0; end;
  corruptions := 0;
  cuts := 0;
  for s: seq_t do cut[s] := false; end;
end;

-- ownership: one source per open frame, and only a member copy is the source
invariant "open frame has a member source"
  stream.state = F_IDLE | stream.copy[stream.source] = C_MEMBER;

invariant "east stream open exactly while its frame is open"
  forall e: leg_t do
    east[e].open -> ((stream.state = F_OPEN & stream.opener = e) | stream.copy[e] = C_UNDECIDED)
  end;

-- no good frame lost: once both legs are done, every frame that a leg sent whole and good was delivered
invariant "no good frame lost"
  (legs[0].frame = SEQS & legs[1].frame = SEQS & faults = 0 & corruptions = 0 & !hold_lifted)
  -> forall s: seq_t do delivered[s] | cut[s] end;

invariant "never both legs held"
  !(stream.held[0] & stream.held[1]);

-- no good frame lost while one leg brings every frame whole and good
invariant "no frame lost while one leg is clean"
  CHECK_CLEAN_LEG & legs[0].frame = SEQS & legs[1].frame = SEQS & corruptions = 0
  & (leg_faults[0] = 0 | leg_faults[1] = 0)
  -> forall s: seq_t do delivered[s] end;
