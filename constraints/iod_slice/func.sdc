# Slice constraints, functional mode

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
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Derate the register files by 10% because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Outside drivers and loads
# Leave the drivers out while the timing views are written (::timing_views),
# because the views would count the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Descriptor interface, north edge, through the top's port buffers. The
# slice keeps 20 ps of hold margin itself, so that the top's hold buffers
# stay off the descriptor inputs, whose setup is the tightest at the top.
set descriptor_inputs [get_ports {descriptor_in_valid descriptor_in_data*}]
set_input_delay {*}$outside -max 520 $descriptor_inputs
set_input_delay {*}$outside -min -20 $descriptor_inputs
set_output_delay {*}$outside -max 510 [get_ports descriptor_in_ready]
set_output_delay {*}$outside -min 0 [get_ports descriptor_in_ready]

# Enqueue interface, south edge, through the top's port buffers
set enqueue_outputs [get_ports {enqueue_out_valid enqueue_out_data*}]
set_output_delay {*}$outside -max 510 $enqueue_outputs
set_output_delay {*}$outside -min 0 $enqueue_outputs
set_input_delay {*}$outside -max 500 [get_ports enqueue_out_ready]
set_input_delay {*}$outside -min -20 [get_ports enqueue_out_ready]

# Table broadcast, drained events and reset, from top stations. Each
# budget is the latest arrival that flat timing measured at any of the
# four slice positions, with 10 ps to spare (doc/budgets.rst).
set_input_delay {*}$outside -max 240 [get_ports table_*]
set_input_delay {*}$outside -max 250 [get_ports drained_event*]
set_input_delay {*}$outside -max 190 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports {table_* drained_event* core_rst_n}]

# Scan ports carry no data in this mode, where scan_en is held low
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Snapshot counts and status, to top stations. The minimum budgets make
# the slice hold its outputs past the mean arrival, as long as the
# stations need.
set_output_delay {*}$outside -max 130 [get_ports snapshot_*]
set_output_delay {*}$outside -max 350 [get_ports status_*]
set_output_delay {*}$outside -min -30 [get_ports {snapshot_* status_*}]
