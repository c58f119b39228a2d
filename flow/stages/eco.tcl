# Timing ECO on the routed database

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source [file join $flow_root lib timing.tcl]
source [file join $flow_root $level eco.tcl]

flow_read_corners
flow_open_input
set ::clock_tree_built 1
flow_read_constraints
flow_slow_corner
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the extracted routes at both corners
foreach corner {slow fast} {
  read_spef -corner $corner [flow_require_file [file join $stage_dir route.spef]]
}
flow_report_stage eco_before

# Record each net's pins and their places, to find the nets that the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Repair hold, then setup, on the extracted routes
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

# Buffer each input port that no longer drives one buffer alone
# The repairs of the earlier stages take port buffers out where that gains time, and sign-off wants
# no port to meet logic directly. Clock ports drive one tree buffer and pass as they are.
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL"} {
    continue
  }
  set loads [$port_net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1
      && [string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set port [$bterm getName]
  set name [string map {\[ _ \] _} $port]
  set net [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] ${name}_port_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set rect [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$rect xMin] [$rect yMin]
  $buffer setPlacementStatus PLACED
  flow_note "eco: buffered input port $port, which drove [llength $loads] pins"
}
detailed_placement
check_placement
global_connect

# Take the wires off every net whose pins changed or moved, and route them again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
flow_note "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
flow_save_stage eco

# Time the result on fresh extraction, read back as the final stage does
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $stage_dir eco.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $stage_dir eco.spef]
}
flow_report_stage eco_after
