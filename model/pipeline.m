-- Counter pipelines

const
  -- PART 1 runs the slice enqueue counter, PART 2 one drain bank
  PART: 1;

  -- Slice enqueue counter
  SLICE_PORTS: 3;
  SLICE_COUNT_MOD: 4;
  SKID_DEPTH: 2;
  TRANSFERS: 6;

  -- Drain bank
  PAIRS: 4;
  ROWS: 2;
  DRAIN_COUNT_MOD: 8;
  HALF_MOD: 4;
  NOTICES: 4;
  ENQUEUES: 3;
  IN_FLIGHT: 2;
  IDLE_WINDOW: 4;
  NOTICE_BOUND: 4;
  BEAT_BOUND: 9;

  -- Variants, set by check.sh
  FORWARD_WRITTEN: true;
  CANCEL_WINS: true;
  ARM_RECHECK: true;
  SIGNED_TEST: true;

type
  -- Slice enqueue counter
  slice_port_t: 0..SLICE_PORTS-1;
  egress_t: 0..1;
  half_t: 0..1;
  slot_t: 0..1;
  slice_row_t: 0..3;
  slice_count_t: 0..SLICE_COUNT_MOD-1;
  slice_word_t: array [slot_t] of slice_count_t;

  item_kind_t: enum { DESCRIPTOR, MARKER };
  item_t: record
    kind: item_kind_t;
    port: slice_port_t;
    egress: egress_t;
    beat: half_t;
  end;

  count_op_t: record
    valid: boolean;
    kind: item_kind_t;
    row: slice_row_t;
    port: slice_port_t;
    egress: egress_t;
    word: slice_word_t;
  end;

  -- Drain bank
  pair_t: 0..PAIRS-1;
  row_t: 0..ROWS-1;
  drain_count_t: 0..DRAIN_COUNT_MOD-1;
  truth_t: -HALF_MOD..IN_FLIGHT;
  age_t: 0..BEAT_BOUND;

  field_t: record
    departures: drain_count_t;
    remaining: drain_count_t;
  end;
  drain_word_t: array [slot_t] of field_t;

  drain_kind_t: enum { NOTICE, ARM };
  drain_op_t: record
    valid: boolean;
    kind: drain_kind_t;
    row: row_t;
    slot: slot_t;
    word: drain_word_t;
    test: array [slot_t] of boolean;
    event: array [slot_t] of boolean;
  end;

  cause_t: enum { NO_CAUSE, BY_NOTICE, BY_BEAT };

var
  -- Slice enqueue counter
  counter: array [slice_row_t] of slice_word_t;
  reference: array [slice_port_t] of array [egress_t] of slice_count_t;
  skid: array [0..SKID_DEPTH-1] of item_t;
  skid_count: 0..SKID_DEPTH;
  second_slot: boolean;
  marker_used: boolean;
  transfers_left: 0..TRANSFERS;
  read_stage: count_op_t;
  update_stage: count_op_t;
  write_stage: count_op_t;
  written_stage: count_op_t;

  -- Drain bank
  bank: array [row_t] of drain_word_t;
  armed: array [pair_t] of boolean;
  snapshot_count: array [pair_t] of drain_count_t;
  beat_seen: array [row_t] of boolean;
  row_armed: array [row_t] of boolean;
  pending: boolean;
  cancelled: boolean;
  cancel_done: boolean;
  notice_valid: boolean;
  notice_pair: pair_t;
  stage: array [1..4] of drain_op_t;
  busy_run: 0..IDLE_WINDOW;

  -- Drain bank ghosts
  departed: array [pair_t] of drain_count_t;
  in_flight: array [pair_t] of 0..IN_FLIGHT;
  truth: array [pair_t] of truth_t;
  marker_taken: boolean;
  evented: array [pair_t] of boolean;
  due: array [pair_t] of cause_t;
  due_age: array [pair_t] of age_t;
  notices_left: 0..NOTICES;
  enqueues_left: 0..ENQUEUES;
  cancel_used: boolean;

-- Slice counter layout

function half_of(p: slice_port_t): half_t;
begin
  return p = 2 ? 1 : 0;
end;

function slot_of(p: slice_port_t): slot_t;
begin
  return p = 1 ? 1 : 0;
end;

function row_of(e: egress_t; h: half_t): slice_row_t;
begin
  return e * 2 + h;
end;

function port_at(r: slice_row_t; s: slot_t): 0..SLICE_PORTS;
begin
  if r % 2 = 1 then
    return s = 0 ? 2 : SLICE_PORTS;
  end;
  return s;
end;

-- Count the increments of a pair that are not yet in the memory word
function younger(p: slice_port_t; e: egress_t; with_update: boolean): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if read_stage.valid then
    if read_stage.kind = DESCRIPTOR & read_stage.port = p & read_stage.egress = e then
      n := n + 1;
    end;
  end;
  if with_update & update_stage.valid then
    if update_stage.kind = DESCRIPTOR & update_stage.port = p & update_stage.egress = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function expected(p: slice_port_t; e: egress_t; with_update: boolean): slice_count_t;
begin
  return (reference[p][e] + SLICE_COUNT_MOD - younger(p, e, with_update)) % SLICE_COUNT_MOD;
end;

procedure check_word(r: slice_row_t; w: slice_word_t; with_update: boolean; for_marker: boolean);
var
  p: 0..SLICE_PORTS;
begin
  for s: slot_t do
    p := port_at(r, s);
    if p < SLICE_PORTS then
      if for_marker then
        assert w[s] = expected(p, r / 2, with_update) "data: a marker beat misses a transfer ahead of it";
      else
        assert w[s] = expected(p, r / 2, with_update) "data: enqueue count differs from its reference";
      end;
    end;
  end;
end;

-- Drain bank layout and ghosts

function pair_of(r: row_t; s: slot_t): pair_t;
begin
  return r * 2 + s;
end;

function signed(c: drain_count_t): -HALF_MOD..HALF_MOD-1;
begin
  if c >= HALF_MOD then
    return c - DRAIN_COUNT_MOD;
  end;
  return c;
end;

function drained(c: drain_count_t): boolean;
begin
  if SIGNED_TEST then
    return signed(c) <= 0;
  end;
  return c = 0;
end;

function in_pipeline(k: pair_t): 0..4;
var
  n: 0..4;
begin
  n := 0;
  if notice_valid then
    if notice_pair = k then n := n + 1; end;
  end;
  for i: 1..2 do
    if stage[i].valid then
      if stage[i].kind = NOTICE & pair_of(stage[i].row, stage[i].slot) = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure bump_due(k: pair_t);
begin
  if due[k] != NO_CAUSE then
    if due[k] = BY_NOTICE then
      assert due_age[k] < NOTICE_BOUND "latency: drained event later than the bound after its notice";
    else
      assert due_age[k] < BEAT_BOUND "latency: drained event later than the bound after its beat";
    end;
    due_age[k] := due_age[k] + 1;
  end;
end;

procedure start_due(k: pair_t; c: cause_t);
begin
  if due[k] = NO_CAUSE & !evented[k] & !cancelled & marker_taken then
    if truth[k] <= 0 & (armed[k] | beat_seen[k / 2]) then
      due[k] := c;
      due_age[k] := 0;
    end;
  end;
end;

-- Reset

startstate "reset"
begin
  -- counters start just below their wrap
  for r: slice_row_t do
    for s: slot_t do
      counter[r][s] := SLICE_COUNT_MOD - 1;
    end;
  end;
  for p: slice_port_t do
    for e: egress_t do
      reference[p][e] := SLICE_COUNT_MOD - 1;
    end;
  end;
  undefine skid;
  skid_count := 0;
  second_slot := false;
  marker_used := false;
  transfers_left := TRANSFERS;
  undefine read_stage;
  read_stage.valid := false;
  undefine update_stage;
  update_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine written_stage;
  written_stage.valid := false;

  for r: row_t do
    for s: slot_t do
      bank[r][s].departures := DRAIN_COUNT_MOD - 2;
      bank[r][s].remaining := 0;
    end;
    beat_seen[r] := false;
    row_armed[r] := false;
  end;
  for k: pair_t do
    armed[k] := false;
    undefine snapshot_count[k];
    departed[k] := DRAIN_COUNT_MOD - 2;
    in_flight[k] := 0;
    undefine truth[k];
    evented[k] := false;
    due[k] := NO_CAUSE;
    undefine due_age[k];
  end;
  pending := false;
  cancelled := false;
  cancel_done := false;
  notice_valid := false;
  undefine notice_pair;
  for i: 1..4 do
    undefine stage[i];
    stage[i].valid := false;
  end;
  busy_run := 0;
  marker_taken := false;
  notices_left := NOTICES;
  enqueues_left := ENQUEUES;
  cancel_used := false;
end;

-- Slice enqueue counter, one clock cycle

-- item 0 is a bubble, 1 to 6 a descriptor, 7 a marker
ruleset incoming: 0..7; ready: boolean do
  rule "slice cycle"
    PART = 1
    & (incoming != 0 -> skid_count < SKID_DEPTH)
    & (second_slot -> (incoming = 7 | skid_count = SKID_DEPTH))
    & (incoming = 7 -> (second_slot | !marker_used))
    & ((incoming >= 1 & incoming <= 6) -> transfers_left > 0)
  ==>
  var
    next_read: count_op_t;
    next_update: count_op_t;
    next_write: count_op_t;
    next_written: count_op_t;
    head: item_t;
    word: slice_word_t;
    slot: slot_t;
  begin
    undefine next_read;
    next_read.valid := false;
    undefine next_update;
    next_update.valid := false;
    undefine next_write;
    next_write.valid := false;
    undefine next_written;
    next_written.valid := false;

    -- read stage: the memory returns the old word on a same-cycle write
    if read_stage.valid then
      next_update := read_stage;
      next_update.word := counter[read_stage.row];
    end;

    -- write stage: write the word, keep it one more cycle for forwarding
    if write_stage.valid then
      if write_stage.kind = DESCRIPTOR then
        check_word(write_stage.row, write_stage.word, true, false);
        counter[write_stage.row] := write_stage.word;
      end;
      next_written := write_stage;
    end;

    -- update stage: forward from the two younger stages, then add one
    if update_stage.valid then
      word := update_stage.word;
      if written_stage.valid & FORWARD_WRITTEN then
        if written_stage.row = update_stage.row & written_stage.kind = DESCRIPTOR then
          word := written_stage.word;
        end;
      end;
      if write_stage.valid then
        if write_stage.row = update_stage.row & write_stage.kind = DESCRIPTOR then
          word := write_stage.word;
        end;
      end;
      next_write := update_stage;
      if update_stage.kind = DESCRIPTOR then
        slot := slot_of(update_stage.port);
        word[slot] := (word[slot] + 1) % SLICE_COUNT_MOD;
      else
        check_word(update_stage.row, word, false, true);
      end;
      next_write.word := word;
    end;

    -- output skid: a marker slot pops without ready, a descriptor with it
    if skid_count > 0 then
      head := skid[0];
      if head.kind = MARKER | ready then
        for i: 0..SKID_DEPTH-2 do
          skid[i] := skid[i+1];
        end;
        undefine skid[SKID_DEPTH-1];
        skid_count := skid_count - 1;
        next_read.valid := true;
        next_read.kind := head.kind;
        if head.kind = DESCRIPTOR then
          next_read.port := head.port;
          next_read.egress := head.egress;
          next_read.row := row_of(head.egress, half_of(head.port));
          reference[head.port][head.egress] := (reference[head.port][head.egress] + 1) % SLICE_COUNT_MOD;
        else
          next_read.row := row_of(0, head.beat);
        end;
      end;
    end;

    -- input to the skid
    if incoming != 0 then
      undefine head;
      if incoming = 7 then
        head.kind := MARKER;
        head.beat := second_slot ? 1 : 0;
        if second_slot then
          second_slot := false;
        else
          second_slot := true;
          marker_used := true;
        end;
      else
        head.kind := DESCRIPTOR;
        head.port := (incoming - 1) / 2;
        head.egress := (incoming - 1) % 2;
        transfers_left := transfers_left - 1;
      end;
      skid[skid_count] := head;
      skid_count := skid_count + 1;
    end;

    read_stage := next_read;
    update_stage := next_update;
    write_stage := next_write;
    written_stage := next_written;
  end;
end;

invariant "data: an idle counter pipeline holds the reference counts"
  PART != 1
  | read_stage.valid | update_stage.valid | write_stage.valid
  | (forall r: slice_row_t do
       forall s: slot_t do
         port_at(r, s) < SLICE_PORTS -> counter[r][s] = reference[port_at(r, s)][r / 2]
       end
     end);

-- Drain bank, one clock cycle

-- notice 0 to 3 is a departure of that pair, 4 an idle link; event 0 is
-- nothing, 1 to 4 an enqueue, 5 the marker, 6 and 7 a beat, 8 a CANCEL
ruleset notice: 0..4; event: 0..8 do
  rule "drain cycle"
    PART = 2
    & (notice < 4 -> in_flight[notice] > 0 & notices_left > 0
                     & busy_run < IDLE_WINDOW - 1
                     & (!marker_taken | truth[notice] > -HALF_MOD))
    & ((event >= 1 & event <= 4) -> in_flight[event - 1] < IN_FLIGHT & enqueues_left > 0)
    & (event = 5 -> !marker_taken)
    & ((event >= 6 & event <= 7) -> marker_taken & !beat_seen[event - 6])
    & (event = 8 -> marker_taken & !cancel_used)
  ==>
  var
    next: array [1..4] of drain_op_t;
    word: drain_word_t;
    k: pair_t;
    was_armed: array [pair_t] of boolean;
    was_row_armed: array [row_t] of boolean;
    arm: boolean;
    arm_pairs: array [pair_t] of boolean;
    all_armed: boolean;
    cancel_now: boolean;
  begin
    for i: 1..4 do
      undefine next[i];
      next[i].valid := false;
    end;
    cancel_now := event = 8;
    was_armed := armed;
    was_row_armed := row_armed;
    for j: pair_t do
      arm_pairs[j] := false;
    end;

    -- read stage: the memory returns the old row on a same-cycle write
    if stage[1].valid then
      next[2] := stage[1];
      next[2].word := bank[stage[1].row];
    end;

    -- event stage: drained events leave u_drain
    if stage[4].valid then
      for s: slot_t do
        if stage[4].event[s] then
          k := pair_of(stage[4].row, s);
          assert !cancel_done "ownership: drained event after the cancel was reported done";
          assert !evented[k] "data: second drained event for one arming";
          evented[k] := true;
          due[k] := NO_CAUSE;
          undefine due_age[k];
        end;
      end;
    end;

    -- age the events still due
    for j: pair_t do
      bump_due(j);
    end;

    -- write-back stage: write the row and test the armed pairs
    if stage[3].valid then
      bank[stage[3].row] := stage[3].word;
      next[4] := stage[3];
      for s: slot_t do
        k := pair_of(stage[3].row, s);
        assert stage[3].word[s].departures
               = (departed[k] + DRAIN_COUNT_MOD - in_pipeline(k)) % DRAIN_COUNT_MOD
               "data: departure count differs from its reference";
        next[4].event[s] := false;
        if stage[3].test[s] & was_armed[k] then
          assert signed(stage[3].word[s].remaining) = truth[k] + in_pipeline(k)
                 "data: remaining count differs from the frames still counted";
          if drained(stage[3].word[s].remaining) then
            next[4].event[s] := true;
            armed[k] := false;
          end;
        end;
      end;
    end;

    -- update stage: forward, count the departure, arm a pending row
    if stage[2].valid then
      word := stage[2].word;
      if stage[4].valid & FORWARD_WRITTEN then
        if stage[4].row = stage[2].row then
          word := stage[4].word;
        end;
      end;
      if stage[3].valid then
        if stage[3].row = stage[2].row then
          word := stage[3].word;
        end;
      end;
      next[3] := stage[2];
      for s: slot_t do
        next[3].test[s] := false;
      end;

      if stage[2].kind = NOTICE then
        k := pair_of(stage[2].row, stage[2].slot);
        word[stage[2].slot].departures := (word[stage[2].slot].departures + 1) % DRAIN_COUNT_MOD;
        if was_armed[k] then
          word[stage[2].slot].remaining := (word[stage[2].slot].remaining + DRAIN_COUNT_MOD - 1) % DRAIN_COUNT_MOD;
          next[3].test[stage[2].slot] := true;
        end;
      end;

      arm := pending & beat_seen[stage[2].row] & !cancelled & !(CANCEL_WINS & cancel_now);
      if ARM_RECHECK | stage[2].kind = NOTICE then
        arm := arm & !was_row_armed[stage[2].row];
      end;
      if arm then
        for s: slot_t do
          k := pair_of(stage[2].row, s);
          word[s].remaining := (snapshot_count[k] + DRAIN_COUNT_MOD - word[s].departures) % DRAIN_COUNT_MOD;
          arm_pairs[k] := true;
          next[3].test[s] := true;
        end;
        row_armed[stage[2].row] := true;
      end;
      next[3].word := word;
    end;

    -- issue a notice, or in an idle cycle the first pending row
    if notice_valid then
      next[1].valid := true;
      next[1].kind := NOTICE;
      next[1].row := notice_pair / 2;
      next[1].slot := notice_pair % 2;
    elsif pending & !cancelled then
      for r: row_t do
        if !next[1].valid & beat_seen[r] & !was_row_armed[r] then
          next[1].valid := true;
          next[1].kind := ARM;
          next[1].row := r;
          next[1].slot := 0;
        end;
      end;
    end;

    -- the pending snapshot is free once every row is armed
    all_armed := true;
    for r: row_t do
      if !row_armed[r] then all_armed := false; end;
    end;
    if pending & all_armed then
      pending := false;
    end;

    -- cancel: clear the armed pairs and stop the arming
    if cancel_now then
      cancel_used := true;
      cancelled := true;
      for j: pair_t do
        armed[j] := false;
        due[j] := NO_CAUSE;
        undefine due_age[j];
      end;
    elsif cancelled & !cancel_done & (forall r: row_t do beat_seen[r] end) then
      cancel_done := true;
      pending := false;
    end;

    -- a row armed in this cycle takes effect after the cancel
    for j: pair_t do
      if arm_pairs[j] then
        armed[j] := true;
      end;
    end;

    -- input register and the environment
    notice_valid := false;
    undefine notice_pair;
    if notice < 4 then
      notice_valid := true;
      notice_pair := notice;
      notices_left := notices_left - 1;
      busy_run := busy_run + 1;
      in_flight[notice] := in_flight[notice] - 1;
      departed[notice] := (departed[notice] + 1) % DRAIN_COUNT_MOD;
      if marker_taken then
        truth[notice] := truth[notice] - 1;
        start_due(notice, BY_NOTICE);
      end;
    else
      busy_run := 0;
    end;

    if event >= 1 & event <= 4 then
      in_flight[event - 1] := in_flight[event - 1] + 1;
      enqueues_left := enqueues_left - 1;
    elsif event = 5 then
      marker_taken := true;
      pending := true;
      for j: pair_t do
        snapshot_count[j] := (departed[j] + in_flight[j]) % DRAIN_COUNT_MOD;
        truth[j] := in_flight[j];
      end;
    elsif event >= 6 & event <= 7 then
      beat_seen[event - 6] := true;
      for s: slot_t do
        start_due(pair_of(event - 6, s), BY_BEAT);
      end;
    end;

    stage := next;
  end;
end;

cover "drain: a notice arms its own row"
  PART != 2 | (stage[3].valid & stage[3].kind = NOTICE & stage[3].test[0] & stage[3].test[1]);

cover "drain: departures pass the snapshot before arming"
  PART != 2 | (exists j: pair_t do marker_taken & truth[j] < 0 & !row_armed[j / 2] end);
