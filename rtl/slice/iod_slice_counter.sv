// Enqueue counter and snapshot

module iod_slice_counter
  import iod_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     head_occupied,
  input  logic                     head_transfer,
  input  logic                     head_marker,
  input  logic [EGRESS_BITS-1:0]   head_egress,
  input  logic [SOURCE_BITS-1:0]   head_source,
  input  logic [ENTRY_BITS-1:0]    head_entry,
  output logic                     sweep_active,
  output logic [ROW_BITS-1:0]      sweep_index,
  output logic                     status_sweep_done,
  output logic                     snapshot_valid,
  output logic                     snapshot_beat,
  output logic [ENTRY_BITS-1:0]    snapshot_entry,
  output logic [4*COUNT_BITS-1:0]  snapshot_count
);

  localparam int LANES = 4;
  localparam int ROW_WIDTH = LANES * COUNT_BITS;

  logic                   read_valid;
  logic                   read_marker;
  logic [ROW_BITS-1:0]    read_row;
  logic [1:0]             read_lane;
  logic [ENTRY_BITS-1:0]  read_entry;
  logic [ROW_WIDTH-1:0]   read_data;
  logic [ROW_WIDTH-1:0]   base;
  logic [ROW_WIDTH-1:0]   updated;
  logic                   write_valid;
  logic [ROW_BITS-1:0]    write_row;
  logic [ROW_WIDTH-1:0]   write_count;
  logic                   write_clock;
  logic                   last_valid;
  logic [ROW_BITS-1:0]    last_row;
  logic [ROW_WIDTH-1:0]   last_count;
  logic                   last_clock;
  logic                   snapshot_clock;
  logic                   memory_write;
  logic [ROW_BITS-1:0]    memory_row;
  logic [ROW_WIDTH-1:0]   memory_data;

  // Sweep the memory to zero after reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
      status_sweep_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == ROW_BITS'(STORE_ROWS - 1)) begin
        sweep_active <= 1'b0;
        status_sweep_done <= 1'b1;
      end
    end
  end

  // Read the row of the output head
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_marker <= 1'b0;
    end else begin
      read_valid <= head_transfer;
      read_marker <= head_marker;
    end
  end

  always_ff @(posedge clock) begin
    read_row <= {head_egress, head_source[SOURCE_BITS-1]};
    read_lane <= head_source[1:0];
    read_entry <= head_entry;
  end

  // Forward the two rows not yet visible in the memory
  always_comb begin
    if (write_valid & (write_row == read_row)) begin
      base = write_count;
    end else if (last_valid & (last_row == read_row)) begin
      base = last_count;
    end else begin
      base = read_data;
    end
  end

  // Increment the count of the transferred descriptor's port
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      updated[lane*COUNT_BITS +: COUNT_BITS] = base[lane*COUNT_BITS +: COUNT_BITS] + COUNT_BITS'(read_lane == 2'(lane));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
      last_valid <= write_valid;
    end
  end

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (read_valid),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_row <= read_row;
    write_count <= updated;
  end

  clock_gate u_last_gate (
    .clock       (clock),
    .enable      (write_valid),
    .scan_en     (scan_en),
    .gated_clock (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_row <= write_row;
    last_count <= write_count;
  end

  // Send a marker's row as a snapshot beat
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_valid <= read_marker;
    end
  end

  clock_gate u_snapshot_gate (
    .clock       (clock),
    .enable      (read_marker),
    .scan_en     (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_beat <= read_row[0];
    snapshot_entry <= read_entry;
    snapshot_count <= base;
  end

  // Write back the count, or zero during the sweep
  assign memory_write = sweep_active | write_valid;
  assign memory_row = sweep_active ? sweep_index : write_row;
  assign memory_data = sweep_active ? '0 : write_count;

  sram_1r1w_128x64 u_memory (
    .clock         (clock),
    .read_enable   (head_occupied),
    .read_address  ({head_egress, head_source[SOURCE_BITS-1]}),
    .read_data     (read_data),
    .write_enable  (memory_write),
    .write_address (memory_row),
    .write_data    (memory_data)
  );

endmodule
