-- ----------------------------------------------------------------------------
-- messages.m  window protocol of one slice with two contexts
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CONTEXTS  : 2;
  WINDOW    : 2;
  SEQ_MOD   : 8;
  LATE_MIN  : 4;
  TAG_MOD   : 16;
  BEHIND    : 4;
  AHEAD     : 3;
  CHANNEL   : 2;
  SEEDED_FAULT : 0;

-- A line is named by its tag, the absolute sequence number modulo 16. The
-- extra bit above seq tells a line from the one a whole wrap earlier.

type
  context_t : 0..CONTEXTS - 1;
  slot_t    : 0..CONTEXTS * WINDOW - 1;
  seq_t     : 0..SEQ_MOD - 1;
  tag_t     : 0..TAG_MOD - 1;
  offset_t  : -BEHIND..AHEAD;
  count_t   : 0..3;
  depth_t   : 0..CHANNEL;

  line_t : record
    context : context_t;
    tag     : tag_t;
  end;

  release_t : record
    context : context_t;
    seq     : seq_t;
    tag     : tag_t;
    count   : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- slice
  head     : array [context_t] of seq_t;
  released : array [context_t] of count_t;
  seen     : array [slot_t] of boolean;
  ready    : array [slot_t] of boolean;
  store    : array [slot_t] of line_t;

  -- release channel to the host
  channel  : array [0..CHANNEL - 1] of release_t;
  depth    : depth_t;

  -- host
  expect     : array [context_t] of tag_t;
  host_count : array [context_t] of count_t;

  -- reference
  truth         : array [context_t] of tag_t;
  multicast_off : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slot_of(context : context_t; seq : seq_t) : slot_t;
begin
  return context * WINDOW + seq % WINDOW;
end;

function distance(seq : seq_t; origin : seq_t) : seq_t;
begin
  return (seq - origin + SEQ_MOD) % SEQ_MOD;
end;

-- signed offset of a tag from the reference head, -8..7
function offset(tag : tag_t; origin : tag_t) : -8..7;
var
  raw : tag_t;
begin
  raw := (tag - origin + TAG_MOD) % TAG_MOD;
  if raw >= TAG_MOD / 2 then
    return raw - TAG_MOD;
  end;
  return raw;
end;

-- ----------------------------------------------------------------------------
-- Segment arrival
-- ----------------------------------------------------------------------------

-- Every drop is checked against the reference: a segment the slice keeps or
-- drops for the wrong reason is a message its state must not see.

procedure arrive(context : context_t; tag : tag_t);
var
  seq   : seq_t;
  d     : seq_t;
  slot  : slot_t;
  truth_offset : -8..7;
begin
  seq := tag % SEQ_MOD;
  d := distance(seq, head[context]);
  truth_offset := offset(tag, truth[context]);

  -- seeded fault: plain compare, which breaks at the wrap
  if SEEDED_FAULT = 1 then
    if seq >= head[context] then
      d := seq - head[context];
    else
      d := LATE_MIN;
    end;
  end;

  if d < WINDOW then
    slot := slot_of(context, seq);
    if seen[slot] then
      assert store[slot].tag = tag "duplicate names a slot holding another line";
    else
      assert truth_offset >= 0 & truth_offset < WINDOW "line accepted outside the window";
      seen[slot] := true;
      store[slot].context := context;
      store[slot].tag := tag;
    end;
  elsif d >= LATE_MIN then
    assert truth_offset < 0 "late drop of a line not yet released";
  else
    assert truth_offset >= WINDOW "out-of-window drop of a line inside the window";
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- Multicast may deliver any copy from BEHIND lines before the head to AHEAD
-- lines past it, in any order and any number of times. A copy is identical to
-- its original, so a network queue would add no behaviour.

ruleset context : context_t; o : offset_t do
  rule "multicast segment"
    !multicast_off
  ==>
  begin
    arrive(context, (truth[context] + o + TAG_MOD) % TAG_MOD);
  end;
end;

-- The retransmit engine resends any line the host has not yet acknowledged.

ruleset context : context_t; o : 0..AHEAD do
  rule "repair segment"
    !(SEEDED_FAULT = 2 & o = 0)
  ==>
  begin
    arrive(context, (expect[context] + o) % TAG_MOD);
  end;
end;

-- Multicast may stop for good, so every later release has to come from repair.

rule "multicast stops"
  !multicast_off
==>
begin
  multicast_off := true;
end;

ruleset slot : slot_t do
  rule "write done"
    seen[slot] & !ready[slot]
  ==>
  begin
    ready[slot] := true;
  end;
end;

ruleset context : context_t do
  rule "release"
    ready[slot_of(context, head[context])] & depth < CHANNEL
  ==>
  var
    slot : slot_t;
  begin
    slot := slot_of(context, head[context]);

    channel[depth].context := context;
    channel[depth].seq := head[context];
    channel[depth].tag := store[slot].tag;
    channel[depth].count := released[context];
    depth := depth + 1;

    seen[slot] := false;
    ready[slot] := false;
    undefine store[slot];
    head[context] := (head[context] + 1) % SEQ_MOD;
    released[context] := (released[context] + 1) % 4;
    truth[context] := (truth[context] + 1) % TAG_MOD;
  end;
end;

rule "host accepts"
  depth > 0
==>
var
  line : release_t;
begin
  line := channel[0];
  assert line.tag = expect[line.context] "host line out of order or wrong data";
  assert line.seq = expect[line.context] % SEQ_MOD "host line carries the wrong seq";
  assert line.count = host_count[line.context] "host address skips or repeats";
  expect[line.context] := (expect[line.context] + 1) % TAG_MOD;
  host_count[line.context] := (host_count[line.context] + 1) % 4;

  for i : 0..CHANNEL - 2 do
    channel[i] := channel[i + 1];
  end;
  depth := depth - 1;
  undefine channel[depth];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Context 1 starts one line before the wrap to reach it early.

startstate "bound"
begin
  for c : context_t do
    head[c] := (c * (SEQ_MOD - 1)) % SEQ_MOD;
    truth[c] := head[c];
    expect[c] := head[c];
    released[c] := 0;
    host_count[c] := 0;
  end;
  for s : slot_t do
    seen[s] := false;
    ready[s] := false;
    undefine store[s];
  end;
  undefine channel;
  depth := 0;
  multicast_off := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership"
  forall s : slot_t do
    seen[s] ->
      store[s].context = s / WINDOW
      & store[s].tag % WINDOW = s % WINDOW
      & offset(store[s].tag, truth[store[s].context]) >= 0
      & offset(store[s].tag, truth[store[s].context]) < WINDOW
  end;

invariant "ready only after seen"
  forall s : slot_t do
    ready[s] -> seen[s]
  end;

invariant "head follows releases"
  forall c : context_t do
    head[c] = truth[c] % SEQ_MOD
  end;

-- The host count only moves by one, so reaching both parities from every
-- state means that every context can always release its next line.

liveness "context 0 releases, even" expect[0] % 2 = 0;
liveness "context 0 releases, odd"  expect[0] % 2 = 1;
liveness "context 1 releases, even" expect[1] % 2 = 0;
liveness "context 1 releases, odd"  expect[1] % 2 = 1;
