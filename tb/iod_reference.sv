// In-order delivery reference model

package iod_reference_pkg;

  import iod_pkg::*;

  localparam int ENTRIES = TABLE_ENTRIES;
  localparam int QUEUES = SLICE_PORTS * TABLE_ENTRIES;

  // Edges, counted from the first edge that samples core_rst_n low (F) or high (R)
  localparam int READY_LOW_FROM = 2;
  localparam int VALID_LOW_FROM = 3;
  localparam int READY_RISE = 136;
  localparam int AXI_LOW_FROM = 4;
  localparam int AXI_RISE = 135;
  localparam int NOTICES_COUNT = 129;

  // Cycle counts
  localparam int UNHELD_CYCLES = 4;
  localparam int UNHELD_LIMIT = 5;
  localparam int PIPELINE_SLOTS = 6;
  localparam int EVENT_LIMIT = 10;
  localparam int RELEASE_PATH = 3;
  localparam int RELEASE_EARLIEST_INNER = 10;
  localparam int RELEASE_EARLIEST_END = 11;
  localparam int TIMER_UNIT = 1024;
  localparam int TIMER_SLACK = 8;
  localparam int STATUS_LATENCY = 48;
  localparam int SNAPSHOT_SETTLE = 8;
  localparam int ISSUED_SLOTS = 3;
  localparam int IDLE_LIMIT = 600;

  // Store full: the descriptor that takes the last spare row is accepted at edge k, and
  // ERROR.store_full reads 1 from k+4 (f+3). A store that may hold 120 rows may be full.
  localparam int STORE_FULL_LATENCY = 4;
  localparam int STORE_FULL_MARGIN = 8;

  // Abort timing, counted from the edge that samples the ARM's awready: cancelling from
  // +1024 x TIMEOUT + 5 for 9 cycles, the first forced release sampled 12 or 13 cycles on
  localparam int ARM_TO_CANCELLING = 5;
  localparam int CANCELLING_CYCLES = 9;
  localparam int CANCEL_RELEASE_INNER = 12;
  localparam int CANCEL_RELEASE_END = 13;

  // Register addresses
  localparam logic [11:0] ADDRESS_IDENTITY = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h018;
  localparam logic [11:0] ADDRESS_ACTIVE = 12'h01C;
  localparam logic [11:0] ADDRESS_ENTRY = 12'h100;

  // Responses
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ERROR bits
  localparam int ERROR_ARM_OVERLAP = 0;
  localparam int ERROR_ARM_OLD_PORT = 1;
  localparam int ERROR_ARM_BUSY = 2;
  localparam int ERROR_SNAPSHOT_STATE = 3;
  localparam int ERROR_ENTRY_WRITE = 4;
  localparam int ERROR_TIMEOUT = 5;
  localparam int ERROR_MULTIPLE_HIT = 6;
  localparam int ERROR_DECODE = 7;
  localparam int ERROR_COMMAND = 8;
  localparam int ERROR_STORE_FULL = 9;
  localparam int ERROR_BITS = 10;

  // IDENTITY[15:8]
  localparam logic [7:0] MAP_REVISION = 8'd1;

  // Entry states
  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_SNAPSHOT_WAIT = 2;
  localparam int STATE_SNAPSHOT_SENT = 3;
  localparam int STATE_DRAINING = 4;
  localparam int STATE_CANCELLING = 5;
  localparam int STATE_RELEASING = 6;

  // COMMAND operations
  localparam int OPERATION_ARM = 1;
  localparam int OPERATION_SNAPSHOT = 2;

  // Three-valued knowledge
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  // One use of an entry, from its ARM to its return to idle
  class epoch_record;
    int number;
    int entry;
    logic [23:0] value;
    logic [23:0] mask;
    int old_port;
    int new_port;
    longint arm_start;
    longint arm_done;
    longint snap_start;
    longint snap_done;
    longint window_end;
    int low [UNIT_PORTS];
    int high [UNIT_PORTS];
    int timeout_units;
    bit abort_anytime;
    bit abort_certain;
    longint abort_certain_cycle;
    bit abort_seen;
    bit abort_needed;
    bit closed;
    longint drain_notice [UNIT_PORTS];
    bit released [UNIT_PORTS];
    longint release_cycle [UNIT_PORTS];
    longint first_release [SLICES];
    longint last_departure;
    longint last_release;
    longint last_ahead;

    function new(int number, int entry);
      this.number = number;
      this.entry = entry;
      arm_start = -1;
      arm_done = -1;
      snap_start = -1;
      snap_done = -1;
      window_end = -1;
      abort_certain_cycle = -1;
      last_departure = -1;
      last_release = -1;
      last_ahead = -1;
      for (int s = 0; s < SLICES; s++) first_release[s] = -1;
      for (int p = 0; p < UNIT_PORTS; p++) begin
        low[p] = 0;
        high[p] = 0;
        drain_notice[p] = -1;
        released[p] = 0;
        release_cycle[p] = -1;
      end
    endfunction

    function bit covers(logic [23:0] d_id);
      return ((d_id ^ value) & mask) == 24'd0;
    endfunction
  endclass

  // One accepted descriptor
  class descriptor_record;
    logic [95:0] data;
    longint key;
    int slice;
    int port;
    int d_id;
    int egress;
    longint accepted;
    bit may_hold;
    bit may_pass;
    bit [ENTRIES-1:0] queues;
    bit [ENTRIES:0] match_entries;
    epoch_record guard;
    epoch_record held_in;
    epoch_record queue_epoch;
  endclass

  // Outcome of a request as the model foresees it
  class outcome_record;
    bit may_okay;
    bit may_error;
    bit [ERROR_BITS-1:0] reasons;
    bit [ERROR_BITS-1:0] certain_reasons;
  endclass

  class iod_reference;

    int errors;
    longint now;

    // Descriptors in the unit
    descriptor_record flight [longint];
    longint order [int][$];
    int held_possible [SLICES];
    int unheld_inside [SLICES];

    // Frames at the buffer manager, counted without wrap, and descriptors still inside
    int enqueued [UNIT_PORTS][EGRESS_PORTS];
    int departed [UNIT_PORTS][EGRESS_PORTS];
    int inside_unheld [UNIT_PORTS][EGRESS_PORTS];
    int inside_any [UNIT_PORTS][EGRESS_PORTS];

    // Entries
    epoch_record live [ENTRIES];
    epoch_record history [$];
    epoch_record unconfirmed [$];
    int epoch_count;

    // Registers
    logic [11:0] unsure_address;
    logic [31:0] unsure_data;
    logic control;
    logic [ERROR_BITS-1:0] irq_enable;
    logic [15:0] timeout;
    logic [23:0] entry_value [ENTRIES];
    logic [23:0] entry_mask [ENTRIES];
    logic [5:0] entry_old [ENTRIES];
    logic [5:0] entry_new [ENTRIES];

    // ERROR knowledge: set, pending until a cycle, or possibly set
    bit [ERROR_BITS-1:0] error_set;
    longint error_set_cycle [ERROR_BITS];
    longint error_due [ERROR_BITS];
    longint error_maybe [ERROR_BITS];
    longint error_changed;

    // Figures
    int accepted_count [SLICES];
    int left_count [SLICES];
    int max_unheld_latency;
    int unheld_checked;
    int max_drain_release;
    int min_drain_release;
    int slice_drain_release [SLICES][2];
    int drain_release_count;
    int tolerated_reorders;
    bit strict_unheld;
    bit release_strict [SLICES];
    int release_next [SLICES];
    int release_checked;

    function new();
      errors = 0;
      epoch_count = 0;
      max_unheld_latency = 0;
      unheld_checked = 0;
      max_drain_release = -1;
      min_drain_release = 1 << 30;
      for (int s = 0; s < SLICES; s++) begin
        slice_drain_release[s][0] = 1 << 30;
        slice_drain_release[s][1] = -1;
      end
      drain_release_count = 0;
      tolerated_reorders = 0;
      strict_unheld = 0;
      release_checked = 0;
      for (int s = 0; s < SLICES; s++) begin
        release_strict[s] = 0;
        release_next[s] = -1;
      end
      reset_core(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // Core reset: the table, the counts and every descriptor inside are lost
    function void reset_core(longint cycle);
      now = cycle;
      flight.delete();
      order.delete();
      for (int s = 0; s < SLICES; s++) begin
        held_possible[s] = 0;
        unheld_inside[s] = 0;
      end
      for (int p = 0; p < UNIT_PORTS; p++) begin
        for (int e = 0; e < EGRESS_PORTS; e++) begin
          enqueued[p][e] = 0;
          departed[p][e] = 0;
          inside_unheld[p][e] = 0;
          inside_any[p][e] = 0;
        end
      end
      for (int t = 0; t < ENTRIES; t++) begin
        if (live[t] != null) live[t].closed = 1;
        live[t] = null;
        entry_value[t] = '0;
        entry_mask[t] = '0;
        entry_old[t] = '0;
        entry_new[t] = '0;
      end
      control = 1'b0;
      unsure_address = 12'hFFF;
      unsure_data = '0;
      irq_enable = '0;
      timeout = 16'h0040;
      error_set = '0;
      for (int b = 0; b < ERROR_BITS; b++) begin
        error_due[b] = -1;
        error_maybe[b] = -1;
        error_set_cycle[b] = cycle;
      end
      error_changed = cycle;
    endfunction

    // Knowledge of an entry

    function bit abort_possible(epoch_record e);
      if (e.abort_anytime || e.abort_seen || e.abort_certain) return 1;
      if (e.timeout_units == 0 || e.arm_start < 0) return 0;
      return now >= e.arm_start + longint'(e.timeout_units) * TIMER_UNIT - TIMER_SLACK;
    endfunction

    function int pair_held(epoch_record e, int port, longint cycle);
      if (e.closed) return NO;
      if (e.arm_done < 0 || cycle < e.arm_done) return (cycle <= e.arm_start) ? NO : MAYBE;
      if (abort_possible(e)) return MAYBE;
      if (e.snap_start < 0) return YES;
      if (departed[port][e.old_port] < e.low[port]) return YES;
      return MAYBE;
    endfunction

    function int slice_activity(epoch_record e, int slice, longint cycle);
      if (e.closed) return NO;
      if (e.arm_done < 0 || cycle < e.arm_done) return (cycle <= e.arm_start) ? NO : MAYBE;
      for (int q = 0; q < SLICE_PORTS; q++) begin
        if (pair_held(e, slice * SLICE_PORTS + q, cycle) == YES) return YES;
      end
      return MAYBE;
    endfunction

    // Some pair of e is certainly still waiting for old frames
    function bit held_somewhere(epoch_record e);
      if (e.snap_start < 0) return 1;
      for (int p = 0; p < UNIT_PORTS; p++) begin
        if (departed[p][e.old_port] < e.low[p]) return 1;
      end
      return 0;
    endfunction

    // Active at the top, as ACTIVE and the ARM checks see it in cycle
    function int entry_active(int t, longint cycle = -1);
      epoch_record e = live[t];
      if (cycle < 0) cycle = now;
      if (e == null) return NO;
      if (e.arm_done < 0 || e.arm_done > cycle) return MAYBE;
      if (abort_possible(e)) return MAYBE;
      return held_somewhere(e) ? YES : MAYBE;
    endfunction

    // Descriptors certainly held in t's queues and not yet gone
    function int held_in_entry(int t);
      int count = 0;
      longint key;
      if (live[t] == null) return 0;
      if (flight.first(key)) begin
        do begin
          if (flight[key].held_in == live[t]) count++;
        end while (flight.next(key));
      end
      return count;
    endfunction

    // Descriptors of e certainly held in one slice, taken before a cycle and not yet gone
    function int held_in_slice(epoch_record e, int slice, longint taken_before);
      int count = 0;
      longint key;
      if (flight.first(key)) begin
        do begin
          descriptor_record d = flight[key];
          if (d.held_in == e && d.slice == slice && d.accepted < taken_before) count++;
        end while (flight.next(key));
      end
      return count;
    endfunction

    // At most three released descriptors wait between a queue and the pins, so a
    // fourth one still inside keeps its port held and t active
    function bit queue_certain(int t, longint taken_before);
      if (live[t] == null || live[t].arm_done < 0) return 0;
      for (int s = 0; s < SLICES; s++) begin
        if (held_in_slice(live[t], s, taken_before) > ISSUED_SLOTS) return 1;
      end
      return 0;
    endfunction

    // Cycle by which a use that has nothing left to hold must read idle, or -1 if unknown
    function longint idle_due(int t);
      epoch_record e = live[t];
      longint due;
      longint key;
      if (e == null || e.arm_done < 0 || e.window_end < 0 || abort_possible(e)) return -1;
      for (int p = 0; p < UNIT_PORTS; p++) begin
        if (departed[p][e.old_port] < e.high[p]) return -1;
      end

      // Held descriptors still to release, and unheld ones still ahead of the marker
      if (flight.first(key)) begin
        do begin
          descriptor_record d = flight[key];
          if (d.may_hold && d.queues[t]) return -1;
          if (d.held_in == null && d.accepted <= e.window_end) return -1;
        end while (flight.next(key));
      end

      // Arming ends within about 512 cycles of the last beat
      due = e.window_end;
      if (e.last_departure > due) due = e.last_departure;
      if (e.last_release > due) due = e.last_release;
      if (e.last_ahead > due) due = e.last_ahead;
      return due + IDLE_LIMIT;
    endfunction

    // Queue of a certainly held descriptor, numbered as its drained_event bit
    static function int queue_index(descriptor_record d);
      return (d.port % SLICE_PORTS) * ENTRIES + d.held_in.entry;
    endfunction

    // Learn the release candidate from the next released descriptor, then predict every later one
    function void release_order_start(int slice);
      release_strict[slice] = 1;
      release_next[slice] = -1;
    endfunction

    function void release_order_stop(int slice);
      release_strict[slice] = 0;
      release_next[slice] = -1;
    endfunction

    // Round robin over the queues that keep a row once d has issued, the queues above d's first
    function void check_release_order(descriptor_record d);
      int rows [QUEUES];
      int queue = queue_index(d);
      int next = -1;
      longint key;
      if (release_next[d.slice] >= 0 && queue != release_next[d.slice]) begin
        fail($sformatf("slice %0d released queue %0d (port %0d, entry %0d), expected queue %0d", d.slice, queue,
                       d.port % SLICE_PORTS, d.held_in.entry, release_next[d.slice]));
      end
      release_checked++;
      foreach (rows[i]) rows[i] = 0;
      if (flight.first(key)) begin
        do begin
          descriptor_record other = flight[key];
          if (other != d && other.slice == d.slice && other.held_in != null) rows[queue_index(other)]++;
        end while (flight.next(key));
      end
      for (int i = queue + 1; i < QUEUES && next < 0; i++) if (rows[i] > 0) next = i;
      for (int i = 0; i <= queue && next < 0; i++) if (rows[i] > 0) next = i;
      release_next[d.slice] = next;
    endfunction

    // An entry that ends while old frames are still out can only have been aborted
    function void close_epoch(epoch_record e);
      if (e.closed) return;
      e.closed = 1;
      if (live[e.entry] == e) live[e.entry] = null;
      if (held_somewhere(e)) e.abort_seen = 1;
      if (e.abort_needed && !e.abort_seen) unconfirmed.push_back(e);
    endfunction

    // Uses that released early must be confirmed by ERROR.timeout before the run ends
    function void check_aborts();
      for (int i = 0; i < unconfirmed.size(); i++) begin
        fail($sformatf("entry %0d released a held descriptor early but was never seen aborted", unconfirmed[i].entry));
      end
    endfunction

    // ERROR knowledge

    // Every row of the store is taken by a descriptor whose pair is still certainly held
    function bit store_certainly_full(int slice, longint cycle);
      int rows = 0;
      longint key;
      if (held_possible[slice] < STORE_ROWS) return 0;
      if (flight.first(key)) begin
        do begin
          descriptor_record d = flight[key];
          if (d.slice == slice && d.held_in != null && pair_held(d.held_in, d.port, cycle) == YES) rows++;
        end while (flight.next(key));
      end
      return rows >= STORE_ROWS;
    endfunction

    function void error_certain(int b, longint due);
      if (error_due[b] < 0 || due < error_due[b]) error_due[b] = due;
    endfunction

    function void error_possible(int b, longint limit);
      if (limit > error_maybe[b]) error_maybe[b] = limit;
    endfunction

    function void error_refresh();
      for (int b = 0; b < ERROR_BITS; b++) begin
        if (error_due[b] >= 0 && now >= error_due[b]) begin
          if (!error_set[b]) error_set_cycle[b] = error_due[b];
          error_set[b] = 1;
          error_due[b] = -1;
          error_changed = now;
        end
      end
    endfunction

    function bit error_exact();
      for (int b = 0; b < ERROR_BITS; b++) begin
        if (error_due[b] >= 0 || error_maybe[b] >= 0) return 0;
      end
      return 1;
    endfunction

    // Every cycle
    function void tick(longint cycle);
      now = cycle;
      error_refresh();
      for (int s = 0; s < SLICES; s++) begin
        if (held_possible[s] >= STORE_ROWS - STORE_FULL_MARGIN) error_possible(ERROR_STORE_FULL, now + STORE_FULL_LATENCY + 1);
      end
      for (int t = 0; t < ENTRIES; t++) begin
        epoch_record e = live[t];
        if (e == null || e.arm_done < 0) continue;
        if (abort_possible(e)) error_possible(ERROR_TIMEOUT, now + STATUS_LATENCY);
        if (e.timeout_units != 0 && !e.abort_certain && !e.abort_anytime
            && now == e.arm_done + longint'(e.timeout_units) * TIMER_UNIT + 64
            && held_somewhere(e)) begin
          e.abort_certain = 1;
          e.abort_certain_cycle = now;
          e.abort_seen = 1;
          error_certain(ERROR_TIMEOUT, now);
        end
      end
    endfunction

    // Descriptor accepted on descriptor_in
    function void accept(int slice, logic [95:0] data, longint cycle);
      descriptor_record d = new;
      int certain_hits = 0;
      int possible_hits = 0;
      bit searching = 1;
      now = cycle;
      d.data = data;
      d.key = descriptor_key(slice, data);
      d.slice = slice;
      d.port = slice * SLICE_PORTS + int'(data[SOURCE_LSB +: SOURCE_BITS]);
      d.d_id = int'(data[D_ID_LSB +: D_ID_BITS]);
      d.egress = int'(data[EGRESS_LSB +: EGRESS_BITS]);
      d.accepted = cycle;
      d.may_hold = 0;
      d.may_pass = 0;
      d.queues = '0;
      d.match_entries = '0;
      d.guard = null;
      d.held_in = null;
      d.queue_epoch = null;
      if (flight.exists(d.key)) fail($sformatf("slice %0d took descriptor %0h twice", slice, d.key));

      // Walk the table in priority order
      for (int t = 0; t < ENTRIES; t++) begin
        epoch_record e = live[t];
        int activity;
        int held;
        if (e == null || !e.covers(data[23:0])) continue;
        activity = slice_activity(e, slice, cycle);
        if (activity == NO) continue;
        possible_hits++;
        if (activity == YES) certain_hits++;
        if (!searching) continue;
        if (d.match_entries == '0 && d.egress == e.new_port && e.arm_done >= 0 && cycle >= e.arm_done) d.guard = e;
        d.match_entries[t] = 1;
        if (d.egress == e.new_port) begin
          held = pair_held(e, d.port, cycle);
          if (held != NO) begin
            d.may_hold = 1;
            d.queues[t] = 1;
            d.queue_epoch = e;
          end
          if (held != YES) d.may_pass = 1;
        end else begin
          d.may_pass = 1;
        end
        if (activity == YES) searching = 0;
      end
      if (searching) begin
        d.may_pass = 1;
        d.match_entries[ENTRIES] = 1;
      end
      if (d.may_hold && !d.may_pass && $countones(d.queues) == 1) d.held_in = d.queue_epoch;
      if (d.may_hold) held_possible[slice]++;
      if (!d.may_hold) begin
        inside_unheld[d.port][d.egress]++;
        unheld_inside[slice]++;
      end
      inside_any[d.port][d.egress]++;

      // Multiple hits reach ERROR within the status latency
      if (certain_hits >= 2) error_certain(ERROR_MULTIPLE_HIT, cycle + STATUS_LATENCY);
      else if (possible_hits >= 2) error_possible(ERROR_MULTIPLE_HIT, cycle + STATUS_LATENCY);

      flight[d.key] = d;
      order[order_key(d.port, d.d_id)].push_back(d.key);
      accepted_count[slice]++;

      // The descriptor that takes the last row of a store sets ERROR.store_full
      if (d.held_in != null && held_possible[slice] >= STORE_ROWS && store_certainly_full(slice, cycle)) begin
        error_certain(ERROR_STORE_FULL, cycle + STORE_FULL_LATENCY);
      end
    endfunction

    static function longint descriptor_key(int slice, logic [95:0] data);
      return (longint'(slice) << 40) | longint'(data[95:64]);
    endfunction

    static function int order_key(int port, int d_id);
      return (port << 24) | d_id;
    endfunction

    // A later descriptor may pass an earlier one of the same port and D_ID only
    // where the lookup changed its route or a lower entry took over the match
    function bit may_overtake(descriptor_record earlier, descriptor_record later);
      if (earlier.egress != later.egress) return 1;
      for (int q = 0; q < ENTRIES; q++) begin
        if (!earlier.queues[q]) continue;
        for (int u = 0; u < q; u++) begin
          if (later.match_entries[u]) return 1;
        end
      end
      return 0;
    endfunction

    // Descriptor transferred on enqueue_out
    function void leave(int slice, logic [95:0] data, longint cycle, bit ready_high);
      descriptor_record d;
      longint key = descriptor_key(slice, data);
      int pd;
      int index;
      int latency;
      now = cycle;
      if (!flight.exists(key)) begin
        fail($sformatf("slice %0d sent descriptor %024h that was not taken or already left", slice, data));
        return;
      end
      d = flight[key];
      if (d.data !== data) fail($sformatf("slice %0d changed descriptor %024h to %024h", slice, d.data, data));

      // Order within a port and D_ID
      pd = order_key(d.port, d.d_id);
      index = -1;
      for (int i = 0; i < order[pd].size(); i++) begin
        if (order[pd][i] == key) begin
          index = i;
          break;
        end
      end
      for (int i = 0; i < index; i++) begin
        descriptor_record earlier = flight[order[pd][i]];
        if (may_overtake(earlier, d)) begin
          tolerated_reorders++;
        end else begin
          fail($sformatf("port %0d D_ID %06h: descriptor taken in cycle %0d left before one taken in cycle %0d",
                         d.port, d.d_id, d.accepted, earlier.accepted));
        end
      end
      if (index >= 0) order[pd].delete(index);
      if (order[pd].size() == 0) order.delete(pd);

      // Old path first
      if (d.guard != null) check_guard(d);

      // Unheld latency
      latency = int'(cycle - d.accepted);
      if (!d.may_hold && ready_high) begin
        unheld_checked++;
        if (latency > max_unheld_latency) max_unheld_latency = latency;
        if (latency > UNHELD_LIMIT) begin
          fail($sformatf("unheld descriptor of port %0d left %0d cycles after it was taken", d.port, latency));
        end else if (strict_unheld && latency != UNHELD_CYCLES) begin
          fail($sformatf("unheld descriptor of port %0d took %0d cycles, not %0d", d.port, latency, UNHELD_CYCLES));
        end
      end

      // Drain to release
      if (d.queue_epoch != null) begin
        epoch_record e = d.queue_epoch;
        if (d.may_hold && !e.released[d.port]) begin
          e.released[d.port] = 1;
          e.release_cycle[d.port] = cycle;
          if (e.drain_notice[d.port] >= 0) begin
            int cycles = int'(cycle - e.drain_notice[d.port]);
            drain_release_count++;
            if (cycles > max_drain_release) max_drain_release = cycles;
            if (cycles < min_drain_release) min_drain_release = cycles;
            if (cycles < slice_drain_release[slice][0]) slice_drain_release[slice][0] = cycles;
            if (cycles > slice_drain_release[slice][1]) slice_drain_release[slice][1] = cycles;
          end
        end
      end

      // Release order and the times that bound completion
      if (d.held_in != null) begin
        if (release_strict[slice]) check_release_order(d);
        if (d.held_in.first_release[slice] < 0) d.held_in.first_release[slice] = cycle;
      end
      for (int t = 0; t < ENTRIES; t++) begin
        epoch_record e = live[t];
        if (e == null) continue;
        if (d.may_hold && d.queues[t]) e.last_release = cycle;
        if (d.held_in == null && e.window_end >= 0 && d.accepted <= e.window_end) e.last_ahead = cycle;
      end

      if (d.may_hold) held_possible[slice]--;
      if (!d.may_hold) begin
        inside_unheld[d.port][d.egress]--;
        unheld_inside[slice]--;
      end
      inside_any[d.port][d.egress]--;
      enqueued[d.port][d.egress]++;
      left_count[slice]++;
      flight.delete(key);
    endfunction

    function void check_guard(descriptor_record d);
      epoch_record e = d.guard;
      bit early = 0;
      string why;
      if (e.snap_start < 0) begin
        early = 1;
        why = "before its SNAPSHOT";
      end else if (departed[d.port][e.old_port] < e.low[d.port]) begin
        early = 1;
        why = $sformatf("with %0d of %0d old frames departed", departed[d.port][e.old_port], e.low[d.port]);
      end
      if (!early) return;
      if (abort_possible(e)) begin
        e.abort_needed = 1;
        return;
      end
      fail($sformatf("new-path descriptor of port %0d, entry %0d (port %0d to %0d) left %s",
                     d.port, e.entry, e.old_port, e.new_port, why));
    endfunction

    // Departure notice sampled by the unit
    function void depart(int port, int egress, longint cycle);
      now = cycle;
      departed[port][egress]++;
      if (departed[port][egress] > enqueued[port][egress]) begin
        fail($sformatf("bench departed more frames of pair %0d to %0d than it enqueued", port, egress));
      end
      for (int t = 0; t < ENTRIES; t++) begin
        epoch_record e = live[t];
        if (e == null) continue;
        if (e.old_port == egress) e.last_departure = cycle;
        if (e.old_port != egress || e.window_end < 0) continue;
        if (e.low[port] != e.high[port]) continue;
        if (cycle < e.snap_done + 2 * SNAPSHOT_SETTLE) continue;
        if (departed[port][egress] == e.high[port]) e.drain_notice[port] = cycle;
      end
    endfunction

    // Route change steps as the route processor issues them

    function outcome_record arm_outcome(int t);
      outcome_record o = new;
      bit must = 0;
      o.reasons = '0;
      o.certain_reasons = '0;
      if (live[t] != null) begin
        o.reasons[ERROR_ARM_BUSY] = 1;
        if (entry_active(t) == YES) begin
          o.certain_reasons[ERROR_ARM_BUSY] = 1;
          o.may_error = 1;
          o.may_okay = 0;
          return o;
        end
      end
      for (int a = 0; a < ENTRIES; a++) begin
        int activity;
        epoch_record e = live[a];
        if (a == t || e == null) continue;
        activity = entry_active(a);
        if (e.old_port == int'(entry_old[t])) begin
          o.reasons[ERROR_ARM_OLD_PORT] = 1;
          if (activity == YES) o.certain_reasons[ERROR_ARM_OLD_PORT] = 1;
        end
        if (!control && (((e.value ^ entry_value[t]) & e.mask & entry_mask[t]) == 24'd0)) begin
          o.reasons[ERROR_ARM_OVERLAP] = 1;
          if (activity == YES) o.certain_reasons[ERROR_ARM_OVERLAP] = 1;
        end
      end
      o.may_error = o.reasons != '0;
      o.may_okay = o.certain_reasons == '0;
      return o;
    endfunction

    // ARM written: t may be in force from now on
    function void arm_begin(int t, longint cycle);
      epoch_record e;
      now = cycle;
      if (live[t] != null) return;
      e = new(epoch_count++, t);
      e.value = entry_value[t];
      e.mask = entry_mask[t];
      e.old_port = int'(entry_old[t]);
      e.new_port = int'(entry_new[t]);
      e.arm_start = cycle;
      e.timeout_units = int'(timeout);
      live[t] = e;
      history.push_back(e);
    endfunction

    function void arm_end(int t, logic [1:0] response, outcome_record o, longint cycle);
      epoch_record e = live[t];
      now = cycle;
      if (response == OKAY) begin
        if (!o.may_okay) fail($sformatf("ARM %0d answered OKAY but must be refused", t));
        if (e != null && e.arm_done < 0) e.arm_done = cycle;
      end else begin
        if (response != SLVERR || !o.may_error) fail($sformatf("ARM %0d answered %0d", t, response));
        if (e != null && e.arm_done < 0) begin
          e.closed = 1;
          live[t] = null;
        end
        note_refusal(o.reasons, o.certain_reasons, cycle);
      end
    endfunction

    // Refusal: every reason that certainly applies sets its bit, the others may
    function void note_refusal(bit [ERROR_BITS-1:0] reasons, bit [ERROR_BITS-1:0] certain, longint cycle);
      if (reasons[ERROR_ARM_BUSY] && !certain[ERROR_ARM_BUSY]) begin
        for (int b = 0; b < ERROR_BITS; b++) if (reasons[b]) error_possible(b, cycle + 1);
        return;
      end
      if ($countones(reasons) == 1) certain = reasons;
      for (int b = 0; b < ERROR_BITS; b++) begin
        if (certain[b]) error_certain(b, cycle);
        else if (reasons[b]) error_possible(b, cycle + 1);
      end
    endfunction

    // An ARM whose response was lost: read back ENTRY_STATE to settle it
    function void arm_settle(int t, int state, longint cycle);
      epoch_record e = live[t];
      now = cycle;
      if (e == null || e.arm_done >= 0) return;
      if (state == STATE_IDLE) begin
        e.closed = 1;
        live[t] = null;
      end else begin
        e.arm_done = cycle;
      end
    endfunction

    function outcome_record snapshot_outcome(int t);
      outcome_record o = new;
      epoch_record e = live[t];
      o.reasons = '0;
      o.certain_reasons = '0;
      o.reasons[ERROR_SNAPSHOT_STATE] = 1;
      if (e == null) begin
        o.certain_reasons[ERROR_SNAPSHOT_STATE] = 1;
        o.may_okay = 0;
        o.may_error = 1;
      end else if (e.arm_done < 0 || e.snap_start >= 0) begin
        o.certain_reasons[ERROR_SNAPSHOT_STATE] = 1;
        o.may_okay = e.arm_done < 0;
        o.may_error = 1;
      end else begin
        o.may_okay = 1;
        o.may_error = abort_possible(e);
      end
      return o;
    endfunction

    function void snapshot_begin(int t, longint cycle);
      epoch_record e = live[t];
      now = cycle;
      if (e == null || e.snap_start >= 0) return;
      e.snap_start = cycle;
      for (int p = 0; p < UNIT_PORTS; p++) e.low[p] = enqueued[p][e.old_port] + inside_unheld[p][e.old_port];
    endfunction

    function void snapshot_end(int t, logic [1:0] response, outcome_record o, longint cycle);
      epoch_record e = live[t];
      now = cycle;
      if (response == OKAY) begin
        if (!o.may_okay) fail($sformatf("SNAPSHOT %0d answered OKAY but must be refused", t));
        if (e != null && e.snap_done < 0) e.snap_done = cycle;
      end else if (o.certain_reasons == '0 && e != null) begin
        // A SNAPSHOT of an armed entry fails only by an abort, before c0 as a refusal or while it waits
        if (response != SLVERR || !abort_possible(e)) fail($sformatf("SNAPSHOT %0d answered %0d", t, response));
        e.abort_seen = 1;
        error_certain(ERROR_TIMEOUT, cycle);
        error_possible(ERROR_SNAPSHOT_STATE, cycle + 1);
      end else begin
        if (response != SLVERR || !o.may_error) fail($sformatf("SNAPSHOT %0d answered %0d", t, response));
        note_refusal(o.reasons, o.certain_reasons, cycle);
      end
    endfunction

    // Marker certainly counted: close the window of the snapshot counts
    function void snapshot_settled(int t, longint cycle);
      epoch_record e = live[t];
      now = cycle;
      if (e == null) return;
      if (e.snap_done < 0 || e.window_end >= 0) return;
      e.window_end = cycle;
      for (int p = 0; p < UNIT_PORTS; p++) e.high[p] = enqueued[p][e.old_port] + inside_any[p][e.old_port];
    endfunction

    // Register accesses

    function bit entry_address(logic [11:0] address, output int t, output int field);
      int offset;
      t = 0;
      field = 0;
      if (address < ADDRESS_ENTRY) return 0;
      offset = int'(address) - int'(ADDRESS_ENTRY);
      t = offset / 16;
      field = (offset % 16) / 4;
      return t < ENTRIES;
    endfunction

    // 0 unlisted, 1 read-write, 2 read-only, 3 write-only
    function int address_kind(logic [11:0] address);
      int t;
      int field;
      if (address[1:0] != 2'b00) return 0;
      case (address)
        ADDRESS_IDENTITY, ADDRESS_STATUS, ADDRESS_ACTIVE: return 2;
        ADDRESS_CONTROL, ADDRESS_ERROR, ADDRESS_IRQ_ENABLE, ADDRESS_TIMEOUT: return 1;
        ADDRESS_COMMAND: return 3;
        default: ;
      endcase
      if (entry_address(address, t, field)) return (field == 3) ? 2 : 1;
      return 0;
    endfunction

    // Check a write response and apply its effect. COMMAND goes through the route change steps.
    function void write_done(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] response, longint cycle);
      int kind = address_kind(address);
      int t;
      int field;
      now = cycle;
      if (kind == 0 || strobe != 4'b1111) begin
        if (response != SLVERR) fail($sformatf("write of %03h strobe %b answered %0d, not SLVERR", address, strobe, response));
        error_certain(ERROR_DECODE, cycle);
        return;
      end
      if (kind == 2) begin
        if (response != OKAY) fail($sformatf("write to read-only %03h answered %0d, not OKAY", address, response));
        return;
      end
      if (entry_address(address, t, field)) begin
        int activity = entry_active(t);
        if (response == OKAY) begin
          if (activity == YES) fail($sformatf("write to entry %0d answered OKAY while the entry is active", t));
          case (field)
            0: entry_value[t] = data[23:0];
            1: entry_mask[t] = data[23:0];
            default: begin
              entry_old[t] = data[5:0];
              entry_new[t] = data[13:8];
            end
          endcase
        end else begin
          if (response != SLVERR || activity == NO) fail($sformatf("write to entry %0d answered %0d", t, response));
          if (activity == YES) error_certain(ERROR_ENTRY_WRITE, cycle);
          else error_possible(ERROR_ENTRY_WRITE, cycle + 1);
        end
        return;
      end
      if (response != OKAY) fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
      case (address)
        ADDRESS_CONTROL: control = data[0];
        ADDRESS_IRQ_ENABLE: begin
          irq_enable = data[ERROR_BITS-1:0];
          error_changed = cycle;
        end
        ADDRESS_TIMEOUT: begin
          timeout = data[15:0];
          for (int a = 0; a < ENTRIES; a++) if (live[a] != null) live[a].abort_anytime = 1;
        end
        ADDRESS_ERROR: begin
          for (int b = 0; b < ERROR_BITS; b++) begin
            if (data[b]) begin
              error_set[b] = 0;
              if (error_due[b] >= 0 && error_due[b] <= cycle) error_due[b] = -1;
            end
          end

          // A store still full sets the bit again, possibly in the write's own c0
          if (data[ERROR_STORE_FULL]) begin
            for (int s = 0; s < SLICES; s++) begin
              if (store_certainly_full(s, cycle)) error_certain(ERROR_STORE_FULL, cycle + STORE_FULL_LATENCY);
            end
          end
          error_changed = cycle;
        end
        default: ;
      endcase
    endfunction

    // A write that may or may not have taken effect (AXI reset during the request)
    function void write_unsure(logic [11:0] address, logic [31:0] data, longint cycle);
      now = cycle;
      case (address)
        ADDRESS_CONTROL, ADDRESS_IRQ_ENABLE, ADDRESS_TIMEOUT: unsure_address = address;
        default: ;
      endcase
      unsure_data = data;
    endfunction

    function logic [31:0] identity();
      return {16'h10D0, MAP_REVISION, 8'(ENTRIES)};
    endfunction

    // States that a read issued in cycle issued may return
    function bit state_allowed(int t, int state, longint issued);
      epoch_record e = live[t];
      bit [7:0] allowed = '0;
      longint due;
      if (e == null) begin
        allowed[STATE_IDLE] = 1;
      end else if (e.arm_done < 0 || e.arm_done > issued) begin
        allowed[STATE_IDLE] = 1;
        allowed[STATE_ARMED] = 1;
      end else begin
        if (e.snap_start < 0 || e.snap_start > issued) allowed[STATE_ARMED] = 1;
        if (e.snap_start >= 0) begin
          if (e.snap_done < 0 || e.snap_done > issued) begin
            allowed[STATE_ARMED] = 1;
            allowed[STATE_SNAPSHOT_WAIT] = 1;
          end
          allowed[STATE_SNAPSHOT_SENT] = 1;
          allowed[STATE_DRAINING] = 1;
          if (entry_active(t, issued) != YES) allowed[STATE_IDLE] = 1;
        end
        if (abort_possible(e)) begin
          allowed[STATE_CANCELLING] = 1;
          allowed[STATE_RELEASING] = 1;
          allowed[STATE_IDLE] = 1;
        end
        if (e.abort_certain && e.abort_certain_cycle <= issued) begin
          allowed[STATE_ARMED] = 0;
          allowed[STATE_SNAPSHOT_SENT] = 0;
          allowed[STATE_DRAINING] = 0;
        end
        if (queue_certain(t, issued)) allowed[STATE_IDLE] = 0;
        due = idle_due(t);
        if (due >= 0 && issued > due) allowed = 8'(1 << STATE_IDLE);
      end
      return state < 7 && allowed[state];
    endfunction

    // Learn from a state read: idle ends the use, cancelling shows the abort
    function void state_seen(int t, int state, longint cycle);
      epoch_record e = live[t];
      if (e == null) return;
      if (state == STATE_CANCELLING || state == STATE_RELEASING) e.abort_seen = 1;
      if (state == STATE_IDLE && e.arm_done >= 0) close_epoch(e);
    endfunction

    // Check a read response
    function void read_done(logic [11:0] address, logic [31:0] data, logic [1:0] response, longint issued, longint cycle);
      int kind = address_kind(address);
      int t;
      int field;
      now = cycle;
      error_refresh();
      if (kind == 0) begin
        if (response != SLVERR) fail($sformatf("read of %03h answered %0d, not SLVERR", address, response));
        error_certain(ERROR_DECODE, cycle);
        return;
      end
      if (kind == 3) begin
        if (response != OKAY || data != 0) fail($sformatf("read of COMMAND gave %08h, %0d", data, response));
        return;
      end
      if (response != OKAY) begin
        fail($sformatf("read of %03h answered %0d", address, response));
        return;
      end
      if (entry_address(address, t, field)) begin
        case (field)
          0: expect_value(address, data, {8'd0, entry_value[t]}, 32'h00FF_FFFF);
          1: expect_value(address, data, {8'd0, entry_mask[t]}, 32'h00FF_FFFF);
          2: expect_value(address, data, {18'd0, entry_new[t], 2'd0, entry_old[t]}, 32'h0000_3F3F);
          default: begin
            if (data[31:3] != 0 || !state_allowed(t, int'(data[2:0]), issued)) begin
              fail($sformatf("ENTRY_STATE %0d read %0d, not allowed now", t, data));
            end
            state_seen(t, int'(data[2:0]), cycle);
          end
        endcase
        return;
      end
      case (address)
        ADDRESS_IDENTITY: expect_value(address, data, identity(), 32'hFFFF_FFFF);
        ADDRESS_CONTROL: expect_value(address, data, {31'd0, control}, 32'hFFFF_FFFF);
        ADDRESS_IRQ_ENABLE: expect_value(address, data, {22'd0, irq_enable}, 32'hFFFF_FFFF);
        ADDRESS_TIMEOUT: expect_value(address, data, {16'd0, timeout}, 32'hFFFF_FFFF);
        ADDRESS_STATUS: check_status(data);
        ADDRESS_ERROR: check_error(data, issued, cycle);
        ADDRESS_ACTIVE: check_active(data, issued, cycle);
        default: ;
      endcase
    endfunction

    function void expect_value(logic [11:0] address, logic [31:0] data, logic [31:0] expected, logic [31:0] care);
      if (address == unsure_address && (data == expected || data == (unsure_data & care))) begin
        unsure_address = 12'hFFF;
        if (data != expected) begin
          case (address)
            ADDRESS_CONTROL: control = data[0];
            ADDRESS_IRQ_ENABLE: irq_enable = data[ERROR_BITS-1:0];
            ADDRESS_TIMEOUT: timeout = data[15:0];
            default: ;
          endcase
        end
        return;
      end
      if ((data & ~care) != 0 || (data & care) != (expected & care)) begin
        fail($sformatf("read of %03h gave %08h, expected %08h", address, data, expected & care));
      end
    endfunction

    function void check_status(logic [31:0] data);
      bit snapshot_idle = 1;
      bit cancel_idle = 1;
      if (data[0] !== 1'b1) fail("STATUS.ready read 0 after the sweeps");
      if (data[3] != 0 || data[31:8] != 0) fail($sformatf("STATUS read %08h with unlisted bits set", data));
      for (int t = 0; t < ENTRIES; t++) begin
        epoch_record e = live[t];
        if (e == null) continue;
        if (e.snap_start >= 0) snapshot_idle = 0;
        if (abort_possible(e)) begin
          cancel_idle = 0;
          snapshot_idle = 0;
        end
      end
      if (snapshot_idle && data[1]) fail("STATUS.snapshot_busy set with no SNAPSHOT written");
      if (cancel_idle && data[2]) fail("STATUS.cancel_busy set with no abort possible");
      for (int s = 0; s < SLICES; s++) begin
        if (held_possible[s] < STORE_ROWS - STORE_FULL_MARGIN && data[4 + s]) begin
          fail($sformatf("STATUS.store_full set for slice %0d holding at most %0d descriptors", s, held_possible[s]));
        end
      end
    endfunction

    function void check_error(logic [31:0] data, longint issued, longint cycle);
      if (data[31:ERROR_BITS] != 0) fail($sformatf("ERROR read %08h with unlisted bits set", data));
      for (int b = 0; b < ERROR_BITS; b++) begin
        bit maybe = error_maybe[b] >= 0 || error_due[b] >= 0;
        bit must = error_set[b] && error_set_cycle[b] <= issued;
        if (must && !data[b]) fail($sformatf("ERROR bit %0d read 0, expected 1", b));
        if (!error_set[b] && data[b] && !maybe) fail($sformatf("ERROR bit %0d read 1, expected 0", b));
        if (data[b]) begin
          if (!error_set[b]) error_set_cycle[b] = issued;
          error_set[b] = 1;
          error_due[b] = -1;
          if (b == ERROR_TIMEOUT) begin
            for (int t = 0; t < ENTRIES; t++) if (live[t] != null && abort_possible(live[t])) live[t].abort_seen = 1;
            unconfirmed.delete();
          end
        end
        if (error_maybe[b] >= 0 && error_maybe[b] < issued && error_due[b] < 0) error_maybe[b] = -1;
      end
      error_changed = cycle;
    endfunction

    function void check_active(logic [31:0] data, longint issued, longint cycle);
      if (ENTRIES < 32 && (data >> ENTRIES) != 0) fail($sformatf("ACTIVE read %08h with bits above the table", data));
      for (int t = 0; t < ENTRIES; t++) begin
        int activity = entry_active(t, issued);
        if (activity == YES && !data[t]) fail($sformatf("ACTIVE bit %0d read 0 while the entry is active", t));
        if (activity == NO && data[t]) fail($sformatf("ACTIVE bit %0d read 1 while the entry is idle", t));
        if (!data[t] && queue_certain(t, issued)) begin
          fail($sformatf("ACTIVE bit %0d read 0 while a slice still holds its descriptors", t));
        end
        if (data[t]) begin
          longint due = idle_due(t);
          if (due >= 0 && issued > due) fail($sformatf("ACTIVE bit %0d still 1 with nothing left to hold since cycle %0d", t, due - IDLE_LIMIT));
        end
        if (!data[t] && live[t] != null) begin
          if (live[t].arm_done >= 0) close_epoch(live[t]);
        end
      end
    endfunction

    // axi_irq, when ERROR is known
    function bit irq_known(output bit level);
      level = (error_set & irq_enable) != 0;
      if (now <= error_changed + 16) return 0;
      if (level) return 1;
      for (int b = 0; b < ERROR_BITS; b++) begin
        if (irq_enable[b] && (error_due[b] >= 0 || error_maybe[b] >= 0)) return 0;
      end
      return 1;
    endfunction

    // Every descriptor has left and every entry is idle
    function void check_empty(string where);
      if (flight.size() != 0) begin
        descriptor_record d;
        longint key;
        void'(flight.first(key));
        d = flight[key];
        fail($sformatf("%s: %0d descriptors never left, the first of port %0d D_ID %06h taken in cycle %0d",
                       where, flight.size(), d.port, d.d_id, d.accepted));
      end
    endfunction

    function int outstanding();
      return flight.size();
    endfunction

  endclass

endpackage
