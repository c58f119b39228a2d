# Placed timing summary

# Take the worst and total negative setup slack at the endpoints of a clock from the endpoint report
proc flow_clock_slacks {clock {launch ""}} {
  set scratch [file join $::report_dir .slacks_[pid].txt]
  set from [expr {$launch eq "" ? {} : [list -from [get_clocks $launch]]}]
  report_checks -path_delay max {*}$from -to [get_clocks $clock] -group_path_count 1000000 \
    -endpoint_path_count 1 -format end > $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  file delete $scratch
  set worst ""
  set total 0.0
  set endpoints 0
  foreach line [split $text \n] {
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      continue
    }
    incr endpoints
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total $endpoints]
}

proc flow_report_value {command} {
  set scratch [file join $::report_dir .value_[pid].txt]
  {*}$command -digits 3 > $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  file delete $scratch
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
  return $value
}

proc flow_report_placed {mode path} {
  set lines {}
  lappend lines "mode $mode, slow corner, [expr {round(100 * $::ocv_derate)}]% derate, placement parasitics"
  lappend lines [format "%-16s %10s %12s %10s %14s %14s" clock wns_ps tns_ps endpoints own_wns_ps own_tns_ps]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [flow_clock_slacks $clock] worst total endpoints
    if {$endpoints == 0} {
      continue
    }
    lassign [flow_clock_slacks $clock $clock] own_worst own_total
    lappend lines [format "%-16s %10.1f %12.1f %10d %14s %14.1f" $clock $worst $total $endpoints \
      [expr {$own_worst eq "" ? "-" : [format %.1f $own_worst]}] $own_total]
  }
  lappend lines [format "%-16s %10.1f %12.1f" all [flow_report_value report_worst_slack] [flow_report_value report_tns]]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[flow_microns [$core dx]] * [flow_microns [$core dy]]}]
  set cells [flow_cell_area {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}]
  set macros [flow_cell_area {BLOCK}]
  lappend lines [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $macros $core_area [expr {100 * ($cells + $macros) / $core_area}]]

  set file [open $path w]
  foreach line $lines {
    puts $file $line
    flow_note $line
  }
  close $file
}

# Worst slack of one side (max or min) at one corner, over every path group
proc flow_worst_slack {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 1 \
    -endpoint_path_count 1 -format end}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Slack at both corners, clock latency and skew, and limit faults after a stage
proc flow_report_stage {stage} {
  set path [file join $::report_dir timing_$stage.txt]
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s corner: setup wns %s ps, hold wns %s ps" $stage $corner \
      [flow_worst_slack max $corner] [flow_worst_slack min $corner]]
  }
  lappend lines [format "%s: setup tns %s ps, hold tns %s ps" $stage \
    [flow_report_value report_tns] [flow_report_value {report_tns -min}]]
  foreach line $lines {
    flow_note $line
  }

  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $path
  }
  report_clock_skew -digits 1 >> $path
  report_clock_skew -hold -digits 1 >> $path
  report_check_types -violators -max_slew -max_capacitance -max_fanout >> $path
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $path
  report_checks -path_delay min -scenes fast -group_path_count 3 >> $path
  report_design_area >> $path
}

# Hold the latest clock arrival and the skew of each clock at the slow corner to the tree's budgets
proc flow_check_clock_budget {latency_budget skew_budget} {
  with_output_to_variable text {report_clock_latency -scenes slow -digits 1}
  set pattern {Clock (\S+)\nrise -> rise\n(?:[^\n]*\n){5}\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew}
  set clocks 0
  set faults {}
  foreach {-> clock earliest latest skew} [regexp -all -inline $pattern $text] {
    incr clocks
    flow_note "clock $clock: $earliest to $latest ps, skew $skew ps"
    if {$latest > $latency_budget} {
      lappend faults "$clock arrives at $latest ps, over the budget of $latency_budget ps"
    }
    if {$skew > $skew_budget} {
      lappend faults "$clock has $skew ps of skew, over the budget of $skew_budget ps"
    }
  }
  if {$clocks == 0} {
    error "no clock latency could be read"
  }
  foreach fault $faults {
    flow_note "clock budget: $fault"
  }
  if {[llength $faults] > 0} {
    error "the clock trees miss their budgets"
  }
}
