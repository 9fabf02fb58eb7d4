// Sequential cells with delay

// The kit's models switch in zero time, so a flop on a gated clock can see its
// neighbour's new value in the same edge. Each output here moves 20 ps after
// the clock, which stands for the clock-to-output delay that prevents this.
// An edge to or from X leaves the state unknown unless data and state agree.

`timescale 1ns/1ps

primitive rising_edge_table (state, clock, data);
  output state;
  reg state;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0?) 1 : 1 : 1;
    (0?) 0 : 0 : 0;
    (?0) ? : ? : -;
    ? (??) : ? : -;
  endtable
endprimitive

primitive low_latch_table (state, clock, data);
  output state;
  reg state;
  input clock, data;
  table
    0 0 : ? : 0;
    0 1 : ? : 1;
    ? 0 : 0 : 0;
    ? 1 : 1 : 1;
    1 ? : ? : -;
  endtable
endprimitive

module scan_flop_model (
  output QN,
  input D,
  input SE,
  input SI,
  input CLK
);
  wire state;
  rising_edge_table u_table (state, CLK, SE ? SI : D);
  assign #0.02 QN = ~state;
endmodule

module flop_model (
  output QN,
  input D,
  input CLK
);
  wire state;
  rising_edge_table u_table (state, CLK, D);
  assign #0.02 QN = ~state;
endmodule

module latch_low_model (
  output Q,
  input D,
  input CLK
);
  wire state;
  low_latch_table u_table (state, CLK, D);
  assign #0.02 Q = state;
endmodule

module clock_gate_model (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);
  wire enable;
  low_latch_table u_table (enable, CLK, ENA | SE);
  assign GCLK = CLK & enable;
endmodule

// Cells by drive strength
module DFFHQNx1_ASAP7_75t_R (output QN, input D, CLK); flop_model u_model (.*); endmodule
module DFFHQNx2_ASAP7_75t_R (output QN, input D, CLK); flop_model u_model (.*); endmodule
module DFFHQNx3_ASAP7_75t_R (output QN, input D, CLK); flop_model u_model (.*); endmodule
module SDFHx1_ASAP7_75t_R (output QN, input D, SE, SI, CLK); scan_flop_model u_model (.*); endmodule
module SDFHx2_ASAP7_75t_R (output QN, input D, SE, SI, CLK); scan_flop_model u_model (.*); endmodule
module SDFHx3_ASAP7_75t_R (output QN, input D, SE, SI, CLK); scan_flop_model u_model (.*); endmodule
module SDFHx4_ASAP7_75t_R (output QN, input D, SE, SI, CLK); scan_flop_model u_model (.*); endmodule
module DLLx1_ASAP7_75t_R (output Q, input D, CLK); latch_low_model u_model (.*); endmodule
module DLLx2_ASAP7_75t_R (output Q, input D, CLK); latch_low_model u_model (.*); endmodule
module DLLx3_ASAP7_75t_R (output Q, input D, CLK); latch_low_model u_model (.*); endmodule
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx2p67DC_ASAP7_75t_R (output GCLK, IQ, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx4DC_ASAP7_75t_R (output GCLK, IQ, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx5p33DC_ASAP7_75t_R (output GCLK, IQ, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx6p67DC_ASAP7_75t_R (output GCLK, IQ, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
module ICGx8DC_ASAP7_75t_R (output GCLK, IQ, input ENA, SE, CLK); clock_gate_model u_model (.*); endmodule
