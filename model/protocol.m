-- Route change protocol

const
  PORTS: 2;
  ENTRIES: 2;
  EGRESS: 2;
  DESTS: 2;
  LOOKUP_DEPTH: 1;
  STORE_ROWS: 2;
  OUTPUT_DEPTH: 1;
  FLIGHT_DEPTH: 2;
  EVENT_DEPTH: 4;
  REPORT_DEPTH: 2;
  PORT_FRAMES: 2;
  QUIET_FRAMES: 0;

  -- Variants, set by check.sh
  TIMEOUT_ENABLED: true;
  SNAPSHOT_EARLY: false;
  REFUSE_OVERLAP: true;
  REFUSE_OLD_PORT: true;
  CANCEL_FLUSH: true;
  SIGNED_TEST: true;

type
  port_t: 0..PORTS-1;
  entry_t: scalarset(ENTRIES);
  egress_t: scalarset(EGRESS);
  dest_t: scalarset(DESTS);

  seq_t: 0..PORT_FRAMES-1;

  -- A count is kept as snapshot minus departures. Every value at or below
  -- zero drains alike, so -1 is a floor.
  count_t: -1..FLIGHT_DEPTH;

  kind_t: enum { FRAME, MARKER };
  state_t: enum { IDLE, ARMED, SNAPSHOT_WAIT, SNAPSHOT_SENT, DRAINING,
                  CANCELLING, RELEASING };
  report_t: enum { ARMED_REPORT, CANCEL_DONE };

  -- seq is the order in which the port's live frames were routed, and
  -- excused marks a frame whose order an abort gave up.
  item_t: record
    kind: kind_t;
    dest: dest_t;
    egress: egress_t;
    seq: seq_t;
    excused: boolean;
    entry: entry_t;
    stale: boolean;
  end;

  entry_rec: record
    state: state_t;
    value: dest_t;
    old_port: egress_t;
    new_port: egress_t;
    switched: boolean;
  end;

  tagged_t: record
    valid: boolean;
    entry: entry_t;
    stale: boolean;
  end;

  beat_t: record
    valid: boolean;
    entry: entry_t;
    old_port: egress_t;
    count: count_t;
    stale: boolean;
  end;

  event_t: record
    entry: entry_t;
    stale: boolean;
  end;

  report_rec: record
    kind: report_t;
    entry: entry_t;
  end;

  lookup_a: array [0..LOOKUP_DEPTH-1] of item_t;
  queue_a: array [0..STORE_ROWS-1] of item_t;
  output_a: array [0..OUTPUT_DEPTH-1] of item_t;
  flight_a: array [0..FLIGHT_DEPTH-1] of item_t;
  event_a: array [0..EVENT_DEPTH-1] of event_t;
  report_a: array [0..REPORT_DEPTH-1] of report_rec;

  slice_t: record
    lookup: lookup_a;
    lookups: 0..LOOKUP_DEPTH;
    marker: tagged_t;
    held: array [entry_t] of boolean;
    released: array [entry_t] of boolean;
    queue: array [entry_t] of queue_a;
    queued: array [entry_t] of 0..STORE_ROWS;
    output: output_a;
    outputs: 0..OUTPUT_DEPTH;
    beat: beat_t;
    events: event_a;
    eventcount: 0..EVENT_DEPTH;
  end;

  pair_t: record
    armed: boolean;
    entry: entry_t;
    remaining: count_t;
    stale: boolean;
  end;

  drain_t: record
    pending: boolean;
    entry: entry_t;
    old_port: egress_t;
    stale: boolean;
    beat_seen: array [port_t] of boolean;
    count: array [port_t] of count_t;
    row_armed: array [port_t] of boolean;
    pair: array [port_t] of array [egress_t] of pair_t;
    cancel: tagged_t;
  end;

var
  route: array [dest_t] of egress_t;
  entry: array [entry_t] of entry_rec;
  top_pending: tagged_t;
  top_cancel: boolean;
  slice: array [port_t] of slice_t;
  flight: array [port_t] of array [egress_t] of flight_a;
  flights: array [port_t] of array [egress_t] of 0..FLIGHT_DEPTH;
  drain: drain_t;
  reports: report_a;
  reportcount: 0..REPORT_DEPTH;

-- Queues

procedure shift_lookup(var a: lookup_a);
var
  i: 0..LOOKUP_DEPTH;
begin
  i := 0;
  while i < LOOKUP_DEPTH - 1 do
    a[i] := a[i+1];
    i := i + 1;
  end;
  undefine a[LOOKUP_DEPTH-1];
end;

procedure shift_queue(var a: queue_a);
var
  i: 0..STORE_ROWS;
begin
  i := 0;
  while i < STORE_ROWS - 1 do
    a[i] := a[i+1];
    i := i + 1;
  end;
  undefine a[STORE_ROWS-1];
end;

procedure shift_output(var a: output_a);
var
  i: 0..OUTPUT_DEPTH;
begin
  i := 0;
  while i < OUTPUT_DEPTH - 1 do
    a[i] := a[i+1];
    i := i + 1;
  end;
  undefine a[OUTPUT_DEPTH-1];
end;

procedure shift_flight(var a: flight_a);
var
  i: 0..FLIGHT_DEPTH;
begin
  i := 0;
  while i < FLIGHT_DEPTH - 1 do
    a[i] := a[i+1];
    i := i + 1;
  end;
  undefine a[FLIGHT_DEPTH-1];
end;

procedure shift_event(var a: event_a);
var
  i: 0..EVENT_DEPTH;
begin
  i := 0;
  while i < EVENT_DEPTH - 1 do
    a[i] := a[i+1];
    i := i + 1;
  end;
  undefine a[EVENT_DEPTH-1];
end;

procedure shift_report(var a: report_a);
var
  i: 0..REPORT_DEPTH;
begin
  i := 0;
  while i < REPORT_DEPTH - 1 do
    a[i] := a[i+1];
    i := i + 1;
  end;
  undefine a[REPORT_DEPTH-1];
end;

-- Table match

function active(t: entry_t): boolean;
begin
  return entry[t].state != IDLE;
end;

function has_match(p: port_t; d: dest_t): boolean;
begin
  return exists t: entry_t do slice[p].held[t] & entry[t].value = d end;
end;

-- Take the lowest matching entry. Active entries overlap only when the
-- overlap refusal is switched off.
function first_match(p: port_t; d: dest_t): entry_t;
begin
  for t: entry_t do
    if slice[p].held[t] then
      if entry[t].value = d then
        return t;
      end;
    end;
  end;
  error "slice: no matching entry";
end;

function holds(p: port_t; x: item_t): boolean;
begin
  if !has_match(p, x.dest) then
    return false;
  end;
  return x.egress = entry[first_match(p, x.dest)].new_port;
end;

function other_port(e: egress_t): egress_t;
begin
  for f: egress_t do
    if f != e then
      return f;
    end;
  end;
  error "no other egress port";
end;

function free_rows(p: port_t): 0..STORE_ROWS;
var
  used: 0..STORE_ROWS;
begin
  used := 0;
  for t: entry_t do
    used := used + slice[p].queued[t];
  end;
  return STORE_ROWS - used;
end;

function frames_of_port(p: port_t): 0..255;
var
  n: 0..255;
begin
  n := slice[p].lookups;
  for i: 0..OUTPUT_DEPTH-1 do
    if i < slice[p].outputs then
      if slice[p].output[i].kind = FRAME then
        n := n + 1;
      end;
    end;
  end;
  for t: entry_t do
    n := n + slice[p].queued[t];
  end;
  for e: egress_t do
    n := n + flights[p][e];
  end;
  return n;
end;

-- Paths

-- A frame is on t's old path when t matches its destination and it goes to
-- t's old port. Once the lookup has switched no such frame is made, so the
-- path follows from the frame and the table alone.
function is_old(x: item_t; t: entry_t): boolean;
begin
  if x.kind != FRAME | x.excused then
    return false;
  end;
  return x.dest = entry[t].value & x.egress = entry[t].old_port;
end;

function old_outstanding(p: port_t; t: entry_t): boolean;
begin
  for i: 0..LOOKUP_DEPTH-1 do
    if i < slice[p].lookups then
      if is_old(slice[p].lookup[i], t) then return true; end;
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if i < slice[p].outputs then
      if is_old(slice[p].output[i], t) then return true; end;
    end;
  end;
  for a: entry_t do
    for i: 0..STORE_ROWS-1 do
      if i < slice[p].queued[a] then
        if is_old(slice[p].queue[a][i], t) then return true; end;
      end;
    end;
  end;
  for e: egress_t do
    for i: 0..FLIGHT_DEPTH-1 do
      if i < flights[p][e] then
        if is_old(flight[p][e][i], t) then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Return true when x was routed before f and must still leave the unit
-- ahead of it: x is not enqueued yet, or went to another egress port.
function blocks(x: item_t; f: item_t; in_flight: boolean): boolean;
begin
  if x.kind != FRAME | x.excused then
    return false;
  end;
  if x.dest != f.dest | x.seq >= f.seq then
    return false;
  end;
  return !in_flight | x.egress != f.egress;
end;

procedure check_order(p: port_t; f: item_t);
begin
  for i: 0..LOOKUP_DEPTH-1 do
    if i < slice[p].lookups then
      assert !blocks(slice[p].lookup[i], f, false) "order: frame enqueued ahead of an earlier frame of its destination";
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if i < slice[p].outputs then
      assert !blocks(slice[p].output[i], f, false) "order: frame enqueued ahead of an earlier frame of its destination";
    end;
  end;
  for a: entry_t do
    for i: 0..STORE_ROWS-1 do
      if i < slice[p].queued[a] then
        assert !blocks(slice[p].queue[a][i], f, false) "order: frame enqueued ahead of an earlier frame of its destination";
      end;
    end;
  end;
  for e: egress_t do
    for i: 0..FLIGHT_DEPTH-1 do
      if i < flights[p][e] then
        assert !blocks(flight[p][e][i], f, true) "order: frame enqueued ahead of an earlier frame of its destination";
      end;
    end;
  end;
end;

-- Renumber after a departure

procedure renumber(var x: item_t; gone: seq_t);
begin
  if x.kind = FRAME then
    if x.seq > gone then
      x.seq := x.seq - 1;
    end;
  end;
end;

procedure renumber_port(p: port_t; gone: seq_t);
begin
  for i: 0..LOOKUP_DEPTH-1 do
    if i < slice[p].lookups then
      renumber(slice[p].lookup[i], gone);
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if i < slice[p].outputs then
      renumber(slice[p].output[i], gone);
    end;
  end;
  for a: entry_t do
    for i: 0..STORE_ROWS-1 do
      if i < slice[p].queued[a] then
        renumber(slice[p].queue[a][i], gone);
      end;
    end;
  end;
  for e: egress_t do
    for i: 0..FLIGHT_DEPTH-1 do
      if i < flights[p][e] then
        renumber(flight[p][e][i], gone);
      end;
    end;
  end;
end;

-- Excuse the old path of an aborted entry

procedure excuse(var x: item_t; d: dest_t; o: egress_t);
begin
  if x.kind = FRAME then
    if x.dest = d & x.egress = o then
      x.excused := true;
    end;
  end;
end;

procedure excuse_port(p: port_t; d: dest_t; o: egress_t);
begin
  for i: 0..LOOKUP_DEPTH-1 do
    if i < slice[p].lookups then
      excuse(slice[p].lookup[i], d, o);
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if i < slice[p].outputs then
      excuse(slice[p].output[i], d, o);
    end;
  end;
  for a: entry_t do
    for i: 0..STORE_ROWS-1 do
      if i < slice[p].queued[a] then
        excuse(slice[p].queue[a][i], d, o);
      end;
    end;
  end;
  for e: egress_t do
    for i: 0..FLIGHT_DEPTH-1 do
      if i < flights[p][e] then
        excuse(flight[p][e][i], d, o);
      end;
    end;
  end;
end;

-- Return true while the order rule binds t, that is from its ARM until it
-- is aborted or idle.
function checked(t: entry_t): boolean;
begin
  if !active(t) then
    return false;
  end;
  return entry[t].state != CANCELLING & entry[t].state != RELEASING;
end;

function event_in_flight(t: entry_t): boolean;
begin
  for p: port_t do
    for i: 0..EVENT_DEPTH-1 do
      if i < slice[p].eventcount then
        if slice[p].events[i].entry = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Buses

procedure send_event(p: port_t; t: entry_t; stale: boolean);
var
  n: 0..EVENT_DEPTH;
begin
  n := slice[p].eventcount;
  if n = EVENT_DEPTH then
    error "model bound: drained bus full";
  end;
  slice[p].events[n].entry := t;
  slice[p].events[n].stale := stale;
  slice[p].eventcount := n + 1;
end;

procedure send_report(k: report_t; t: entry_t);
begin
  if reportcount = REPORT_DEPTH then
    error "model bound: status bus full";
  end;
  reports[reportcount].kind := k;
  reports[reportcount].entry := t;
  reportcount := reportcount + 1;
end;

procedure decrement(var c: count_t);
begin
  if c > -1 then
    c := c - 1;
  end;
end;

function drained(r: count_t): boolean;
begin
  if SIGNED_TEST then
    return r <= 0;
  end;
  return r = 0;
end;

procedure check_remaining(r: count_t; p: port_t; e: egress_t);
begin
  assert r <= flights[p][e] "data: remaining count exceeds the frames in flight";
end;

procedure clear_pending();
begin
  drain.pending := false;
  undefine drain.entry;
  undefine drain.old_port;
  undefine drain.stale;
  for p: port_t do
    drain.beat_seen[p] := false;
    drain.row_armed[p] := false;
    undefine drain.count[p];
  end;
end;

procedure disarm(p: port_t; e: egress_t);
begin
  drain.pair[p][e].armed := false;
  undefine drain.pair[p][e].entry;
  undefine drain.pair[p][e].remaining;
  undefine drain.pair[p][e].stale;
end;

procedure end_hold(p: port_t; t: entry_t);
begin
  if slice[p].released[t] & slice[p].queued[t] = 0 then
    slice[p].held[t] := false;
    slice[p].released[t] := false;
  end;
end;

-- Mark what is still under way for the last use of t, so that the
-- ownership checks can tell it from the new use.
procedure mark_stale(t: entry_t);
begin
  for p: port_t do
    for i: 0..EVENT_DEPTH-1 do
      if i < slice[p].eventcount then
        if slice[p].events[i].entry = t then
          slice[p].events[i].stale := true;
        end;
      end;
    end;
    if slice[p].beat.valid then
      if slice[p].beat.entry = t then
        slice[p].beat.stale := true;
      end;
    end;
    if slice[p].marker.valid then
      if slice[p].marker.entry = t then
        slice[p].marker.stale := true;
      end;
    end;
    for i: 0..OUTPUT_DEPTH-1 do
      if i < slice[p].outputs then
        if slice[p].output[i].kind = MARKER then
          if slice[p].output[i].entry = t then
            slice[p].output[i].stale := true;
          end;
        end;
      end;
    end;
    for e: egress_t do
      if drain.pair[p][e].armed then
        if drain.pair[p][e].entry = t then
          drain.pair[p][e].stale := true;
        end;
      end;
    end;
  end;
  if drain.pending then
    if drain.entry = t then
      drain.stale := true;
    end;
  end;
  if drain.cancel.valid then
    if drain.cancel.entry = t then
      drain.cancel.stale := true;
    end;
  end;
end;

-- Reset

startstate "reset"
begin
  for e: egress_t do
    for d: dest_t do
      route[d] := e;
    end;
  end;
  for t: entry_t do
    undefine entry[t];
    entry[t].state := IDLE;
  end;
  undefine top_pending;
  top_pending.valid := false;
  top_cancel := false;
  for p: port_t do
    undefine slice[p];
    slice[p].lookups := 0;
    slice[p].marker.valid := false;
    for t: entry_t do
      slice[p].held[t] := false;
      slice[p].released[t] := false;
      slice[p].queued[t] := 0;
    end;
    slice[p].outputs := 0;
    slice[p].beat.valid := false;
    slice[p].eventcount := 0;
    for e: egress_t do
      undefine flight[p][e];
      flights[p][e] := 0;
    end;
  end;
  undefine drain;
  clear_pending();
  for p: port_t do
    for e: egress_t do
      disarm(p, e);
    end;
  end;
  drain.cancel.valid := false;
  undefine reports;
  reportcount := 0;
end;

-- Route processor

ruleset t: entry_t; v: dest_t do
  rule "write and arm entry"
    entry[t].state = IDLE
    & !(REFUSE_OVERLAP
        & exists a: entry_t do active(a) & v = entry[a].value end)
    & !(REFUSE_OLD_PORT
        & exists a: entry_t do active(a) & route[v] = entry[a].old_port end)
  ==>
  begin
    entry[t].state := ARMED;
    entry[t].value := v;
    entry[t].old_port := route[v];
    entry[t].new_port := other_port(route[v]);
    entry[t].switched := false;

    mark_stale(t);

    -- hold every port
    for p: port_t do
      assert slice[p].queued[t] = 0 "store: arm finds its queue in use";
      slice[p].held[t] := true;
      slice[p].released[t] := false;
    end;
  end;
end;

ruleset t: entry_t do
  rule "switch lookup"
    entry[t].state = ARMED & !entry[t].switched
  ==>
  begin
    route[entry[t].value] := entry[t].new_port;
    entry[t].switched := true;
  end;

  rule "write snapshot"
    entry[t].state = ARMED & entry[t].switched
    & (SNAPSHOT_EARLY
       | forall p: port_t do
           forall i: 0..LOOKUP_DEPTH-1 do
             i < slice[p].lookups -> !is_old(slice[p].lookup[i], t)
           end
         end)
  ==>
  begin
    entry[t].state := SNAPSHOT_WAIT;
  end;
end;

-- Route lookup

ruleset p: port_t; d: dest_t do
  rule "route descriptor"
    slice[p].lookups < LOOKUP_DEPTH
    & frames_of_port(p) < (p = 0 ? PORT_FRAMES : QUIET_FRAMES)
  ==>
  begin
    undefine slice[p].lookup[slice[p].lookups];
    slice[p].lookup[slice[p].lookups].kind := FRAME;
    slice[p].lookup[slice[p].lookups].dest := d;
    slice[p].lookup[slice[p].lookups].egress := route[d];
    slice[p].lookup[slice[p].lookups].seq := frames_of_port(p);
    slice[p].lookup[slice[p].lookups].excused := false;
    slice[p].lookups := slice[p].lookups + 1;
  end;
end;

-- Top sequencer

ruleset t: entry_t do
  rule "broadcast snapshot"
    entry[t].state = SNAPSHOT_WAIT & !top_pending.valid
  ==>
  begin
    entry[t].state := SNAPSHOT_SENT;
    top_pending.valid := true;
    top_pending.entry := t;

    assert !drain.pending "drain: second pending snapshot";
    drain.pending := true;
    drain.entry := t;
    drain.old_port := entry[t].old_port;
    drain.stale := false;

    for p: port_t do
      if slice[p].marker.valid then
        error "slice: snapshot before the last marker left";
      end;
      slice[p].marker.valid := true;
      slice[p].marker.entry := t;
      slice[p].marker.stale := false;
    end;
  end;

  rule "hold timer expires"
    TIMEOUT_ENABLED
    & (entry[t].state = ARMED | entry[t].state = SNAPSHOT_WAIT
       | entry[t].state = SNAPSHOT_SENT | entry[t].state = DRAINING)
    & !top_cancel
  ==>
  begin
    entry[t].state := CANCELLING;
    top_cancel := true;

    -- give up the order of the old path once the lookup has switched
    if entry[t].switched then
      for p: port_t do
        excuse_port(p, entry[t].value, entry[t].old_port);
      end;
    end;

    -- clear the armed pairs in u_drain
    if drain.cancel.valid then
      error "drain: second cancel";
    end;
    drain.cancel.valid := true;
    drain.cancel.entry := t;
    drain.cancel.stale := false;
    for p: port_t do
      for e: egress_t do
        if drain.pair[p][e].armed then
          if drain.pair[p][e].entry = t then
            disarm(p, e);
          end;
        end;
      end;
    end;
  end;

  rule "entry completes"
    (entry[t].state = DRAINING | entry[t].state = RELEASING)
    & (forall p: port_t do !slice[p].held[t] end)
    & (entry[t].state = DRAINING | !CANCEL_FLUSH | !event_in_flight(t))
  ==>
  begin
    entry[t].state := IDLE;
    undefine entry[t].value;
    undefine entry[t].old_port;
    undefine entry[t].new_port;
    undefine entry[t].switched;
  end;
end;

rule "status report"
  reportcount > 0
==>
var
  r: report_rec;
begin
  r := reports[0];
  shift_report(reports);
  reportcount := reportcount - 1;

  switch r.kind
  case ARMED_REPORT:
    if !top_pending.valid then
      error "top: armed report without a pending snapshot";
    end;
    if top_pending.entry != r.entry then
      error "top: armed report for another entry";
    end;
    top_pending.valid := false;
    undefine top_pending.entry;
    if entry[r.entry].state = SNAPSHOT_SENT then
      entry[r.entry].state := DRAINING;
    elsif entry[r.entry].state != CANCELLING then
      error "top: armed report in an unexpected state";
    end;
  case CANCEL_DONE:
    if !top_cancel | entry[r.entry].state != CANCELLING then
      error "top: cancel report in an unexpected state";
    end;
    top_cancel := false;
    entry[r.entry].state := RELEASING;
    if top_pending.valid then
      if top_pending.entry = r.entry then
        top_pending.valid := false;
        undefine top_pending.entry;
      end;
    end;
  end;
end;

-- Slices

ruleset p: port_t do
  rule "insert marker"
    slice[p].marker.valid & slice[p].outputs < OUTPUT_DEPTH
  ==>
  var
    x: item_t;
  begin
    undefine x;
    x.kind := MARKER;
    x.entry := slice[p].marker.entry;
    x.stale := slice[p].marker.stale;
    slice[p].output[slice[p].outputs] := x;
    slice[p].outputs := slice[p].outputs + 1;
    undefine slice[p].marker;
    slice[p].marker.valid := false;
  end;

  rule "hold descriptor"
    slice[p].lookups > 0 & !slice[p].marker.valid
    & holds(p, slice[p].lookup[0]) & free_rows(p) > 0
  ==>
  var
    t: entry_t;
  begin
    t := first_match(p, slice[p].lookup[0].dest);
    slice[p].queue[t][slice[p].queued[t]] := slice[p].lookup[0];
    slice[p].queued[t] := slice[p].queued[t] + 1;
    shift_lookup(slice[p].lookup);
    slice[p].lookups := slice[p].lookups - 1;
  end;

  rule "pass descriptor"
    slice[p].lookups > 0 & !slice[p].marker.valid
    & !holds(p, slice[p].lookup[0]) & slice[p].outputs < OUTPUT_DEPTH
  ==>
  begin
    slice[p].output[slice[p].outputs] := slice[p].lookup[0];
    slice[p].outputs := slice[p].outputs + 1;
    shift_lookup(slice[p].lookup);
    slice[p].lookups := slice[p].lookups - 1;
  end;

  rule "transfer descriptor"
    slice[p].outputs > 0 & slice[p].output[0].kind = FRAME
    & flights[p][slice[p].output[0].egress] < FLIGHT_DEPTH
  ==>
  var
    x: item_t;
  begin
    x := slice[p].output[0];
    shift_output(slice[p].output);
    slice[p].outputs := slice[p].outputs - 1;
    check_order(p, x);

    flight[p][x.egress][flights[p][x.egress]] := x;
    flights[p][x.egress] := flights[p][x.egress] + 1;
  end;

  rule "read snapshot counts"
    slice[p].outputs > 0 & slice[p].output[0].kind = MARKER
  ==>
  var
    t: entry_t;
    o: egress_t;
  begin
    t := slice[p].output[0].entry;
    o := entry[t].old_port;
    if slice[p].beat.valid then
      error "slice: snapshot bus busy";
    end;
    slice[p].beat.valid := true;
    slice[p].beat.entry := t;
    slice[p].beat.old_port := o;
    slice[p].beat.count := flights[p][o];
    slice[p].beat.stale := slice[p].output[0].stale;
    shift_output(slice[p].output);
    slice[p].outputs := slice[p].outputs - 1;
  end;

  rule "drained event"
    slice[p].eventcount > 0
  ==>
  var
    v: event_t;
  begin
    v := slice[p].events[0];
    shift_event(slice[p].events);
    slice[p].eventcount := slice[p].eventcount - 1;

    -- ignore events for pairs that are not held
    if slice[p].held[v.entry] then
      assert !v.stale "ownership: drained event of an earlier use";
      if checked(v.entry) then
        assert !old_outstanding(p, v.entry) "order: drained while an old-path frame remains";
      end;
      slice[p].released[v.entry] := true;
      end_hold(p, v.entry);
    end;
  end;
end;

ruleset p: port_t; t: entry_t do
  rule "release descriptor"
    slice[p].released[t] & slice[p].queued[t] > 0
    & slice[p].outputs < OUTPUT_DEPTH
  ==>
  begin
    slice[p].output[slice[p].outputs] := slice[p].queue[t][0];
    slice[p].outputs := slice[p].outputs + 1;
    shift_queue(slice[p].queue[t]);
    slice[p].queued[t] := slice[p].queued[t] - 1;
    end_hold(p, t);
  end;
end;

-- Buffer manager

ruleset p: port_t; e: egress_t do
  rule "frame departs"
    flights[p][e] > 0
  ==>
  var
    gone: seq_t;
  begin
    gone := flight[p][e][0].seq;
    shift_flight(flight[p][e]);
    flights[p][e] := flights[p][e] - 1;
    renumber_port(p, gone);

    -- count the departure in u_drain
    if slice[p].beat.valid then
      if slice[p].beat.old_port = e then
        decrement(slice[p].beat.count);
      end;
    end;
    if drain.pending then
      if drain.old_port = e & drain.beat_seen[p] & !drain.row_armed[p] then
        decrement(drain.count[p]);
      end;
    end;
    if drain.pair[p][e].armed then
      decrement(drain.pair[p][e].remaining);
      check_remaining(drain.pair[p][e].remaining, p, e);
      if drained(drain.pair[p][e].remaining) then
        send_event(p, drain.pair[p][e].entry, drain.pair[p][e].stale);
        disarm(p, e);
      end;
    end;
  end;
end;

-- Drain engine

ruleset p: port_t do
  rule "snapshot beat"
    slice[p].beat.valid
  ==>
  begin
    if !drain.pending then
      error "drain: beat without a pending snapshot";
    end;
    if drain.entry != slice[p].beat.entry then
      error "drain: beat for another entry";
    end;
    assert !slice[p].beat.stale "ownership: snapshot beat of an earlier use";
    if drain.beat_seen[p] then
      error "drain: second beat";
    end;
    drain.beat_seen[p] := true;
    drain.count[p] := slice[p].beat.count;
    undefine slice[p].beat;
    slice[p].beat.valid := false;
  end;

  rule "arm row"
    drain.pending & drain.beat_seen[p] & !drain.row_armed[p]
    & !(drain.cancel.valid & drain.cancel.entry = drain.entry)
  ==>
  var
    o: egress_t;
  begin
    o := drain.old_port;
    if drain.pair[p][o].armed then
      error "drain: pair armed for two entries";
    end;
    check_remaining(drain.count[p], p, o);
    if drained(drain.count[p]) then
      send_event(p, drain.entry, drain.stale);
    else
      drain.pair[p][o].armed := true;
      drain.pair[p][o].entry := drain.entry;
      drain.pair[p][o].remaining := drain.count[p];
      drain.pair[p][o].stale := drain.stale;
    end;
    drain.row_armed[p] := true;
    undefine drain.count[p];

    if forall q: port_t do drain.row_armed[q] end then
      send_report(ARMED_REPORT, drain.entry);
      clear_pending();
    end;
  end;
end;

rule "cancel done"
  drain.cancel.valid
  & !(drain.pending & drain.entry = drain.cancel.entry
      & !(forall p: port_t do drain.beat_seen[p] end))
==>
begin
  -- discard the snapshot of the cancelled entry
  if drain.pending then
    if drain.entry = drain.cancel.entry then
      clear_pending();
    end;
  end;

  for p: port_t do
    send_event(p, drain.cancel.entry, drain.cancel.stale);
  end;
  send_report(CANCEL_DONE, drain.cancel.entry);
  undefine drain.cancel;
  drain.cancel.valid := false;
end;

-- Properties

invariant "store: an idle entry holds nothing"
  forall t: entry_t do
    entry[t].state = IDLE ->
      forall p: port_t do !slice[p].held[t] & slice[p].queued[t] = 0 end
  end;

liveness "deadlock: every state can reach quiescence"
  (forall t: entry_t do entry[t].state = IDLE end)
  & !top_pending.valid & !top_cancel & !drain.pending & !drain.cancel.valid
  & reportcount = 0
  & (forall p: port_t do
       slice[p].lookups = 0 & !slice[p].marker.valid & slice[p].outputs = 0
       & !slice[p].beat.valid & slice[p].eventcount = 0
       & (forall e: egress_t do flights[p][e] = 0 end)
     end);

cover "store full while a descriptor and a marker wait"
  PORT_FRAMES <= STORE_ROWS
  | free_rows(0) = 0 & slice[0].lookups > 0 & slice[0].marker.valid;

cover "departures pass the snapshot before arming"
  drain.pending & drain.beat_seen[0] & !drain.row_armed[0]
  & drain.count[0] < 0;

cover "armed report reaches a cancelling entry"
  !TIMEOUT_ENABLED
  | reportcount > 0 & reports[0].kind = ARMED_REPORT
  & entry[reports[0].entry].state = CANCELLING;
