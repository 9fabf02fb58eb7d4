// Drain engine netlist whose instances were dropped
module iod_drain (core_clk,
    scan_en);
 input core_clk;
 input scan_en;

 wire net_0;

 assign net_0 = scan_en;
endmodule
