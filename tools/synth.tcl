# Synthesis of one level

set options [dict create -blackbox {} -resets core_rst_n -sdc_dir /opt/signoff -threads 1]
foreach {key value} $argv {
    dict set options $key $value
}
set level [dict get $options -level]
set out [dict get $options -out]
file mkdir $out
puts "synthesis: $level into $out"

# Slow corner Liberty, RVT first so that it sets the registers, then LVT
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner SS
set libraries {}
foreach flavour {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
}
lappend libraries {*}[glob $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]

# Macros last, since the first library sets the units
lappend libraries $nldm/fakeregfile_128x64.lib
foreach library $libraries {
    read_liberty $library
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef]

# Bar the platform's weak cells and every flop and latch without a scan twin, so
# that only DFFHQNx1 is mapped. DLLx1 and ICGx1 stay free for the wrappers.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLLx2* DLLx3*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Read the level's RTL
set files {}
set list [open [dict get $options -files]]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $list
set read_options [list -top $level]
foreach module [dict get $options -blackbox] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$files

# Keep every register by its RTL name and polarity for the sign-off and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $options -resets]
set_thread_count [dict get $options -threads]

# Constrain with the functional mode
read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

# Leave room for placement with a late derate 5% above the constraints' own
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Build
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt

# Count cells by kind
set counts [dict create cells 0 flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 macros 0 rvt 0 lvt 0 slvt 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts cells
    switch -glob -- $name {
        DFF* { dict incr counts flops }
        DLL* - DHL* { dict incr counts latches }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
    }
    switch -glob -- $name {
        *_ASAP7_75t_R { dict incr counts rvt }
        *_ASAP7_75t_L { dict incr counts lvt }
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_* { }
        default { dict incr counts macros }
    }
}
set report [open $out/counts.txt w]
dict for {kind number} $counts {
    puts $report "$kind $number"
    puts "synthesis: $kind $number"
}
close $report

write_netlist $out/$level.v
puts "synthesis: wrote $out/$level.v"
