// A hold buffer that drives no load
module hold_tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_late;
  wire q_n;

  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(d_late));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R data_out (.A(q_n), .Y(q));
endmodule
