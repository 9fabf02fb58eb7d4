# Picture of a placed level

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells, memories and pins without the supply grid, wider for the strip
set die [[ord::get_db_block] getDieArea]
set width [expr {int(min(900, 320 * max(1.0, double([$die dx]) / [$die dy])))}]
save_image -width $width \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(PICTURE_FILE)
