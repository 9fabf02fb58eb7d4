// Bus station register

module iod_station #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clock) begin
    data_out <= data_in;
  end

endmodule
