// Round-robin arbiter

module iod_slice_arbiter #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant,
  output logic             granted,
  output logic [WIDTH-1:0] next_mask
);

  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_through;
  logic [WIDTH-1:0] request_through;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic             masked_any;

  assign masked_request = request & priority_mask;

  // Locate the first request in each set
  iod_slice_prefix #(
    .WIDTH (WIDTH)
  ) u_masked_prefix (
    .value   (masked_request),
    .through (masked_through)
  );

  iod_slice_prefix #(
    .WIDTH (WIDTH)
  ) u_request_prefix (
    .value   (request),
    .through (request_through)
  );

  assign masked_below = masked_through << 1;
  assign request_below = request_through << 1;
  assign masked_any = masked_through[WIDTH-1];
  assign granted = request_through[WIDTH-1];

  // Prefer requests above the last grant
  assign grant = masked_any ? (masked_request & ~masked_below) : (request & ~request_below);

  // Give priority to the positions above this grant next time
  assign next_mask = masked_any ? masked_below : request_below;

endmodule
