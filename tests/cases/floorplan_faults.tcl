# Slice floorplan with known faults

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Mirror the counter memory top to bottom, an orientation the floorplan forbids
set inst [$block findInst u_counter.u_memory.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM
puts "fault: [$inst getName] in MX"

# Move a descriptor pin to the south edge
set pin [lindex [[$block findBTerm {descriptor_in_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [[lindex [$pin getBoxes] 0] xMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {descriptor_in_data[5]}]]
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 192
$pin setPlacementStatus FIRM
puts "fault: descriptor_in_data\[5\] on the south edge"

# Break chain 3 at its fifth flop
set net [[[$block findInst {scan_in_buffer_3}] findITerm Y] getNet]
for {set step 0} {$step < 5} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set inst [$iterm getInst]
    }
  }
  set net [[$inst findITerm QN] getNet]
}
[$inst findITerm SI] disconnect
puts "fault: chain 3 open at [$inst getName]"

write_def $::env(FAULT_DEF)
