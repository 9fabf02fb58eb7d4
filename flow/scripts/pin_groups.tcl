# Pin groups of the partitions

# Group the partition ports by name. The clock is left out because the
# clock report times it, and so are the views' power pins.
set pin_groups {
  descriptor {descriptor_in_*}
  enqueue {enqueue_out_*}
  departure {departure_*}
  drained {drained_event*}
  snapshot {snapshot_*}
  status {status_*}
  table {table_*}
  reset {core_rst_n}
  scan {scan_*}
}
set pin_group_free {core_clk VDD VSS}

proc pin_group {port} {
  foreach {group patterns} $::pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

# Map every leaf pin on a grouped partition pin's net to that pin, with its
# side of the boundary, and list the rows of the table. Return the ports
# that are in no group.
proc pin_group_map {partitions} {
  set ::pin_crossings [dict create]
  set ::pin_group_rows {}
  set ::pin_group_worst [dict create]
  set ungrouped {}
  foreach partition $partitions {
    set name [get_full_name $partition]

    # Check the ports of the cell, bound or not
    set ports [[$partition cell] port_iterator]
    while {[$ports has_next]} {
      set port [get_name [$ports next]]
      if {[pin_group $port] eq "" && $port ni $::pin_group_free} {
        lappend ungrouped $name/$port
      }
    }
    $ports finish

    # Map the pins
    set found {}
    foreach pin [get_pins $name/*] {
      set group [pin_group [$pin port_name]]
      if {$group eq ""} {
        continue
      }
      dict set found $group 1
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] || [$other is_top_level_port]} {
          set side [expr {[string first $name/ [get_full_name $other]] == 0 ? "in" : "out"}]
          dict set ::pin_crossings $other $pin [list $side $name $group]
        }
      }
      $connected finish
    }
    foreach {group patterns} $::pin_groups {
      if {[dict exists $found $group]} {
        lappend ::pin_group_rows [list $name $group]
      }
    }
  }
  return $ungrouped
}

# Count each path in the groups whose pins it crosses, from a leaf pin on
# one side of the boundary to one on the other, and keep the worst slack
# of each group and check
proc pin_group_classify {ends} {
  foreach end $ends {
    set crossed {}
    set previous ""
    foreach pin [[$end path] pins] {
      if {$previous ne "" && [dict exists $::pin_crossings $pin]} {
        dict for {boundary entry} [dict get $::pin_crossings $pin] {
          lassign $entry side name group
          if {[dict exists $::pin_crossings $previous $boundary]
              && [lindex [dict get $::pin_crossings $previous $boundary] 0] ne $side} {
            dict set crossed [list $name $group] 1
          }
        }
      }
      set previous $pin
    }
    if {![dict size $crossed]} {
      continue
    }
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set slack [get_property $end slack]
    foreach row [dict keys $crossed] {
      set key [list {*}$row $check]
      if {![dict exists $::pin_group_worst $key] || $slack < [lindex [dict get $::pin_group_worst $key] 0]} {
        dict set ::pin_group_worst $key [list $slack \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
}

# Write the worst setup and hold slack of every group, or dashes where no
# path crosses it
proc pin_group_write {file title} {
  set channel [open $file w]
  puts $channel "# $title"
  puts $channel "# instance\tgroup\tcheck\tslack\tstart\tend"
  foreach row $::pin_group_rows {
    foreach check {setup hold} {
      set key [list {*}$row $check]
      if {[dict exists $::pin_group_worst $key]} {
        lassign [dict get $::pin_group_worst $key] slack start end
        set slack [format %.1f $slack]
      } else {
        lassign {- - -} slack start end
      }
      puts $channel [join [list {*}$key $slack $start $end] \t]
    }
  }
  close $channel
}
