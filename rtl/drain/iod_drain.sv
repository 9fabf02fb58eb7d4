// Drain engine

module iod_drain
  import iod_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                            scan_out,

  input  logic [LINKS-1:0]                      departure_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LINKS*NOTICE_BITS-1:0]          departure_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                                  table_valid,
  input  logic [1:0]                            table_command,
  input  logic [ENTRY_BITS-1:0]                 table_entry,
  input  logic [EGRESS_BITS-1:0]                table_old_port,

  input  logic [SLICES-1:0]                     snapshot_valid,
  input  logic [SLICES-1:0]                     snapshot_beat,
  input  logic [SLICES*ENTRY_BITS-1:0]          snapshot_entry,
  input  logic [SLICES*4*COUNT_BITS-1:0]        snapshot_count,

  output logic [UNIT_PORTS*TABLE_ENTRIES-1:0]   drained_event,
  output logic                                  status_sweep_done,
  output logic                                  status_armed,
  output logic                                  status_cancel_done
);

  localparam int T = TABLE_ENTRIES;
  localparam int PAIRS = UNIT_PORTS * TABLE_ENTRIES;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Register the table command
  logic                   command_valid;
  logic [1:0]             command;
  logic [ENTRY_BITS-1:0]  command_entry;
  logic [EGRESS_BITS-1:0] command_old_port;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= table_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    command <= table_command;
    command_entry <= table_entry;
    command_old_port <= table_old_port;
  end

  logic snapshot_open;
  logic cancel_request;

  assign snapshot_open = command_valid && command == COMMAND_SNAPSHOT;
  assign cancel_request = command_valid && command == COMMAND_CANCEL;

  // Sweep the banks to zero after reset
  logic       sweep_active;
  logic [6:0] sweep_address;
  logic       notice_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      status_sweep_done <= 1'b0;
      notice_enable <= 1'b0;
    end else begin
      // Delay the enable to line up with the notice register, so that a notice
      // counts when status_sweep_done is high in its own cycle on the pins.
      notice_enable <= status_sweep_done;

      if (sweep_active) begin
        sweep_address <= sweep_address + 7'd1;
        if (sweep_address == '1) begin
          sweep_active <= 1'b0;
          status_sweep_done <= 1'b1;
        end
      end
    end
  end

  // Arm the pending snapshot
  logic [LINKS-1:0]        inject_request;
  logic [3:0]              inject_row;
  logic [LINKS-1:0]        inject_taken;
  logic [LINKS*4-1:0]      read_rows;
  logic [LINKS-1:0]        arm_enable;
  logic [2:0]              arm_egress;
  logic [LINKS-1:0]        arm_pending;
  logic [2*SLICES-1:0]     arm_beats;
  logic [15:0]             arm_rows;
  logic [2*COUNT_BITS-1:0] arm_counts;
  logic [LINKS-1:0]        update_arming;
  logic [LINKS*4-1:0]      update_rows;
  logic                    cancel_fire;
  logic [ENTRY_BITS-1:0]   cancel_entry;

  iod_drain_pending u_pending (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .snapshot_valid     (snapshot_valid),
    .snapshot_beat      (snapshot_beat),
    .snapshot_entry     (snapshot_entry),
    .snapshot_count     (snapshot_count),
    .snapshot_open      (snapshot_open),
    .cancel_request     (cancel_request),
    .command_entry      (command_entry),
    .command_old_port   (command_old_port),
    .notice_enable      (notice_enable),
    .inject_taken       (inject_taken),
    .read_rows          (read_rows),
    .update_arming      (update_arming),
    .update_rows        (update_rows),
    .inject_request     (inject_request),
    .inject_row         (inject_row),
    .arm_enable         (arm_enable),
    .arm_egress         (arm_egress),
    .arm_pending        (arm_pending),
    .arm_beats          (arm_beats),
    .arm_rows           (arm_rows),
    .arm_counts         (arm_counts),
    .cancel_fire        (cancel_fire),
    .cancel_entry       (cancel_entry),
    .status_armed       (status_armed),
    .status_cancel_done (status_cancel_done)
  );

  // Count the departures, one bank for each link
  logic [1:0]            bank_drained_pairs [LINKS];
  logic [3:0]            bank_drained_row [LINKS];
  logic [ENTRY_BITS-1:0] bank_drained_entry [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : g_bank
    iod_drain_bank #(
      .BANK (link)
    ) u_bank (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .scan_en           (scan_en),
      .departure_valid   (departure_valid[link]),
      .departure_ingress (departure_data[link*NOTICE_BITS+NOTICE_INGRESS_LSB +: NOTICE_INGRESS_BITS]),
      .departure_egress  (departure_data[link*NOTICE_BITS+NOTICE_EGRESS_LSB +: NOTICE_EGRESS_BITS]),
      .notice_enable     (notice_enable),
      .sweep_active      (sweep_active),
      .sweep_address     (sweep_address),
      .inject_request    (inject_request[link]),
      .inject_row        (inject_row),
      .inject_taken      (inject_taken[link]),
      .read_row          (read_rows[link*4 +: 4]),
      .arm_enable        (arm_enable[link]),
      .arm_egress        (arm_egress),
      .arm_pending       (arm_pending[link]),
      .arm_beats         (arm_beats),
      .arm_rows          (arm_rows),
      .arm_counts        (arm_counts),
      .update_arming     (update_arming[link]),
      .update_row        (update_rows[link*4 +: 4]),
      .snapshot_open     (snapshot_open),
      .command_entry     (command_entry),
      .command_old_port  (command_old_port),
      .cancel_fire       (cancel_fire),
      .cancel_entry      (cancel_entry),
      .drained_pairs     (bank_drained_pairs[link]),
      .drained_row       (bank_drained_row[link]),
      .drained_entry     (bank_drained_entry[link])
    );
  end

  // Spread the banks' drained pairs and a cancel over the event bits
  logic [PAIRS-1:0] drained_next;

  always_comb begin
    for (int port = 0; port < UNIT_PORTS; port++) begin
      for (int entry = 0; entry < T; entry++) begin
        drained_next[port*T+entry] = cancel_fire && cancel_entry == ENTRY_BITS'(entry);
        for (int link = 0; link < LINKS; link++) begin
          if (bank_drained_pairs[link][port%2] && bank_drained_row[link] == 4'(port/2)
              && bank_drained_entry[link] == ENTRY_BITS'(entry)) begin
            drained_next[port*T+entry] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drained_event <= '0;
    end else begin
      drained_event <= drained_next;
    end
  end

endmodule
