# Pin placement

# List the ports that match the patterns, buses in bit order
proc flow_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports -quiet $pattern] {get_name $port}]
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    set keyed [lmap name $matched {
      regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
      list $base [expr {$bit eq "" ? 0 : $bit}] $name
    }]
    foreach entry [lsort -integer -index 1 $keyed] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Give each pin group its stretch of an edge, keep each bus in bit order, then place
proc flow_place_pins {groups die_width die_height} {
  set edge_name {south bottom north top west left east right}
  foreach {edge stretches} $groups {
    set length [expr {$edge in {south north} ? $die_width : $die_height}]
    foreach stretch $stretches {
      lassign $stretch from to patterns
      set names [flow_port_names $patterns]
      set begin [format %.3f [expr {$from * $length}]]
      set end [format %.3f [expr {$to * $length}]]
      set_io_pin_constraint -region [dict get $edge_name $edge]:$begin-$end -pin_names $names

      set buses [dict create]
      foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
          dict lappend buses $bus $name
        }
      }
      dict for {bus bits} $buses {
        if {[llength $bits] > 1} {
          set_io_pin_constraint -group -order -pin_names $bits
        }
      }
    }
  }
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical
}
