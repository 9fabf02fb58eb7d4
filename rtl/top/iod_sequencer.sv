// Route change sequencer

module iod_sequencer
  import iod_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // Commands from the register file
  input  logic                                   command_start,
  input  logic                                   command_snapshot,
  input  logic [ENTRY_BITS-1:0]                  command_entry,
  output logic                                   command_done,
  output logic                                   command_error,

  // Table contents and settings
  input  logic [TABLE_ENTRIES-1:0][23:0]         entry_value,
  input  logic [TABLE_ENTRIES-1:0][23:0]         entry_mask,
  input  logic [TABLE_ENTRIES-1:0][5:0]          entry_old_port,
  input  logic [TABLE_ENTRIES-1:0][5:0]          entry_new_port,
  input  logic                                   allow_overlap,
  input  logic [15:0]                            timeout,

  // Partition status
  input  logic [TABLE_ENTRIES-1:0]               busy,
  input  logic                                   drain_armed,
  input  logic                                   drain_cancel_done,

  // State for the register file
  output logic [TABLE_ENTRIES-1:0][2:0]          entry_state,
  output logic                                   snapshot_busy,
  output logic                                   cancel_busy,
  output logic                                   error_arm_overlap,
  output logic                                   error_arm_old_port,
  output logic                                   error_arm_busy,
  output logic                                   error_snapshot_state,
  output logic                                   error_timeout,

  // Table bus
  output logic                                   table_valid,
  output logic [1:0]                             table_command,
  output logic [ENTRY_BITS-1:0]                  table_entry,
  output logic [23:0]                            table_value,
  output logic [23:0]                            table_mask,
  output logic [5:0]                             table_old_port,
  output logic [5:0]                             table_new_port
);

  // Entry states
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ARMED = 3'd1;
  localparam logic [2:0] STATE_SNAPSHOT_WAIT = 3'd2;
  localparam logic [2:0] STATE_SNAPSHOT_SENT = 3'd3;
  localparam logic [2:0] STATE_DRAINING = 3'd4;
  localparam logic [2:0] STATE_CANCELLING = 3'd5;
  localparam logic [2:0] STATE_RELEASING = 3'd6;

  // Answer an ARM 3 cycles after it leaves the table register. It spends
  // one cycle in the station and one in the slice's table register. The
  // third cycle costs nothing, because the answer still meets the same
  // axi_clk edge.
  localparam int ARM_SETTLE = 3;

  logic [TABLE_ENTRIES-1:0] active;
  logic [TABLE_ENTRIES-1:0] timed;
  logic [TABLE_ENTRIES-1:0] complete;
  logic [TABLE_ENTRIES-1:0] expired;
  logic [TABLE_ENTRIES-1:0] abort;
  logic [TABLE_ENTRIES-1:0] queued;
  logic                     timeout_enabled;

  // Classify each entry
  assign timeout_enabled = |timeout;

  always_comb begin
    for (int t = 0; t < TABLE_ENTRIES; t++) begin
      active[t] = entry_state[t] != STATE_IDLE;
      timed[t] = (entry_state[t] == STATE_ARMED)
        || (entry_state[t] == STATE_SNAPSHOT_WAIT)
        || (entry_state[t] == STATE_SNAPSHOT_SENT)
        || (entry_state[t] == STATE_DRAINING);
      complete[t] = ((entry_state[t] == STATE_DRAINING) || (entry_state[t] == STATE_RELEASING)) && !busy[t];
      abort[t] = expired[t] && timed[t] && !complete[t];
    end
  end

  // Run a hold timer for each entry
  for (genvar t = 0; t < TABLE_ENTRIES; t++) begin : gen_timer
    iod_hold_timer u_hold_timer (
      .clock   (clock),
      .scan_en (scan_en),
      .clear   (entry_state[t] == STATE_IDLE),
      .run     (timed[t] && timeout_enabled),
      .timeout (timeout),
      .expired (expired[t])
    );
  end

  // Capture the ARM candidate
  logic                  arm_start;
  logic                  check_clock;
  logic [ENTRY_BITS-1:0] check_entry;
  logic [23:0]           check_value;
  logic [23:0]           check_mask;
  logic [5:0]            check_old_port;
  logic                  check_busy;
  logic [2:0]            check_stage;

  assign arm_start = command_start && !command_snapshot;

  clock_gate u_check_gate (
    .clock       (clock),
    .enable      (arm_start),
    .scan_en     (scan_en),
    .gated_clock (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_entry <= command_entry;
    check_value <= entry_value[command_entry];
    check_mask <= entry_mask[command_entry];
    check_old_port <= entry_old_port[command_entry];
    check_busy <= active[command_entry];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_stage <= '0;
    end else begin
      check_stage <= {check_stage[1:0], arm_start};
    end
  end

  // Compare the candidate with every entry
  logic [TABLE_ENTRIES-1:0] overlap_match;
  logic [TABLE_ENTRIES-1:0] old_port_match;

  always_ff @(posedge clock) begin
    for (int a = 0; a < TABLE_ENTRIES; a++) begin
      overlap_match[a] <= ((check_value ^ entry_value[a]) & check_mask & entry_mask[a]) == '0;
      old_port_match[a] <= check_old_port == entry_old_port[a];
    end
  end

  // Reduce over the other active entries
  logic [TABLE_ENTRIES-1:0] others;
  logic                     overlap_hit;
  logic                     old_port_hit;

  always_comb begin
    for (int a = 0; a < TABLE_ENTRIES; a++) begin
      others[a] = active[a] && (check_entry != ENTRY_BITS'(a));
    end
  end

  always_ff @(posedge clock) begin
    overlap_hit <= !allow_overlap && (|(overlap_match & others));
    old_port_hit <= |(old_port_match & others);
  end

  // Decide the ARM
  logic arm_issue;
  logic arm_refuse;

  assign arm_issue = check_stage[2] && !check_busy && !overlap_hit && !old_port_hit;
  assign arm_refuse = check_stage[2] && !arm_issue;

  // Wait for the ARM to settle
  logic [ARM_SETTLE-1:0] settle_stage;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settle_stage <= '0;
    end else begin
      settle_stage <= {settle_stage[ARM_SETTLE-2:0], arm_issue};
    end
  end

  // Queue the SNAPSHOT command
  logic                  snapshot_accept;
  logic                  snapshot_refuse;
  logic                  snapshot_waiting;
  logic [ENTRY_BITS-1:0] snapshot_entry;
  logic                  snapshot_ready;
  logic                  snapshot_issue;
  logic                  snapshot_dropped;
  logic [ENTRY_BITS-1:0] pending_entry;

  assign snapshot_accept = command_start && command_snapshot && (entry_state[command_entry] == STATE_ARMED);
  assign snapshot_refuse = command_start && command_snapshot && (entry_state[command_entry] != STATE_ARMED);
  assign snapshot_ready = snapshot_waiting
    && (entry_state[snapshot_entry] == STATE_SNAPSHOT_WAIT)
    && !abort[snapshot_entry]
    && !snapshot_busy;
  assign snapshot_dropped = snapshot_waiting && (entry_state[snapshot_entry] != STATE_SNAPSHOT_WAIT);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snapshot_waiting <= 1'b0;
    end else if (snapshot_accept) begin
      snapshot_waiting <= 1'b1;
    end else if (snapshot_issue || snapshot_dropped) begin
      snapshot_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (snapshot_accept) begin
      snapshot_entry <= command_entry;
    end
  end

  // Choose the lowest aborted entry to cancel
  logic                  cancel_finished;
  logic                  cancel_issue;
  logic                  cancel_choice_valid;
  logic [ENTRY_BITS-1:0] cancel_choice;
  logic [ENTRY_BITS-1:0] cancel_entry;
  logic [ENTRY_BITS-1:0] lowest_queued;

  assign cancel_finished = cancel_busy && drain_cancel_done;

  always_comb begin
    lowest_queued = '0;
    for (int t = TABLE_ENTRIES - 1; t >= 0; t--) begin
      queued[t] = (entry_state[t] == STATE_CANCELLING) && !(cancel_busy && (cancel_entry == ENTRY_BITS'(t)));
      if (queued[t]) begin
        lowest_queued = ENTRY_BITS'(t);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cancel_choice_valid <= 1'b0;
    end else begin
      cancel_choice_valid <= |queued;
    end
  end

  always_ff @(posedge clock) begin
    cancel_choice <= lowest_queued;
  end

  // Give the table bus to ARM, then CANCEL, then SNAPSHOT
  assign cancel_issue = cancel_choice_valid && !cancel_busy && !arm_issue;
  assign snapshot_issue = snapshot_ready && !arm_issue && !cancel_issue;

  // Track the pending snapshot and the outstanding cancel
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snapshot_busy <= 1'b0;
    end else if (snapshot_issue) begin
      snapshot_busy <= 1'b1;
    end else if (drain_armed || (cancel_finished && (cancel_entry == pending_entry))) begin
      snapshot_busy <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (snapshot_issue) begin
      pending_entry <= snapshot_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cancel_busy <= 1'b0;
    end else if (cancel_issue) begin
      cancel_busy <= 1'b1;
    end else if (drain_cancel_done) begin
      cancel_busy <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (cancel_issue) begin
      cancel_entry <= cancel_choice;
    end
  end

  // Entry states
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_state <= '0;
    end else begin
      for (int t = 0; t < TABLE_ENTRIES; t++) begin
        case (entry_state[t])
          STATE_IDLE: begin
            if (arm_issue && (check_entry == ENTRY_BITS'(t))) begin
              entry_state[t] <= STATE_ARMED;
            end
          end
          STATE_ARMED: begin
            if (abort[t]) begin
              entry_state[t] <= STATE_CANCELLING;
            end else if (snapshot_accept && (command_entry == ENTRY_BITS'(t))) begin
              entry_state[t] <= STATE_SNAPSHOT_WAIT;
            end
          end
          STATE_SNAPSHOT_WAIT: begin
            if (abort[t]) begin
              entry_state[t] <= STATE_CANCELLING;
            end else if (snapshot_issue && (snapshot_entry == ENTRY_BITS'(t))) begin
              entry_state[t] <= STATE_SNAPSHOT_SENT;
            end
          end
          STATE_SNAPSHOT_SENT: begin
            if (abort[t]) begin
              entry_state[t] <= STATE_CANCELLING;
            end else if (drain_armed && snapshot_busy && (pending_entry == ENTRY_BITS'(t))) begin
              entry_state[t] <= STATE_DRAINING;
            end
          end
          STATE_DRAINING: begin
            if (complete[t]) begin
              entry_state[t] <= STATE_IDLE;
            end else if (abort[t]) begin
              entry_state[t] <= STATE_CANCELLING;
            end
          end
          STATE_CANCELLING: begin
            if (cancel_finished && (cancel_entry == ENTRY_BITS'(t))) begin
              entry_state[t] <= STATE_RELEASING;
            end
          end
          STATE_RELEASING: begin
            if (complete[t]) begin
              entry_state[t] <= STATE_IDLE;
            end
          end
          default: begin
            entry_state[t] <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // Report the command outcome and error events
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_done <= 1'b0;
      command_error <= 1'b0;
      error_arm_overlap <= 1'b0;
      error_arm_old_port <= 1'b0;
      error_arm_busy <= 1'b0;
      error_snapshot_state <= 1'b0;
      error_timeout <= 1'b0;
    end else begin
      command_done <= arm_refuse || settle_stage[ARM_SETTLE-1] || snapshot_refuse || snapshot_issue || snapshot_dropped;
      command_error <= arm_refuse || snapshot_refuse || snapshot_dropped;
      error_arm_overlap <= arm_refuse && !check_busy && overlap_hit;
      error_arm_old_port <= arm_refuse && !check_busy && old_port_hit;
      error_arm_busy <= arm_refuse && check_busy;
      error_snapshot_state <= snapshot_refuse;
      error_timeout <= |abort;
    end
  end

  // Load the table register
  logic                  issue;
  logic                  table_clock;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [1:0]            issue_command;

  assign issue = arm_issue || cancel_issue || snapshot_issue;

  always_comb begin
    if (arm_issue) begin
      issue_entry = check_entry;
      issue_command = COMMAND_ARM;
    end else if (cancel_issue) begin
      issue_entry = cancel_choice;
      issue_command = COMMAND_CANCEL;
    end else begin
      issue_entry = snapshot_entry;
      issue_command = COMMAND_SNAPSHOT;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= issue;
    end
  end

  clock_gate u_table_gate (
    .clock       (clock),
    .enable      (issue),
    .scan_en     (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_command <= issue_command;
    table_entry <= issue_entry;
    table_value <= entry_value[issue_entry];
    table_mask <= entry_mask[issue_entry];
    table_old_port <= entry_old_port[issue_entry];
    table_new_port <= entry_new_port[issue_entry];
  end

endmodule
