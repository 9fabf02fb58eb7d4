# Drain engine power grid

source [file dirname [info script]]/pdn_partition.tcl

# Add a second set of M5 straps halfway between the first. One pair of the
# 5.4 um straps crosses each 8.36 um register file, and the drain engine's
# eight, at sign-off's 14.6 mA each, dropped 1.0009% through that pair.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {3.0}
