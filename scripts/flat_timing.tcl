# Flat timing of the top and its slices

proc flat_note {text} {
  puts "flat-timing: $text"
  flush stdout
}

# Read a setting from the environment, which must be set unless a default is given
proc flat_env {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args] == 0} {
    error "environment variable $name is not set"
  }
  return [lindex $args 0]
}

proc flat_require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# Run a report command, given as a list, and return its text
# The command runs in a scope of its own, so it must hold values, not variables.
proc flat_report {command} {
  with_output_to_variable text $command
  return $text
}

# Append a report command's text to a file and return it
proc flat_capture {path command} {
  set text [flat_report $command]
  set file [open $path a]
  puts $file $text
  close $file
  return $text
}

# Parse the figure that a report prints on one line
# An infinite figure means that no path was found, so it is refused like a missing one.
proc flat_figure {text pattern what} {
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value] || abs($value) > 1e15} {
    error "can't read $what from: [string trim $text]"
  }
  return $value
}

# Measure the latency of each register clock pin of a clock, in ps
# A pin's arrival property covers every clock that reaches it, so a pin that two clocks reach
# is read from its arrival report instead. Pins without an arrival of the active edge are
# collected in flat_unclocked.
proc flat_clock_latencies {clock} {
  set ::flat_unclocked {}
  set name [get_name $clock]
  set waveform [$clock waveform]
  set latencies {}
  foreach {side edge_time property mark} [list rise [lindex $waveform 0] arrival_max_rise {\^} \
                                               fall [lindex $waveform 1] arrival_max_fall v] {
    set edge_time [sta::time_sta_ui $edge_time]
    foreach pin [all_registers -${side}_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[lsearch -exact $::flat_clock_sources [get_full_name $cell]] >= 0} {
        continue
      }
      if {[llength [get_property $pin clocks]] == 1} {
        set arrival [get_property $pin $property]
      } else {
        set text [flat_report [list report_arrival -digits 3 $pin]]
        set arrival [flat_figure $text "\\($name $mark\\)(?: \[rf\] ---:---)* \[rf\] \[-0-9.\]+:(\[-0-9.\]+)" "the arrival of $name at [get_full_name $pin]"]
      }
      if {![string is double -strict $arrival] || abs($arrival) > 1e15} {
        lappend ::flat_unclocked [get_full_name $pin]
        continue
      }
      dict set latencies [get_full_name $pin] [expr {$arrival - $edge_time}]
    }
  }
  return $latencies
}

# Count the drivers without parasitics, or with part of them, whose net has a load
proc flat_loaded_unannotated {report_path} {
  set text [flat_report {report_parasitic_annotation -report_unannotated}]
  set counts {unannotated 0 partial 0}
  set section ""
  set file [open $report_path a]
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set section [expr {$partly eq "" ? "unannotated" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    # Count the other pins on the driver's net, found by name for a port
    set object [get_pins -quiet $name]
    if {[llength $object] == 1} {
      set net [get_nets -quiet -of_objects $object]
      set own 1
    } else {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
      set own 0
    }
    if {$section eq "" || [llength $object] != 1} {
      close $file
      error "unparsed annotation line '$line'"
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - $own : 0}]
    if {$loads > 0} {
      dict incr counts $section
      puts $file "$section, with $loads loads: $name"
    }
  }
  close $file
  return [dict values $counts]
}

# Report the five worst endpoints over every path group, each with its full path
proc flat_worst_paths {side check report_path} {
  set text [flat_report [list report_checks -path_delay $side -format end -group_path_count 5 \
    -endpoint_path_count 1 -no_line_splits]]
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
      lappend ends [list $endpoint $slack]
    }
  }
  if {[llength $ends] == 0} {
    error "no $check path could be read from: [string range [string trim $text] 0 300]"
  }
  set file [open $report_path a]
  puts $file "\nWorst $check paths"
  close $file
  foreach end [lrange [lsort -real -index 1 $ends] 0 4] {
    set target [lindex $end 0]
    set objects [get_pins -quiet $target]
    if {[llength $objects] != 1} {
      set objects [get_ports $target]
    }
    flat_capture $report_path [list report_checks -path_delay $side -to $objects -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1]
  }
}

proc flat_spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Sort the commands of the slice's constraints
# Boundary commands are left out in the flat netlist, exceptions are applied in each copy, and
# the queries are replaced while the slice's files are read.
set flat_boundary_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_input_delay set_output_delay set_input_transition
  set_driving_cell set_drive set_load set_timing_derate}
set flat_exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path
  set_case_analysis set_disable_timing}
set flat_query_commands {get_ports all_inputs all_outputs get_clocks all_clocks at_mean_arrival
  get_cells get_pins source}

# List a slice command that the flat netlist does without, once for each copy
proc flat_leave_out {command arguments} {
  set words {}
  foreach argument $arguments {
    if {[llength $argument] > 0 && [sta::is_object [lindex $argument 0]]} {
      lappend words "([llength $argument] objects)"
    } else {
      lappend words $argument
    }
  }
  dict incr ::flat_left_out "[file tail [info script]]: $command [join $words]"
}

# Stand-ins while the slice's files are read
# Ports and clocks become placeholders such as port:clk_core, because a slice port is a
# hierarchical pin in the flat netlist and the slice's clocks are the top's.
foreach command $flat_boundary_commands {
  proc flat_slice_$command {args} "flat_leave_out $command \$args"
}

foreach command $flat_exception_commands {
  proc flat_slice_$command {args} "flat_slice_exception $command \$args"
}

proc flat_slice_get_ports {args} {
  if {[llength $args] == 0} {
    return port:*
  }
  lmap pattern [lindex $args end] { string cat port: $pattern }
}

proc flat_slice_all_inputs {args} {
  return port:all_inputs
}

proc flat_slice_all_outputs {args} {
  return port:all_outputs
}

proc flat_slice_get_clocks {args} {
  if {[llength $args] == 0} {
    return clock:*
  }
  lmap pattern [lindex $args end] { string cat clock: $pattern }
}

proc flat_slice_all_clocks {args} {
  return clock:all_clocks
}

proc flat_slice_at_mean_arrival {clock} {
  list -clock clock:$clock
}

proc flat_slice_get_cells {args} {
  flat_slice_query get_cells $args
}

proc flat_slice_get_pins {args} {
  flat_slice_query get_pins $args
}

# Read the slice's own files, but not the port budget helpers that they load
proc flat_slice_source {path} {
  if {[file dirname [file normalize $path]] ne $::constraints_dir} {
    flat_leave_out source [list $path]
    return
  }
  uplevel 1 [list ::flat_saved_source $path]
}

# Call a command with a list of arguments
# OpenSTA finds the line of a warning by parsing the text of every calling command as a list,
# which fails on {*}, so the call is built as a list first.
proc flat_call {command arguments} {
  set call [linsert $arguments 0 $command]
  uplevel 1 $call
}

# Find cells or pins in the current copy, refusing a pattern that matches nothing
# A pattern that has lost its cells would otherwise drop part of an exception with a warning.
proc flat_slice_query {command arguments} {
  set options [lrange $arguments 0 end-1]
  if {[llength $arguments] == 0 || "-quiet" in $options || "-of_objects" in $options} {
    return [flat_call ::flat_saved_$command $arguments]
  }
  set found {}
  foreach pattern [string map {\\ \\\\} [lindex $arguments end]] {
    set matches [flat_call ::flat_saved_$command [concat -quiet $options [list $pattern]]]
    if {[llength $matches] == 0} {
      error "[file tail [info script]]: $command '$pattern' matches nothing in $::flat_copy"
    }
    lappend found {*}$matches
  }
  return $found
}

# Apply one exception in the current copy, unless it names a slice port or clock
proc flat_slice_exception {command arguments} {
  set objects 0
  foreach word [concat {*}$arguments] {
    if {[regexp {^(port|clock):} $word]} {
      flat_leave_out $command $arguments
      return
    }
    if {[sta::is_object $word]} {
      incr objects
    }
  }
  if {[catch {flat_call ::flat_saved_$command $arguments} message]} {
    error "[file tail [info script]]: $command failed in $::flat_copy: $message"
  }
  dict lappend ::flat_applied $::flat_copy [list $command $objects]
}

# Put the stand-ins in place of the commands, or the commands back
proc flat_stand_in {commands} {
  foreach command $commands {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::flat_saved_$command
    }
    rename ::flat_slice_$command ::$command
  }
}

proc flat_restore {commands} {
  foreach command $commands {
    rename ::$command ::flat_slice_$command
    if {[info commands ::flat_saved_$command] ne ""} {
      rename ::flat_saved_$command ::$command
    }
  }
}

# Source the slice's files in a frame of their own, so that their variables stay there
proc flat_source_slice {flat_files} {
  foreach flat_file $flat_files {
    source $flat_file
  }
}

# Add one judged figure to the session's table
# The value is judged as measured and shown to 0.1 ps.
proc flat_judge {figure value relation limit} {
  if {$relation eq "min"} {
    set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
    set bound ">= $limit"
  } else {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    set bound "<= $limit"
  }
  if {![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  lappend ::flat_rows [list $figure $value $bound $verdict]
}

proc flat_write_result {path mode corner rows} {
  set file [open $path.tmp w]
  puts $file "session $mode $corner"
  foreach row $rows {
    puts $file [join $row \t]
  }
  puts $file end
  close $file
  file rename -force $path.tmp $path
}

# Summarize every session
if {[flat_env FLAT_SUMMARY {}] ne ""} {
  set summary_path [flat_env FLAT_SUMMARY_REPORT]
  set lines [list [format "%-7s %-6s %-40s %10s %10s  %s" mode corner figure value_ps limit_ps verdict]]
  set failed 0
  foreach path [flat_env FLAT_SUMMARY] {
    set session [file rootname [file tail $path]]
    if {![file readable $path]} {
      lappend lines [format "%-48s %s" $session "FAIL: no result"]
      incr failed
      continue
    }
    set file [open $path]
    set text [string trimright [read $file] \n]
    close $file
    set rows [split $text \n]
    if {![regexp {^session (\S+) (\S+)$} [lindex $rows 0] -> mode corner] || [lindex $rows end] ne "end" \
          || [llength $rows] < 3} {
      lappend lines [format "%-48s %s" $session "FAIL: unreadable result $path"]
      incr failed
      continue
    }
    foreach row [lrange $rows 1 end-1] {
      set fields [split $row \t]
      if {[llength $fields] != 4} {
        lappend lines [format "%-48s %s" $session "FAIL: unparsed line '$row'"]
        incr failed
        continue
      }
      lassign $fields figure value bound verdict
      if {$verdict ni {PASS FAIL info}} {
        set verdict "FAIL: unparsed verdict '$verdict'"
      }
      lappend lines [format "%-7s %-6s %-40s %10s %10s  %s" $mode $corner $figure $value $bound $verdict]
      if {$verdict ne "PASS" && $verdict ne "info"} {
        incr failed
      }
    }
  }
  lappend lines "flat-timing: [expr {$failed ? "FAIL" : "PASS"}]"
  set file [open $summary_path w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {$failed ? 1 : 0}]
}

# Time one mode at one corner
set mode [flat_env FLAT_MODE]
set corner [flat_env FLAT_CORNER]
set out_dir [flat_env FLAT_OUT]
set constraints_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
set session_name flat_${mode}_$corner
set report_path [file join $out_dir $session_name.txt]
set result_path [file join $out_dir $session_name.result]
file mkdir $out_dir
file delete -force $report_path $result_path
set ::flat_rows {}
set started [clock seconds]

# Read the limits
set slack_limit [flat_env FLAT_SLACK_MIN_PS]
set insertion_limit [flat_env FLAT_INSERTION_MAX_PS]
set cfg_insertion_limit [flat_env FLAT_CFG_INSERTION_MAX_PS]
set slice_skew_limit [flat_env FLAT_SLICE_SKEW_MAX_PS]
set level_skew_limit [flat_env FLAT_LEVEL_SKEW_MAX_PS]

if {[catch {
  if {$corner ni {slow fast}} {
    error "FLAT_CORNER must be slow or fast, not $corner"
  }
  set slice_netlist [flat_require_file [flat_env FLAT_SLICE_NETLIST]]
  set slice_spef [flat_require_file [flat_env FLAT_SLICE_SPEF]]
  set top_netlist [flat_require_file [flat_env FLAT_TOP_NETLIST]]
  set development [expr {[flat_env FLAT_TOP_WITHOUT_SPEF 0] eq "1"}]
  set top_spef [expr {$development ? "" : [flat_require_file [flat_env FLAT_TOP_SPEF]]}]
  set slice_sdc_files [lmap name [flat_env FLAT_SLICE_SDC] { file join [file dirname $constraints_dir] $name }]
  set sdc_files [list [file join $constraints_dir rxpcs_flat_common.sdc] \
                   [file join $constraints_dir rxpcs_top_$mode.sdc] [file join $constraints_dir rxpcs_top_scan.sdc]]
  foreach sdc [concat $slice_sdc_files $sdc_files] {
    flat_require_file $sdc
  }

  set file [open $report_path w]
  puts $file "Flat timing of rxpcs_top with eight rxpcs_slice copies, mode $mode, $corner corner"
  puts $file "slice: $slice_netlist, $slice_spef"
  puts $file "top: $top_netlist, [expr {$development ? "no parasitics (development run)" : $top_spef}]"
  puts $file "slice constraints, read in each copy: [join $slice_sdc_files {, }]"
  puts $file "constraints: [join $sdc_files {, }]"
  close $file

  # Read this corner's libraries alone
  # The kit's clock gates give their CLK to GCLK fall arc a condition (ENA or SE) that the
  # constant test_mode makes true in shift. OpenSTA then turns off the gate's unconditional
  # arcs, and every flop behind the gate loses its rising clock edge. Read a copy of each such
  # library without that condition, as the sign-off command does.
  suppress_msg 1212
  set liberty_dir [file join $out_dir liberty_$corner]
  file mkdir $liberty_dir
  foreach lib [flat_env FLAT_LIBS] {
    flat_require_file $lib
    if {![string match *.gz $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set pattern {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n}
      set arcs [regsub -all $pattern $text {\1} text]
      if {$arcs > 0} {
        set lib [file join $liberty_dir [file tail $lib]]
        set file [open $lib.tmp w]
        puts -nonewline $file $text
        close $file
        file rename -force $lib.tmp $lib
        flat_note "$mode $corner: [file tail $lib] read without the clock gate condition on $arcs arcs"
      }
    }
    read_liberty $lib
  }
  set units [flat_report report_units]
  if {![regexp -line {^\s*time 1ps\s*$} $units]} {
    error "the libraries' time unit is not 1ps: $units"
  }
  flat_note "$mode $corner: read [llength [flat_env FLAT_LIBS]] libraries"

  # Link the netlists
  # Fillers and taps have no timing view and become black boxes.
  suppress_msg 198
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design rxpcs_top
  set copies [lmap copy [get_cells u_slice_*] { get_full_name $copy }]
  if {[llength $copies] != 8} {
    error "rxpcs_top holds [llength $copies] slice copies, not 8"
  }
  flat_note "$mode $corner: linked rxpcs_top with [join $copies { }]"

  # Read the parasitics
  if {!$development} {
    read_spef $top_spef
  }
  foreach copy $copies {
    read_spef -path $copy $slice_spef
  }
  set annotation [flat_capture $report_path report_parasitic_annotation]
  set unannotated [flat_figure $annotation {^Found (\d+) unannotated drivers} "the unannotated drivers"]
  set partial [flat_figure $annotation {^Found (\d+) partially unannotated drivers} "the partially unannotated drivers"]
  flat_note "$mode $corner: parasitics read, $unannotated drivers unannotated, $partial partly"
  if {!$development} {
    lassign [flat_loaded_unannotated $report_path] unannotated partial
    flat_judge "unannotated drivers with loads" $unannotated max 0
    flat_judge "partly annotated drivers with loads" $partial max 0
  }

  # Skip the top's cuts of the slice's timing view
  # The top's constraints cut arcs of the slice's timing view with set_disable_timing on the
  # slice instances. Flat, those are hierarchical instances with no arcs, and the command stops
  # on them, so such calls are skipped and listed. The slice's own files cut its arcs instead.
  rename ::set_disable_timing ::flat_set_disable_timing
  set ::flat_skipped {}
  proc ::set_disable_timing {args} {
    set objects [lindex $args end]
    set blocks {}
    foreach object $objects {
      if {[string match *_p_Instance $object] && [get_property $object is_hierarchical]} {
        lappend blocks [get_full_name $object]
      }
    }
    if {[llength $blocks] == 0} {
      return [flat_call ::flat_set_disable_timing $args]
    }
    if {[llength $blocks] != [llength $objects]} {
      error "set_disable_timing names hierarchical and leaf instances at once"
    }
    lappend ::flat_skipped "set_disable_timing [lrange $args 0 end-1] on [join $blocks { }]"
  }

  set sta_recovery_removal_checks_enabled 1
  set ::clock_tree_built 1

  # Read the slice's own constraints in every copy
  # Each copy reads the files that the slice's sign-off reads in this mode, under current_instance,
  # so that their patterns match as in the slice. They come first, so that the top's port budgets
  # are measured on the mode's clock paths through the slices. The slice's clocks, port delays,
  # drivers, loads, uncertainty and derates are left out, and so is every exception that names a
  # slice port or clock, because the top's own ports and clocks reach the slice pins here.
  set ::flat_left_out {}
  set ::flat_applied {}
  set stand_ins [concat $flat_boundary_commands $flat_exception_commands $flat_query_commands]
  flat_note "$mode $corner: reading [join [lmap sdc $slice_sdc_files { file tail $sdc }] {, }] in each copy"
  flat_stand_in $stand_ins
  try {
    foreach ::flat_copy $copies {
      current_instance $::flat_copy
      flat_source_slice $slice_sdc_files
    }
  } finally {
    current_instance
    flat_restore $stand_ins
  }

  # Check that every copy took the same exceptions
  set reference_copy [lindex $copies 0]
  set reference [expr {[dict exists $::flat_applied $reference_copy] ? [dict get $::flat_applied $reference_copy] : {}}]
  if {[llength $reference] == 0} {
    error "the slice's constraints gave $reference_copy no exception"
  }
  set file [open $report_path a]
  puts $file "\nExceptions of the slice's constraints applied in each copy"
  puts $file [format "%-10s %10s %10s" copy exceptions objects]
  set differing {}
  foreach copy $copies {
    set applied [expr {[dict exists $::flat_applied $copy] ? [dict get $::flat_applied $copy] : {}}]
    set objects [tcl::mathop::+ 0 {*}[lmap entry $applied { lindex $entry 1 }]]
    puts $file [format "%-10s %10d %10d" $copy [llength $applied] $objects]
    if {$applied ne $reference} {
      lappend differing "$copy took [llength $applied] exceptions on $objects objects"
    }
  }
  puts $file "\nCommands of the slice's constraints left out in each copy:"
  dict for {line count} $::flat_left_out {
    puts $file "  $line[expr {$count == [llength $copies] ? "" : " ($count times)"}]"
  }
  close $file
  if {[llength $differing] > 0} {
    set objects [tcl::mathop::+ 0 {*}[lmap entry $reference { lindex $entry 1 }]]
    error "the copies took different exceptions from the slice's constraints: [join $differing {, }],\
      where $reference_copy took [llength $reference] on $objects objects"
  }
  lappend ::flat_rows [list "slice exceptions in each copy" [llength $reference] - info]
  flat_note "$mode $corner: [llength $reference] slice exceptions in each copy, [dict size $::flat_left_out] commands left out"

  # Give get_pins the -leaf flag that port_arrival uses
  # port_arrival in the top's constraints asks for the leaf pins on the net of a hierarchical
  # slice clock pin, which only the flat netlist has, and OpenSTA's get_pins knows no -leaf.
  # With -of_objects, the flag gives every leaf pin connected to the nets through the hierarchy.
  rename ::get_pins ::flat_get_pins
  proc ::get_pins {args} {
    set leaf [lsearch -exact $args -leaf]
    if {$leaf < 0} {
      return [flat_call ::flat_get_pins $args]
    }
    set args [lreplace $args $leaf $leaf]
    set of [lsearch -exact $args -of_objects]
    if {$of < 0} {
      error "get_pins -leaf needs -of_objects"
    }
    set pins {}
    foreach net [get_nets -quiet [lindex $args $of+1]] {
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![get_property $pin is_hierarchical]} {
          lappend pins $pin
        }
      }
      $iterator finish
    }
    set filter [lsearch -exact $args -filter]
    if {$filter < 0 || [llength $pins] == 0} {
      return $pins
    }
    flat_call ::flat_get_pins [list -quiet -filter [lindex $args $filter+1] $pins]
  }

  # Read the flat layer and the top's constraints
  foreach sdc $sdc_files {
    flat_note "$mode $corner: reading [file tail $sdc]"
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp [file join $out_dir $session_name.sdc]
  set file [open $report_path a]
  puts $file "\nCommands of the top's constraints that name a slice's timing view, skipped:"
  foreach line [lsort -unique $::flat_skipped] {
    puts $file "  $line"
  }
  if {[array exists ::clock_arrival::chosen]} {
    puts $file "\nPort budgets are referred to these registers' clock pins:"
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts $file "  [string map {, {: }} $key]"
    }
  }
  close $file
  flat_note "$mode $corner: constraints read, [llength [lsort -unique $::flat_skipped]] view commands skipped"

  # Check test_mode at every copy
  set expected [expr {$mode eq "shift" ? 1 : 0}]
  foreach copy $copies {
    foreach pin [get_pins $copy/*clock_mux.u_test_select.u_select/B2] {
      set value [sta::pin_sim_logic_value $pin]
      if {$value ne $expected} {
        error "[get_full_name $pin] is $value, not $expected: test_mode does not reach $copy"
      }
    }
  }

  # Report the slack
  foreach {side check} {max setup min hold} {
    set text [flat_capture $report_path "report_worst_slack -$side -digits 3"]
    set worst [flat_figure $text "^worst slack $side (\\S+)" "the worst $check slack"]
    set text [flat_capture $report_path "report_tns -$side -digits 3"]
    set total [flat_figure $text "^tns $side (\\S+)" "the total negative $check slack"]
    flat_judge "$check WNS" $worst min $slack_limit
    lappend ::flat_rows [list "$check TNS" [format %.1f $total] - info]
    flat_note "$mode $corner: $check WNS $worst ps, TNS $total ps"

    flat_worst_paths $side $check $report_path
  }

  # Measure insertion delay and skew at the slow corner
  # A sink is a register or SRAM clock pin, counted at the clock's active edge with its late
  # arrival. Registers that make a clock are no sinks: those whose output carries a clock, and
  # those in the fan-in of a generated clock's source (the divider, which is clocked early on
  # purpose).
  if {$corner eq "slow"} {
    set registers [all_registers -cells]
    set register_names [lmap cell $registers { get_full_name $cell }]
    set ::flat_clock_sources {}
    foreach cell $registers {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
          lappend ::flat_clock_sources [get_full_name $cell]
          break
        }
      }
    }
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells -trace_arcs all] {
          if {[lsearch -exact $register_names [get_full_name $cell]] >= 0} {
            lappend ::flat_clock_sources [get_full_name $cell]
          }
        }
      }
    }
    set ::flat_clock_sources [lsort -unique $::flat_clock_sources]
    set file [open $report_path a]
    puts $file "\nRegisters that make a clock, not counted as sinks:"
    foreach name $::flat_clock_sources {
      puts $file "  $name"
    }
    puts $file "\nClock insertion delay and skew, late arrivals at the slow corner (ps)"
    puts $file [format "%-10s %-10s %7s %7s %7s %7s  %s" clock group sinks min max spread "earliest and latest sink"]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set latencies [flat_clock_latencies $clock]
      if {[llength $::flat_unclocked] > 0} {
        puts $file "$name does not reach [llength $::flat_unclocked] sinks at their active edge, such as [lindex $::flat_unclocked 0]"
        flat_judge "$name sinks without an active edge" [llength $::flat_unclocked] max 0
      }
      if {[dict size $latencies] == 0} {
        puts $file [format "%-10s %-10s %7d" $name all 0]
        lappend ::flat_rows [list "$name sinks" 0 - info]
        continue
      }
      set groups [dict create top {}]
      dict for {pin latency} $latencies {
        set group [expr {[regexp {^(u_slice_\d+)/} $pin -> copy] ? $copy : "top"}]
        dict lappend groups $group $pin $latency
      }
      dict set groups all $latencies
      dict for {group sinks} $groups {
        if {[dict size $sinks] > 0} {
          set ordered [lsort -real -stride 2 -index 1 $sinks]
          set values [dict values $sinks]
          puts $file [format "%-10s %-10s %7d %7.1f %7.1f %7.1f  %s, %s" $name $group [dict size $sinks] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [flat_spread $values] \
            [lindex $ordered 0] [lindex $ordered end-1]]
        }
      }
      set values [dict values $latencies]

      set limit [expr {$name eq "clk_cfg" ? $cfg_insertion_limit : $insertion_limit}]
      flat_judge "$name insertion max" [tcl::mathfunc::max {*}$values] max $limit
      set worst_slice ""
      set worst_skew -1
      foreach copy $copies {
        if {[dict exists $groups $copy]} {
          set skew [flat_spread [dict values [dict get $groups $copy]]]
          if {$skew > $worst_skew} {
            set worst_skew $skew
            set worst_slice $copy
          }
        }
      }
      if {$worst_slice ne ""} {
        flat_judge "$name skew in $worst_slice (worst copy)" $worst_skew max $slice_skew_limit
      }
      flat_judge "$name skew across levels" [flat_spread $values] max $level_skew_limit
      flat_note "$mode $corner: $name reaches [llength $values] sinks, insertion up to [format %.1f [tcl::mathfunc::max {*}$values]] ps"
    }
    close $file
  }
} message]} {
  flat_note "$mode $corner: ERROR $message"
  lappend ::flat_rows [list "session error: [string map {\t { } \n { }} $message]" - - FAIL]
}

# Write the session's table and verdict
set failed [llength [lsearch -all -index 3 $::flat_rows FAIL]]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
if {[info exists development] && $development} {
  lappend ::flat_rows [list "development run: top without parasitics" - - FAIL]
  set verdict "FAIL (development run)"
}
flat_write_result $result_path $mode $corner $::flat_rows
set file [open $report_path a]
puts $file "\nSummary"
puts $file [format "%-44s %10s %10s  %s" figure value_ps limit_ps verdict]
foreach row $::flat_rows {
  puts $file [format "%-44s %10s %10s  %s" {*}$row]
}
puts $file "flat-timing $mode $corner: $verdict"
close $file
flat_note "$mode $corner: $verdict in [expr {[clock seconds] - $started}] s, see $report_path"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
