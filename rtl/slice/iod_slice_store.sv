// Held descriptor store

module iod_slice_store
  import iod_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       sweep_active,
  input  logic [ROW_BITS-1:0]        sweep_index,
  input  logic                       append,
  input  logic                       append_link,
  input  logic [ROW_BITS-1:0]        append_tail,
  input  logic [DESCRIPTOR_BITS-1:0] append_data,
  input  logic                       release_issue,
  input  logic [ROW_BITS-1:0]        release_row,
  output logic [ROW_BITS-1:0]        free_row,
  output logic [ROW_BITS-1:0]        next_row,
  output logic [DESCRIPTOR_BITS-1:0] read_data
);

  localparam int FREE_BITS = $clog2(STORE_ROWS + 1);
  localparam int LOW_BITS = 64;
  localparam int HIGH_BITS = DESCRIPTOR_BITS - LOW_BITS;

  logic [ROW_BITS-1:0]        link [STORE_ROWS];
  logic [ROW_BITS-1:0]        free_head;
  logic [ROW_BITS-1:0]        free_tail;
  logic [FREE_BITS-1:0] free_count;
  logic [ROW_BITS-1:0]        free_follow;
  logic                       free_last;
  logic                       free_empty;
  logic [63:0]                high_write;
  logic [63:0]                high_read;
  logic [63-HIGH_BITS:0]      unused_high_read;

  assign free_row = free_head;
  assign next_row = link[release_row];
  assign free_follow = link[free_head];
  assign free_last = (free_count == FREE_BITS'(1));
  assign free_empty = (free_count == '0);

  // Keep the free list as a queue through the links
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_head <= '0;
      free_tail <= ROW_BITS'(STORE_ROWS - 1);
      free_count <= FREE_BITS'(STORE_ROWS);
    end else begin
      if (append) begin
        free_head <= free_last ? release_row : free_follow;
      end else if (release_issue & free_empty) begin
        free_head <= release_row;
      end
      if (release_issue) begin
        free_tail <= release_row;
      end
      free_count <= free_count - FREE_BITS'(append) + FREE_BITS'(release_issue);
    end
  end

  // Chain the rows at sweep, on append and on release
  always_ff @(posedge clock) begin
    for (int row = 0; row < STORE_ROWS; row++) begin
      if (sweep_active & (sweep_index == ROW_BITS'(row))) begin
        link[row] <= ROW_BITS'(row + 1);
      end else if (append & append_link & (append_tail == ROW_BITS'(row))) begin
        link[row] <= free_head;
      end else if (release_issue & ~free_empty & (free_tail == ROW_BITS'(row))) begin
        link[row] <= release_row;
      end
    end
  end

  // Store descriptors across two memories, spare bits written as zero
  assign high_write = {{(64 - HIGH_BITS){1'b0}}, append_data[DESCRIPTOR_BITS-1:LOW_BITS]};

  sram_1r1w_128x64 u_low_memory (
    .clock         (clock),
    .read_enable   (release_issue),
    .read_address  (release_row),
    .read_data     (read_data[LOW_BITS-1:0]),
    .write_enable  (append),
    .write_address (free_head),
    .write_data    (append_data[LOW_BITS-1:0])
  );

  sram_1r1w_128x64 u_high_memory (
    .clock         (clock),
    .read_enable   (release_issue),
    .read_address  (release_row),
    .read_data     (high_read),
    .write_enable  (append),
    .write_address (free_head),
    .write_data    (high_write)
  );

  assign read_data[DESCRIPTOR_BITS-1:LOW_BITS] = high_read[HIGH_BITS-1:0];
  assign unused_high_read = high_read[63:HIGH_BITS];

endmodule
