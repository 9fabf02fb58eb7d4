# Constraints of the hold fault netlists
create_clock -name core_clk -period 1066.667 [get_ports clk]
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q]
