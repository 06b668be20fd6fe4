-- ==========================================================================
-- frame_loop.m    Frame loop, cycle by cycle, with two lanes
-- ==========================================================================

-- One rule is one clk_core cycle. A gate moves from the record stage
-- (calib) into the new-gate register (issue), which is the entry of the
-- ordering unit, and from there issues or waits in the hold queue. An
-- issued request reads the frame store (read), passes the lane (lane,
-- standing for the lane's five cycles) and lands from the write-back
-- register beside the frame store (writeback).
--
-- VARIANT 0 is the design. The others are rules known to be wrong, kept
-- so that make model sees each check fail: 1 the release time takes the
-- highest start accepted at the gate bus, 2 lanes compare against the
-- release register without the delay stage, 3 a busy bit clears when the
-- write-back leaves the lane, a cycle before the write lands, 4 a frame
-- load enters ahead of gates accepted before its request, 5 the release
-- time is the start of the last gate issued.

const
  VARIANT     : 0;
  CONFIG      : 1;
  LANES       : 2;
  FRAMES      : 2;
  HOLD_DEPTH  : 2;
  QUEUE_DEPTH : 2;
  T_MAX       : 2;
  V_MAX       : 3;
  KINDS       : 7;
  NO_GATE     : KINDS;

type
  lane_t  : 0..LANES-1;
  frame_t : 0..FRAMES-1;
  time_t  : 0..T_MAX;
  ver_t   : 0..V_MAX;
  count_t : 0..QUEUE_DEPTH;
  hold_t  : 0..HOLD_DEPTH-1;
  entry_t : 0..QUEUE_DEPTH-1;
  input_t : 0..KINDS;
  map_t   : array [lane_t] of array [frame_t] of boolean;
  class_t : enum { PULSE, WRITE, TWO_QUBIT, LOAD };
  op_t    : enum { NONE, OP_PULSE, OP_WRITE, OP_TQ_PULSE, OP_TQ_ADD, OP_LOAD };

  ref_t : record
    lane  : lane_t;
    frame : frame_t;
  end;

  gate_t : record
    valid : boolean;
    class : class_t;
    a     : ref_t;
    b     : ref_t;
    start : time_t;
    ver_a : ver_t;
    ver_b : ver_t;
    older : boolean;
  end;

  stage_t : record
    op    : op_t;
    lane  : lane_t;
    frame : frame_t;
    start : time_t;
    ver   : ver_t;
  end;

  stamp_t : record
    valid : boolean;
    value : time_t;
  end;

var
  -- Ingress and ordering unit
  calib       : gate_t;
  issue       : gate_t;
  hold        : array [hold_t] of gate_t;
  held        : 0..HOLD_DEPTH;
  second      : stage_t;
  load        : boolean;
  busy        : map_t;
  paired      : map_t;
  partner     : array [lane_t] of array [frame_t] of ref_t;
  credits     : array [lane_t] of count_t;
  returned    : array [lane_t] of boolean;
  release     : stamp_t;
  presented   : stamp_t;
  entered_max : stamp_t;
  last_issue  : stamp_t;
  bus_max     : stamp_t;

  -- Frame store, as write counts
  store   : array [lane_t] of array [frame_t] of ver_t;
  entered : array [lane_t] of array [frame_t] of ver_t;

  -- Frame loop and lanes
  read        : array [lane_t] of stage_t;
  lane        : array [lane_t] of stage_t;
  writeback   : array [lane_t] of stage_t;
  queue       : array [lane_t] of array [entry_t] of time_t;
  queue_count : array [lane_t] of count_t;

  closed : boolean;
  parity : boolean;


-- ==========================================================================
-- Gates
-- ==========================================================================

-- Kinds: pulses on (0,0) (0,1) (1,0), writes on (0,0) (1,0), two-qubit
-- (0,0)+(0,1) in one lane and (0,1)+(1,0) across lanes
function make_gate(k : input_t; start : time_t) : gate_t;
var g : gate_t;
begin
  undefine g;
  g.valid := true;
  g.older := false;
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

-- Frame loads all go to frame (0,0)
function make_load() : gate_t;
var g : gate_t;
begin
  undefine g;
  g.valid := true;
  g.older := false;
  g.class := LOAD;
  g.a.lane := 0;
  g.a.frame := 0;
  return g;
end;

function uses(g : gate_t; l : lane_t; f : frame_t) : boolean;
begin
  return (g.a.lane = l & g.a.frame = f)
       | (g.class = TWO_QUBIT & g.b.lane = l & g.b.frame = f);
end;

function pulse_bearing(g : gate_t) : boolean;
begin
  return g.class = PULSE | g.class = TWO_QUBIT;
end;

function timed(g : gate_t) : boolean;
begin
  return g.valid & g.class != LOAD;
end;

function writer(op : op_t) : boolean;
begin
  return op = OP_WRITE | op = OP_TQ_PULSE | op = OP_TQ_ADD | op = OP_LOAD;
end;

function carries_pulse(op : op_t) : boolean;
begin
  return op = OP_PULSE | op = OP_TQ_PULSE;
end;

-- A write to frame (l, f) that has issued and not yet landed
function write_in_flight(l : lane_t; f : frame_t) : boolean;
begin
  if second.op != NONE & second.lane = l & second.frame = f then return true; end;
  for x : lane_t do
    if writer(read[x].op) & read[x].lane = l & read[x].frame = f then return true; end;
    if writer(lane[x].op) & lane[x].lane = l & lane[x].frame = f then return true; end;
    if writer(writeback[x].op) & writeback[x].lane = l & writeback[x].frame = f then return true; end;
  end;
  return false;
end;

-- A write on (l, f) still ahead of the stage whose write frees its frames
function still_ahead(l : lane_t; f : frame_t) : boolean;
begin
  if second.op != NONE & second.lane = l & second.frame = f then return true; end;
  for x : lane_t do
    if writer(read[x].op) & read[x].lane = l & read[x].frame = f then return true; end;
    if VARIANT != 3 & writer(lane[x].op) & lane[x].lane = l & lane[x].frame = f then return true; end;
  end;
  return false;
end;


-- ==========================================================================
-- Inputs
-- ==========================================================================

function next_start(step : 0..1) : stamp_t;
var s : stamp_t;
begin
  s.valid := true;
  s.value := 0;
  if !bus_max.valid then
    s.valid := step = 0;
  elsif bus_max.value + step > T_MAX then
    s.valid := false;
  else
    s.value := bus_max.value + step;
  end;
  return s;
end;

-- Configuration 1 offers every gate kind but (0,1) pulses and (1,0) writes,
-- configuration 2 offers (0,0) pulses and writes, (1,0) pulses and frame loads
function offered(k : input_t; load_in : 0..1) : boolean;
begin
  if CONFIG = 1 then
    return load_in = 0 & k != 1 & k != 4;
  end;
  return k = 0 | k = 2 | k = 3 | k = NO_GATE;
end;

-- Both FIFOs take a pulse when ready is 1; closing the input leaves them ready
function input_ok(k : input_t; step : 0..1; load_in : 0..1; ready : 0..1) : boolean;
var s : stamp_t;
begin
  if closed then
    return k = NO_GATE & step = 0 & load_in = 0 & ready = 1;
  end;
  if !offered(k, load_in) then return false; end;
  if load_in = 1 & load then return false; end;
  if ready = 0 & queue_count[0] = 0 & queue_count[1] = 0 then return false; end;
  if k = NO_GATE then return step = 0; end;
  s := next_start(step);
  return s.valid;
end;

function drained() : boolean;
begin
  if calib.valid | issue.valid | held > 0 | load | second.op != NONE then return false; end;
  for l : lane_t do
    if read[l].op != NONE | lane[l].op != NONE | writeback[l].op != NONE then return false; end;
    if queue_count[l] > 0 | returned[l] then return false; end;
  end;
  return true;
end;


-- ==========================================================================
-- Release time
-- ==========================================================================

procedure lower(var c : stamp_t; t : time_t);
begin
  if !c.valid | t < c.value then
    c.valid := true;
    c.value := t;
  end;
end;

-- Oldest held start, capped by the highest start that entered the ordering unit
function candidate() : stamp_t;
var c : stamp_t;
begin
  if VARIANT = 5 then return last_issue; end;
  if VARIANT = 1 then c := bus_max; else c := entered_max; end;
  for i : hold_t do
    if i < held then
      if timed(hold[i]) then lower(c, hold[i].start); end;
    end;
  end;
  return c;
end;

-- A pulse of lane l with an earlier start that has not reached the queue
function earlier_pending(l : lane_t; t : time_t) : boolean;
begin
  if issue.valid & pulse_bearing(issue) & issue.a.lane = l & issue.start < t then return true; end;
  for i : hold_t do
    if i < held then
      if pulse_bearing(hold[i]) & hold[i].a.lane = l & hold[i].start < t then return true; end;
    end;
  end;
  if carries_pulse(read[l].op) & read[l].start < t then return true; end;
  if carries_pulse(lane[l].op) & lane[l].start < t then return true; end;
  return false;
end;


-- ==========================================================================
-- Ordering unit
-- ==========================================================================

-- Free frames and no older held entry on them
function eligible(g : gate_t; older : 0..HOLD_DEPTH; view : map_t) : boolean;
begin
  if view[g.a.lane][g.a.frame] then return false; end;
  if g.class = TWO_QUBIT & view[g.b.lane][g.b.frame] then return false; end;
  for i : hold_t do
    if i < older then
      if uses(hold[i], g.a.lane, g.a.frame) then return false; end;
      if g.class = TWO_QUBIT & uses(hold[i], g.b.lane, g.b.frame) then return false; end;
    end;
  end;
  return true;
end;

-- The place of a gate or load in the frame order is its entry
procedure enter(g : gate_t);
begin
  issue := g;
  issue.older := false;
  issue.ver_a := entered[g.a.lane][g.a.frame];
  if g.class != PULSE then
    entered[g.a.lane][g.a.frame] := (issue.ver_a + 1) % (V_MAX + 1);
  end;
  if g.class = TWO_QUBIT then
    issue.ver_b := entered[g.b.lane][g.b.frame];
    entered[g.b.lane][g.b.frame] := (issue.ver_b + 1) % (V_MAX + 1);
  end;
  if g.class != LOAD then
    if !entered_max.valid | g.start > entered_max.value then
      entered_max.valid := true;
      entered_max.value := g.start;
    end;
  end;
end;

procedure set_stage(var s : stage_t; op : op_t; r : ref_t; start : time_t; ver : ver_t);
begin
  undefine s;
  s.op := op;
  s.lane := r.lane;
  s.frame := r.frame;
  s.ver := ver;
  if carries_pulse(op) then s.start := start; end;
end;

procedure claim(r : ref_t);
begin
  if write_in_flight(r.lane, r.frame) then
    error "second write in flight on one frame";
  end;
  busy[r.lane][r.frame] := true;
end;

-- Start the frame store reads of g next cycle and mark its frames
procedure start_gate(g : gate_t; var next_read : array [lane_t] of stage_t);
begin
  switch g.class
    case PULSE:
      set_stage(next_read[g.a.lane], OP_PULSE, g.a, g.start, g.ver_a);
    case WRITE:
      claim(g.a);
      set_stage(next_read[g.a.lane], OP_WRITE, g.a, g.start, g.ver_a);
    case LOAD:
      claim(g.a);
      set_stage(next_read[g.a.lane], OP_LOAD, g.a, 0, g.ver_a);
    case TWO_QUBIT:
      claim(g.a);
      claim(g.b);
      paired[g.a.lane][g.a.frame] := true;
      paired[g.b.lane][g.b.frame] := true;
      partner[g.a.lane][g.a.frame] := g.b;
      partner[g.b.lane][g.b.frame] := g.a;
      set_stage(next_read[g.a.lane], OP_TQ_PULSE, g.a, g.start, g.ver_a);

      -- Both frames in one lane: the second read takes the next cycle
      if g.a.lane = g.b.lane then
        set_stage(second, OP_TQ_ADD, g.b, 0, g.ver_b);
      else
        set_stage(next_read[g.b.lane], OP_TQ_ADD, g.b, 0, g.ver_b);
      end;
  end;
  if VARIANT = 5 & g.class != LOAD then
    last_issue.valid := true;
    last_issue.value := g.start;
  end;
end;

procedure drop_held(i : hold_t);
begin
  for j : hold_t do
    if j >= i & j + 1 < held then hold[j] := hold[j + 1]; end;
  end;
  held := held - 1;
  undefine hold[held];
end;


-- ==========================================================================
-- Normalization
-- ==========================================================================

procedure low_stamp(var low : time_t; s : stamp_t);
begin
  if s.valid & s.value < low then low := s.value; end;
end;

procedure low_gate(var low : time_t; g : gate_t);
begin
  if timed(g) then
    if g.start < low then low := g.start; end;
  end;
end;

procedure low_stage(var low : time_t; s : stage_t);
begin
  if carries_pulse(s.op) & s.start < low then low := s.start; end;
end;

procedure shift_stamp(var s : stamp_t; d : time_t);
begin
  if s.valid then s.value := s.value - d; end;
end;

procedure shift_gate(var g : gate_t; d : time_t);
begin
  if timed(g) then g.start := g.start - d; end;
end;

procedure shift_stage(var s : stage_t; d : time_t);
begin
  if carries_pulse(s.op) then s.start := s.start - d; end;
end;

-- Only differences of start times matter, so the lowest is moved to zero
procedure tidy_times();
var low : time_t;
begin
  if !bus_max.valid then return; end;
  low := bus_max.value;
  low_stamp(low, release);
  low_stamp(low, presented);
  low_stamp(low, entered_max);
  low_stamp(low, last_issue);
  low_gate(low, calib);
  low_gate(low, issue);
  for i : hold_t do
    if i < held then low_gate(low, hold[i]); end;
  end;
  for l : lane_t do
    low_stage(low, read[l]);
    low_stage(low, lane[l]);
    for e : entry_t do
      if e < queue_count[l] & queue[l][e] < low then low := queue[l][e]; end;
    end;
  end;
  if low = 0 then return; end;

  shift_stamp(bus_max, low);
  shift_stamp(release, low);
  shift_stamp(presented, low);
  shift_stamp(entered_max, low);
  shift_stamp(last_issue, low);
  shift_gate(calib, low);
  shift_gate(issue, low);
  for i : hold_t do
    if i < held then shift_gate(hold[i], low); end;
  end;
  for l : lane_t do
    shift_stage(read[l], low);
    shift_stage(lane[l], low);
    for e : entry_t do
      if e < queue_count[l] then queue[l][e] := queue[l][e] - low; end;
    end;
  end;
end;

function less(v : ver_t; d : ver_t) : ver_t;
begin
  return (v + V_MAX + 1 - d) % (V_MAX + 1);
end;

procedure shift_gate_version(var g : gate_t; l : lane_t; f : frame_t; d : ver_t);
begin
  if g.valid then
    if g.a.lane = l & g.a.frame = f then g.ver_a := less(g.ver_a, d); end;
    if g.class = TWO_QUBIT & g.b.lane = l & g.b.frame = f then g.ver_b := less(g.ver_b, d); end;
  end;
end;

procedure shift_stage_version(var s : stage_t; l : lane_t; f : frame_t; d : ver_t);
begin
  if s.op != NONE & s.lane = l & s.frame = f then s.ver := less(s.ver, d); end;
end;

-- Versions count the writes of a frame, so what the store holds becomes zero
procedure tidy_versions();
var d : ver_t;
begin
  for l : lane_t do
    for f : frame_t do
      d := store[l][f];
      if d != 0 then
        store[l][f] := 0;
        entered[l][f] := less(entered[l][f], d);
        shift_gate_version(issue, l, f, d);
        for i : hold_t do
          if i < held then shift_gate_version(hold[i], l, f, d); end;
        end;
        shift_stage_version(second, l, f, d);
        for x : lane_t do
          shift_stage_version(read[x], l, f, d);
          shift_stage_version(lane[x], l, f, d);
          shift_stage_version(writeback[x], l, f, d);
        end;
      end;
    end;
  end;
end;


-- ==========================================================================
-- Reset state
-- ==========================================================================

procedure empty_stamp(var s : stamp_t);
begin
  undefine s;
  s.valid := false;
end;

procedure empty_gate(var g : gate_t);
begin
  undefine g;
  g.valid := false;
end;

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.op := NONE;
end;

startstate
begin
  empty_gate(calib);
  empty_gate(issue);
  undefine hold;
  held := 0;
  empty_stage(second);
  load := false;
  undefine partner;
  empty_stamp(release);
  empty_stamp(presented);
  empty_stamp(entered_max);
  empty_stamp(last_issue);
  empty_stamp(bus_max);
  undefine queue;
  for l : lane_t do
    for f : frame_t do
      busy[l][f] := false;
      paired[l][f] := false;
      store[l][f] := 0;
      entered[l][f] := 0;
    end;
    credits[l] := QUEUE_DEPTH;
    returned[l] := false;
    empty_stage(read[l]);
    empty_stage(lane[l]);
    empty_stage(writeback[l]);
    queue_count[l] := 0;
  end;
  closed := false;
  parity := false;
end;


-- ==========================================================================
-- One clk_core cycle
-- ==========================================================================

ruleset k : input_t; step : 0..1; load_in : 0..1; ready : 0..1 do
  rule "cycle"
    input_ok(k, step, load_in, ready) & !(closed & drained())
  ==>
  var
    view      : map_t;
    frees     : map_t;
    next_read : array [lane_t] of stage_t;
    next_rel  : stamp_t;
    p         : ref_t;
    src       : stage_t;
    back      : array [lane_t] of boolean;
    chosen    : 0..HOLD_DEPTH;
    pending   : boolean;
    n         : count_t;
    s         : stamp_t;
  begin
    -- Release time formed from this cycle's state; with starts in order the
    -- candidate alone never falls, so the maximum is checked, not taken
    next_rel := candidate();
    if release.valid then
      if next_rel.valid & next_rel.value < release.value then
        error "release time decreased";
      end;
      if !next_rel.valid then next_rel := release; end;
    end;

    -- A load request marks the gates past the bus; it enters a cycle later at the earliest
    pending := load;
    if load_in = 1 then
      if calib.valid then calib.older := true; end;
      load := true;
    end;

    -- Frame store reads, never beside a write of the same frame
    for l : lane_t do
      if read[l].op != NONE then
        if writer(writeback[l].op) & writeback[l].frame = read[l].frame then
          error "frame store read meets a write of the same frame";
        end;
        if store[l][read[l].frame] != read[l].ver then
          error "stale frame read";
        end;
        if writer(read[l].op) then
          read[l].ver := (read[l].ver + 1) % (V_MAX + 1);
        end;
      end;
    end;

    -- Frames freed this cycle; a two-qubit gate frees both with its later write
    for l : lane_t do
      for f : frame_t do
        frees[l][f] := false;
      end;
    end;
    for x : lane_t do
      if VARIANT = 3 then src := lane[x]; else src := writeback[x]; end;
      if writer(src.op) then
        if paired[src.lane][src.frame] then
          p := partner[src.lane][src.frame];
          if !still_ahead(p.lane, p.frame) then
            frees[src.lane][src.frame] := true;
            frees[p.lane][p.frame] := true;
          end;
        else
          frees[src.lane][src.frame] := true;
        end;
      end;
    end;
    for l : lane_t do
      for f : frame_t do
        view[l][f] := busy[l][f] & !frees[l][f];
      end;
    end;

    -- Lane queues release to their FIFOs; credits reach the top a cycle later
    for l : lane_t do
      back[l] := returned[l];
      returned[l] := false;
      if queue_count[l] > 0 & presented.valid & ready = 1 then
        if queue[l][0] <= presented.value then
          if earlier_pending(l, queue[l][0]) then
            error "pulse left its lane ahead of an earlier one";
          end;
          for e : entry_t do
            if e + 1 < queue_count[l] then queue[l][e] := queue[l][e + 1]; end;
          end;
          queue_count[l] := queue_count[l] - 1;
          undefine queue[l][queue_count[l]];
          returned[l] := true;
        end;
      end;
    end;

    -- Pulses from the lane stage enter the queue in start order
    for l : lane_t do
      if carries_pulse(lane[l].op) then
        if queue_count[l] = QUEUE_DEPTH then
          error "pulse reached a full lane queue";
        end;
        n := queue_count[l];
        while n > 0 & queue[l][n - 1] > lane[l].start do
          queue[l][n] := queue[l][n - 1];
          n := n - 1;
        end;
        queue[l][n] := lane[l].start;
        queue_count[l] := queue_count[l] + 1;
      end;
    end;

    -- Writes land, then the loop advances
    for l : lane_t do
      if writer(writeback[l].op) then
        store[l][writeback[l].frame] := writeback[l].ver;
      end;
      for f : frame_t do
        if frees[l][f] then
          busy[l][f] := false;
          if paired[l][f] then
            paired[l][f] := false;
            undefine partner[l][f];
          end;
        end;
      end;
    end;
    for l : lane_t do
      if writer(lane[l].op) then
        writeback[l] := lane[l];
        undefine writeback[l].start;
      else
        empty_stage(writeback[l]);
      end;
      lane[l] := read[l];
      empty_stage(next_read[l]);
    end;

    -- Issue: the oldest eligible held entry, else the new gate, which is held if it cannot go
    if second.op != NONE then
      next_read[second.lane] := second;
      empty_stage(second);
    else
      chosen := HOLD_DEPTH;
      for i : hold_t do
        if chosen = HOLD_DEPTH & i < held then
          if eligible(hold[i], i, view) then chosen := i; end;
        end;
      end;
      if chosen < HOLD_DEPTH then
        start_gate(hold[chosen], next_read);
        drop_held(chosen);
      end;
      if issue.valid then
        if chosen = HOLD_DEPTH & eligible(issue, held, view) then
          start_gate(issue, next_read);
          empty_gate(issue);
        elsif held < HOLD_DEPTH then
          hold[held] := issue;
          held := held + 1;
          empty_gate(issue);
        end;
      end;
    end;
    for l : lane_t do
      read[l] := next_read[l];
    end;

    -- Release register and its delay stage
    if VARIANT = 2 then presented := next_rel; else presented := release; end;
    release := next_rel;

    -- Entry: a frame load first, once no gate accepted before it is still behind
    for l : lane_t do
      if back[l] then credits[l] := credits[l] + 1; end;
    end;
    if !issue.valid & pending & (VARIANT = 4 | !(calib.valid & calib.older)) then
      if calib.valid & calib.older & uses(calib, 0, 0) then
        error "frame load overtook a gate accepted before it";
      end;
      enter(make_load());
      load := false;
    elsif !issue.valid & calib.valid then
      if !pulse_bearing(calib) | credits[calib.a.lane] > 0 then
        if pulse_bearing(calib) then
          credits[calib.a.lane] := credits[calib.a.lane] - 1;
        end;
        enter(calib);
        empty_gate(calib);
      end;
    end;

    -- Gate bus
    if k != NO_GATE & !calib.valid then
      s := next_start(step);
      calib := make_gate(k, s.value);
      bus_max := s;
    end;

    tidy_times();
    tidy_versions();
  end;
end;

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


-- ==========================================================================
-- Checks on every state
-- ==========================================================================

function owed(l : lane_t) : 0..4 * QUEUE_DEPTH;
var n : 0..4 * QUEUE_DEPTH;
begin
  n := queue_count[l];
  if returned[l] then n := n + 1; end;
  if issue.valid & pulse_bearing(issue) & issue.a.lane = l then n := n + 1; end;
  for i : hold_t do
    if i < held then
      if pulse_bearing(hold[i]) & hold[i].a.lane = l then n := n + 1; end;
    end;
  end;
  if carries_pulse(read[l].op) then n := n + 1; end;
  if carries_pulse(lane[l].op) then n := n + 1; end;
  return n;
end;

invariant "credits match the pulses owed"
  forall l : lane_t do credits[l] + owed(l) = QUEUE_DEPTH end;

invariant "writes in flight only on busy frames"
  VARIANT = 3 | forall l : lane_t do forall f : frame_t do
    write_in_flight(l, f) -> busy[l][f]
  end end;

invariant "release time never passes a pulse still to come"
  !presented.valid | forall l : lane_t do !earlier_pending(l, presented.value) end;
