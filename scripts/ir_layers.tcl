# Static IR drop by layer

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

proc ir_note {text} {
  puts "ir-layers: $text"
  flush stdout
}

# Read the views and the routed design
flow_read_libraries
read_db [flow_require_file [flow_env IR_DATABASE]]
flow_read_constraints
set block [ord::get_db_block]
ir_note "opened [flow_env IR_DATABASE]"

# Write the slice's power and stop, when that is the step
if {[flow_env IR_STEP analysis] eq "slice_power"} {
  set power [lindex [sta::design_power [sta::cmd_corner]] 3]
  set file [open [flow_env IR_OUTPUT] w]
  puts $file $power
  close $file
  ir_note [format "power of %s %.3f mW" [$block getName] [expr {$power * 1e3}]]
  exit
}

set supply [flow_env IR_SUPPLY]
set source_size [flow_env IR_SOURCE_SIZE]

# Rebuild the grid with the strap settings of another setup file
# The grid commands are taken from the floorplan script, so that only the settings differ. The
# M9 pins go with the straps, since the grid makes them anew.
set grid_setup [flow_env IR_GRID {}]
if {$grid_setup ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source [flow_require_file $grid_setup]
  set floorplan [file join $flow_root $level floorplan.tcl]
  set file [open $floorplan]
  set text [read $file]
  close $file
  set start [string first "\n# Build the grid" $text]
  set end [string first "\npdngen\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no grid section in $floorplan"
  }
  eval [string range $text $start [expr {$end + 7}]]
  ir_note "rebuilt the grid with the straps of $grid_setup"
}

# Count the straps of each layer
foreach name {VDD VSS} {
  set counts [dict create]
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  ir_note "$name straps: [lsort -stride 2 -index 0 $counts]"
}

# Give M8 and M9 the extraction rules' resistance, in kohm/um at their 0.04 um width (0.34 and
# 0.36 ohm a square). The kit's layer values leave both at 0, which the analysis refuses.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Give each slice the power of its own routed database, since its timing view has none
set file [open [flow_require_file [flow_env IR_SLICE_POWER]]]
set slice_power [string trim [read $file]]
close $file
if {![string is double -strict $slice_power] || $slice_power < 0} {
  error "no slice power in [flow_env IR_SLICE_POWER]"
}
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxpcs_slice"} {
    if {$slice_power > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
    }
    incr slices
  }
}
if {$slices == 0} {
  error "no rxpcs_slice in the design"
}
ir_note [format "%d slices at %.3f mW each" $slices [expr {$slice_power * 1e3}]]

# Write the source files from the bump feed points
set bumps [flow_require_file [flow_env IR_BUMPS]]
set file [open $bumps]
set text [read $file]
close $file
foreach {name volts} [list VDD $supply VSS 0.0] {
  if {![regexp -line "^sources\\.$name = \\\[(.*)\\\]\$" $text -> body]} {
    error "no sources of $name in $bumps"
  }
  set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $body]
  set path [file join $stage_dir $name.vsrc]
  set file [open $path w]
  foreach {- layer x y} $points {
    if {$layer ne "M9"} {
      error "source of $name on $layer, not on M9"
    }
    puts $file "$x, $y, $source_size, $volts"
  }
  close $file
  set count [expr {[llength $points] / 4}]
  if {$count == 0} {
    error "no feed point of $name in $bumps"
  }
  ir_note "$count feed points of $name, $source_size um squares"
}

# Solve each net, and write its pin voltages and its network
foreach name {VDD VSS} {
  set vsrc [file join $stage_dir $name.vsrc]
  analyze_power_grid -net $name -vsrc $vsrc -voltage_file [file join $stage_dir $name.voltage.csv]
  write_pg_spice -net $name -vsrc $vsrc [file join $stage_dir $name.sp]
  ir_note "wrote $name.voltage.csv and $name.sp"
}

# List the die and the SRAMs
proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {flow_microns $value}]
}

set file [open [file join $stage_dir regions.tsv] w]
puts $file "# [$block getDbUnitsPerMicron] database units per micron"
puts $file "name\tmaster\tx0\ty0\tx1\ty1"
puts $file [join [list die - {*}[box_microns [$block getDieArea]]] \t]
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    puts $file [join [list [$inst getName] $master {*}[box_microns [$inst getBBox]]] \t]
    incr srams
  }
}
close $file
if {$srams == 0} {
  error "no SRAM in the design"
}
ir_note "listed $srams SRAMs in regions.tsv"
exit
