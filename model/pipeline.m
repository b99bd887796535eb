-- ----------------------------------------------------------------------------
-- pipeline.m  east slice window pipeline, one rule per clock edge
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CONTEXTS      : 2;
  WINDOW        : 2;
  SEQ_MOD       : 8;
  LATE_MIN      : 4;
  AHEAD         : 3;
  OFFSETS       : 6;
  FIFO_DEPTH    : 1;
  INFLIGHT      : 4;
  DISABLE_REACH : 3;
  UNSEEN_MAX    : 2;
  SEEDED_FAULT  : 0;

type
  context_t : 0..CONTEXTS - 1;
  slot_t    : 0..CONTEXTS * WINDOW - 1;
  seq_t     : 0..SEQ_MOD - 1;
  offset_t  : -SEQ_MOD..AHEAD;
  count_t   : 0..1;
  fill_t    : 0..FIFO_DEPTH;
  request_t : 0..7;
  age_t     : 0..DISABLE_REACH + 1;

  -- arrival: 0 none, then 1 + context * OFFSETS + offset choice
  arrival_t : 0..CONTEXTS * OFFSETS;

  -- register write to context 0: 0 none, 1 disable, 2 enable at seq 0,
  -- 3 enable at seq 7
  action_t  : 0..3;

  -- Segments and lines carry their seq and, for checking only, their
  -- offset from the context head, which every release of the context
  -- lowers by one. A line left over from an earlier binding is marked stale.
  segment_t : record
    group  : context_t;
    seq    : seq_t;
    offset : offset_t;
  end;

  line_t : record
    context : context_t;
    seq     : seq_t;
    offset  : offset_t;
    stale   : boolean;
  end;

  candidate_t : record
    context : context_t;
    slot    : slot_t;
    count   : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- ingress FIFO
  fifo : array [0..FIFO_DEPTH - 1] of segment_t;
  fill : fill_t;

  -- write stage
  write_valid : boolean;
  write_line  : line_t;

  -- window tables
  seen    : array [slot_t] of boolean;
  ready   : array [slot_t] of boolean;
  sram    : array [slot_t] of line_t;
  enabled : array [context_t] of boolean;
  head    : array [context_t] of seq_t;
  count   : array [context_t] of count_t;

  -- release candidate and request
  candidate_valid : boolean;
  candidate       : candidate_t;
  turn            : context_t;
  request         : request_t;

  -- top arbiter
  centre_request : request_t;
  picked         : array [1..INFLIGHT] of boolean;
  centre_grant   : boolean;
  grant          : boolean;

  -- slot read in the last grant cycle
  read_valid : boolean;
  read_slot  : slot_t;

  -- reference
  since_disable : age_t;
  unseen        : 0..UNSEEN_MAX;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slot_of(context : context_t; seq : seq_t) : slot_t;
begin
  return context * WINDOW + seq % WINDOW;
end;

function head_slot(context : context_t) : slot_t;
begin
  return slot_of(context, head[context]);
end;

function head_ready(context : context_t) : boolean;
begin
  return enabled[context] & ready[slot_of(context, head[context])];
end;

-- Offsets of arrivals from the head: the late edge (d = 4), the last late
-- value (d = 7), the window, and both out-of-window values. Late values 5 and
-- 6 lie inside a class already covered and are left out to save states.
function arrival_offset(choice : 0..OFFSETS - 1) : offset_t;
begin
  switch choice
    case 0: return -LATE_MIN;
    case 1: return -1;
  else
    return choice - 2;
  end;
end;

function arrival_context(arrival : arrival_t) : context_t;
begin
  return (arrival - 1) / OFFSETS;
end;

function line_slot(line : line_t) : slot_t;
begin
  return slot_of(line.context, line.seq);
end;

-- unbroken ready lines from the head, examined four deep
function run_length(context : context_t) : 0..4;
var
  run  : 0..4;
  stop : boolean;
begin
  run := 0;
  stop := !enabled[context];
  for i : 0..3 do
    if !stop then
      if i < WINDOW & ready[slot_of(context, (head[context] + i) % SEQ_MOD)] then
        run := run + 1;
      elsif SEEDED_FAULT = 2 & i < WINDOW then
        -- seeded fault: count every ready line in the window
      else
        stop := true;
      end;
    end;
  end;
  return run;
end;

function in_flight() : 0..INFLIGHT;
var
  total : 0..INFLIGHT;
begin
  total := 0;
  for i : 1..INFLIGHT do
    if picked[i] & !(SEEDED_FAULT = 3 & i = INFLIGHT) then
      total := total + 1;
    end;
  end;
  return total;
end;

function eligible() : boolean;
begin
  if SEEDED_FAULT = 4 then
    -- seeded fault: three-bit difference without the clamp
    return (centre_request - in_flight() + 8) % 8 > 0 & !picked[1];
  end;
  return centre_request > in_flight() & !picked[1];
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- One firing is one cycle k and the edge k+1 that ends it. Every next value
-- is computed from the registers as they stand after edge k. The inputs of
-- the cycle are the rule parameters: the arrival on in_valid, the register
-- write applied at this edge and the arbiter pick (host credit is free to be
-- absent).

ruleset arrival : arrival_t; action : action_t; pick : boolean do
  rule "edge"
    (arrival = 0
     | ((fill < FIFO_DEPTH | !(write_valid & grant))
        & enabled[arrival_context(arrival)]
        & (arrival_context(arrival) = 1 -> arrival_offset((arrival - 1) % OFFSETS) >= 0
                                          & arrival_offset((arrival - 1) % OFFSETS) < WINDOW)))
    & (action = 0
       | ((action = 1 -> enabled[0])
          & (action > 1
             -> (!enabled[0]
                 & forall i : 0..FIFO_DEPTH - 1 do
                     i < fill -> fifo[i].group != 0
                   end))))
    & (pick -> eligible())
  ==>
  var
    stall       : boolean;
    take        : boolean;
    segment     : segment_t;
    context     : context_t;
    seq         : seq_t;
    d           : seq_t;
    slot        : slot_t;
    accept      : boolean;
    accepted    : line_t;
    writes      : boolean;
    write_slot  : slot_t;
    releases    : boolean;
    release_ctx : context_t;
    choice      : context_t;
    next_valid  : boolean;
    next_cand   : candidate_t;
    next_req    : 0..8;
    sent        : boolean;
    target      : context_t;
    start       : seq_t;
  begin
    -- grant spacing
    if grant then
      assert !centre_grant "grant in two consecutive cycles";
    end;

    -- A ready head line must reach the arbiter within two cycles, through
    -- the request and centre request registers, while no pick is in flight.
    if (head_ready(0) | head_ready(1)) & !eligible()
       & in_flight() = 0 & !centre_grant & !grant then
      assert unseen < UNSEEN_MAX "ready line never requested";
      unseen := unseen + 1;
    else
      unseen := 0;
    end;

    -- test-and-set stage
    stall := write_valid & grant;
    take := fill > 0 & !stall;
    accept := false;
    if take then
      segment := fifo[0];
      if enabled[segment.group] then
        context := segment.group;
        seq := segment.seq;
        d := (seq - head[context] + SEQ_MOD) % SEQ_MOD;
        if SEEDED_FAULT = 5 & seq < head[context] then
          -- seeded fault: plain compare, which breaks at the wrap
          d := LATE_MIN;
        end;
        slot := slot_of(context, seq);
        if d < WINDOW then
          if ready[slot] then
            assert sram[slot].offset = segment.offset "duplicate names a slot holding another line";
          elsif seen[slot] then
            assert write_line.offset = segment.offset "duplicate names a slot holding another line";
          else
            assert segment.offset >= 0 & segment.offset < WINDOW "line accepted outside the window";
            accept := true;
            accepted.context := context;
            accepted.seq := seq;
            accepted.offset := segment.offset;
            accepted.stale := false;
          end;
        elsif d >= LATE_MIN then
          assert segment.offset < 0 "late drop of a line not yet released";
        else
          assert segment.offset < 0 | segment.offset >= WINDOW "out-of-window drop of a line inside the window";
        end;
      end;
    end;

    -- write stage, stalled by the read in a grant cycle
    writes := write_valid & !grant;
    if writes then
      write_slot := line_slot(write_line);
      assert !(read_valid & read_slot = write_slot) "write lands on the slot read one cycle before";
    end;

    -- grant cycle
    releases := false;
    if grant then
      if candidate_valid then
        release_ctx := candidate.context;
        slot := candidate.slot;
        assert enabled[release_ctx] "candidate of a disabled context";
        assert slot = head_slot(release_ctx) "candidate is not the head line";
        assert ready[slot] "head advances past a line that is not ready";
        assert !(write_valid & line_slot(write_line) = slot)
          "release reads a slot whose write is pending";
        assert candidate.count = count[release_ctx] "host address from a stale release count";
        assert sram[slot].context = release_ctx
               & sram[slot].seq = head[release_ctx]
               & sram[slot].offset = 0
               & !sram[slot].stale
          "released line is not the one sent with that seq";
        releases := true;
      else
        assert since_disable <= DISABLE_REACH "empty grant without a disable";
      end;
    end;

    -- next candidate and request, from the registers before this edge
    choice := (head_ready(turn) | !head_ready(1 - turn)) ? turn : 1 - turn;
    next_valid := head_ready(choice);
    if next_valid then
      next_cand.context := choice;
      next_cand.slot := head_slot(choice);
      next_cand.count := count[choice];
    end;
    next_req := 0;
    for c : context_t do
      next_req := next_req + run_length(c);
    end;
    if next_req > 7 then
      next_req := 7;
    end;
    if SEEDED_FAULT = 6 & next_req = 1 then
      -- seeded fault: a single ready line is not requested
      next_req := 0;
    end;

    sent := arrival != 0;

    -- FIFO pop and push
    if take then
      for i : 0..FIFO_DEPTH - 1 do
        if i + 1 < fill then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fill := fill - 1;
      undefine fifo[fill];
    end;
    if sent then
      assert fill < FIFO_DEPTH "ingress FIFO overflow";
      target := arrival_context(arrival);
      fifo[fill].group := target;
      fifo[fill].offset := arrival_offset((arrival - 1) % OFFSETS);
      fifo[fill].seq := (head[target] + fifo[fill].offset + SEQ_MOD) % SEQ_MOD;
      fill := fill + 1;
    end;

    -- write completes
    if writes then
      ready[write_slot] := true;
      sram[write_slot] := write_line;
      write_valid := false;
      undefine write_line;
    end;

    -- accept loads the write stage
    if accept then
      assert !(releases & line_slot(accepted) = candidate.slot) "accept and release meet on one slot";
      seen[line_slot(accepted)] := true;
      write_valid := true;
      write_line := accepted;
    end;

    -- release, then age every segment and line of the context by one
    read_valid := releases;
    undefine read_slot;
    if releases then
      read_slot := candidate.slot;
      seen[candidate.slot] := false;
      ready[candidate.slot] := false;
      undefine sram[candidate.slot];
      head[release_ctx] := (head[release_ctx] + 1) % SEQ_MOD;
      count[release_ctx] := (count[release_ctx] + 1) % 2;
      turn := 1 - release_ctx;

      for i : 0..FIFO_DEPTH - 1 do
        if i < fill & fifo[i].group = release_ctx then
          fifo[i].offset := fifo[i].offset - 1;
        end;
      end;
      if write_valid & write_line.context = release_ctx then
        write_line.offset := write_line.offset - 1;
      end;
      for s : slot_t do
        if ready[s] & sram[s].context = release_ctx then
          sram[s].offset := sram[s].offset - 1;
        end;
      end;
    end;

    -- candidate and request registers
    candidate_valid := next_valid;
    undefine candidate;
    if next_valid then
      candidate := next_cand;
    end;

    -- arbiter and grant registers
    centre_request := request;
    request := next_req;
    for i := INFLIGHT to 2 by -1 do
      picked[i] := picked[i - 1];
    end;
    picked[1] := pick;
    grant := centre_grant;
    centre_grant := pick;

    -- register write applied at this edge
    if since_disable <= DISABLE_REACH then
      since_disable := since_disable + 1;
    end;
    if action != 0 then
      target := 0;
      if action = 1 then
        enabled[target] := false;
        undefine head[target];
        undefine count[target];
        since_disable := 0;
      else
        start := (action - 2) * (SEQ_MOD - 1);
        enabled[target] := true;
        head[target] := start;
        count[target] := 0;
      end;

      for i : 0..WINDOW - 1 do
        seen[target * WINDOW + i] := false;
        ready[target * WINDOW + i] := false;
        undefine sram[target * WINDOW + i];
      end;
      if candidate_valid & candidate.context = target then
        candidate_valid := false;
        undefine candidate;
      end;
      if write_valid & write_line.context = target then
        if SEEDED_FAULT = 1 then
          write_line.stale := true;
        else
          write_valid := false;
          undefine write_line;
        end;
      end;

      -- Segments of the context still queued are now unbound, and only
      -- their group is kept. The enable waits for them to drain.
      for i : 0..FIFO_DEPTH - 1 do
        if i < fill & fifo[i].group = target then
          fifo[i].seq := 0;
          fifo[i].offset := 0;
        end;
      end;
    end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Context 0 comes out of reset disabled, and software binds, unbinds and
-- rebinds it. Context 1 is bound once, one line before the wrap, receives
-- only lines inside its window, and competes for the FIFO, the write stage,
-- the candidate and the grants.

startstate "reset"
begin
  undefine fifo;
  fill := 0;
  write_valid := false;
  undefine write_line;
  for s : slot_t do
    seen[s] := false;
    ready[s] := false;
  end;
  undefine sram;
  enabled[0] := false;
  undefine head[0];
  undefine count[0];
  enabled[1] := true;
  head[1] := SEQ_MOD - 1;
  count[1] := 0;
  candidate_valid := false;
  undefine candidate;
  turn := 0;
  request := 0;
  centre_request := 0;
  for i : 1..INFLIGHT do
    picked[i] := false;
  end;
  centre_grant := false;
  grant := false;
  read_valid := false;
  undefine read_slot;
  since_disable := DISABLE_REACH + 1;
  unseen := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A seen bit without its ready bit is exactly the line in the write stage.

invariant "ownership"
  forall s : slot_t do
    seen[s] ->
      (enabled[s / WINDOW]
       & (ready[s] | (write_valid & line_slot(write_line) = s))
       & (ready[s] ->
            line_slot(sram[s]) = s
            & !sram[s].stale
            & sram[s].seq = (head[s / WINDOW] + sram[s].offset) % SEQ_MOD
            & sram[s].offset >= 0
            & sram[s].offset < WINDOW))
  end;

invariant "write stage holds one pending line"
  write_valid ->
    (enabled[write_line.context]
     & !write_line.stale
     & seen[line_slot(write_line)]
     & !ready[line_slot(write_line)]
     & write_line.seq = (head[write_line.context] + write_line.offset) % SEQ_MOD
     & write_line.offset >= 0
     & write_line.offset < WINDOW);

invariant "ready only after seen"
  forall s : slot_t do
    ready[s] -> seen[s]
  end;

invariant "queued segments keep their seq"
  forall i : 0..FIFO_DEPTH - 1 do
    (i < fill & enabled[fifo[i].group])
      -> fifo[i].seq = (head[fifo[i].group] + fifo[i].offset + SEQ_MOD) % SEQ_MOD
  end;
