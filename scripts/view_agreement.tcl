# Slice timing views against flat timing

proc agree_note {text} {
  puts "view-agreement: $text"
  flush stdout
}

# Read a setting from the environment, which must be set unless a default is given
proc agree_env {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args] == 0} {
    error "environment variable $name is not set"
  }
  return [lindex $args 0]
}

proc agree_require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

proc agree_report {command} {
  with_output_to_variable text $command
  return $text
}

proc agree_read_file {path} {
  set file [open [agree_require_file $path]]
  set text [read $file]
  close $file
  return $text
}

# Find the leaf loads of a net, going down into every hierarchical pin on it
proc agree_net_loads {net skip} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $skip} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[agree_net_loads [[$pin term] net] $pin]
    } elseif {[get_property $pin direction] in {input bidirect}} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Find the leaf pins whose paths all pass through a slice pin of the flat netlist
# The paths through an input pin are those of the loads inside the copy. The paths through an
# output pin are those of the loads outside it, and of the top's output ports on its net.
proc agree_flat_loads {pin direction} {
  if {$direction eq "input"} {
    return [agree_net_loads [[$pin term] net] $pin]
  }
  set net [$pin net]
  set loads [agree_net_loads $net $pin]
  if {$net ne "NULL"} {
    set terms [$net term_iterator]
    while {[$terms has_next]} {
      set port_pin [[$terms next] pin]
      if {[$port_pin is_top_level_port] && [get_property $port_pin direction] in {output bidirect tristate}} {
        lappend loads $port_pin
      }
    }
    $terms finish
  }
  return $loads
}

# Take the worst slack of a property over some pins, or none without a path
proc agree_worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e15} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Read one session's table into a dictionary of pin rows
proc agree_read_table {path session mode corner} {
  set rows [split [string trimright [agree_read_file $path] \n] \n]
  if {[lindex $rows 0] ne "session $session $mode $corner" || [lindex $rows end] ne "end"} {
    error "$path is no complete $session table of $mode $corner"
  }
  set table {}
  foreach row [lrange $rows 1 end-1] {
    set fields [split $row \t]
    if {[string match "#*" $row]} {
      continue
    }
    if {[llength $fields] != 4} {
      error "unparsed line in $path: '$row'"
    }
    lassign $fields pin kind setup hold
    if {$kind ni {input output clock}} {
      error "unknown pin kind in $path: '$row'"
    }
    foreach slack [list $setup $hold] {
      if {$slack ni {none -} && ![string is double -strict $slack]} {
        error "unparsed slack in $path: '$row'"
      }
    }
    dict set table $pin [list $kind $setup $hold]
  }
  if {[dict size $table] == 0} {
    error "$path holds no pin"
  }
  return $table
}

# Compare the sessions
if {[agree_env AGREE_COMPARE {}] ne ""} {
  set limit [agree_env AGREE_MAX_PS]
  set uncompared [agree_env AGREE_UNCOMPARED {}]
  set uncompared_rows {}
  set report_path [agree_env AGREE_REPORT]
  set table_dir [agree_env AGREE_OUT]
  set errors {}
  set differences {}
  set lines [list [format "%-7s %-6s %6s %14s %-28s %14s %-28s %6s" \
    mode corner pins setup_diff_ps "worst setup pin" hold_diff_ps "worst hold pin" over]]
  set compared 0
  foreach session [agree_env AGREE_COMPARE] {
    lassign [split $session _] mode corner
    if {[catch {
      set view [agree_read_table [file join $table_dir view_$session.tsv] view $mode $corner]
      set flat [agree_read_table [file join $table_dir flat_$session.tsv] flat $mode $corner]
    } message]} {
      lappend errors "$mode $corner: $message"
      lappend lines [format "%-7s %-6s %s" $mode $corner "FAIL: $message"]
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $view] [dict keys $flat]]] {
      if {![dict exists $view $pin] || ![dict exists $flat $pin]} {
        lappend errors "$mode $corner: $pin is in one table only"
      }
    }
    set worst {setup {-1 -} hold {-1 -}}
    set over 0
    dict for {pin view_row} $view {
      if {![dict exists $flat $pin]} {
        continue
      }
      set flat_row [dict get $flat $pin]
      if {[lindex $view_row 0] ne [lindex $flat_row 0]} {
        lappend errors "$mode $corner: $pin is [lindex $view_row 0] in the view session and [lindex $flat_row 0] flat"
        continue
      }
      if {[lindex $view_row 0] eq "clock"} {
        continue
      }

      # List the pins whose bound differs between the two timings by definition
      set short_name [regsub {^[^/]*/} $pin {}]
      set skipped 0
      foreach pattern $uncompared {
        if {[string match $pattern $short_name]} {
          set skipped 1
        }
      }
      if {$skipped} {
        lappend uncompared_rows [format "%-28s %-7s %-6s %10s %10s %10s %10s" $pin $mode $corner \
          [lindex $view_row 1] [lindex $flat_row 1] [lindex $view_row 2] [lindex $flat_row 2]]
        continue
      }
      foreach check {setup hold} index {1 2} {
        set view_slack [lindex $view_row $index]
        set flat_slack [lindex $flat_row $index]
        incr compared
        if {$view_slack eq "none" && $flat_slack eq "none"} {
          continue
        }
        # A path in one session only counts as an infinite difference
        if {$view_slack eq "none" || $flat_slack eq "none"} {
          set difference Inf
        } else {
          set difference [expr {abs($view_slack - $flat_slack)}]
        }
        if {$difference > $limit} {
          incr over
          lappend differences [list $difference $pin $mode $corner $check $view_slack $flat_slack]
        }
        if {$difference > [lindex [dict get $worst $check] 0]} {
          dict set worst $check [list $difference $pin]
        }
      }
    }
    set figures {}
    foreach check {setup hold} {
      lassign [dict get $worst $check] difference pin
      lappend figures [expr {$difference < 0 ? "-" : ($difference == Inf ? "no path" : [format %.1f $difference])}] $pin
    }
    lappend lines [format "%-7s %-6s %6d %14s %-28s %14s %-28s %6d" $mode $corner [dict size $view] {*}$figures $over]
  }

  # List the worst differences
  set ordered [lsort -real -decreasing -index 0 $differences]
  if {[llength $ordered] > 0} {
    lappend lines "" "Largest differences, limit $limit ps"
    lappend lines [format "%-28s %-7s %-6s %-6s %10s %10s %10s" pin mode corner check view_ps flat_ps diff_ps]
    foreach entry [lrange $ordered 0 19] {
      lassign $entry difference pin mode corner check view_slack flat_slack
      lappend lines [format "%-28s %-7s %-6s %-6s %10s %10s %10s" $pin $mode $corner $check $view_slack $flat_slack \
        [expr {$difference == Inf ? "no path" : [format %.1f $difference]}]]
    }
  }
  if {[llength $uncompared_rows] > 0} {
    lappend lines "" "Pins not compared ($uncompared), slack in ps"
    lappend lines [format "%-28s %-7s %-6s %10s %10s %10s %10s" pin mode corner view_setup flat_setup view_hold flat_hold]
    lappend lines {*}$uncompared_rows
  }
  foreach error $errors {
    lappend lines "FAIL: $error"
  }
  set verdict {}
  if {[llength $errors] > 0} {
    lappend verdict "[llength $errors] tables or pins could not be compared"
  }
  if {[llength $differences] > 0} {
    lassign [lindex $ordered 0] difference pin mode corner check
    set shown [expr {$difference == Inf ? "a path in one session only" : "[format %.1f $difference] ps"}]
    lappend verdict "[llength $differences] of $compared pin slacks differ by more than $limit ps,\
      worst $shown at $pin ($mode $corner $check)"
  }
  if {$compared == 0} {
    lappend verdict "no pin slack compared"
  }
  if {[llength $verdict] > 0} {
    lappend lines "view-agreement: FAIL, [join $verdict {, and }]"
  } else {
    lappend lines "view-agreement: PASS, $compared pin slacks agree within $limit ps"
  }
  set file [open $report_path w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {![string match "view-agreement: PASS*" [lindex $lines end]]}]
}

# Time one mode at one corner
set session [agree_env AGREE_SESSION]
set mode [agree_env AGREE_MODE]
set corner [agree_env AGREE_CORNER]
set out_dir [agree_env AGREE_OUT]
set constraints_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
set name ${session}_${mode}_$corner
set started [clock seconds]

if {[catch {
  if {$session ni {view flat}} {
    error "AGREE_SESSION is $session, not view or flat"
  }
  set top_netlist [agree_require_file [agree_env AGREE_TOP_NETLIST]]
  set top_spef [agree_require_file [agree_env AGREE_TOP_SPEF]]
  set libs [agree_env AGREE_LIBS]
  if {$session eq "view"} {
    lappend libs [agree_require_file [agree_env AGREE_SLICE_VIEW]]
    set sdc_files [list [file join $constraints_dir rxpcs_top_$mode.sdc] [file join $constraints_dir rxpcs_top_scan.sdc]]
  } else {
    set slice_netlist [agree_require_file [agree_env AGREE_SLICE_NETLIST]]
    set slice_spef [agree_require_file [agree_env AGREE_SLICE_SPEF]]
    set flat_dir [agree_env AGREE_FLAT_DIR]
    set flat_result [file join $flat_dir flat_${mode}_$corner.result]
    set sdc_files [list [file join $flat_dir flat_${mode}_$corner.sdc]]
  }
  foreach sdc $sdc_files {
    agree_require_file $sdc
  }

  # Take the constraints that the flat timing applied
  # The flat session reads the constraints that make flat-timing wrote in the same mode and corner,
  # so that both judge one set. They must come from a run on these inputs that timed its paths.
  if {$session eq "flat"} {
    set flat_sdc [lindex $sdc_files 0]
    set flat_rows [split [string trimright [agree_read_file $flat_result] \n] \n]
    set flat_header [agree_read_file [file join $flat_dir flat_${mode}_$corner.txt]]
    foreach line [list "slice: $slice_netlist, $slice_spef" "top: $top_netlist, $top_spef"] {
      if {[string first "\n$line\n" $flat_header] < 0} {
        error "the flat timing in $flat_dir did not read $line"
      }
    }
    foreach input [list $slice_netlist $slice_spef $top_netlist $top_spef] {
      if {[file mtime $input] > [file mtime $flat_sdc]} {
        error "$input is newer than $flat_sdc: run make flat-timing again"
      }
    }
    if {[file mtime $flat_sdc] > [file mtime $flat_result]} {
      error "$flat_sdc is newer than its result $flat_result"
    }
    set flat_figures {}
    foreach row $flat_rows {
      lassign [split $row \t] figure value
      if {$figure in {"setup WNS" "setup TNS" "hold WNS" "hold TNS"}} {
        dict set flat_figures $figure $value
      }
    }
    if {[dict size $flat_figures] != 4} {
      error "$flat_result holds no worst and total slack: the flat timing did not time its paths"
    }
  }

  # Read this corner's libraries
  # The kit's clock gates give their CLK to GCLK fall arc a condition (ENA or SE) that the
  # constant test_mode makes true in shift, which turns off the gate's other arcs. Read a copy of
  # each such library without that condition, as the flat timing and the sign-off command do.
  suppress_msg 1212
  set liberty_dir [file join $out_dir liberty_$corner]
  file mkdir $liberty_dir
  foreach lib $libs {
    agree_require_file $lib
    if {![string match *.gz $lib]} {
      set text [agree_read_file $lib]
      set pattern {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n}
      if {[regsub -all $pattern $text {\1} text] > 0} {
        set lib [file join $liberty_dir [file tail $lib]]
        set file [open $lib.[pid] w]
        puts -nonewline $file $text
        close $file
        file rename -force $lib.[pid] $lib
      }
    }
    read_liberty $lib
  }
  if {![regexp -line {^\s*time 1ps\s*$} [agree_report report_units]]} {
    error "the libraries' time unit is not 1ps"
  }
  agree_note "$name: read [llength $libs] libraries"

  # Link the top, over the slice's netlist when flat
  suppress_msg 198
  if {$session eq "flat"} {
    read_verilog $slice_netlist
  }
  read_verilog $top_netlist
  link_design rxpcs_top
  set copies [lsort -dictionary [lmap copy [get_cells u_slice_*] { get_full_name $copy }]]
  if {[llength $copies] != 8} {
    error "rxpcs_top holds [llength $copies] slice copies, not 8"
  }
  if {$session eq "view"} {
    foreach copy $copies {
      set cell [get_property [get_cells $copy] liberty_cell]
      if {$cell in {"" NULL} || [get_name $cell] ne "rxpcs_slice"} {
        error "$copy is not linked to the slice's timing view"
      }
    }
    set view_library [get_name [get_property [get_property [get_cells [lindex $copies 0]] liberty_cell] library]]
    agree_note "$name: linked rxpcs_top with the view $view_library"
  } else {
    agree_note "$name: linked rxpcs_top with the slice's netlist"
  }

  # Read the parasitics
  read_spef $top_spef
  if {$session eq "flat"} {
    foreach copy $copies {
      read_spef -path $copy $slice_spef
    }
  }
  set annotation [agree_report report_parasitic_annotation]
  if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "can't read the parasitic annotation: [string trim $annotation]"
  }
  agree_note "$name: parasitics read, $unannotated drivers unannotated"

  # Read the constraints
  # The view session sets what the flat timing sets for the top's constraints: built clock trees.
  set sta_recovery_removal_checks_enabled 1
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    agree_note "$name: reading [file tail $sdc]"
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # Time the paths
  set figures {}
  foreach {side check} {max setup min hold} {
    set text [agree_report "report_worst_slack -$side -digits 3"]
    if {![regexp -line "^worst slack $side (\\S+)" $text -> worst] || ![string is double -strict $worst]} {
      error "can't read the worst $check slack: [string trim $text]"
    }
    set text [agree_report "report_tns -$side -digits 3"]
    if {![regexp -line "^tns $side (\\S+)" $text -> total] || ![string is double -strict $total]} {
      error "can't read the total negative $check slack: [string trim $text]"
    }
    dict set figures "$check WNS" $worst
    dict set figures "$check TNS" $total
    agree_note "$name: $check WNS $worst ps, TNS $total ps"
  }

  # Check that the flat session times as the flat timing did
  if {$session eq "flat"} {
    dict for {figure value} $flat_figures {
      if {abs([dict get $figures $figure] - $value) > 0.1} {
        error "$figure is [dict get $figures $figure] ps here and $value ps in the flat timing: the constraints did not carry over"
      }
    }
    agree_note "$name: worst and total slack as in the flat timing"
  }

  # Compare without clock reconvergence pessimism removal
  # The timer's slack at a pin that is no endpoint is not that of the worst path through it once
  # the credit is on: at the leaf load of u_slice_4/ing_index[3] the pin read 256.8 ps of hold
  # slack and the worst hold path through it 224.9 ps. With the credit off, the two are equal. The
  # credit also stops at a view's clock pin, since the view holds no clock tree, so a path that
  # leaves a copy and comes back into it gets the credit of the slice's own tree flat and not on
  # the views. Both timings here leave the credit out, and then compare the views' arcs with the
  # slice's paths alone; the worst and total slack above are taken with it.
  set ::sta_crpr_enabled 0
  agree_note "$name: reconvergence pessimism removal off for the pin slacks"

  # Record the worst slack through every slice pin
  # A view pin is its own load. The flat netlist's slice pins are hierarchical and have no slack,
  # so the leaf pins on their nets, whose paths all pass through the pin, stand for them.
  set rows {}
  set objects {}
  foreach copy $copies {
    set counts {input 0 output 0 clock 0}
    set pins [[get_cells $copy] pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set direction [get_property $pin direction]
      if {$direction in {power ground}} {
        continue
      }
      if {$direction ni {input output}} {
        error "[get_full_name $pin] is $direction"
      }
      set loads [expr {$session eq "view" ? [list $pin] : [agree_flat_loads $pin $direction]}]
      set kind $direction
      foreach load $loads {
        if {[sta::is_clock $load]} {
          set kind clock
        }
      }
      if {$kind eq "clock"} {
        lappend rows [list [get_full_name $pin] clock - -]
      } else {
        lappend rows [list [get_full_name $pin] $kind [agree_worst $loads slack_max] [agree_worst $loads slack_min]]
      }
      dict set objects [get_full_name $pin] $pin
      dict incr counts $kind
    }
    $pins finish
    agree_note "$name: $copy has [dict get $counts input] inputs, [dict get $counts output] outputs and [dict get $counts clock] clock pins"
  }

  # Report the paths of chosen pins in full
  set detail_pins [agree_env AGREE_PATHS {}]
  if {[llength $detail_pins] > 0} {
    set file [open [file join $out_dir $name.paths.txt] w]
    foreach pin_name $detail_pins {
      if {![dict exists $objects $pin_name]} {
        close $file
        error "AGREE_PATHS names $pin_name, which is no slice pin"
      }
      foreach side {max min} {
        puts $file [agree_report [list report_checks -path_delay $side -through [dict get $objects $pin_name] \
          -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]]
      }
    }
    close $file
    agree_note "$name: wrote the paths of [llength $detail_pins] pins to $name.paths.txt"
  }

  # Write the table
  set path [file join $out_dir $name.tsv]
  set file [open $path.tmp w]
  puts $file "session $session $mode $corner"
  puts $file "# [expr {$session eq "view" ? "view $view_library" : "flat, constraints of $flat_sdc"}]"
  dict for {figure value} $figures {
    puts $file "# $figure $value"
  }
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $file [join $row \t]
  }
  puts $file end
  close $file
  file rename -force $path.tmp $path
} message]} {
  agree_note "$name: ERROR $message"
  exit 1
}

agree_note "$name: [llength $rows] pins written in [expr {[clock seconds] - $started}] s"
exit 0
