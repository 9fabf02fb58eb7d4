// Hold decision and release queues

module iod_slice_hold
  import iod_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 table_valid,
  input  logic [1:0]                           table_command,
  input  logic [ENTRY_BITS-1:0]                table_entry,
  input  logic [SLICE_PORTS*TABLE_ENTRIES-1:0] drained_event,
  input  logic                                 match_valid,
  input  logic                                 match_marker,
  input  logic [SLICE_PORTS*TABLE_ENTRIES-1:0] match_queue,
  input  logic                                 decision_ready,
  input  logic [ROW_BITS-1:0]                  free_row,
  input  logic [ROW_BITS-1:0]                  next_row,
  output logic                                 match_moves,
  output logic                                 pass_match,
  output logic                                 descriptor_passed,
  output logic                                 release_issue,
  output logic [ROW_BITS-1:0]                  release_row,
  output logic                                 append,
  output logic                                 append_link,
  output logic [ROW_BITS-1:0]                  append_tail,
  output logic [TABLE_ENTRIES-1:0]             active,
  output logic [TABLE_ENTRIES-1:0]             status_busy
);

  localparam int QUEUES = SLICE_PORTS * TABLE_ENTRIES;

  logic [QUEUES-1:0]        held;
  logic [QUEUES-1:0]        released;
  logic [QUEUES-1:0]        occupied;
  logic [QUEUES-1:0]        drained;
  logic [ROW_BITS-1:0]      head [QUEUES];
  logic [ROW_BITS-1:0]      tail [QUEUES];
  logic [QUEUES-1:0]        arm_queue;
  logic [QUEUES-1:0]        issue_queue;
  logic [QUEUES-1:0]        append_queue;
  logic [QUEUES-1:0]        released_now;
  logic [QUEUES-1:0]        hold_end;
  logic [QUEUES-1:0]        single;
  logic [QUEUES-1:0]        single_next;
  logic [ROW_BITS-1:0]      candidate_tail;
  logic                     next_single;
  logic [QUEUES-1:0]        eligible;
  logic [QUEUES-1:0]        head_load;
  logic [QUEUES-1:0]        held_next;
  logic [TABLE_ENTRIES-1:0] active_next;
  logic                     arm;
  logic                     hit_held;
  logic                     match_waits;
  logic                     candidate_valid;
  logic [QUEUES-1:0]        candidate_queue;
  logic [ROW_BITS-1:0]      candidate_row;
  logic                     candidate_single;
  logic                     candidate_load;
  logic                     candidate_clock;
  logic [QUEUES-1:0]        grant;
  logic                     granted;
  logic [QUEUES-1:0]        turn_mask;
  logic [QUEUES-1:0]        turn_mask_next;
  logic                     turn_clock;
  logic                     same_queue;
  logic [ROW_BITS-1:0]      grant_head;
  logic [ROW_BITS-1:0]      head_value;

  assign arm = table_valid & (table_command == COMMAND_ARM);

  // Register the drained events
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drained <= '0;
    end else begin
      drained <= drained_event;
    end
  end

  // Decode ARM t for every port
  always_comb begin
    for (int p = 0; p < SLICE_PORTS; p++) begin
      for (int t = 0; t < TABLE_ENTRIES; t++) begin
        arm_queue[p*TABLE_ENTRIES + t] = arm & (table_entry == ENTRY_BITS'(t));
      end
    end
  end

  // Keep the first cycle's decision while a passed descriptor waits. A later
  // ARM of its entry must not hold a descriptor matched against the earlier use.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      match_waits <= 1'b0;
    end else begin
      match_waits <= match_valid & ~match_moves;
    end
  end

  // Decide hold or pass, and fill a free slot with a release
  assign hit_held = match_valid & ~match_waits & ((match_queue & held) != '0);
  assign pass_match = match_valid & ~hit_held & decision_ready;
  assign match_moves = hit_held | pass_match;
  assign descriptor_passed = pass_match & ~match_marker;
  assign release_issue = decision_ready & ~(match_valid & ~hit_held) & candidate_valid;
  assign release_row = candidate_row;
  assign append = hit_held;

  // Find the tail that the appended row links behind
  always_comb begin
    append_tail = '0;
    for (int q = 0; q < QUEUES; q++) begin
      append_tail = append_tail | (match_queue[q] ? tail[q] : '0);
    end
  end

  assign append_link = ((match_queue & occupied) != '0);

  // Find whether the candidate queue keeps a single row after its release
  always_comb begin
    candidate_tail = '0;
    for (int q = 0; q < QUEUES; q++) begin
      candidate_tail = candidate_tail | (candidate_queue[q] ? tail[q] : '0);
    end
  end

  assign candidate_single = ((candidate_queue & single) != '0);
  assign next_single = (next_row == candidate_tail);

  // Update the pair state
  assign issue_queue = release_issue ? candidate_queue : '0;
  assign append_queue = append ? match_queue : '0;
  assign released_now = released | drained;
  assign hold_end = held & released_now & ~occupied & ~append_queue;
  assign held_next = arm_queue | (held & ~hold_end);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held <= '0;
      released <= '0;
      occupied <= '0;
    end else begin
      held <= held_next;
      released <= ~arm_queue & held & released_now & ~hold_end;
      occupied <= append_queue | (occupied & ~(issue_queue & {QUEUES{candidate_single}}));
    end
  end

  // Move heads and tails
  assign head_value = candidate_single ? free_row : next_row;
  assign head_load = (append_queue & ~occupied) | (issue_queue & ({QUEUES{~candidate_single}} | append_queue));

  // Track queues of exactly one row
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (append_queue[q]) begin
        single_next[q] = ~occupied[q] | (issue_queue[q] & candidate_single);
      end else if (issue_queue[q]) begin
        single_next[q] = ~candidate_single & next_single;
      end else begin
        single_next[q] = single[q];
      end
    end
  end

  always_ff @(posedge clock) begin
    single <= single_next;
    for (int q = 0; q < QUEUES; q++) begin
      if (head_load[q]) begin
        head[q] <= issue_queue[q] ? head_value : free_row;
      end
      if (append_queue[q]) begin
        tail[q] <= free_row;
      end
    end
  end

  // Offer released queues round robin, skipping a queue that the current release empties
  assign eligible = held & released_now & occupied & ~(candidate_valid ? (candidate_queue & single) : '0);

  iod_slice_arbiter #(
    .WIDTH (QUEUES)
  ) u_arbiter (
    .request       (eligible),
    .priority_mask (turn_mask),
    .grant         (grant),
    .granted       (granted),
    .next_mask     (turn_mask_next)
  );

  always_comb begin
    grant_head = '0;
    for (int q = 0; q < QUEUES; q++) begin
      grant_head = grant_head | (grant[q] ? head[q] : '0);
    end
  end

  assign same_queue = candidate_valid & ((grant & candidate_queue) != '0);

  // Keep the release candidate until it is issued
  assign candidate_load = release_issue | ~candidate_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
    end else if (candidate_load) begin
      candidate_valid <= granted;
    end
  end

  clock_gate u_candidate_gate (
    .clock       (clock),
    .enable      (candidate_load & granted),
    .scan_en     (scan_en),
    .gated_clock (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_queue <= grant;
    candidate_row <= same_queue ? next_row : grant_head;
  end

  clock_gate u_turn_gate (
    .clock       (clock),
    .enable      ((candidate_load & granted) | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (turn_clock)
  );

  always_ff @(posedge turn_clock) begin
    if (!reset_n) begin
      turn_mask <= '1;
    end else begin
      turn_mask <= turn_mask_next;
    end
  end

  // Report entries with a held port
  always_comb begin
    for (int t = 0; t < TABLE_ENTRIES; t++) begin
      active[t] = 1'b0;
      active_next[t] = 1'b0;
      for (int p = 0; p < SLICE_PORTS; p++) begin
        active[t] = active[t] | held[p*TABLE_ENTRIES + t];
        active_next[t] = active_next[t] | held_next[p*TABLE_ENTRIES + t];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_busy <= '0;
    end else begin
      status_busy <= active_next;
    end
  end

endmodule
