# Top power grid

# Connect supplies, partitions included
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Own rows: followpins, M5 straps, and one pair of M6 straps in each band,
# with the M9 straps as the supply pins that the bumps land on.
# M6 stays sparse because the bands carry the east-west buses on M4 and M6.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {5.04}

# Straps over the whole strip: M7 down to the partitions' M6 pins, M8 and M9 to
# the bumps. M8 and M9 carry no signal: their straps are 2 um wide, the
# widest the kit allows, and twice as dense as first drawn, since 1.6 um
# straps left 10.5% of drop under the drain engine.
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.128} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {2.0} -spacing {1.0} -pitch {10.08} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {2.0} -spacing {1.0} -pitch {12.5} -offset {6.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Space the V6 cuts to the deck's 45 nm, and the V8 cuts as the wires allow
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# Partitions take their supply from M7 straps of their own, drawn from each
# partition's origin at the pitch that its pin pieces follow
source [file join [file dirname [info script]] partition_straps.tcl]
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro \
  -cells {iod_slice iod_drain} -orient {R0} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid {partitions} -layer {M7} -width $partition_strap_width \
  -spacing $partition_strap_spacing -pitch $partition_strap_pitch -offset $partition_strap_offset
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {partitions} -layers {M7 M8}
