// Slice match stage

module iod_slice_match
  import iod_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 table_valid,
  input  logic [1:0]                           table_command,
  input  logic [ENTRY_BITS-1:0]                table_entry,
  input  logic [D_ID_BITS-1:0]                 table_value,
  input  logic [D_ID_BITS-1:0]                 table_mask,
  input  logic [EGRESS_BITS-1:0]               table_new_port,
  input  logic [TABLE_ENTRIES-1:0]             active,
  input  logic                                 head_valid,
  input  logic                                 head_marker,
  input  logic [DESCRIPTOR_BITS-1:0]           head_data,
  input  logic                                 match_moves,
  output logic                                 advance,
  output logic                                 match_valid,
  output logic                                 match_marker,
  output logic [DESCRIPTOR_BITS-1:0]           match_data,
  output logic [SLICE_PORTS*TABLE_ENTRIES-1:0] match_queue,
  output logic                                 status_multiple_hit
);

  localparam int QUEUES = SLICE_PORTS * TABLE_ENTRIES;

  logic [D_ID_BITS-1:0]     entry_value [TABLE_ENTRIES];
  logic [D_ID_BITS-1:0]     entry_mask [TABLE_ENTRIES];
  logic [EGRESS_BITS-1:0]   entry_new_port [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0] hit;
  logic [TABLE_ENTRIES-1:0] hit_through;
  logic [TABLE_ENTRIES-1:0] hit_below;
  logic [TABLE_ENTRIES-1:0] first;
  logic [TABLE_ENTRIES-1:0] new_port_equal;
  logic [TABLE_ENTRIES-1:0] candidate;
  logic [QUEUES-1:0]        queue;
  logic [SOURCE_BITS-1:0]   source;
  logic                     multiple;
  logic                     match_multiple;
  logic                     match_clock;
  logic [D_ID_BITS-1:0]     d_id;
  logic [EGRESS_BITS-1:0]   egress;

  // Load entry t on ARM t
  for (genvar t = 0; t < TABLE_ENTRIES; t++) begin : gen_entry
    logic                   entry_clock;
    logic                   arm_here;
    logic [D_ID_BITS-1:0]   value;
    logic [D_ID_BITS-1:0]   mask;
    logic [EGRESS_BITS-1:0] new_port;

    assign arm_here = table_valid & (table_command == COMMAND_ARM) & (table_entry == ENTRY_BITS'(t));

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (arm_here),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= table_value;
      mask <= table_mask;
      new_port <= table_new_port;
    end

    assign entry_value[t] = value;
    assign entry_mask[t] = mask;
    assign entry_new_port[t] = new_port;
  end

  assign d_id = head_data[D_ID_LSB +: D_ID_BITS];
  assign egress = head_data[EGRESS_LSB +: EGRESS_BITS];
  assign source = head_data[SOURCE_LSB +: SOURCE_BITS];

  // Compare the D_ID against every active entry
  always_comb begin
    for (int t = 0; t < TABLE_ENTRIES; t++) begin
      hit[t] = active[t] & (((d_id ^ entry_value[t]) & entry_mask[t]) == '0);
      new_port_equal[t] = (egress == entry_new_port[t]);
    end
  end

  // Keep the lowest hit and flag a second one
  iod_slice_prefix #(
    .WIDTH (TABLE_ENTRIES)
  ) u_hit_prefix (
    .value   (hit),
    .through (hit_through)
  );

  assign hit_below = hit_through << 1;
  assign first = hit & ~hit_below;
  assign multiple = ~head_marker & ((hit & hit_below) != '0);
  assign candidate = (head_marker ? '0 : first) & new_port_equal;

  // Name the queue (port, entry) that could hold the descriptor
  always_comb begin
    for (int p = 0; p < SLICE_PORTS; p++) begin
      queue[p*TABLE_ENTRIES +: TABLE_ENTRIES] = (source == SOURCE_BITS'(p)) ? candidate : '0;
    end
  end

  // Register the stage
  assign advance = head_valid & (~match_valid | match_moves);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
      match_marker <= 1'b0;
      status_multiple_hit <= 1'b0;
    end else begin
      match_valid <= advance | (match_valid & ~match_moves);
      if (advance) begin
        match_marker <= head_marker;
      end
      status_multiple_hit <= match_valid & match_moves & match_multiple;
    end
  end

  clock_gate u_match_gate (
    .clock       (clock),
    .enable      (advance),
    .scan_en     (scan_en),
    .gated_clock (match_clock)
  );

  always_ff @(posedge match_clock) begin
    match_data <= head_data;
    match_queue <= queue;
    match_multiple <= multiple;
  end

endmodule
