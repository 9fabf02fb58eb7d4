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
  input  logic [2:0]                            arm_egress,
  input  logic [15:0]                           arm_rows_ready,
  input  logic [2*COUNT_BITS-1:0]               arm_counts,
  input  logic [TABLE_ENTRIES-1:0]              arm_entry,
  output logic                                  update_arming,
  output logic [3:0]                            update_row,

  input  logic [TABLE_ENTRIES*EGRESS_BITS-1:0]  old_ports,
  input  logic [UNIT_PORTS*TABLE_ENTRIES-1:0]   armed,
  input  logic [TABLE_ENTRIES-1:0]              cancel_entries,
  output logic [UNIT_PORTS-1:0]                 armed_ports,
  output logic [UNIT_PORTS*TABLE_ENTRIES-1:0]   drained
);

  localparam int T = TABLE_ENTRIES;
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
  logic         forward_update;
  logic [63:0]  row_data;

  assign forward_update = writeback_valid && writeback_address == update_address;
  assign row_data = forward_update ? writeback_data : update_data;

  // Arm the row if it belongs to the pending snapshot
  assign update_arming = update_valid && arm_enable && update_address[6:4] == arm_egress
                         && arm_rows_ready[update_address[3:0]];

  // Find the entry that armed each pair of the row
  logic [T-1:0] entry_match;
  logic [T-1:0] stored_entry [2];
  logic [T-1:0] pair_entry [2];
  logic [T-1:0] writeback_entry [2];
  logic [T-1:0] writeback_armed [2];

  always_comb begin
    for (int entry = 0; entry < T; entry++) begin
      entry_match[entry] = old_ports[entry*EGRESS_BITS +: EGRESS_BITS] == {GROUP, update_address[6:4]};
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      stored_entry[half] = entry_match & armed[{update_address[3:0], half[0]}*T +: T];
      pair_entry[half] = forward_update ? writeback_armed[half] : stored_entry[half];
    end
  end

  // Count the departure and take it off an armed pair
  logic [1:0]            hit;
  logic [1:0]            tested;
  logic [COUNT_BITS-1:0] departures [2];
  logic [COUNT_BITS-1:0] remaining [2];
  logic [COUNT_BITS-1:0] departures_next [2];
  logic [COUNT_BITS-1:0] remaining_next [2];
  logic [T-1:0]          entry_next [2];
  logic [63:0]           update_result;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      hit[half] = update_notice && update_half == half[0];
      tested[half] = update_arming | hit[half];
      departures[half] = row_data[32*half +: COUNT_BITS];
      remaining[half] = row_data[32*half+16 +: COUNT_BITS];
      departures_next[half] = departures[half] + COUNT_BITS'(hit[half]);

      // Subtract the new departure count in one adder, the notice coming in as the carry
      if (update_arming) begin
        remaining_next[half] = arm_counts[COUNT_BITS*half +: COUNT_BITS] + ~departures[half]
                               + COUNT_BITS'(!hit[half]);
        entry_next[half] = arm_entry & ~cancel_entries;
      end else begin
        remaining_next[half] = remaining[half] - COUNT_BITS'(hit[half] && pair_entry[half] != '0);
        entry_next[half] = pair_entry[half] & ~cancel_entries;
      end

      update_result[32*half +: 32] = {remaining_next[half], departures_next[half]};
    end
  end

  // Register the result for the write-back
  logic [1:0] writeback_tested;
  logic       writeback_arming;
  logic       update_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      writeback_valid <= 1'b0;
      writeback_arming <= 1'b0;
      writeback_tested <= 2'b00;
    end else begin
      writeback_valid <= update_notice | update_arming;
      writeback_arming <= update_arming;
      writeback_tested <= tested;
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
    writeback_entry[0] <= entry_next[0];
    writeback_entry[1] <= entry_next[1];
  end

  // Write the row, or zero during the sweep
  assign write_enable = sweep_active | writeback_valid;
  assign write_address = sweep_active ? sweep_address : writeback_address;
  assign write_data = sweep_active ? '0 : writeback_data;

  // Test for a drained pair, remaining at zero or below
  logic [1:0]   pair_drained;
  logic [1:0]   pair_armed;
  logic [T-1:0] drained_entry [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      pair_drained[half] = writeback_tested[half]
                           && (writeback_data[32*half+31] || writeback_data[32*half+16 +: COUNT_BITS] == '0);
      pair_armed[half] = writeback_arming && !pair_drained[half];
      drained_entry[half] = pair_drained[half] ? writeback_entry[half] : '0;
      writeback_armed[half] = pair_drained[half] ? '0 : writeback_entry[half];
    end
  end

  // Spread the row's two pairs over the unit's ports
  always_comb begin
    drained = '0;
    armed_ports = '0;
    for (int port = 0; port < UNIT_PORTS; port++) begin
      if (writeback_address[3:0] == 4'(port / 2)) begin
        drained[port*T +: T] = drained_entry[port % 2];
        armed_ports[port] = pair_armed[port % 2];
      end
    end
  end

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
