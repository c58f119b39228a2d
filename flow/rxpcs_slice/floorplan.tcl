# Channel slice floorplan

# Count the area that is placed: each flop at the area of its scan twin, with the inverter that
# an inverting twin needs, the port and scan enable buffers, and the tap cells of the rows. The
# synthesized area alone left the routed slice at 68% of a core sized for 52%.
proc slice_master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
}

set synthesized_area [flow_cell_area]
set scan_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [asap7_scan_twin $master_name]
  if {$twin eq "" || [scan_excluded [$inst getName]]} {
    continue
  }
  lassign $twin twin_name polarity
  set scan_area [expr {$scan_area + [slice_master_area $twin_name] - [slice_master_area $master_name]}]
  if {$polarity ne "same"} {
    set scan_area [expr {$scan_area + [slice_master_area [asap7_same_flavour $master_name $scan_inverter]]}]
  }
}

# Add the buffers that placement puts on every signal port and in the scan enable tree
set port_buffers 0
foreach port [get_ports *] {
  if {[get_property $port direction] ne "internal" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    incr port_buffers
  }
}
set scan_flops [expr {[llength [get_cells -quiet -hierarchical -filter "is_sequential"]]}]
set enable_buffers 0
for {set loads $scan_flops} {$loads > 1} {set loads $level_buffers} {
  set level_buffers [expr {int(ceil(double($loads) / $scan_enable_fanout))}]
  incr enable_buffers $level_buffers
}
set buffer_area [expr {($port_buffers + $enable_buffers) * [slice_master_area $buffer_cell]}]
set scan_area [expr {$scan_area + $buffer_area}]

# Size the core at 1:2, then add the taps of that core and size it again until it settles. A
# row holds two end caps, and the taps stagger so that a row has one every twice the distance.
set tap_area_each [slice_master_area $tap_cell]
set row_height [flow_microns [[[ord::get_db] findMaster $tap_cell] getHeight]]
set tap_area 0
for {set round 0} {$round < 10} {incr round} {
  set cell_area [expr {$synthesized_area + $scan_area + $tap_area}]
  set core_width [expr {sqrt($cell_area / $utilization / $aspect_ratio)}]
  set core_width [expr {ceil($core_width / $width_step) * $width_step}]
  set core_height [expr {round($cell_area / $utilization / $core_width / $height_step) * $height_step}]
  set rows [expr {round($core_height / $row_height)}]
  set taps_per_row [expr {2 + $core_width / (2.0 * $tap_distance)}]
  set next_tap_area [expr {$rows * $taps_per_row * $tap_area_each}]
  if {abs($next_tap_area - $tap_area) < 1e-6} {
    break
  }
  set tap_area $next_tap_area
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
flow_note [format "synthesized %.1f um2, scan twins and buffers %.1f um2 (%d port and %d enable buffers), taps %.1f um2, placed %.1f um2" \
  $synthesized_area $scan_area $port_buffers $enable_buffers $tap_area $cell_area]
flow_note [format "core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]

# Place the pin groups on their stretches of the edges
flow_place_pins $pin_groups $die_width $die_height

# Tap the rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
flow_note [format "%d taps placed, %.1f um2 against %.1f um2 counted" $taps [expr {$taps * $tap_area_each}] $tap_area]

# Build the power grid, ending in M6 straps that are the slice's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[flow_strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[flow_strap_options $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
