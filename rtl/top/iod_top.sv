// In-order delivery unit top

module iod_top
  import iod_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  axi_clk,
  input  logic                                  core_rst_n,
  input  logic                                  axi_rst_n,

  // Descriptors and departures
  input  logic [SLICES-1:0]                     descriptor_in_valid,
  input  logic [SLICES*DESCRIPTOR_BITS-1:0]     descriptor_in_data,
  output logic [SLICES-1:0]                     descriptor_in_ready,
  output logic [SLICES-1:0]                     enqueue_out_valid,
  output logic [SLICES*DESCRIPTOR_BITS-1:0]     enqueue_out_data,
  input  logic [SLICES-1:0]                     enqueue_out_ready,
  input  logic [LINKS-1:0]                      departure_valid,
  input  logic [LINKS*NOTICE_BITS-1:0]          departure_data,

  // AXI4-Lite
  input  logic                                  axi_awvalid,
  output logic                                  axi_awready,
  input  logic [11:0]                           axi_awaddr,
  input  logic                                  axi_wvalid,
  output logic                                  axi_wready,
  input  logic [31:0]                           axi_wdata,
  input  logic [3:0]                            axi_wstrb,
  output logic                                  axi_bvalid,
  input  logic                                  axi_bready,
  output logic [1:0]                            axi_bresp,
  input  logic                                  axi_arvalid,
  output logic                                  axi_arready,
  input  logic [11:0]                           axi_araddr,
  output logic                                  axi_rvalid,
  input  logic                                  axi_rready,
  output logic [31:0]                           axi_rdata,
  output logic [1:0]                            axi_rresp,
  output logic                                  axi_irq,

  // Scan
  input  logic                                  scan_en,
  input  logic [7:0]                            scan_in,
  output logic [7:0]                            scan_out
);

  localparam int EVENT_BITS = SLICE_PORTS * TABLE_ENTRIES;
  localparam int SNAPSHOT_BITS = 64;
  localparam int SLICE_TABLE_BITS = 1 + 2 + ENTRY_BITS + 24 + 24 + 6 + 6 + 1;
  localparam int DRAIN_TABLE_BITS = 1 + 2 + ENTRY_BITS + 6;
  localparam int SLICE_STATUS_BITS = 1 + TABLE_ENTRIES + 1 + 1;
  localparam int DRAIN_STATUS_BITS = 3;
  localparam int SNAPSHOT_BUS_BITS = 1 + 1 + ENTRY_BITS + SNAPSHOT_BITS;

  // Register the core reset
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // Slave to register file crossing
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [23:0] request_data;
  logic        request_strobe_full;
  logic        access_idle;
  logic        access_acknowledge;
  logic        access_error;
  logic [31:0] access_data;
  logic        interrupt;

  // Control signals
  logic                                 core_ready;
  logic [TABLE_ENTRIES-1:0]             busy;
  logic                                 multiple_hit;
  logic [SLICES-1:0]                    store_full;
  logic                                 drain_armed;
  logic                                 drain_cancel_done;
  logic                                 command_start;
  logic                                 command_snapshot;
  logic [ENTRY_BITS-1:0]                command_entry;
  logic                                 command_done;
  logic                                 command_error;
  logic                                 error_arm_overlap;
  logic                                 error_arm_old_port;
  logic                                 error_arm_busy;
  logic                                 error_snapshot_state;
  logic                                 error_timeout;
  logic                                 snapshot_busy;
  logic                                 cancel_busy;
  logic [TABLE_ENTRIES-1:0][2:0]        entry_state;
  logic                                 allow_overlap;
  logic [15:0]                          timeout;
  logic [TABLE_ENTRIES-1:0][23:0]       entry_value;
  logic [TABLE_ENTRIES-1:0][23:0]       entry_mask;
  logic [TABLE_ENTRIES-1:0][5:0]        entry_old_port;
  logic [TABLE_ENTRIES-1:0][5:0]        entry_new_port;

  // Table bus at the control region
  logic                  table_valid;
  logic [1:0]            table_command;
  logic [ENTRY_BITS-1:0] table_entry;
  logic [23:0]           table_value;
  logic [23:0]           table_mask;
  logic [5:0]            table_old_port;
  logic [5:0]            table_new_port;

  // AXI slave
  iod_axi_slave u_axi_slave (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_irq             (axi_irq),
    .core_ready          (core_ready),
    .access_idle         (access_idle),
    .access_acknowledge  (access_acknowledge),
    .access_error        (access_error),
    .access_data         (access_data),
    .interrupt           (interrupt),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full)
  );

  // Register file
  iod_register_file u_register_file (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .request_strobe_full  (request_strobe_full),
    .access_idle          (access_idle),
    .access_acknowledge   (access_acknowledge),
    .access_error         (access_error),
    .access_data          (access_data),
    .interrupt            (interrupt),
    .core_ready           (core_ready),
    .snapshot_busy        (snapshot_busy),
    .cancel_busy          (cancel_busy),
    .store_full           (store_full),
    .multiple_hit         (multiple_hit),
    .entry_state          (entry_state),
    .command_start        (command_start),
    .command_snapshot     (command_snapshot),
    .command_entry        (command_entry),
    .command_done         (command_done),
    .command_error        (command_error),
    .error_arm_overlap    (error_arm_overlap),
    .error_arm_old_port   (error_arm_old_port),
    .error_arm_busy       (error_arm_busy),
    .error_snapshot_state (error_snapshot_state),
    .error_timeout        (error_timeout),
    .allow_overlap        (allow_overlap),
    .timeout              (timeout),
    .entry_value          (entry_value),
    .entry_mask           (entry_mask),
    .entry_old_port       (entry_old_port),
    .entry_new_port       (entry_new_port)
  );

  // Sequencer
  iod_sequencer u_sequencer (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .command_start        (command_start),
    .command_snapshot     (command_snapshot),
    .command_entry        (command_entry),
    .command_done         (command_done),
    .command_error        (command_error),
    .entry_value          (entry_value),
    .entry_mask           (entry_mask),
    .entry_old_port       (entry_old_port),
    .entry_new_port       (entry_new_port),
    .allow_overlap        (allow_overlap),
    .timeout              (timeout),
    .busy                 (busy),
    .drain_armed          (drain_armed),
    .drain_cancel_done    (drain_cancel_done),
    .entry_state          (entry_state),
    .snapshot_busy        (snapshot_busy),
    .cancel_busy          (cancel_busy),
    .error_arm_overlap    (error_arm_overlap),
    .error_arm_old_port   (error_arm_old_port),
    .error_arm_busy       (error_arm_busy),
    .error_snapshot_state (error_snapshot_state),
    .error_timeout        (error_timeout),
    .table_valid          (table_valid),
    .table_command        (table_command),
    .table_entry          (table_entry),
    .table_value          (table_value),
    .table_mask           (table_mask),
    .table_old_port       (table_old_port),
    .table_new_port       (table_new_port)
  );

  // Station buses
  logic [SLICES-1:0]                        slice_reset_n;
  logic                                     drain_reset_n;
  logic [SLICE_TABLE_BITS-1:0]              slice_table_source;
  logic [SLICES-1:0][SLICE_TABLE_BITS-1:0]  slice_table;
  logic [DRAIN_TABLE_BITS-1:0]              drain_table_source;
  logic [DRAIN_TABLE_BITS-1:0]              drain_table;
  logic [SLICES-1:0][SLICE_STATUS_BITS-1:0] slice_status;
  logic [SLICES-1:0][SLICE_STATUS_BITS-1:0] slice_status_station;
  logic [DRAIN_STATUS_BITS-1:0]             drain_status;
  logic [DRAIN_STATUS_BITS-1:0]             drain_status_station;
  logic [SLICES-1:0][SNAPSHOT_BUS_BITS-1:0] slice_snapshot;
  logic [SNAPSHOT_BUS_BITS-1:0]             snapshot_relay_slice0;
  logic [SNAPSHOT_BUS_BITS-1:0]             snapshot_relay_slice3;
  logic [SLICES-1:0][SNAPSHOT_BUS_BITS-1:0] drain_snapshot;
  logic [SLICES-1:0][EVENT_BITS-1:0]        drain_drained;
  logic [EVENT_BITS-1:0]                    drained_relay_slice0;
  logic [EVENT_BITS-1:0]                    drained_relay_slice3;
  logic [SLICES-1:0][EVENT_BITS-1:0]        slice_drained;
  logic [SLICES-1:0][7:0]                   slice_scan_out;
  logic [7:0]                               drain_scan_out;

  // Table bus sources
  assign slice_table_source = {
    core_ready,
    table_new_port,
    table_old_port,
    table_mask,
    table_value,
    table_entry,
    table_command,
    table_valid
  };

  assign drain_table_source = {
    table_old_port,
    table_entry,
    table_command,
    table_valid
  };

  // Status from the stations
  logic [SLICES-1:0]                    slice_sweep_done;
  logic [SLICES-1:0][TABLE_ENTRIES-1:0] slice_busy;
  logic [SLICES-1:0]                    slice_multiple_hit;
  logic [SLICES-1:0]                    slice_full;

  for (genvar s = 0; s < SLICES; s++) begin : gen_status
    assign slice_sweep_done[s] = slice_status_station[s][0];
    assign slice_busy[s] = slice_status_station[s][1 +: TABLE_ENTRIES];
    assign slice_multiple_hit[s] = slice_status_station[s][TABLE_ENTRIES + 1];
    assign slice_full[s] = slice_status_station[s][TABLE_ENTRIES + 2];
  end

  iod_status_collect u_status_collect (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .slice_sweep_done   (slice_sweep_done),
    .slice_busy         (slice_busy),
    .slice_multiple_hit (slice_multiple_hit),
    .slice_full         (slice_full),
    .drain_sweep_done   (drain_status_station[0]),
    .drain_armed        (drain_status_station[1]),
    .drain_cancel_done  (drain_status_station[2]),
    .core_ready         (core_ready),
    .busy               (busy),
    .multiple_hit       (multiple_hit),
    .store_full         (store_full),
    .armed              (drain_armed),
    .cancel_done        (drain_cancel_done)
  );

  // Reset stations
  iod_station #(
    .WIDTH (1)
  ) u_reset_station_slice0 (
    .clock    (core_clk),
    .data_in  (core_reset_n),
    .data_out (slice_reset_n[0])
  );

  iod_station #(
    .WIDTH (1)
  ) u_reset_station_slice1 (
    .clock    (core_clk),
    .data_in  (core_reset_n),
    .data_out (slice_reset_n[1])
  );

  iod_station #(
    .WIDTH (1)
  ) u_reset_station_slice2 (
    .clock    (core_clk),
    .data_in  (core_reset_n),
    .data_out (slice_reset_n[2])
  );

  iod_station #(
    .WIDTH (1)
  ) u_reset_station_slice3 (
    .clock    (core_clk),
    .data_in  (core_reset_n),
    .data_out (slice_reset_n[3])
  );

  iod_station #(
    .WIDTH (1)
  ) u_reset_station_drain (
    .clock    (core_clk),
    .data_in  (core_reset_n),
    .data_out (drain_reset_n)
  );

  // Table stations
  iod_station #(
    .WIDTH (SLICE_TABLE_BITS)
  ) u_table_station_slice0 (
    .clock    (core_clk),
    .data_in  (slice_table_source),
    .data_out (slice_table[0])
  );

  iod_station #(
    .WIDTH (SLICE_TABLE_BITS)
  ) u_table_station_slice1 (
    .clock    (core_clk),
    .data_in  (slice_table_source),
    .data_out (slice_table[1])
  );

  iod_station #(
    .WIDTH (SLICE_TABLE_BITS)
  ) u_table_station_slice2 (
    .clock    (core_clk),
    .data_in  (slice_table_source),
    .data_out (slice_table[2])
  );

  iod_station #(
    .WIDTH (SLICE_TABLE_BITS)
  ) u_table_station_slice3 (
    .clock    (core_clk),
    .data_in  (slice_table_source),
    .data_out (slice_table[3])
  );

  iod_station #(
    .WIDTH (DRAIN_TABLE_BITS)
  ) u_table_station_drain (
    .clock    (core_clk),
    .data_in  (drain_table_source),
    .data_out (drain_table)
  );

  // Status stations
  iod_station #(
    .WIDTH (SLICE_STATUS_BITS)
  ) u_status_station_slice0 (
    .clock    (core_clk),
    .data_in  (slice_status[0]),
    .data_out (slice_status_station[0])
  );

  iod_station #(
    .WIDTH (SLICE_STATUS_BITS)
  ) u_status_station_slice1 (
    .clock    (core_clk),
    .data_in  (slice_status[1]),
    .data_out (slice_status_station[1])
  );

  iod_station #(
    .WIDTH (SLICE_STATUS_BITS)
  ) u_status_station_slice2 (
    .clock    (core_clk),
    .data_in  (slice_status[2]),
    .data_out (slice_status_station[2])
  );

  iod_station #(
    .WIDTH (SLICE_STATUS_BITS)
  ) u_status_station_slice3 (
    .clock    (core_clk),
    .data_in  (slice_status[3]),
    .data_out (slice_status_station[3])
  );

  iod_station #(
    .WIDTH (DRAIN_STATUS_BITS)
  ) u_status_station_drain (
    .clock    (core_clk),
    .data_in  (drain_status),
    .data_out (drain_status_station)
  );

  // Snapshot stations, with a second one beside u_drain for the end slices
  iod_station #(
    .WIDTH (SNAPSHOT_BUS_BITS)
  ) u_snapshot_station_slice0 (
    .clock    (core_clk),
    .data_in  (slice_snapshot[0]),
    .data_out (snapshot_relay_slice0)
  );

  iod_station #(
    .WIDTH (SNAPSHOT_BUS_BITS)
  ) u_snapshot_station_slice1 (
    .clock    (core_clk),
    .data_in  (slice_snapshot[1]),
    .data_out (drain_snapshot[1])
  );

  iod_station #(
    .WIDTH (SNAPSHOT_BUS_BITS)
  ) u_snapshot_station_slice2 (
    .clock    (core_clk),
    .data_in  (slice_snapshot[2]),
    .data_out (drain_snapshot[2])
  );

  iod_station #(
    .WIDTH (SNAPSHOT_BUS_BITS)
  ) u_snapshot_station_slice3 (
    .clock    (core_clk),
    .data_in  (slice_snapshot[3]),
    .data_out (snapshot_relay_slice3)
  );

  iod_station #(
    .WIDTH (SNAPSHOT_BUS_BITS)
  ) u_snapshot_station_drain_slice0 (
    .clock    (core_clk),
    .data_in  (snapshot_relay_slice0),
    .data_out (drain_snapshot[0])
  );

  iod_station #(
    .WIDTH (SNAPSHOT_BUS_BITS)
  ) u_snapshot_station_drain_slice3 (
    .clock    (core_clk),
    .data_in  (snapshot_relay_slice3),
    .data_out (drain_snapshot[3])
  );

  // Drained event stations, with a second one beside u_drain for the end slices
  iod_station #(
    .WIDTH (EVENT_BITS)
  ) u_drained_station_drain_slice0 (
    .clock    (core_clk),
    .data_in  (drain_drained[0]),
    .data_out (drained_relay_slice0)
  );

  iod_station #(
    .WIDTH (EVENT_BITS)
  ) u_drained_station_drain_slice3 (
    .clock    (core_clk),
    .data_in  (drain_drained[3]),
    .data_out (drained_relay_slice3)
  );

  iod_station #(
    .WIDTH (EVENT_BITS)
  ) u_drained_station_slice0 (
    .clock    (core_clk),
    .data_in  (drained_relay_slice0),
    .data_out (slice_drained[0])
  );

  iod_station #(
    .WIDTH (EVENT_BITS)
  ) u_drained_station_slice1 (
    .clock    (core_clk),
    .data_in  (drain_drained[1]),
    .data_out (slice_drained[1])
  );

  iod_station #(
    .WIDTH (EVENT_BITS)
  ) u_drained_station_slice2 (
    .clock    (core_clk),
    .data_in  (drain_drained[2]),
    .data_out (slice_drained[2])
  );

  iod_station #(
    .WIDTH (EVENT_BITS)
  ) u_drained_station_slice3 (
    .clock    (core_clk),
    .data_in  (drained_relay_slice3),
    .data_out (slice_drained[3])
  );

  // Hold each slice's ready low while its reset pin is low. The slice's ready
  // is a register and falls only one cycle after that pin.
  logic [SLICES-1:0] slice_ready;

  assign descriptor_in_ready = slice_ready & slice_reset_n;

  // Slices
  iod_slice u_slice0 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_reset_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (slice_scan_out[0]),
    .descriptor_in_valid (descriptor_in_valid[0]),
    .descriptor_in_data  (descriptor_in_data[0*DESCRIPTOR_BITS +: DESCRIPTOR_BITS]),
    .descriptor_in_ready (slice_ready[0]),
    .enqueue_out_valid   (enqueue_out_valid[0]),
    .enqueue_out_data    (enqueue_out_data[0*DESCRIPTOR_BITS +: DESCRIPTOR_BITS]),
    .enqueue_out_ready   (enqueue_out_ready[0]),
    .table_valid         (slice_table[0][0]),
    .table_command       (slice_table[0][1 +: 2]),
    .table_entry         (slice_table[0][3 +: ENTRY_BITS]),
    .table_value         (slice_table[0][3 + ENTRY_BITS +: 24]),
    .table_mask          (slice_table[0][27 + ENTRY_BITS +: 24]),
    .table_old_port      (slice_table[0][51 + ENTRY_BITS +: 6]),
    .table_new_port      (slice_table[0][57 + ENTRY_BITS +: 6]),
    .table_enable        (slice_table[0][63 + ENTRY_BITS]),
    .snapshot_valid      (slice_snapshot[0][0]),
    .snapshot_beat       (slice_snapshot[0][1]),
    .snapshot_entry      (slice_snapshot[0][2 +: ENTRY_BITS]),
    .snapshot_count      (slice_snapshot[0][2 + ENTRY_BITS +: SNAPSHOT_BITS]),
    .drained_event       (slice_drained[0]),
    .status_sweep_done   (slice_status[0][0]),
    .status_busy         (slice_status[0][1 +: TABLE_ENTRIES]),
    .status_multiple_hit (slice_status[0][TABLE_ENTRIES + 1]),
    .status_full         (slice_status[0][TABLE_ENTRIES + 2])
  );

  iod_slice u_slice1 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_reset_n[1]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_out[0]),
    .scan_out            (slice_scan_out[1]),
    .descriptor_in_valid (descriptor_in_valid[1]),
    .descriptor_in_data  (descriptor_in_data[1*DESCRIPTOR_BITS +: DESCRIPTOR_BITS]),
    .descriptor_in_ready (slice_ready[1]),
    .enqueue_out_valid   (enqueue_out_valid[1]),
    .enqueue_out_data    (enqueue_out_data[1*DESCRIPTOR_BITS +: DESCRIPTOR_BITS]),
    .enqueue_out_ready   (enqueue_out_ready[1]),
    .table_valid         (slice_table[1][0]),
    .table_command       (slice_table[1][1 +: 2]),
    .table_entry         (slice_table[1][3 +: ENTRY_BITS]),
    .table_value         (slice_table[1][3 + ENTRY_BITS +: 24]),
    .table_mask          (slice_table[1][27 + ENTRY_BITS +: 24]),
    .table_old_port      (slice_table[1][51 + ENTRY_BITS +: 6]),
    .table_new_port      (slice_table[1][57 + ENTRY_BITS +: 6]),
    .table_enable        (slice_table[1][63 + ENTRY_BITS]),
    .snapshot_valid      (slice_snapshot[1][0]),
    .snapshot_beat       (slice_snapshot[1][1]),
    .snapshot_entry      (slice_snapshot[1][2 +: ENTRY_BITS]),
    .snapshot_count      (slice_snapshot[1][2 + ENTRY_BITS +: SNAPSHOT_BITS]),
    .drained_event       (slice_drained[1]),
    .status_sweep_done   (slice_status[1][0]),
    .status_busy         (slice_status[1][1 +: TABLE_ENTRIES]),
    .status_multiple_hit (slice_status[1][TABLE_ENTRIES + 1]),
    .status_full         (slice_status[1][TABLE_ENTRIES + 2])
  );

  iod_slice u_slice2 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_reset_n[2]),
    .scan_en             (scan_en),
    .scan_in             (drain_scan_out),
    .scan_out            (slice_scan_out[2]),
    .descriptor_in_valid (descriptor_in_valid[2]),
    .descriptor_in_data  (descriptor_in_data[2*DESCRIPTOR_BITS +: DESCRIPTOR_BITS]),
    .descriptor_in_ready (slice_ready[2]),
    .enqueue_out_valid   (enqueue_out_valid[2]),
    .enqueue_out_data    (enqueue_out_data[2*DESCRIPTOR_BITS +: DESCRIPTOR_BITS]),
    .enqueue_out_ready   (enqueue_out_ready[2]),
    .table_valid         (slice_table[2][0]),
    .table_command       (slice_table[2][1 +: 2]),
    .table_entry         (slice_table[2][3 +: ENTRY_BITS]),
    .table_value         (slice_table[2][3 + ENTRY_BITS +: 24]),
    .table_mask          (slice_table[2][27 + ENTRY_BITS +: 24]),
    .table_old_port      (slice_table[2][51 + ENTRY_BITS +: 6]),
    .table_new_port      (slice_table[2][57 + ENTRY_BITS +: 6]),
    .table_enable        (slice_table[2][63 + ENTRY_BITS]),
    .snapshot_valid      (slice_snapshot[2][0]),
    .snapshot_beat       (slice_snapshot[2][1]),
    .snapshot_entry      (slice_snapshot[2][2 +: ENTRY_BITS]),
    .snapshot_count      (slice_snapshot[2][2 + ENTRY_BITS +: SNAPSHOT_BITS]),
    .drained_event       (slice_drained[2]),
    .status_sweep_done   (slice_status[2][0]),
    .status_busy         (slice_status[2][1 +: TABLE_ENTRIES]),
    .status_multiple_hit (slice_status[2][TABLE_ENTRIES + 1]),
    .status_full         (slice_status[2][TABLE_ENTRIES + 2])
  );

  iod_slice u_slice3 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_reset_n[3]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_out[2]),
    .scan_out            (slice_scan_out[3]),
    .descriptor_in_valid (descriptor_in_valid[3]),
    .descriptor_in_data  (descriptor_in_data[3*DESCRIPTOR_BITS +: DESCRIPTOR_BITS]),
    .descriptor_in_ready (slice_ready[3]),
    .enqueue_out_valid   (enqueue_out_valid[3]),
    .enqueue_out_data    (enqueue_out_data[3*DESCRIPTOR_BITS +: DESCRIPTOR_BITS]),
    .enqueue_out_ready   (enqueue_out_ready[3]),
    .table_valid         (slice_table[3][0]),
    .table_command       (slice_table[3][1 +: 2]),
    .table_entry         (slice_table[3][3 +: ENTRY_BITS]),
    .table_value         (slice_table[3][3 + ENTRY_BITS +: 24]),
    .table_mask          (slice_table[3][27 + ENTRY_BITS +: 24]),
    .table_old_port      (slice_table[3][51 + ENTRY_BITS +: 6]),
    .table_new_port      (slice_table[3][57 + ENTRY_BITS +: 6]),
    .table_enable        (slice_table[3][63 + ENTRY_BITS]),
    .snapshot_valid      (slice_snapshot[3][0]),
    .snapshot_beat       (slice_snapshot[3][1]),
    .snapshot_entry      (slice_snapshot[3][2 +: ENTRY_BITS]),
    .snapshot_count      (slice_snapshot[3][2 + ENTRY_BITS +: SNAPSHOT_BITS]),
    .drained_event       (slice_drained[3]),
    .status_sweep_done   (slice_status[3][0]),
    .status_busy         (slice_status[3][1 +: TABLE_ENTRIES]),
    .status_multiple_hit (slice_status[3][TABLE_ENTRIES + 1]),
    .status_full         (slice_status[3][TABLE_ENTRIES + 2])
  );

  // Drain engine
  logic [SLICES-1:0]                   drain_snapshot_valid;
  logic [SLICES-1:0]                   drain_snapshot_beat;
  logic [SLICES*ENTRY_BITS-1:0]        drain_snapshot_entry;
  logic [SLICES*SNAPSHOT_BITS-1:0]     drain_snapshot_count;

  for (genvar s = 0; s < SLICES; s++) begin : gen_snapshot
    assign drain_snapshot_valid[s] = drain_snapshot[s][0];
    assign drain_snapshot_beat[s] = drain_snapshot[s][1];
    assign drain_snapshot_entry[s*ENTRY_BITS +: ENTRY_BITS] = drain_snapshot[s][2 +: ENTRY_BITS];
    assign drain_snapshot_count[s*SNAPSHOT_BITS +: SNAPSHOT_BITS] = drain_snapshot[s][2 + ENTRY_BITS +: SNAPSHOT_BITS];
  end

  iod_drain u_drain (
    .core_clk           (core_clk),
    .core_rst_n         (drain_reset_n),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_out[1]),
    .scan_out           (drain_scan_out),
    .departure_valid    (departure_valid),
    .departure_data     (departure_data),
    .table_valid        (drain_table[0]),
    .table_command      (drain_table[1 +: 2]),
    .table_entry        (drain_table[3 +: ENTRY_BITS]),
    .table_old_port     (drain_table[3 + ENTRY_BITS +: 6]),
    .snapshot_valid     (drain_snapshot_valid),
    .snapshot_beat      (drain_snapshot_beat),
    .snapshot_entry     (drain_snapshot_entry),
    .snapshot_count     (drain_snapshot_count),
    .drained_event      (drain_drained),
    .status_sweep_done  (drain_status[0]),
    .status_armed       (drain_status[1]),
    .status_cancel_done (drain_status[2])
  );

  // Scan chains leave through the east slice
  assign scan_out = slice_scan_out[3];

endmodule
