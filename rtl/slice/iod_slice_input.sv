// Slice input stage

module iod_slice_input
  import iod_pkg::*;
#(
  parameter int MARKER_ENTRY_LSB = SOURCE_LSB + SOURCE_BITS
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       descriptor_in_valid,
  input  logic [DESCRIPTOR_BITS-1:0] descriptor_in_data,
  output logic                       descriptor_in_ready,
  input  logic                       table_valid,
  input  logic [1:0]                 table_command,
  input  logic [ENTRY_BITS-1:0]      table_entry,
  input  logic [EGRESS_BITS-1:0]     table_old_port,
  input  logic                       table_enable,
  input  logic                       sweep_done,
  input  logic                       advance,
  input  logic                       row_returned,
  input  logic                       descriptor_passed,
  output logic                       head_valid,
  output logic                       head_marker,
  output logic [DESCRIPTOR_BITS-1:0] head_data,
  output logic                       status_full
);

  localparam int SPARE_BITS = $clog2(STORE_ROWS + 1);

  logic                       enabled;
  logic [1:0]                 beats_left;
  logic [1:0]                 beats_left_next;
  logic [ENTRY_BITS-1:0]      marker_entry;
  logic [EGRESS_BITS-1:0]     marker_port;
  logic                       snapshot_command;
  logic                       marker_clock;
  logic                       skid_valid;
  logic                       skid_marker;
  logic [DESCRIPTOR_BITS-1:0] skid_data;
  logic                       skid_valid_next;
  logic                       skid_load;
  logic                       skid_clock;
  logic                       head_take;
  logic                       head_load;
  logic                       head_clock;
  logic                       accept;
  logic                       room;
  logic                       marker_insert;
  logic                       push;
  logic                       push_marker;
  logic [DESCRIPTOR_BITS-1:0] push_data;
  logic [DESCRIPTOR_BITS-1:0] marker_data;
  logic [SPARE_BITS-1:0]      spare;
  logic                       spare_positive;
  logic                       spare_plural;
  logic                       gain;
  logic                       gain_two;
  logic                       spare_ok;
  logic [SPARE_BITS-1:0]      spare_gained;

  assign accept = descriptor_in_valid & descriptor_in_ready;
  assign snapshot_command = table_valid & (table_command == COMMAND_SNAPSHOT);

  // Capture the table enable
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= table_enable;
    end
  end

  // Hold the snapshot fields for the marker
  clock_gate u_marker_gate (
    .clock       (clock),
    .enable      (snapshot_command),
    .scan_en     (scan_en),
    .gated_clock (marker_clock)
  );

  always_ff @(posedge marker_clock) begin
    marker_entry <= table_entry;
    marker_port <= table_old_port;
  end

  // Build a marker beat in the descriptor layout
  always_comb begin
    marker_data = '0;
    marker_data[EGRESS_LSB +: EGRESS_BITS] = marker_port;
    marker_data[SOURCE_LSB + SOURCE_BITS - 1] = (beats_left == 2'd1);
    marker_data[MARKER_ENTRY_LSB +: ENTRY_BITS] = marker_entry;
  end

  // Insert a marker beat wherever a descriptor could enter
  assign room = ~skid_valid | advance;
  assign marker_insert = (beats_left != 2'd0) & room;
  assign push = accept | marker_insert;
  assign push_marker = (beats_left != 2'd0);
  assign push_data = push_marker ? marker_data : descriptor_in_data;

  always_comb begin
    if (snapshot_command) begin
      beats_left_next = 2'd2;
    end else if (marker_insert) begin
      beats_left_next = beats_left - 2'd1;
    end else begin
      beats_left_next = beats_left;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beats_left <= 2'd0;
    end else begin
      beats_left <= beats_left_next;
    end
  end

  // Advance the two-entry buffer
  assign head_take = ~head_valid | advance;
  assign head_load = head_take & (skid_valid | push);
  assign skid_load = push & (skid_valid | ~head_take);

  always_comb begin
    if (push) begin
      skid_valid_next = skid_valid | ~head_take;
    end else begin
      skid_valid_next = skid_valid & ~advance;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_marker <= 1'b0;
      skid_valid <= 1'b0;
      skid_marker <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid <= skid_valid | push;
        head_marker <= skid_valid ? skid_marker : push_marker;
      end
      skid_valid <= skid_valid_next;
      if (skid_load) begin
        skid_marker <= push_marker;
      end
    end
  end

  clock_gate u_head_gate (
    .clock       (clock),
    .enable      (head_load),
    .scan_en     (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= skid_valid ? skid_data : push_data;
  end

  clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (skid_load),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
  end

  // Count free rows less descriptors not yet decided, taking the port's accept last
  assign spare_gained = spare + SPARE_BITS'(row_returned) + SPARE_BITS'(descriptor_passed);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      spare <= SPARE_BITS'(STORE_ROWS);
    end else begin
      spare <= accept ? (spare_gained - 1'b1) : spare_gained;
    end
  end

  // Decide whether the next cycle's descriptor still finds a row
  assign spare_positive = (spare != '0);
  assign spare_plural = (spare[SPARE_BITS-1:1] != '0);
  assign gain = row_returned | descriptor_passed;
  assign gain_two = row_returned & descriptor_passed;
  assign spare_ok = accept ? (spare_plural | (spare_positive & gain) | gain_two) : (spare_positive | gain);

  // Register ready and the full flag
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      descriptor_in_ready <= 1'b0;
      status_full <= 1'b0;
    end else begin
      descriptor_in_ready <= sweep_done & enabled & (beats_left_next == 2'd0) & ~skid_valid_next & spare_ok;
      status_full <= ~spare_ok;
    end
  end

endmodule
