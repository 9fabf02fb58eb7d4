// Drain engine pending snapshot

module iod_drain_pending
  import iod_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  input  logic [SLICES-1:0]                   snapshot_valid,
  input  logic [SLICES-1:0]                   snapshot_beat,
  input  logic [SLICES*ENTRY_BITS-1:0]        snapshot_entry,
  input  logic [SLICES*4*COUNT_BITS-1:0]      snapshot_count,

  input  logic                                snapshot_open,
  input  logic                                cancel_request,
  input  logic [ENTRY_BITS-1:0]               command_entry,
  input  logic [EGRESS_BITS-1:0]              command_old_port,

  input  logic                                notice_enable,
  input  logic [LINKS-1:0]                    inject_taken,
  input  logic [LINKS*4-1:0]                  read_rows,
  input  logic [LINKS-1:0]                    update_arming,
  input  logic [LINKS*4-1:0]                  update_rows,

  output logic [LINKS-1:0]                    inject_request,
  output logic [3:0]                          inject_row,
  output logic [LINKS-1:0]                    arm_enable,
  output logic [2:0]                          arm_egress,
  output logic [LINKS-1:0]                    arm_pending,
  output logic [2*SLICES-1:0]                 arm_beats,
  output logic [15:0]                         arm_rows,
  output logic [2*COUNT_BITS-1:0]             arm_counts,
  output logic                                cancel_fire,
  output logic [ENTRY_BITS-1:0]               cancel_entry,

  output logic                                status_armed,
  output logic                                status_cancel_done
);

  localparam int BEATS = 2 * SLICES;
  localparam int BEAT_BITS = 4 * COUNT_BITS;

  // Open the slot for the entry and its old egress port
  logic                   pending_valid;
  logic                   pending_cancelled;
  logic [ENTRY_BITS-1:0]  pending_entry;
  logic [EGRESS_BITS-1:0] pending_old_port;
  logic                   pending_clock;

  clock_gate u_pending_gate (
    .clock       (core_clk),
    .enable      (snapshot_open),
    .scan_en     (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_entry <= command_entry;
    pending_old_port <= command_old_port;
  end

  // Take each beat of the pending entry straight into its count register
  logic [BEATS-1:0] beat_taken;

  always_comb begin
    for (int beat = 0; beat < BEATS; beat++) begin
      beat_taken[beat] = pending_valid && snapshot_valid[beat/2] && snapshot_beat[beat/2] == beat[0]
                         && snapshot_entry[(beat/2)*ENTRY_BITS +: ENTRY_BITS] == pending_entry;
    end
  end

  logic [BEAT_BITS-1:0] counts [BEATS];

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic                 count_clock;
    logic [BEAT_BITS-1:0] count;

    clock_gate u_count_gate (
      .clock       (core_clk),
      .enable      (beat_taken[beat]),
      .scan_en     (scan_en),
      .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
      count <= snapshot_count[(beat/2)*BEAT_BITS +: BEAT_BITS];
    end

    assign counts[beat] = count;
  end

  // Find the rows ready to arm and not yet given to an idle cycle
  // Row r holds ingress ports 2r and 2r+1, which arrive in beat r/2.
  logic [BEATS-1:0] beat_arrived;
  logic [15:0]      row_armed;
  logic [15:0]      rows_ready;
  logic [15:0]      row_claimed;
  logic [15:0]      row_free;
  logic             inject_found;

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      rows_ready[row] = beat_arrived[row/2] & ~row_armed[row];
    end
  end

  assign row_free = rows_ready & ~row_claimed;
  assign inject_found = row_free != '0;

  // Show the banks the beats in and the rows armed so far
  assign arm_beats = beat_arrived;
  assign arm_rows = row_armed;

  // Pick the lowest free row for the next idle cycle
  always_comb begin
    inject_row = '0;
    for (int row = 15; row >= 0; row--) begin
      if (row_free[row]) begin
        inject_row = 4'(row);
      end
    end
  end

  // Arm only in the old egress port's bank
  logic       arming_open;
  logic [2:0] arm_bank;

  assign arming_open = pending_valid & ~pending_cancelled;
  assign arm_bank = pending_old_port[5:3];
  assign arm_egress = pending_old_port[2:0];

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      arm_pending[link] = pending_valid && arm_bank == 3'(link);
      arm_enable[link] = arming_open && arm_bank == 3'(link);
      inject_request[link] = arm_enable[link] & inject_found & notice_enable;
    end
  end

  // Select the counts of the row in the arming bank's read stage for its update
  logic [15:0] arm_select;
  logic [3:0]  arm_read_row;

  assign arm_read_row = read_rows[arm_bank*4 +: 4];

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < 16; row++) begin
      arm_select[row] <= arm_read_row == 4'(row);
    end
  end

  always_comb begin
    arm_counts = '0;
    for (int row = 0; row < 16; row++) begin
      if (arm_select[row]) begin
        arm_counts = arm_counts | counts[row/2][(row%2)*2*COUNT_BITS +: 2*COUNT_BITS];
      end
    end
  end

  // Mark the rows claimed and armed in this cycle
  logic [15:0] claimed_now;
  logic [15:0] armed_now;

  always_comb begin
    claimed_now = '0;
    armed_now = '0;
    for (int row = 0; row < 16; row++) begin
      claimed_now[row] = inject_taken != '0 && inject_row == 4'(row);
      for (int link = 0; link < LINKS; link++) begin
        if (update_arming[link] && update_rows[link*4 +: 4] == 4'(row)) begin
          armed_now[row] = 1'b1;
        end
      end
    end
  end

  // Finish the snapshot once all 16 rows are armed
  logic all_armed;

  assign all_armed = arming_open && row_armed == '1;

  // Cancel once every beat of a pending snapshot of the same entry is in
  logic cancel_active;
  logic cancel_pending;

  assign cancel_pending = pending_valid && command_entry == pending_entry && !all_armed;
  assign cancel_fire = cancel_active && !(pending_valid && pending_cancelled && beat_arrived != '1);

  always_ff @(posedge core_clk) begin
    if (cancel_request) begin
      cancel_entry <= command_entry;
    end
  end

  // Update the slot
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
      pending_cancelled <= 1'b0;
      beat_arrived <= '0;
      row_armed <= '0;
      row_claimed <= '0;
      cancel_active <= 1'b0;
      status_armed <= 1'b0;
      status_cancel_done <= 1'b0;
    end else begin
      status_armed <= all_armed;
      status_cancel_done <= cancel_fire;

      if (snapshot_open) begin
        pending_valid <= 1'b1;
        pending_cancelled <= 1'b0;
        beat_arrived <= '0;
        row_armed <= '0;
        row_claimed <= '0;
      end else begin
        beat_arrived <= beat_arrived | beat_taken;
        row_armed <= row_armed | armed_now;
        row_claimed <= row_claimed | claimed_now;

        if (all_armed) begin
          pending_valid <= 1'b0;
        end else if (cancel_fire && pending_cancelled) begin
          pending_valid <= 1'b0;
          pending_cancelled <= 1'b0;
        end else if (cancel_request && cancel_pending) begin
          pending_cancelled <= 1'b1;
        end
      end

      if (cancel_request) begin
        cancel_active <= 1'b1;
      end else if (cancel_fire) begin
        cancel_active <= 1'b0;
      end
    end
  end

endmodule
