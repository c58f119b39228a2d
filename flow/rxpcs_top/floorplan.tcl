# Top level floorplan

# Take the sizes of the slice's abstract and of both SRAMs
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no view of $name"
  }
  return [list [flow_microns [$master getWidth]] [flow_microns [$master getHeight]]]
}
lassign [master_size rxpcs_slice] slice_width slice_height
lassign [master_size fakeram7_64x256] payload_width payload_height
lassign [master_size fakeram_256x128] ingress_width ingress_height
set cell_area [flow_cell_area]

# Stack each column from the south: slice, interface band, payload, ingress pair, north band
set pitch [expr {$slice_width + $channel_width}]
set payload_y [expr {$south_margin + $slice_height + $interface_band}]
set ingress_y [expr {$payload_y + $payload_height + $macro_gap}]
set die_width [expr {$west_band + $channel_count * $slice_width + ($channel_count - 1) * $channel_width + $east_band}]
set die_width [expr {ceil($die_width / $width_step) * $width_step}]
set die_height [expr {ceil(($ingress_y + $ingress_height + $north_band) / $height_step) * $height_step}]
flow_note [format "slice %.3f x %.3f um, column pitch %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $pitch $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $platform openRoad make_tracks.tcl]

# Fix a macro in place with its halo
proc place_fixed {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lassign $::macro_halo left bottom right top
  odb::dbBox_create $inst [flow_dbu $left] [flow_dbu $bottom] [flow_dbu $right] [flow_dbu $top]
  $inst setPlacementStatus FIRM
}

# Place the columns west to east and collect each channel's south pins
set pin_groups $fixed_pin_groups
set channel 0
foreach column $macro_columns {
  set x [expr {$west_band + $channel * $pitch}]
  place_fixed [dict get $column slice] $x $south_margin R0
  place_fixed [dict get $column payload] [expr {$x + $slice_width - $payload_width}] $payload_y R0
  lassign [dict get $column ingress] even odd

  # Mirror the even SRAM so that the pair's pin edges face the logic between them
  place_fixed $even $x $ingress_y MY
  place_fixed $odd [expr {$x + $slice_width - $ingress_width}] $ingress_y R0

  # Put the channel's south pins under the slice's own
  foreach stretch $channel_pin_groups {
    lassign $stretch from to buses
    set names {}
    foreach {bus bits} $buses {
      for {set bit [expr {$channel * $bits}]} {$bit < ($channel + 1) * $bits} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    }
    dict lappend pin_groups south [list \
      [format %.4f [expr {($x + $from * $slice_width) / $die_width}]] \
      [format %.4f [expr {($x + $to * $slice_width) / $die_width}]] $names]
  }
  incr channel
}
flow_place_pins $pin_groups $die_width $die_height

# Fence the configuration registers and the divider near the west pins
set block [ord::get_db_block]
set region [odb::dbRegion_create $block config]
$region setRegionType INCLUSIVE
lassign $config_region x0 y0 x1 y1
odb::dbBox_create $region [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]
set group [odb::dbGroup_create $region config]
set fenced 0
foreach inst [$block getInsts] {
  foreach pattern $config_instances {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr fenced
      break
    }
  }
}
if {$fenced == 0} {
  error "no instance matches $config_instances"
}
flow_note "fenced $fenced configuration cells in the west band"

# Tap the rows that remain around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Build the grid: rails and M5/M6 straps for the cells, and an M7 to M9 mesh over the whole die
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer {*}[flow_strap_options $strap]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than the default arrays, which break the kit's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 pins with M5 straps, and the slices' M6 pins from the M7 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo $grid_halo
add_pdn_stripe -grid sram -layer M5 {*}[flow_strap_options $strap_sram_m5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
define_pdn_grid -name slice -voltage_domains CORE -macro -cells {rxpcs_slice} -halo $grid_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
pdngen
