// Decision register and output buffer

module iod_slice_output
  import iod_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       pass_match,
  input  logic                       release_issue,
  input  logic                       match_marker,
  input  logic [DESCRIPTOR_BITS-1:0] match_data,
  input  logic [DESCRIPTOR_BITS-1:0] store_data,
  output logic                       decision_ready,
  output logic                       enqueue_out_valid,
  output logic [DESCRIPTOR_BITS-1:0] enqueue_out_data,
  input  logic                       enqueue_out_ready,
  output logic                       head_occupied,
  output logic                       head_marker,
  output logic                       head_transfer
);

  logic                       decision_valid;
  logic                       decision_marker;
  logic                       decision_fresh;
  logic [DESCRIPTOR_BITS-1:0] decision_data;
  logic                       decision_load;
  logic                       decision_capture;
  logic                       decision_clock;
  logic [DESCRIPTOR_BITS-1:0] incoming_data;
  logic                       push;
  logic                       second_valid;
  logic                       second_marker;
  logic [DESCRIPTOR_BITS-1:0] second_data;
  logic                       second_load;
  logic                       second_clock;
  logic                       pop;
  logic                       head_take;
  logic                       head_load;
  logic                       head_clock;

  // Move the decision register into the buffer while it has room
  assign push = decision_valid & ~second_valid;
  assign decision_ready = ~decision_valid | ~second_valid;
  assign decision_load = pass_match | release_issue;

  // A released row is read in the cycle after its issue, so take it from the memory then
  assign incoming_data = decision_fresh ? store_data : decision_data;
  assign decision_capture = decision_fresh & ~push;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      decision_marker <= 1'b0;
      decision_fresh <= 1'b0;
    end else begin
      decision_valid <= decision_load | (decision_valid & ~push);
      if (decision_load) begin
        decision_marker <= pass_match & match_marker;
      end
      decision_fresh <= release_issue;
    end
  end

  clock_gate u_decision_gate (
    .clock       (clock),
    .enable      (pass_match | decision_capture),
    .scan_en     (scan_en),
    .gated_clock (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_data <= pass_match ? match_data : store_data;
  end

  // Pop the head on a transfer, or at once for a marker
  assign head_occupied = enqueue_out_valid | head_marker;
  assign pop = head_marker | (enqueue_out_valid & enqueue_out_ready);
  assign head_transfer = enqueue_out_valid & enqueue_out_ready;
  assign head_take = ~head_occupied | pop;
  assign head_load = head_take & (second_valid | push);
  assign second_load = push & ~head_take;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enqueue_out_valid <= 1'b0;
      head_marker <= 1'b0;
      second_valid <= 1'b0;
      second_marker <= 1'b0;
    end else begin
      if (head_take) begin
        enqueue_out_valid <= second_valid ? ~second_marker : (push & ~decision_marker);
        head_marker <= second_valid ? second_marker : (push & decision_marker);
      end
      second_valid <= second_load | (second_valid & ~head_take);
      if (second_load) begin
        second_marker <= decision_marker;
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
    enqueue_out_data <= second_valid ? second_data : incoming_data;
  end

  clock_gate u_second_gate (
    .clock       (clock),
    .enable      (second_load),
    .scan_en     (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= incoming_data;
  end

endmodule
