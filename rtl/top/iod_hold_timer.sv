// Hold timer of one entry

module iod_hold_timer (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        run,
  input  logic [15:0] timeout,
  output logic        expired
);

  // Count cycles up to 65535 units of 1024
  localparam int TIMER_BITS = 26;

  logic                  count_clock;
  logic [TIMER_BITS-1:0] count;

  // Gate the count while the timer is stopped
  clock_gate u_count_gate (
    .clock       (clock),
    .enable      (clear | run),
    .scan_en     (scan_en),
    .gated_clock (count_clock)
  );

  // Clear while idle, count while running
  always_ff @(posedge count_clock) begin
    if (clear) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // Compare whole units against the limit
  always_ff @(posedge clock) begin
    expired <= run && (count[TIMER_BITS-1:10] >= timeout);
  end

endmodule
