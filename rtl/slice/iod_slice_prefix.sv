// Prefix OR

module iod_slice_prefix #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] through
);

  localparam int LEVELS = $clog2(WIDTH);

  // Bit i is the OR of value bits 0 to i, in log2(WIDTH) levels
  always_comb begin
    through = value;
    for (int level = 0; level < LEVELS; level++) begin
      through = through | (through << (1 << level));
    end
  end

endmodule
