// One register and no hold buffer
module hold_tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire q_n;

  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R data_out (.A(q_n), .Y(q));
endmodule
