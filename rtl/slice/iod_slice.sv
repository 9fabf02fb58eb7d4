// Ingress slice

module iod_slice
  import iod_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,
  input  logic [7:0]                           scan_in,
  output logic [7:0]                           scan_out,
  input  logic                                 descriptor_in_valid,
  input  logic [DESCRIPTOR_BITS-1:0]           descriptor_in_data,
  output logic                                 descriptor_in_ready,
  output logic                                 enqueue_out_valid,
  output logic [DESCRIPTOR_BITS-1:0]           enqueue_out_data,
  input  logic                                 enqueue_out_ready,
  input  logic                                 table_valid,
  input  logic [1:0]                           table_command,
  input  logic [ENTRY_BITS-1:0]                table_entry,
  input  logic [D_ID_BITS-1:0]                 table_value,
  input  logic [D_ID_BITS-1:0]                 table_mask,
  input  logic [EGRESS_BITS-1:0]               table_old_port,
  input  logic [EGRESS_BITS-1:0]               table_new_port,
  input  logic                                 table_enable,
  output logic                                 snapshot_valid,
  output logic                                 snapshot_beat,
  output logic [ENTRY_BITS-1:0]                snapshot_entry,
  output logic [4*COUNT_BITS-1:0]              snapshot_count,
  input  logic [SLICE_PORTS*TABLE_ENTRIES-1:0] drained_event,
  output logic                                 status_sweep_done,
  output logic [TABLE_ENTRIES-1:0]             status_busy,
  output logic                                 status_multiple_hit,
  output logic                                 status_full
);

  // A marker carries its entry in the bits above the source field
  localparam int MARKER_ENTRY_LSB = SOURCE_LSB + SOURCE_BITS;
  localparam int QUEUES = SLICE_PORTS * TABLE_ENTRIES;

  logic                       head_valid;
  logic                       head_marker;
  logic [DESCRIPTOR_BITS-1:0] head_data;
  logic                       advance;
  logic                       match_valid;
  logic                       match_marker;
  logic [DESCRIPTOR_BITS-1:0] match_data;
  logic [QUEUES-1:0]          match_queue;
  logic                       match_moves;
  logic                       pass_match;
  logic                       descriptor_passed;
  logic                       release_issue;
  logic [ROW_BITS-1:0]        release_row;
  logic                       append;
  logic                       append_link;
  logic [ROW_BITS-1:0]        append_tail;
  logic [ROW_BITS-1:0]        free_row;
  logic [ROW_BITS-1:0]        next_row;
  logic [DESCRIPTOR_BITS-1:0] store_data;
  logic [TABLE_ENTRIES-1:0]   active;
  logic                       decision_ready;
  logic                       out_occupied;
  logic                       out_marker;
  logic                       out_transfer;
  logic                       sweep_active;
  logic [ROW_BITS-1:0]        sweep_index;
  logic [7:0]                 unused_scan_in;

  // Scan chains are stitched in the layout
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  iod_slice_input #(
    .MARKER_ENTRY_LSB (MARKER_ENTRY_LSB)
  ) u_input (
    .clock               (core_clk),
    .reset_n             (core_rst_n),
    .scan_en             (scan_en),
    .descriptor_in_valid (descriptor_in_valid),
    .descriptor_in_data  (descriptor_in_data),
    .descriptor_in_ready (descriptor_in_ready),
    .table_valid         (table_valid),
    .table_command       (table_command),
    .table_entry         (table_entry),
    .table_old_port      (table_old_port),
    .table_enable        (table_enable),
    .sweep_done          (status_sweep_done),
    .advance             (advance),
    .row_returned        (release_issue),
    .descriptor_passed   (descriptor_passed),
    .head_valid          (head_valid),
    .head_marker         (head_marker),
    .head_data           (head_data),
    .status_full         (status_full)
  );

  iod_slice_match u_match (
    .clock               (core_clk),
    .reset_n             (core_rst_n),
    .scan_en             (scan_en),
    .table_valid         (table_valid),
    .table_command       (table_command),
    .table_entry         (table_entry),
    .table_value         (table_value),
    .table_mask          (table_mask),
    .table_new_port      (table_new_port),
    .active              (active),
    .head_valid          (head_valid),
    .head_marker         (head_marker),
    .head_data           (head_data),
    .match_moves         (match_moves),
    .advance             (advance),
    .match_valid         (match_valid),
    .match_marker        (match_marker),
    .match_data          (match_data),
    .match_queue         (match_queue),
    .status_multiple_hit (status_multiple_hit)
  );

  iod_slice_hold u_hold (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .scan_en           (scan_en),
    .table_valid       (table_valid),
    .table_command     (table_command),
    .table_entry       (table_entry),
    .drained_event     (drained_event),
    .match_valid       (match_valid),
    .match_marker      (match_marker),
    .match_queue       (match_queue),
    .decision_ready    (decision_ready),
    .free_row          (free_row),
    .next_row          (next_row),
    .match_moves       (match_moves),
    .pass_match        (pass_match),
    .descriptor_passed (descriptor_passed),
    .release_issue     (release_issue),
    .release_row       (release_row),
    .append            (append),
    .append_link       (append_link),
    .append_tail       (append_tail),
    .active            (active),
    .status_busy       (status_busy)
  );

  iod_slice_store u_store (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .sweep_active  (sweep_active),
    .sweep_index   (sweep_index),
    .append        (append),
    .append_link   (append_link),
    .append_tail   (append_tail),
    .append_data   (match_data),
    .release_issue (release_issue),
    .release_row   (release_row),
    .free_row      (free_row),
    .next_row      (next_row),
    .read_data     (store_data)
  );

  iod_slice_output u_output (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .scan_en           (scan_en),
    .pass_match        (pass_match),
    .release_issue     (release_issue),
    .match_marker      (match_marker),
    .match_data        (match_data),
    .store_data        (store_data),
    .decision_ready    (decision_ready),
    .enqueue_out_valid (enqueue_out_valid),
    .enqueue_out_data  (enqueue_out_data),
    .enqueue_out_ready (enqueue_out_ready),
    .head_occupied     (out_occupied),
    .head_marker       (out_marker),
    .head_transfer     (out_transfer)
  );

  iod_slice_counter u_counter (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .scan_en           (scan_en),
    .head_occupied     (out_occupied),
    .head_transfer     (out_transfer),
    .head_marker       (out_marker),
    .head_egress       (enqueue_out_data[EGRESS_LSB +: EGRESS_BITS]),
    .head_source       (enqueue_out_data[SOURCE_LSB +: SOURCE_BITS]),
    .head_entry        (enqueue_out_data[MARKER_ENTRY_LSB +: ENTRY_BITS]),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .status_sweep_done (status_sweep_done),
    .snapshot_valid    (snapshot_valid),
    .snapshot_beat     (snapshot_beat),
    .snapshot_entry    (snapshot_entry),
    .snapshot_count    (snapshot_count)
  );

endmodule
