// Drain engine bank

module iod_drain_bank
  import iod_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,

  input  logic                                  departure_valid,
  input  logic [NOTICE_INGRESS_BITS-1:0]        departure_ingress,
  input  logic [NOTICE_EGRESS_BITS-1:0]         departure_egress,

  input  logic                                  notice_enable,
  input  logic                                  sweep_active,
  input  logic [6:0]                            sweep_address,

  input  logic                                  inject_request,
  input  logic [3:0]                            inject_row,
  output logic                                  inject_taken,
  output logic [3:0]                            read_row,

  input  logic                                  arm_enable,
  input  logic                                  arm_pending,
  input  logic [2:0]                            arm_egress,
  input  logic [2*SLICES-1:0]                   arm_beats,
  input  logic [15:0]                           arm_rows,
  input  logic [2*COUNT_BITS-1:0]               arm_counts,
  output logic                                  update_arming,
  output logic [3:0]                            update_row,

  input  logic                                  snapshot_open,
  input  logic [ENTRY_BITS-1:0]                 command_entry,
  input  logic [EGRESS_BITS-1:0]                command_old_port,
  input  logic                                  cancel_fire,
  input  logic [ENTRY_BITS-1:0]                 cancel_entry,

  output logic [1:0]                            drained_pairs,
  output logic [3:0]                            drained_row,
  output logic [ENTRY_BITS-1:0]                 drained_entry
);

  localparam logic [2:0] GROUP = 3'(BANK);

  // Register the notice
  // The departure pins arrive late, so nothing stands in front of these flops.
  logic                           notice_valid;
  logic [NOTICE_INGRESS_BITS-1:0] notice_ingress;
  logic [NOTICE_EGRESS_BITS-1:0]  notice_egress;

  always_ff @(posedge core_clk) begin
    notice_valid <= departure_valid;
    notice_ingress <= departure_ingress;
    notice_egress <= departure_egress;
  end

  // Choose the notice, or else an arm in an idle cycle
  logic       input_notice;
  logic       input_valid;
  logic [6:0] input_address;

  assign input_notice = notice_valid & notice_enable;
  assign inject_taken = inject_request & ~input_notice;
  assign input_valid = input_notice | inject_taken;
  assign input_address = input_notice ? {notice_egress, notice_ingress[4:1]} : {arm_egress, inject_row};

  // Hold the counts of the link's pairs
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] memory_data;

  sram_1r1w_128x64 u_memory (
    .clock         (core_clk),
    .read_enable   (input_valid),
    .read_address  (input_address),
    .read_data     (memory_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Carry the operation through the read
  logic       read_valid;
  logic       read_notice;
  logic       read_half;
  logic [6:0] read_address;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_notice <= 1'b0;
    end else begin
      read_valid <= input_valid;
      read_notice <= input_notice;
    end
  end

  always_ff @(posedge core_clk) begin
    read_half <= notice_ingress[0];
    read_address <= input_address;
  end

  assign read_row = read_address[3:0];

  // Forward the two writes that the memory read could not see
  logic        writeback_valid;
  logic [6:0]  writeback_address;
  logic [63:0] writeback_data;
  logic        last_valid;
  logic [6:0]  last_address;
  logic [63:0] last_data;
  logic [63:0] read_row_data;

  always_comb begin
    if (writeback_valid && writeback_address == read_address) begin
      read_row_data = writeback_data;
    end else if (last_valid && last_address == read_address) begin
      read_row_data = last_data;
    end else begin
      read_row_data = memory_data;
    end
  end

  // Register the row for the update
  logic        update_valid;
  logic        update_notice;
  logic        update_half;
  logic [6:0]  update_address;
  logic [63:0] update_data;
  logic        read_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      update_valid <= 1'b0;
      update_notice <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_notice <= read_notice;
    end
  end

  always_ff @(posedge core_clk) begin
    update_half <= read_half;
    update_address <= read_address;
  end

  clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (read_valid),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    update_data <= read_row_data;
  end

  assign update_row = update_address[3:0];

  // Forward the write-back stage of the same row
  // Compare the addresses a cycle early, while the operation ahead is still in
  // the update stage, to keep the comparison off the update stage's long paths.
  logic         forward_update;
  logic [63:0]  row_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      forward_update <= 1'b0;
    end else begin
      forward_update <= (update_notice | update_arming) && update_address == read_address;
    end
  end

  assign row_data = forward_update ? writeback_data : update_data;

  // Arm the row if it belongs to the pending snapshot
  logic [15:0] rows_ready;

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      rows_ready[row] = arm_beats[row/2] & ~arm_rows[row];
    end
  end

  assign update_arming = update_valid && arm_enable && update_address[6:4] == arm_egress
                         && rows_ready[update_address[3:0]];

  // Take ownership of an egress port at its SNAPSHOT
  // An egress port is the old port of at most one active entry, so the port's
  // owner names the entry of every armed pair of the port.
  logic [7:0]            port_claimed;
  logic [7:0]            port_cleared;
  logic [7:0]            owner_valid;
  logic [ENTRY_BITS-1:0] owner_entry [8];
  logic                  group_claimed;
  logic                  owner_clock;

  assign group_claimed = snapshot_open && command_old_port[5:3] == GROUP;

  // Disarm a claimed port, and the port of a cancelled entry
  always_comb begin
    for (int egress = 0; egress < 8; egress++) begin
      port_claimed[egress] = group_claimed && command_old_port[2:0] == 3'(egress);
      port_cleared[egress] = port_claimed[egress]
                             || (cancel_fire && owner_valid[egress] && owner_entry[egress] == cancel_entry);
    end
  end

  clock_gate u_owner_gate (
    .clock       (core_clk),
    .enable      (group_claimed),
    .scan_en     (scan_en),
    .gated_clock (owner_clock)
  );

  always_ff @(posedge owner_clock) begin
    for (int egress = 0; egress < 8; egress++) begin
      if (port_claimed[egress]) begin
        owner_entry[egress] <= command_entry;
      end
    end
  end

  // Mark a port armed once the pending snapshot has armed all its rows
  // Drop a port whose entry moves to another old port, so that pairs left
  // armed there can no longer drain for the entry.
  logic [7:0] port_armed;
  logic       rows_all_armed;

  assign rows_all_armed = arm_pending && arm_rows == '1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      owner_valid <= '0;
      port_armed <= '0;
    end else begin
      for (int egress = 0; egress < 8; egress++) begin
        if (port_claimed[egress]) begin
          owner_valid[egress] <= 1'b1;
        end else if (snapshot_open && owner_valid[egress] && owner_entry[egress] == command_entry) begin
          owner_valid[egress] <= 1'b0;
        end

        if (port_cleared[egress]) begin
          port_armed[egress] <= 1'b0;
        end else if (rows_all_armed && arm_egress == 3'(egress)) begin
          port_armed[egress] <= 1'b1;
        end
      end
    end
  end

  // Find the armed pairs of the row
  // A pair of an armed row stays armed while its remaining count is above
  // zero, so the bank keeps armed rows rather than armed pairs. The rows of a
  // port still being armed come from the pending snapshot.
  logic [2:0] update_egress;
  logic       update_cleared;
  logic       update_pending;
  logic       update_row_armed;

  assign update_egress = update_address[6:4];
  assign update_cleared = port_cleared[update_egress];
  assign update_pending = arm_pending && arm_egress == update_egress && arm_rows[update_address[3:0]];
  assign update_row_armed = owner_valid[update_egress] && (port_armed[update_egress] || update_pending);

  // Count the departure and take it off an armed pair
  logic [1:0]            hit;
  logic [1:0]            pair_armed;
  logic [1:0]            pair_drained;
  logic [1:0]            arming_zero;
  logic [COUNT_BITS-1:0] departures [2];
  logic [COUNT_BITS-1:0] remaining [2];
  logic [COUNT_BITS-1:0] departures_next [2];
  logic [COUNT_BITS-1:0] arming_remaining [2];
  logic [COUNT_BITS-1:0] arming_counts [2];
  logic [COUNT_BITS-1:0] arming_carries [2];
  logic [COUNT_BITS-1:0] remaining_next [2];
  logic [63:0]           update_result;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      hit[half] = update_notice && update_half == half[0];
      departures[half] = row_data[32*half +: COUNT_BITS];
      remaining[half] = row_data[32*half+16 +: COUNT_BITS];
      departures_next[half] = departures[half] + COUNT_BITS'(hit[half]);
      pair_armed[half] = update_row_armed && !remaining[half][COUNT_BITS-1] && remaining[half] != '0;

      // Subtract the new departure count in one adder, the notice coming in as the carry
      arming_remaining[half] = arm_counts[COUNT_BITS*half +: COUNT_BITS] + ~departures[half]
                               + COUNT_BITS'(!hit[half]);

      if (update_arming) begin
        remaining_next[half] = arming_remaining[half];
      end else if (hit[half] && pair_armed[half]) begin
        remaining_next[half] = remaining[half] - COUNT_BITS'(1);
      end else begin
        remaining_next[half] = remaining[half];
      end

      update_result[32*half +: 32] = {remaining_next[half], departures_next[half]};
    end
  end

  // Test for a drained pair, remaining at zero or below
  // The test sits in the update stage so that the bank's report leaves from
  // registers. To keep it off the adder's carry chain, a zero sum is found from
  // the carries that it would need: each bit's half sum must equal the OR of the
  // two operand bits below it, or the carry in at bit 0.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      arming_counts[half] = arm_counts[COUNT_BITS*half +: COUNT_BITS];
      arming_carries[half] = {arming_counts[half][COUNT_BITS-2:0] | ~departures[half][COUNT_BITS-2:0],
                              !hit[half]};
      arming_zero[half] = (arming_counts[half] ^ ~departures[half]) == arming_carries[half];

      // A cancel or a claim of the port in this cycle drops the pair
      if (update_cleared) begin
        pair_drained[half] = 1'b0;
      end else if (update_arming) begin
        pair_drained[half] = arming_remaining[half][COUNT_BITS-1] || arming_zero[half];
      end else begin
        pair_drained[half] = hit[half] && update_row_armed && remaining[half] == COUNT_BITS'(1);
      end
    end
  end

  // Register the result for the write-back
  logic [1:0]            writeback_drained;
  logic [ENTRY_BITS-1:0] writeback_entry;
  logic                  update_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      writeback_valid <= 1'b0;
      writeback_drained <= 2'b00;
    end else begin
      writeback_valid <= update_notice | update_arming;
      writeback_drained <= pair_drained;
    end
  end

  clock_gate u_update_gate (
    .clock       (core_clk),
    .enable      (update_valid),
    .scan_en     (scan_en),
    .gated_clock (update_clock)
  );

  always_ff @(posedge update_clock) begin
    writeback_address <= update_address;
    writeback_data <= update_result;
    writeback_entry <= owner_entry[update_egress];
  end

  // Write the row, or zero during the sweep
  assign write_enable = sweep_active | writeback_valid;
  assign write_address = sweep_active ? sweep_address : writeback_address;
  assign write_data = sweep_active ? '0 : writeback_data;

  // Report the drained pairs of the row
  assign drained_pairs = writeback_drained;
  assign drained_row = writeback_address[3:0];
  assign drained_entry = writeback_entry;

  // Keep the last write, which the memory hides from a read on the same edge
  logic last_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= writeback_valid;
    end
  end

  clock_gate u_last_gate (
    .clock       (core_clk),
    .enable      (writeback_valid),
    .scan_en     (scan_en),
    .gated_clock (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_address <= writeback_address;
    last_data <= writeback_data;
  end

endmodule
