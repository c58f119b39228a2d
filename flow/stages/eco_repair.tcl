# Timing repair after a functional ECO
# The Makefile no longer uses this script, which runs at commit 55af12e

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source [file join $flow_root lib timing.tcl]
source [file join $flow_root $level eco_repair.tcl]

flow_read_corners
flow_open_input
set ::clock_tree_built 1
flow_read_constraints
flow_slow_corner
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the ECO's extracted routes at both corners
foreach corner {slow fast} {
  read_spef -corner $corner [flow_require_file [file join $stage_dir route.spef]]
}
flow_report_stage eco_before

# Record each net's pins and their places, to find the nets that a repair touches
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

# Note each cell's master, so that only new and resized cells move
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair only a side whose worst end misses its margin. The router's hold repair pads ends that
# already meet the margin as well, so a call where nothing misses would still add buffers.
set worst_hold [expr {min([flow_worst_slack min slow], [flow_worst_slack min fast])}]
set worst_setup [expr {min([flow_worst_slack max slow], [flow_worst_slack max fast])}]
set repaired 0
global_route -start_incremental
if {$worst_hold < $eco_repair_hold_margin} {
  flow_note "eco repair: hold $worst_hold ps, under the margin of $eco_repair_hold_margin ps: repairing hold"
  repair_timing -hold -hold_margin $eco_repair_hold_margin
  set repaired 1
} else {
  flow_note "eco repair: hold $worst_hold ps meets the margin of $eco_repair_hold_margin ps: no hold repair"
}
if {$worst_setup < $eco_repair_setup_margin} {
  flow_note "eco repair: setup $worst_setup ps, under the margin of $eco_repair_setup_margin ps: repairing setup"
  repair_timing -setup -setup_margin $eco_repair_setup_margin
  set repaired 1
} else {
  flow_note "eco repair: setup $worst_setup ps meets the margin of $eco_repair_setup_margin ps: no setup repair"
}

# Legalize the new and resized cells with every other cell locked
if {$repaired} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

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
flow_note "eco repair: $changed nets to route again"
global_route -end_incremental
if {$changed > 0} {
  detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
}
flow_save_stage eco

# Time the result on fresh extraction, read back as the final stage does
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $stage_dir eco.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $stage_dir eco.spef]
}
flow_report_stage eco_after
