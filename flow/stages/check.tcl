# Placement checks

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

flow_read_libraries
flow_open_input

# Record every object query that matches nothing
set unmatched {}
foreach command {get_cells get_pins get_ports get_nets get_clocks} {
  rename ::$command ::flow_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::flow_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
foreach sdc [flow_env SDC] {
  read_sdc [flow_require_file $sdc]
}
foreach query $unmatched {
  flow_note "constraint matches nothing: $query"
}

# Gaps in the constraints
set gaps_file [file join $stage_dir check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $gaps_file
set channel [open $gaps_file]
set gap_lines [split [string trim [read $channel]] "\n"]
close $channel

# Keep an unconstrained endpoint only if no exception bounds it and no clock leaves through it
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set gaps {}
foreach line $gap_lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  if {$name in $clock_sources} continue
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  set bound ""
  if {[llength $endpoint] > 0} {
    with_output_to_variable bound [list report_checks -to $endpoint -path_delay max -format end]
  }
  if {![regexp {MET|VIOLATED} $bound]} {
    lappend gaps $name
  }
}
foreach line $gap_lines {
  if {[string match "Warning:*" $line] && ![string match "*unconstrained endpoints*" $line]} {
    lappend gaps [string trim $line]
  }
}
set gaps [join $gaps "\n"]
if {$gaps ne ""} {
  flow_note "constraint gaps, see $gaps_file"
  puts $gaps
}

# Legal cells and macros
set faults 0
if {[catch {check_placement -verbose} message]} {
  flow_note "illegal placement: $message"
  incr faults
}
set block [ord::get_db_block]
set die [$block getDieArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    flow_note "illegal macro: [$macro getName] is unplaced or outside the die"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      flow_note "illegal macro: [$first getName] overlaps [$second getName]"
      incr faults
    }
  }
}

# Supply pins on their nets, and each supply net in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        flow_note "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -fed_at_ports} message]} {
      flow_note "supply net [$net getName] is not in one piece: $message"
      incr faults
    }
  }
}

set total [expr {[llength $unmatched] + ($gaps ne "" ? 1 : 0) + $faults + $unconnected}]
flow_note "checks: [llength $unmatched] unmatched constraints, constraint gaps [expr {$gaps ne "" ? "found" : "none"}], $faults placement or grid faults, $unconnected unconnected supply pins"
if {$total > 0} {
  error "placement checks failed"
}
