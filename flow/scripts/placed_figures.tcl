# Figures of a placed level

proc placed_figures {} {
  set block [ord::get_db_block]
  set per_micron [$block getDbUnitsPerMicron]
  set per_ns [sta::time_sta_ui 1e-9]

  # Timing: setup is worst at SS, hold at FF with ideal clocks
  set setup_wns [expr {[sta::worst_slack -max] / $per_ns}]
  set setup_tns [expr {[sta::total_negative_slack -max] / $per_ns}]
  set hold_wns [expr {[sta::worst_slack -min] / $per_ns}]

  # Count and measure the cells by kind
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $per_micron / $per_micron}]
  set cells 0
  set flops 0
  set buffers 0
  set slvt 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $name]} {
      incr flops
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
      incr buffers
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  return [list \
    setup_wns_ns [format %.3f $setup_wns] \
    setup_tns_ns [format %.3f $setup_tns] \
    hold_wns_ns [format %.3f $hold_wns] \
    core_area_um2 [format %.1f $core_area] \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.1f $utilization] \
    cells $cells \
    sequential_cells $flops \
    buffers_inverters $buffers \
    macros $macros \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]
}
