# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the net of a port
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "port $port_name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Drive the scan enable tree from a buffer at the port, because port buffering
# passes over an input held by case analysis
set scan_port_net [port_net scan_en]
set scan_enable [odb::dbNet_create $block scan_enable]
foreach iterm [$scan_port_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_enable
}
set scan_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_en_buffer]
[$scan_buffer findITerm A] connect $scan_port_net
[$scan_buffer findITerm Y] connect $scan_enable

# Swap each plain flop for the scan flop of the same strength and polarity
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge strength flavour]} {
    if {[regexp {^DFF|^ASYNC_DFF} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${strength}_${flavour}"]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  # Note the nets, then rebuild the instance under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

if {[llength $refused] > 0} {
  utl::error FLW 911 "flops without a scan twin: [lrange $refused 0 9]"
}
puts "scan swap: $swapped flops now scan flops, SE on [$scan_enable getName]"
