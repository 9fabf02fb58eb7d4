# Slice constraints with known faults

create_clock -name core_clk -period 1066.667 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]

# The pattern names no port
set_input_delay -clock core_clk -max 500 [get_ports descriptor_in_date*]

# Outputs have no delay, so their paths are unconstrained
set_input_delay -clock core_clk -max 100 [get_ports {core_rst_n table_* drained_event* scan_in* enqueue_out_ready descriptor_in_*}]
