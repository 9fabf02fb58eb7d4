# Top constraints, functional mode

# Core clock. The period in ps is this file's one variable: 1,000 ps for the
# 1.0 GHz grade, the default, or CORE_PERIOD_PS from the environment or a
# Tcl variable of that name, 1066.667 for the 937.5 MHz grade. The AXI
# period, the reset's half period and the scan ports' share follow from it.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI clock, aligned with every other core clock edge, so the crossings are timed
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low because shift paths are timed in the shift mode alone.
# The layout flow leaves it free (LAYOUT_SCAN_EN_FREE), so that its hold
# repair also mends the shift paths, which share this mode's clock tree.
if {![info exists ::env(LAYOUT_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only while shifting at 10 ns, where its setup is timed
  set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Descriptor interface, north edge
set descriptor_inputs [get_ports {descriptor_in_valid* descriptor_in_data*}]
set_input_delay {*}$outside -max 430 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 430 [get_ports descriptor_in_ready*]
set_output_delay {*}$outside -min 0 [get_ports descriptor_in_ready*]

# Enqueue interface, south edge
set enqueue_outputs [get_ports {enqueue_out_valid* enqueue_out_data*}]
set_output_delay {*}$outside -max 430 $enqueue_outputs
set_output_delay {*}$outside -min 0 $enqueue_outputs
set_input_delay {*}$outside -max 430 [get_ports enqueue_out_ready*]
set_input_delay {*}$outside -min 0 [get_ports enqueue_out_ready*]

# Departure notices, middle third of the south edge
set departure_inputs [get_ports {departure_valid* departure_data*}]
set_input_delay {*}$outside -max 530 $departure_inputs
set_input_delay {*}$outside -min 0 $departure_inputs

# Core reset from the chip's synchronizer, half the period
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan ports keep the shift rule of 30% of the period
set scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI4-Lite, west edge, half of the axi_clk period
set axi_outside [at_mean_arrival axi_clk]
set axi_period [expr {2 * $core_period}]
set axi_budget [expr {0.5 * $axi_period}]
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_irq}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
