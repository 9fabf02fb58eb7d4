// Partition status collection

module iod_status_collect
  import iod_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,

  // From the status stations
  input  logic [SLICES-1:0]                      slice_sweep_done,
  input  logic [SLICES-1:0][TABLE_ENTRIES-1:0]   slice_busy,
  input  logic [SLICES-1:0]                      slice_multiple_hit,
  input  logic [SLICES-1:0]                      slice_full,
  input  logic                                   drain_sweep_done,
  input  logic                                   drain_armed,
  input  logic                                   drain_cancel_done,

  // To the control logic
  output logic                                   core_ready,
  output logic [TABLE_ENTRIES-1:0]               busy,
  output logic                                   multiple_hit,
  output logic [SLICES-1:0]                      store_full,
  output logic                                   armed,
  output logic                                   cancel_done
);

  // Ignore the stations for 16 cycles after reset, because they still
  // carry status from before the partitions saw the reset.
  localparam int SETTLE_BITS = 4;

  logic [SLICES-1:0]                    sweep_done_received;
  logic [SLICES-1:0][TABLE_ENTRIES-1:0] busy_received;
  logic [SLICES-1:0]                    multiple_hit_received;
  logic                                 drain_sweep_done_received;
  logic [SETTLE_BITS-1:0]               settle_count;
  logic                                 settled;

  // Receive the station outputs
  always_ff @(posedge clock) begin
    sweep_done_received <= slice_sweep_done;
    busy_received <= slice_busy;
    multiple_hit_received <= slice_multiple_hit;
    store_full <= slice_full;
    drain_sweep_done_received <= drain_sweep_done;
    armed <= drain_armed;
    cancel_done <= drain_cancel_done;
  end

  // Wait out the station latency
  assign settled = &settle_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // Report ready once every sweep has ended
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= settled && (&sweep_done_received) && drain_sweep_done_received;
    end
  end

  // Merge the slices
  always_comb begin
    busy = '0;
    for (int s = 0; s < SLICES; s++) begin
      busy = busy | busy_received[s];
    end
  end

  assign multiple_hit = core_ready && (|multiple_hit_received);

endmodule
