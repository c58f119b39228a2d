# Hand-off views of a routed level

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

set step [flow_env HANDOFF_STEP]
set output [flow_env OUTPUT]
set output_dir [file dirname $output]
file mkdir $output_dir

# Write the timing figures: worst and total negative slack of each corner and side, and the worst
# slack through each port over both corners, in ps
proc handoff_figures {path} {
  set lines [list "scope side worst_ps tns_ps"]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side min_max} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $min_max]
      set total [sta::total_negative_slack_scene_cmd $scene $min_max]
      # Give no figure where no path is timed, so that the comparison fails on it
      if {abs($worst) > 1e-3} {
        lappend lines "$corner $side none none"
      } else {
        lappend lines [format "%s %s %.3f %.3f" $corner $side [expr {$worst * 1e12}] [expr {$total * 1e12}]]
      }
      flow_note "timing: [lindex $lines end]"
    }
  }

  # Add each port, so that a changed port delay shows even off the worst paths
  set timed 0
  foreach port [lsort -unique [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    foreach {side property} {setup slack_max hold slack_min} {
      set slack [get_property [get_ports $port] $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend lines [format "port:%s %s %.3f -" $port $side $slack]
        incr timed
      } else {
        lappend lines "port:$port $side untimed -"
      }
    }
  }
  flow_note "timing: $timed port slacks"

  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# Read the level's own parasitics, once for each corner of the session
proc handoff_read_parasitics {args} {
  set spef [flow_require_file [flow_env SPEF]]
  if {[llength $args] == 0} {
    read_spef $spef
  }
  foreach corner $args {
    read_spef -corner $corner $spef
  }
  flow_note "read $spef"
}

# Give clk_core its functional minimum period in a written view
# The view holds every mode's arcs but one minimum period a clock pin, and with test_mode free that
# period counts the registers that clk_core clocks only in shift, at 10 ns.
proc handoff_functional_period {path} {
  set_case_analysis 0 [get_ports test_mode]
  with_output_to_variable text {report_clock_min_period -clocks clk_core}
  if {![regexp {clk_core period_min = ([0-9.]+)} $text -> period]} {
    error "no minimum period of clk_core: $text"
  }

  set file [open $path]
  set view [read $file]
  close $file
  set pin [string first {pin("clk_core")} $view]
  if {$pin < 0} {
    error "no clk_core pin in $path"
  }
  set pin_end [string first "\n    pin(" $view $pin]
  if {$pin_end < 0} {
    set pin_end [string length $view]
  }
  set arc [string first "timing_type : minimum_period;" $view $pin]
  if {$arc < 0 || $arc > $pin_end} {
    error "no minimum period arc of clk_core in $path"
  }
  set arc_end [string first "\n      \}" $view $arc]
  set text [string range $view $arc $arc_end]
  set count [regsub -all {values\("[0-9.]+"\)} $text "values(\"[format %.5f $period]\")" text]
  if {$count != 2} {
    error "the minimum period arc of clk_core in $path has $count values, not 2"
  }
  set view [string replace $view $arc $arc_end $text]
  set file [open $path w]
  puts -nonewline $file $view
  close $file
  flow_note "clk_core minimum period [format %.1f $period] ps, with test_mode low"
}

# Write the signal pins in order along each edge: pin, direction, side, layer and centre in um
proc handoff_pin_table {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [flow_microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [flow_microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {[$box yMax] == [$die yMax]} {
          set side north
          set along $x
        } elseif {[$box xMax] == [$die xMax]} {
          set side east
          set along $y
        } elseif {[$box yMin] == [$die yMin]} {
          set side south
          set along $x
        } elseif {[$box xMin] == [$die xMin]} {
          set side west
          set along $y
        } else {
          error "pin [$bterm getName] does not touch the die's edge"
        }
        lappend rows [list [lsearch {north east south west} $side] $along [$bterm getName] \
          [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] $x $y]
      }
    }
  }

  set file [open $path w]
  puts $file [join {pin direction side layer x_um y_um} \t]
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row -> -> name direction side layer x y
    puts $file [join [list $name $direction $side $layer [format %.3f $x] [format %.3f $y]] \t]
  }
  close $file
  flow_note "wrote [llength $rows] pins to $path"
}

switch $step {
  abstract {
    # Write the abstract, the parasitics and the pin order
    flow_open_input
    # The file takes the name of the level's build folder, and the macro keeps the design's name
    set lef [flow_env LEF [file join $output_dir $design.lef]]
    write_abstract_lef -bloat_occupied_layers $lef
    flow_note "wrote the abstract of $design to $lef"

    extract_parasitics -ext_model_file $extraction_rules
    write_spef $output.tmp
    file rename -force $output.tmp $output
    flow_note "wrote $output"

    if {[flow_env PIN_TABLE {}] ne ""} {
      handoff_pin_table [flow_env PIN_TABLE]
    }
  }
  liberty {
    # Load one corner alone, because a session with several gives every view the slow clock-to-output
    set corner [flow_env CORNER]
    foreach lib [flow_env CORNER_LIBS] {
      read_liberty [flow_require_file $lib]
    }
    flow_open_input
    handoff_read_parasitics
    set ::clock_tree_built 1
    flow_read_constraints
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $output.tmp
    handoff_functional_period $output.tmp
    file rename -force $output.tmp $output
    flow_note "wrote the $corner timing view of $design"
  }
  constraints {
    # Resolve the mode's constraints on the extracted layout and write them out
    flow_read_corners
    flow_open_input
    handoff_read_parasitics slow fast
    set ::clock_tree_built 1
    flow_read_constraints
    set_propagated_clock [all_clocks]
    handoff_figures [flow_env FIGURES]
    write_sdc $output.tmp

    # Drop the library from each driving cell, because it names the slow corner's library
    set file [open $output.tmp]
    set text [read $file]
    close $file
    set count [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text]
    set file [open $output.tmp w]
    puts -nonewline $file $text
    close $file
    file rename -force $output.tmp $output
    flow_note "wrote $output, $count driving cells without their library"
  }
  compare {
    # Time the layout on the written constraints alone
    flow_read_corners
    flow_open_input
    handoff_read_parasitics slow fast
    flow_read_constraints
    handoff_figures $output
  }
  default {
    error "unknown hand-off step $step"
  }
}
