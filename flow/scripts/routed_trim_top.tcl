# Trims of the top on routed wires, ahead of the routed repair: first the
# clock's arrivals, so that the hold repair sees the final clock, then the
# hold buffers that these wires do not need
source [file dirname [info script]]/clock_trim.tcl
source [file dirname [info script]]/hold_trim.tcl
