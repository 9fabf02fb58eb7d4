# Output ports taken off a netlist copy

lassign $argv source target top
set ports [lrange $argv 3 end]
set input [open $source]
set text [read $input]
close $input

# Find the top module's header
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\);" $text whole list]} {
    puts stderr "remove_ports: no module $top in $source"
    exit 1
}
set header [string range $text {*}$list]

# Drop each port from the header and declare it as a wire
foreach port $ports {
    set names [lmap name [split $header ","] { string trim $name }]
    if {$port ni $names} {
        puts stderr "remove_ports: $top has no port $port"
        exit 1
    }
    set header [join [lsearch -all -inline -not -exact $names $port] ", "]
    if {![regsub "(\\n\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)" $text "\\1wire\\2" text]} {
        puts stderr "remove_ports: no output declaration of $port"
        exit 1
    }
}
set start [lindex $list 0]
set end [lindex $list 1]
set text [string replace $text $start $end $header]

set output [open $target w]
puts -nonewline $output $text
close $output
puts "remove_ports: $top without [join $ports {, }] in $target"
