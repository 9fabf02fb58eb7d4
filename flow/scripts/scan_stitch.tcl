# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the net of a port
proc stitch_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Remove buffers, inverters and ties that are left driving nothing
proc remove_dangling {nets} {
  set nets [lsort -unique $nets]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "" && [regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Name the clock port behind a register's clock pin, through gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# Snake through an odd number of lanes from south to north, so that a chain
# ends on the east side
proc snake {flops} {
  set flops [lsort -integer -index 2 $flops]
  set lanes [expr {max(1, ([llength $flops] / 120) | 1)}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * [llength $flops] / $lanes}]
    set last [expr {($lane + 1) * [llength $flops] / $lanes - 1}]
    set members [lsort -integer -index 1 [lrange $flops $first $last]]
    if {$lane % 2 == 1} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

# Make a lockup latch, open while the given register's clock is low
proc lockup_latch {name data clocked_by near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$clocked_by findITerm CLK] getNet]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$near
  $latch setPlacementStatus PLACED
  return $latch
}

# Collect the scan flops with their centres and clocks
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [clock_root $inst]]
  }
}

set scan_inputs {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} {
    lappend scan_inputs $index
  }
}
set scan_inputs [lsort -integer $scan_inputs]
set chains [llength $scan_inputs]
if {$chains == 0 || [llength $flops] < $chains} {
  utl::error FLW 920 "cannot stitch [llength $flops] flops into $chains chains"
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# At the top, each chain ends on a partition's scan input that scan_in reaches
# today; the partitions' own chains are joined in the netlist from there on
proc partition_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# At the top, the last partition's scan output that reaches scan_out today
proc partition_output {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set targets {}
foreach index $scan_inputs {
  lappend targets [partition_input [stitch_port_net "scan_in\[$index\]"]]
}
set top [expr {[lindex $targets 0] ne ""}]

# Order the flops of each chain
set total [llength $flops]
set chain_orders {}
if {!$top} {
  # One stripe of equal count for each chain, south to north
  set flops [lsort -integer -index 2 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    lappend chain_orders [snake $stripe]
  }
} else {
  # The control region's flops west of the first partition go first, in
  # stripes and grouped by clock. Then each chain takes one eighth of the band
  # stations, out along the north band and back along the south band. The
  # stations beside the last partition come after it, so that scan_out is
  # launched by a rising-edge flop of the top and not by that partition's
  # lockup latch half a cycle early.
  set first [[[lindex $targets 0] getInst] getBBox]
  set middle [expr {([$first yMin] + [$first yMax]) / 2}]
  set sources {}
  foreach index $scan_inputs {
    lappend sources [partition_output [stitch_port_net "scan_out\[$index\]"]]
  }
  set tail_left [expr {[lindex $sources 0] eq "" ? 1e12 : [[[[lindex $sources 0] getInst] getBBox] xMin]}]
  set control {}
  set bands {}
  set tail {}
  foreach flop $flops {
    if {[lindex $flop 1] < [$first xMin]} {
      lappend control $flop
    } elseif {[lindex $flop 1] >= $tail_left} {
      lappend tail $flop
    } else {
      lappend bands $flop
    }
  }
  set tail [lsort -integer -index 1 $tail]
  set tail_orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set segment [lrange $tail [expr {$chain * [llength $tail] / $chains}] \
      [expr {($chain + 1) * [llength $tail] / $chains - 1}]]
    set north {}
    set south {}
    foreach flop $segment {
      if {[lindex $flop 2] > $middle} {
        lappend north $flop
      } else {
        lappend south $flop
      }
    }
    lappend tail_orders [concat [lreverse $south] $north]
  }
  set control [lsort -integer -index 2 $control]
  set bands [lsort -integer -index 1 $bands]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $control [expr {$chain * [llength $control] / $chains}] \
      [expr {($chain + 1) * [llength $control] / $chains - 1}]]
    set order {}
    foreach clock [lsort -unique [lmap flop $stripe {lindex $flop 3}]] {
      lappend order {*}[snake [lsearch -all -inline -exact -index 3 $stripe $clock]]
    }
    set segment [lrange $bands [expr {$chain * [llength $bands] / $chains}] \
      [expr {($chain + 1) * [llength $bands] / $chains - 1}]]
    set north {}
    set south {}
    foreach flop $segment {
      if {[lindex $flop 2] > $middle} {
        lappend north $flop
      } else {
        lappend south $flop
      }
    }
    lappend order {*}$north {*}[lreverse $south]
    lappend chain_orders $order
  }
}

set old_nets {}
foreach chain $scan_inputs order $chain_orders target $targets {
  # Free the partition's scan input from the port and its buffers
  if {$target ne ""} {
    lappend old_nets [$target getNet]
    $target disconnect
  }

  # Start the chain from a buffer at the scan_in port
  set port_net [stitch_port_net "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_chain_in_$chain"]
  [$input_buffer findITerm Y] connect $previous
  set first_box [[lindex $order 0 0] getBBox]
  $input_buffer setLocation [$first_box xMin] [$first_box yMin]
  $input_buffer setPlacementStatus PLACED

  # Thread the chain through each flop's SI from the previous QN, with a
  # lockup latch wherever the clock changes
  set clock [lindex $order 0 3]
  set last_flop ""
  set crossings 0
  foreach entry $order {
    lassign $entry flop x y flop_clock
    if {$flop_clock ne $clock && $last_flop ne ""} {
      incr crossings
      set latch [lockup_latch "lockup_latch_${chain}_$crossings" $previous $last_flop [list $x $y]]
      set previous [[$latch findITerm Q] getNet]
      set clock $flop_clock
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
    set last_flop $flop
  }

  # End the chain in a lockup latch, open while the last flop's clock is low
  if {$target ne ""} {
    set box [$target getBBox]
    set near [list [expr {[$box xMin] - 4000}] [$box yMin]]
  } else {
    set box [$last_flop getBBox]
    set near [list [$box xMin] [$box yMin]]
  }
  set latch [lockup_latch "lockup_latch_$chain" $previous $last_flop $near]
  set latch_output [[$latch findITerm Q] getNet]

  if {$target ne ""} {
    $target connect $latch_output
    set ending [[$target getInst] getName]/[[$target getMTerm] getName]
  } else {
    # Give the port a net and a buffer of its own, since synthesis may tie
    # every scan output to one net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
      lappend old_nets $old_net
      # Rename a tie net that keeps other loads, since a net named as the
      # port reads as a second driver of the port in the written netlist
      if {[$old_net getName] eq [$port getName]} {
        $old_net rename "scan_out_tie_$chain"
      }
    }
    set output_net [odb::dbNet_create $block "scan_chain_out_$chain"]
    $port connect $output_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $latch_output
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}$near
    $buffer setPlacementStatus PLACED
    set ending "scan_out\[$chain\]"
  }

  puts "scan chain $chain: [llength $order] flops, $crossings clock changes, from scan_in\[$chain\] to $ending"
}

# Continue each chain at the top from the last partition's scan output
# through the stations beside it to scan_out
if {$top && [info exists tail_orders]} {
  foreach chain $scan_inputs tail $tail_orders source $sources {
    if {$source eq "" || [llength $tail] == 0} {
      continue
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    lappend old_nets [$port getNet]
    $port disconnect
    set previous [$source getNet]
    foreach entry $tail {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_${chain}_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }
    set output_net [odb::dbNet_create $block "scan_chain_out_$chain"]
    $port connect $output_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    set box [[lindex $tail end 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $tail] flops after [[$source getInst] getName], to scan_out\[$chain\]"
  }
}

remove_dangling $old_nets

# Supply pins of the new latches and buffers
global_connect
