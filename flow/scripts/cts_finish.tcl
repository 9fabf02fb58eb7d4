# Repair after the clock tree

# Read the port budgets again against the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Mean late arrival at the level's own registers of a clock, slow corner
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {[regexp "\\($clock \\^\\) r \[0-9.\]+:(\[0-9.\]+)" $text -> late]} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# Match the AXI clock's insertion delay to the core clock's, so that the
# crossings between them see no skew. The tree builder balances each clock on
# its own, and the AXI tree came out 110 ps shorter.
if {[llength [get_clocks -quiet axi_clk]]} {
  set port [get_ports axi_clk]
  set pin_box [[[ord::get_db_block] findBTerm axi_clk] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {[$pin_box yMin] - 2000}]]]
  for {set stage 0} {$stage < 12} {incr stage} {
    set core [mean_register_arrival core_clk]
    set axi [mean_register_arrival axi_clk]
    puts [format "cts: core_clk %.1f ps, axi_clk %.1f ps" $core $axi]
    if {$axi >= $core - 10.0} {
      break
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -location $location -buffer_name axi_clk_delay -net_name axi_clk_delay
    estimate_parasitics -placement
  }
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
