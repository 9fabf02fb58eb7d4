# Picture of a placed or routed level

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw at 4.5 pixels a micron, up to 900 pixels wide. The viewer leaves out
# standard cells below about 4 pixels a micron, so a partition keeps its cells
# and the strip shows its partitions and bands.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {int(min(900, 4.5 * [$die dx] / [$block getDbUnitsPerMicron]))}]

# Leave out the supply grid and the hatching of the placement blockages
save_image -width $width \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Blockages/Placement} false} \
  $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE), $width pixels wide"
