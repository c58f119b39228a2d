# Settings record

# Write JSON by hand, because the router's Tcl has no tcllib
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_array {items} {
  return "\[[join $items ", "]\]"
}

proc json_object {pairs} {
  set members {}
  foreach {key value} $pairs {
    lappend members "[json_string $key]: $value"
  }
  return "{[join $members ", "]}"
}

# Write the settings that the floorplan checker holds the layout to
proc flow_write_settings {path} {
  set groups {}
  foreach {edge stretches} $::pin_groups {
    foreach stretch $stretches {
      lassign $stretch from to patterns
      set ports [lmap name [flow_port_names $patterns] {json_string $name}]
      lappend groups [json_object [list edge [json_string $edge] from $from to $to ports [json_array $ports]]]
    }
  }
  set lefs [lmap lef [flow_lefs] {json_string [file normalize $lef]}]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set fields [list \
    level [json_string $::level] \
    die [json_array [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {flow_microns $value}]] \
    core [json_array [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {flow_microns $value}]] \
    synthesized_area [format %.3f $::cell_area] \
    signal_layers [json_string $::signal_layers] \
    top_signal_layer [json_string $::top_signal_layer] \
    top_supply_layer [json_string $::top_supply_layer] \
    macro_halo [json_array $::macro_halo] \
    pin_groups [json_array $groups] \
    lefs [json_array $lefs]]
  foreach name {utilization aspect_ratio} {
    if {[info exists ::$name]} {
      lappend fields $name [set ::$name]
    }
  }
  if {[info exists ::macro_columns]} {
    set columns {}
    foreach column $::macro_columns {
      lappend columns [json_object [list \
        slice [json_string [dict get $column slice]] \
        payload [json_string [dict get $column payload]] \
        ingress [json_array [lmap name [dict get $column ingress] {json_string $name}]]]]
    }
    lappend fields columns [json_array $columns]
  }
  set file [open $path w]
  puts $file [json_object $fields]
  close $file
}
