# Routed top with known faults

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Move u_slice0 8 um west, which widens its channel to u_slice1 to 13.184 um
set inst [$block findInst u_slice0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 8000}] $y
$inst setPlacementStatus FIRM
puts "fault: u_slice0 moved 8 um west"

# Replace a port's shape: name, layer and box
proc move_pin {name layer x0 y0 x1 y1} {
  set bterm [$::block findBTerm $name]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

proc pin_box {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Move axi_araddr[3] from the west edge to the north edge, above the control region
set top [[$block getDieArea] yMax]
move_pin {axi_araddr[3]} M5 20000 [expr {$top - 192}] 20024 $top
puts "fault: axi_araddr\[3\] on the north edge"

# Lift departure_valid[0] from M5 to M7 in place
move_pin {departure_valid[0]} M7 {*}[pin_box {departure_valid[0]}]
puts "fault: departure_valid\[0\] on M7"

# Swap descriptor_in_data[0] and descriptor_in_data[1] along the north edge
set first [pin_box {descriptor_in_data[0]}]
set second [pin_box {descriptor_in_data[1]}]
move_pin {descriptor_in_data[0]} M5 {*}$second
move_pin {descriptor_in_data[1]} M5 {*}$first
puts "fault: descriptor_in_data\[0\] and \[1\] swapped"

# Drop axi_irq and add a port spare_in on the west edge
odb::dbBTerm_destroy [$block findBTerm axi_irq]
set net [odb::dbNet_create $block spare_in]
set bterm [odb::dbBTerm_create $net spare_in]
$bterm setIoType INPUT
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [$tech findLayer M4] 0 30000 192 30024
$pin setPlacementStatus FIRM
puts "fault: axi_irq dropped, spare_in added"

write_def $::env(FAULT_DEF)
