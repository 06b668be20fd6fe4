-- ==========================================================================
-- order_messages.m    Ordering unit and two lanes, message level
-- ==========================================================================

-- VARIANT 0 is the design. The others are rules known to be wrong, kept
-- so that make model sees each check fail: 1 lanes read the release time
-- on a wire of its own, 2 a pulse takes its credit at issue, 3 the release
-- time is the start of the last gate issued.

const
  VARIANT     : 0;
  LANES       : 2;
  FRAMES      : 2;
  HOLD_DEPTH  : 2;
  QUEUE_DEPTH : 2;
  WB_DEPTH    : 2;
  T_MAX       : 2;
  V_MAX       : 3;
  KINDS       : 7;

type
  lane_t  : 0..LANES-1;
  frame_t : 0..FRAMES-1;
  time_t  : 0..T_MAX;
  ver_t   : 0..V_MAX;
  count_t : 0..QUEUE_DEPTH;
  hold_t  : 0..HOLD_DEPTH-1;
  entry_t : 0..QUEUE_DEPTH-1;
  wb_t    : 0..WB_DEPTH-1;
  kind_t  : 0..KINDS-1;
  class_t : enum { PULSE, WRITE, TWO_QUBIT };
  op_t    : enum { NONE, OP_PULSE, OP_WRITE, OP_TQ_PULSE, OP_TQ_ADD, OP_TQ_BOTH, RELEASE };

  ref_t : record
    lane  : lane_t;
    frame : frame_t;
  end;

  gate_t : record
    class : class_t;
    a     : ref_t;
    b     : ref_t;
    start : time_t;
    ver_a : ver_t;
    ver_b : ver_t;
  end;

  -- One message toward a lane: a request, or a new release time in start
  message_t : record
    op      : op_t;
    frame   : frame_t;
    frame_b : frame_t;
    start   : time_t;
    ver     : ver_t;
    ver_b   : ver_t;
  end;

  writeback_t : record
    frame : frame_t;
    ver   : ver_t;
  end;

  stamp_t : record
    valid : boolean;
    value : time_t;
  end;

var
  -- Ordering unit and frame store
  busy       : array [lane_t] of array [frame_t] of boolean;
  in_flight  : array [lane_t] of array [frame_t] of boolean;
  paired     : array [lane_t] of array [frame_t] of boolean;
  partner    : array [lane_t] of array [frame_t] of ref_t;
  store      : array [lane_t] of array [frame_t] of ver_t;
  entered    : array [lane_t] of array [frame_t] of ver_t;
  hold       : array [hold_t] of gate_t;
  held       : 0..HOLD_DEPTH;
  credits    : array [lane_t] of count_t;
  release    : stamp_t;
  entered_max : stamp_t;
  last_issue : stamp_t;

  -- Channels
  request    : array [lane_t] of message_t;
  writebacks : array [lane_t] of array [wb_t] of writeback_t;
  wb_count   : array [lane_t] of 0..WB_DEPTH;
  returns    : array [lane_t] of count_t;

  -- Lanes
  queue       : array [lane_t] of array [entry_t] of time_t;
  queue_count : array [lane_t] of count_t;
  lane_time   : array [lane_t] of stamp_t;

  closed : boolean;
  parity : boolean;


-- ==========================================================================
-- Gates
-- ==========================================================================

-- Kinds: pulses on (0,0) (0,1) (1,0), writes on (0,0) (1,0), two-qubit
-- (0,0)+(0,1) in one lane and (0,1)+(1,0) across lanes
function make_gate(k : kind_t; start : time_t) : gate_t;
var g : gate_t;
begin
  undefine g;
  g.start := start;
  switch k
    case 0: g.class := PULSE;     g.a.lane := 0; g.a.frame := 0;
    case 1: g.class := PULSE;     g.a.lane := 0; g.a.frame := 1;
    case 2: g.class := PULSE;     g.a.lane := 1; g.a.frame := 0;
    case 3: g.class := WRITE;     g.a.lane := 0; g.a.frame := 0;
    case 4: g.class := WRITE;     g.a.lane := 1; g.a.frame := 0;
    case 5: g.class := TWO_QUBIT; g.a.lane := 0; g.a.frame := 0; g.b.lane := 0; g.b.frame := 1;
    case 6: g.class := TWO_QUBIT; g.a.lane := 0; g.a.frame := 1; g.b.lane := 1; g.b.frame := 0;
  end;
  return g;
end;

function uses(g : gate_t; l : lane_t; f : frame_t) : boolean;
begin
  return (g.a.lane = l & g.a.frame = f)
       | (g.class = TWO_QUBIT & g.b.lane = l & g.b.frame = f);
end;

function pulse_bearing(g : gate_t) : boolean;
begin
  return g.class != WRITE;
end;

-- Free frames and no older held gate on them
function eligible(g : gate_t; older : 0..HOLD_DEPTH) : boolean;
begin
  if busy[g.a.lane][g.a.frame] then return false; end;
  if g.class = TWO_QUBIT & busy[g.b.lane][g.b.frame] then return false; end;
  for i : hold_t do
    if i < older then
      if uses(hold[i], g.a.lane, g.a.frame) then return false; end;
      if g.class = TWO_QUBIT & uses(hold[i], g.b.lane, g.b.frame) then return false; end;
    end;
  end;
  return true;
end;

function room(g : gate_t) : boolean;
begin
  if request[g.a.lane].op != NONE then return false; end;
  if g.class = TWO_QUBIT & request[g.b.lane].op != NONE then return false; end;
  return true;
end;

function has_credit(g : gate_t) : boolean;
begin
  return !pulse_bearing(g) | credits[g.a.lane] > 0;
end;

function issues_now(g : gate_t) : boolean;
begin
  return eligible(g, held) & room(g) & (VARIANT != 2 | has_credit(g));
end;

function next_start(step : 0..1) : stamp_t;
var s : stamp_t;
begin
  s.valid := true;
  s.value := 0;
  if !entered_max.valid then
    s.valid := step = 0;
  elsif entered_max.value + step > T_MAX then
    s.valid := false;
  else
    s.value := entered_max.value + step;
  end;
  return s;
end;

function start_ok(step : 0..1) : boolean;
var s : stamp_t;
begin
  s := next_start(step);
  return s.valid;
end;

function arrival(k : kind_t; step : 0..1) : gate_t;
var s : stamp_t;
begin
  s := next_start(step);
  return make_gate(k, s.value);
end;


-- ==========================================================================
-- Ordering unit actions
-- ==========================================================================

procedure set_message(l : lane_t; op : op_t; f : frame_t; start : time_t; ver : ver_t);
begin
  undefine request[l];
  request[l].op := op;
  request[l].frame := f;
  request[l].ver := ver;
  if op = OP_PULSE | op = OP_TQ_PULSE | op = OP_TQ_BOTH then
    request[l].start := start;
  end;
end;

procedure claim(r : ref_t);
begin
  assert !in_flight[r.lane][r.frame] "second write in flight on one frame";
  busy[r.lane][r.frame] := true;
  in_flight[r.lane][r.frame] := true;
end;

-- Read the frame store, mark the written frames and send the requests
procedure issue(g : gate_t);
begin
  assert store[g.a.lane][g.a.frame] = g.ver_a "stale frame read";
  if g.class = PULSE then
    set_message(g.a.lane, OP_PULSE, g.a.frame, g.start, g.ver_a);
  elsif g.class = WRITE then
    claim(g.a);
    set_message(g.a.lane, OP_WRITE, g.a.frame, g.start, g.ver_a);
  else
    assert store[g.b.lane][g.b.frame] = g.ver_b "stale frame read";
    claim(g.a);
    claim(g.b);
    paired[g.a.lane][g.a.frame] := true;
    paired[g.b.lane][g.b.frame] := true;
    partner[g.a.lane][g.a.frame] := g.b;
    partner[g.b.lane][g.b.frame] := g.a;
    if g.a.lane = g.b.lane then
      set_message(g.a.lane, OP_TQ_BOTH, g.a.frame, g.start, g.ver_a);
      request[g.a.lane].frame_b := g.b.frame;
      request[g.a.lane].ver_b := g.ver_b;
    else
      set_message(g.a.lane, OP_TQ_PULSE, g.a.frame, g.start, g.ver_a);
      set_message(g.b.lane, OP_TQ_ADD, g.b.frame, g.start, g.ver_b);
    end;
  end;

  if VARIANT = 2 & pulse_bearing(g) then
    credits[g.a.lane] := credits[g.a.lane] - 1;
  end;

  if VARIANT = 3 then
    last_issue.valid := true;
    last_issue.value := g.start;
  end;
end;

procedure take_version(var g : gate_t);
begin
  g.ver_a := entered[g.a.lane][g.a.frame];
  if g.class != PULSE then
    entered[g.a.lane][g.a.frame] := (g.ver_a + 1) % (V_MAX + 1);
  end;
  if g.class = TWO_QUBIT then
    g.ver_b := entered[g.b.lane][g.b.frame];
    entered[g.b.lane][g.b.frame] := (g.ver_b + 1) % (V_MAX + 1);
  end;
end;

procedure drop_held(i : hold_t);
begin
  for j : hold_t do
    if j >= i & j + 1 < held then
      hold[j] := hold[j + 1];
    end;
  end;
  held := held - 1;
  undefine hold[held];
end;

-- Release candidate: the oldest held start, capped by the highest start entered
function candidate() : stamp_t;
var c : stamp_t;
begin
  if VARIANT = 3 then return last_issue; end;
  c := entered_max;
  if held > 0 then
    if !c.valid | hold[0].start < c.value then
      c.valid := true;
      c.value := hold[0].start;
    end;
  end;
  return c;
end;

function advances() : boolean;
var c : stamp_t;
begin
  c := candidate();
  return c.valid & (!release.valid | c.value > release.value);
end;

function falls() : boolean;
var c : stamp_t;
begin
  c := candidate();
  return c.valid & release.valid & c.value < release.value;
end;

procedure push_writeback(l : lane_t; f : frame_t; ver : ver_t);
begin
  if wb_count[l] = WB_DEPTH then
    error "write-back channel overflow";
  end;
  writebacks[l][wb_count[l]].frame := f;
  writebacks[l][wb_count[l]].ver := (ver + 1) % (V_MAX + 1);
  wb_count[l] := wb_count[l] + 1;
end;

-- A pulse of lane l older than the one leaving, still on its way
function earlier_pending(l : lane_t; t : time_t) : boolean;
begin
  for i : hold_t do
    if i < held then
      if pulse_bearing(hold[i]) & hold[i].a.lane = l & hold[i].start < t then return true; end;
    end;
  end;
  if (request[l].op = OP_PULSE | request[l].op = OP_TQ_PULSE | request[l].op = OP_TQ_BOTH)
     & request[l].start < t then
    return true;
  end;
  return false;
end;

function owed(l : lane_t) : 0..3 * QUEUE_DEPTH + 1;
var n : 0..3 * QUEUE_DEPTH + 1;
begin
  n := queue_count[l] + returns[l];
  for i : hold_t do
    if i < held then
      if pulse_bearing(hold[i]) & hold[i].a.lane = l then n := n + 1; end;
    end;
  end;
  if request[l].op = OP_PULSE | request[l].op = OP_TQ_PULSE | request[l].op = OP_TQ_BOTH then
    n := n + 1;
  end;
  return n;
end;

function drained() : boolean;
begin
  if held > 0 then return false; end;
  for l : lane_t do
    if request[l].op != NONE | wb_count[l] > 0 | queue_count[l] > 0 | returns[l] > 0 then
      return false;
    end;
  end;
  return true;
end;


-- ==========================================================================
-- Normalization
-- ==========================================================================

-- Only differences of start times matter, so the lowest is moved to zero
procedure shift_stamp(var s : stamp_t; d : time_t);
begin
  if s.valid then s.value := s.value - d; end;
end;

procedure lower(var low : time_t; s : stamp_t);
begin
  if s.valid & s.value < low then low := s.value; end;
end;

procedure tidy_times();
var low : time_t;
begin
  if !entered_max.valid then return; end;
  low := entered_max.value;
  lower(low, release);
  lower(low, last_issue);
  for i : hold_t do
    if i < held & hold[i].start < low then low := hold[i].start; end;
  end;
  for l : lane_t do
    lower(low, lane_time[l]);
    if request[l].op != NONE & !isundefined(request[l].start) then
      if request[l].start < low then low := request[l].start; end;
    end;
    for e : entry_t do
      if e < queue_count[l] & queue[l][e] < low then low := queue[l][e]; end;
    end;
  end;
  if low = 0 then return; end;

  shift_stamp(entered_max, low);
  shift_stamp(release, low);
  shift_stamp(last_issue, low);
  for i : hold_t do
    if i < held then hold[i].start := hold[i].start - low; end;
  end;
  for l : lane_t do
    shift_stamp(lane_time[l], low);
    if request[l].op != NONE & !isundefined(request[l].start) then
      request[l].start := request[l].start - low;
    end;
    for e : entry_t do
      if e < queue_count[l] then queue[l][e] := queue[l][e] - low; end;
    end;
  end;
end;

-- Versions count the writes of a frame, so what the store holds becomes zero
function less(v : ver_t; d : ver_t) : ver_t;
begin
  return (v + V_MAX + 1 - d) % (V_MAX + 1);
end;

procedure tidy_versions();
var d : ver_t;
begin
  for l : lane_t do
    for f : frame_t do
      d := store[l][f];
      if d != 0 then
        store[l][f] := 0;
        entered[l][f] := less(entered[l][f], d);
        for i : hold_t do
          if i < held then
            if hold[i].a.lane = l & hold[i].a.frame = f then
              hold[i].ver_a := less(hold[i].ver_a, d);
            end;
            if hold[i].class = TWO_QUBIT & hold[i].b.lane = l & hold[i].b.frame = f then
              hold[i].ver_b := less(hold[i].ver_b, d);
            end;
          end;
        end;
        if request[l].op != NONE & request[l].op != RELEASE then
          if request[l].frame = f then
            request[l].ver := less(request[l].ver, d);
          end;
          if request[l].op = OP_TQ_BOTH & request[l].frame_b = f then
            request[l].ver_b := less(request[l].ver_b, d);
          end;
        end;
        for w : wb_t do
          if w < wb_count[l] & writebacks[l][w].frame = f then
            writebacks[l][w].ver := less(writebacks[l][w].ver, d);
          end;
        end;
      end;
    end;
  end;
end;

procedure tidy();
begin
  tidy_times();
  tidy_versions();
end;


-- ==========================================================================
-- Reset state
-- ==========================================================================

startstate
begin
  undefine hold;
  undefine writebacks;
  undefine queue;
  undefine partner;
  held := 0;
  closed := false;
  parity := false;
  undefine release;
  undefine entered_max;
  undefine last_issue;
  release.valid := false;
  entered_max.valid := false;
  last_issue.valid := false;
  for l : lane_t do
    for f : frame_t do
      busy[l][f] := false;
      in_flight[l][f] := false;
      paired[l][f] := false;
      store[l][f] := 0;
      entered[l][f] := 0;
    end;
    credits[l] := QUEUE_DEPTH;
    undefine request[l];
    request[l].op := NONE;
    wb_count[l] := 0;
    returns[l] := 0;
    queue_count[l] := 0;
    undefine lane_time[l];
    lane_time[l].valid := false;
  end;
end;


-- ==========================================================================
-- Ordering unit
-- ==========================================================================

ruleset k : kind_t; step : 0..1 do
  rule "gate enters"
    !closed & start_ok(step)
    & (held < HOLD_DEPTH | issues_now(arrival(k, step)))
    & (VARIANT = 2 | has_credit(arrival(k, step)))
  ==>
  var g : gate_t;
  begin
    g := arrival(k, step);
    if VARIANT != 2 & pulse_bearing(g) then
      credits[g.a.lane] := credits[g.a.lane] - 1;
    end;
    take_version(g);
    if issues_now(g) then
      issue(g);
    else
      hold[held] := g;
      held := held + 1;
    end;
    entered_max.valid := true;
    entered_max.value := g.start;
    tidy();
  end;
end;

ruleset i : hold_t do
  rule "held gate issues"
    i < held & eligible(hold[i], i) & room(hold[i])
    & (VARIANT != 2 | has_credit(hold[i]))
  ==>
  begin
    issue(hold[i]);
    drop_held(i);
    tidy();
  end;
end;

-- The new value follows every request already sent to a lane
rule "release time advances"
  advances() & (VARIANT = 1 | forall l : lane_t do request[l].op = NONE end)
==>
begin
  release := candidate();
  if VARIANT != 1 then
    for l : lane_t do
      undefine request[l];
      request[l].op := RELEASE;
      request[l].start := release.value;
    end;
  end;
  tidy();
end;

rule "release time falls"
  falls()
==>
begin
  error "release time decreased";
end;

ruleset l : lane_t do
  rule "write-back lands"
    wb_count[l] > 0
  ==>
  var w : writeback_t;
  var p : ref_t;
  begin
    w := writebacks[l][0];
    for x : wb_t do
      if x + 1 < wb_count[l] then writebacks[l][x] := writebacks[l][x + 1]; end;
    end;
    wb_count[l] := wb_count[l] - 1;
    undefine writebacks[l][wb_count[l]];

    if !in_flight[l][w.frame] then
      error "write-back for a frame with no write in flight";
    end;
    store[l][w.frame] := w.ver;
    in_flight[l][w.frame] := false;

    -- A two-qubit gate frees both frames once its later write lands
    if paired[l][w.frame] then
      p := partner[l][w.frame];
      if !in_flight[p.lane][p.frame] then
        busy[l][w.frame] := false;
        busy[p.lane][p.frame] := false;
        paired[l][w.frame] := false;
        paired[p.lane][p.frame] := false;
        undefine partner[l][w.frame];
        undefine partner[p.lane][p.frame];
      end;
    else
      busy[l][w.frame] := false;
    end;
    tidy();
  end;

  rule "credit returns"
    returns[l] > 0
  ==>
  begin
    if credits[l] = QUEUE_DEPTH then
      error "credit returned to a full count";
    end;
    credits[l] := credits[l] + 1;
    returns[l] := returns[l] - 1;
  end;


-- ==========================================================================
-- Lanes
-- ==========================================================================

  rule "lane takes a message"
    request[l].op != NONE
  ==>
  var m : message_t;
  var n : count_t;
  begin
    m := request[l];
    undefine request[l];
    request[l].op := NONE;

    if m.op = RELEASE then
      if lane_time[l].valid & m.start < lane_time[l].value then
        error "release time went backward at the lane";
      end;
      lane_time[l].valid := true;
      lane_time[l].value := m.start;
    else
      if m.op = OP_PULSE | m.op = OP_TQ_PULSE | m.op = OP_TQ_BOTH then
        if queue_count[l] = QUEUE_DEPTH then
          error "pulse request with the lane queue full";
        end;
        n := queue_count[l];
        while n > 0 & queue[l][n - 1] > m.start do
          queue[l][n] := queue[l][n - 1];
          n := n - 1;
        end;
        queue[l][n] := m.start;
        queue_count[l] := queue_count[l] + 1;
      end;
      if m.op != OP_PULSE then
        push_writeback(l, m.frame, m.ver);
      end;
      if m.op = OP_TQ_BOTH then
        push_writeback(l, m.frame_b, m.ver_b);
      end;
    end;
    tidy();
  end;

  rule "lane samples the release wire"
    VARIANT = 1 & release.valid & (!lane_time[l].valid | release.value > lane_time[l].value)
  ==>
  begin
    lane_time[l] := release;
    tidy();
  end;

  rule "pulse leaves the lane"
    queue_count[l] > 0 & lane_time[l].valid & queue[l][0] <= lane_time[l].value
  ==>
  begin
    if earlier_pending(l, queue[l][0]) then
      error "pulse left its lane ahead of an earlier one";
    end;
    for e : entry_t do
      if e + 1 < queue_count[l] then queue[l][e] := queue[l][e + 1]; end;
    end;
    queue_count[l] := queue_count[l] - 1;
    undefine queue[l][queue_count[l]];
    returns[l] := returns[l] + 1;
    tidy();
  end;
end;


-- ==========================================================================
-- End of input and checks
-- ==========================================================================

rule "input ends"
  !closed
==>
begin
  closed := true;
end;

-- A drained state alternates with its twin, so it is not taken for a deadlock
rule "drained"
  closed & drained()
==>
begin
  parity := !parity;
end;

invariant "writes in flight only on busy frames"
  forall l : lane_t do forall f : frame_t do
    in_flight[l][f] -> busy[l][f]
  end end;

invariant "credits match the pulses owed"
  VARIANT = 2 | forall l : lane_t do credits[l] + owed(l) = QUEUE_DEPTH end;
