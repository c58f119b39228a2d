# Channel slice floorplan

# Size the core from the synthesized cell area
set cell_area [flow_cell_area]
set core_width [expr {sqrt($cell_area / $utilization / $aspect_ratio)}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
set core_height [expr {round($cell_area / $utilization / $core_width / $height_step) * $height_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
flow_note [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]

# Place the pin groups on their stretches of the edges
flow_place_pins $pin_groups $die_width $die_height

# Tap the rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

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
