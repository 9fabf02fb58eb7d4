// Slice netlist cut off inside an instance
module iod_slice (core_clk,
    scan_en);
 input core_clk;
 input scan_en;

 wire net_0;

 BUFx2_ASAP7_75t_R buffer_0 (.A(core_clk),
    .Y(net_0));
 INVx1_ASAP7_75t_SL inverter_0 .A(net_0);
endmodule
