# Flow procedures

proc flow_note {text} {
  puts "flow: $text"
  flush stdout
}

# Read a make variable; without a default it must be set
proc flow_env {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args] == 0} {
    error "environment variable $name is not set"
  }
  return [lindex $args 0]
}

proc flow_require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# Read the slow-corner views of the cells and macros
proc flow_read_libraries {} {
  foreach lib [concat [flow_env CELL_LIBS] [flow_env MACRO_LIBS {}]] {
    read_liberty [flow_require_file $lib]
  }
}

# List the LEFs: technology first, then cells, macros and hardened blocks
proc flow_lefs {} {
  return [concat [flow_env LEFS] [flow_env BLOCK_LEFS {}]]
}

proc flow_read_lefs {} {
  foreach lef [flow_lefs] {
    read_lef [flow_require_file $lef]
  }
}

# Read the slow corner for setup and the fast one for hold. The SRAMs have one view for both; a
# hardened block has a view of each corner.
proc flow_read_corners {} {
  define_corners slow fast
  foreach lib [concat [flow_env CELL_LIBS] [flow_env MACRO_LIBS {}]] {
    read_liberty -corner slow [flow_require_file $lib]
  }
  foreach lib [concat [flow_env FAST_LIBS] [flow_env FAST_MACRO_LIBS [flow_env MACRO_LIBS {}]]] {
    read_liberty -corner fast [flow_require_file $lib]
  }
}

proc flow_read_constraints {} {
  foreach sdc [flow_env SDC] {
    read_sdc [flow_require_file $sdc]
  }
}

proc flow_open_input {} {
  set input [flow_require_file [flow_env INPUT]]
  read_db $input
  flow_note "opened $input"
}

# Save a stage as database and DEF; the DEF is what other tools read
proc flow_save_stage {name} {
  set path [file join $::stage_dir $name]
  write_db $path.odb.tmp
  write_def $path.def.tmp
  file rename -force $path.def.tmp $path.def
  file rename -force $path.odb.tmp $path.odb
  flow_note "saved $name.odb and $name.def"
}

# Set the corner the placed timing is judged at
proc flow_slow_corner {} {
  source [file join $::platform setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late [expr {1.0 + $::ocv_derate}]
}

proc flow_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_cell_area {{kinds {CORE}}} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $kinds} {
      continue
    }
    set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
  }
  return $area
}

proc flow_strap_options {strap} {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

# Start a stage with the settings of its level
set flow_root [file dirname [file dirname [file normalize [info script]]]]
set level [flow_env LEVEL]
set stage_dir [flow_env STAGE_DIR]
set report_dir [file join $stage_dir reports]
file mkdir $stage_dir $report_dir
source [file join $flow_root $level setup.tcl]
set_thread_count [flow_env FLOW_THREADS 4]
