# Scan insertion

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc scan_connect {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# Replace each flop that has a scan twin, except the excluded ones
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_pin [dict get $::scan_pins clock]
  set data_pin [dict get $::scan_pins data]
  set output_pin [dict get $::scan_pins output]
  set swapped 0
  set inverted 0
  set excluded {}
  set no_twin {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set twin [asap7_scan_twin $master_name]
    set name [$inst getName]
    if {$twin eq ""} {
      if {![string match $::scan_flop_pattern $master_name]} {
        lappend no_twin "$name $master_name"
      }
      continue
    }
    if {[scan_excluded $name]} {
      lappend excluded $name
      continue
    }
    lassign $twin scan_master_name polarity
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
      error "no master $scan_master_name for $name"
    }

    # Record the connections, then rebuild the flop under its own name
    set clock_net [scan_net_of $inst $clock_pin]
    set data_net [scan_net_of $inst $data_pin]
    if {$polarity eq "same"} {
      set output_net [scan_net_of $inst $output_pin]
    } else {
      set output_net [scan_net_of $inst [dict get $::scan_pins plain_output]]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    scan_connect $flop $clock_pin $clock_net
    scan_connect $flop $data_pin $data_net
    if {$polarity eq "same"} {
      scan_connect $flop $output_pin $output_net
    } else {
      # Put an inverter behind QN to give back the old Q
      set inner_net [odb::dbNet_create $block ${name}_qn]
      scan_connect $flop $output_pin $inner_net
      set inverter_master [$db findMaster [asap7_same_flavour $master_name $::scan_inverter]]
      set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
      scan_connect $inverter [dict get $::cell_pins in] $inner_net
      scan_connect $inverter [dict get $::cell_pins out] $output_net
      incr inverted
    }
    incr swapped
  }

  flow_note "scan swap: $swapped flops swapped ($inverted behind an inverter), [llength $excluded] kept off the chains, [llength $no_twin] without a scan twin"
  set report [open [file join $::report_dir scan_swap.txt] w]
  puts $report "swapped $swapped"
  foreach name $excluded {
    puts $report "excluded $name"
  }
  foreach entry $no_twin {
    puts $report "no_twin $entry"
  }
  close $report
  return $swapped
}

proc scan_is_flop {inst} {
  return [string match $::scan_flop_pattern [[$inst getMaster] getName]]
}

# Sort a flop onto the domain whose clock names match those that reach its clock pin
proc scan_domain_of {inst} {
  set pin [get_pins -quiet [$inst getName]/[dict get $::scan_pins clock]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set found {}
  dict for {domain patterns} $::scan_domains {
    foreach clock $clocks {
      foreach pattern $patterns {
        if {[string match $pattern $clock] && $domain ni $found} {
          lappend found $domain
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] has clocks {$clocks}, which give domains {$found}"
  }
  return [lindex $found 0]
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a serpentine over columns, starting at the end nearest the input port
proc scan_order {flops start} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set points [lmap flop $flops {concat [list $flop] [scan_location $flop]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, $x_high - $x_low)}]
  set height [expr {max(1, $y_high - $y_low)}]

  # Make each column about two flop spacings wide
  set spacing [expr {sqrt(double($width) * $height / $count)}]
  set columns [expr {max(1, int(round($width / (2.0 * $spacing))))}]
  set column_width [expr {double($width) / $columns + 1}]

  # Begin in the column and at the end nearest the port
  lassign $start start_x start_y
  set first_up [expr {abs($start_y - $y_low) <= abs($start_y - $y_high)}]
  set from_east [expr {abs($start_x - $x_high) < abs($start_x - $x_low)}]
  set members [dict create]
  foreach point $points {
    set column [expr {int(([lindex $point 1] - $x_low) / $column_width)}]
    if {$from_east} {
      set column [expr {$columns - 1 - $column}]
    }
    dict lappend members $column $point
  }

  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $members $column]} {
      continue
    }
    set direction [expr {($column % 2 == 0) == $first_up ? "-increasing" : "-decreasing"}]
    foreach point [lsort -integer -index 2 $direction [dict get $members $column]] {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Free an output port from the constant that the RTL ties it to
proc scan_free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect

  # Remove the tie cell too once nothing else reads it
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        return
      }
    }
    lappend ties $driver
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc scan_output_net {flop} {
  set pin [dict get $::scan_pins output]
  set net [scan_net_of $flop $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    [$flop findITerm $pin] connect $net
  }
  return $net
}

# Stitch every domain's flops into its chains, split west to east
proc scan_stitch {} {
  set block [ord::get_db_block]
  set members [dict create]
  dict for {domain chains} $::scan_chains {
    dict set members $domain {}
  }
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend members [scan_domain_of $inst] $inst
    }
  }

  set records {}
  dict for {domain chains} $::scan_chains {
    set flops [dict get $members $domain]
    set chain_count [llength $chains]
    set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops {
      list [lindex [scan_location $flop] 0] $flop
    }]] {lindex $entry 1}]
    set total [llength $by_x]
    for {set index 0} {$index < $chain_count} {incr index} {
      lassign [lindex $chains $index] scan_in scan_out
      set first [expr {$index * $total / $chain_count}]
      set last [expr {($index + 1) * $total / $chain_count - 1}]
      set order [scan_order [lrange $by_x $first $last] [scan_port_location $scan_in]]

      set previous [scan_port_net $scan_in]
      foreach flop $order {
        scan_connect $flop [dict get $::scan_pins scan_in] $previous
        set previous [scan_output_net $flop]
      }
      scan_free_output $scan_out
      [$block findBTerm $scan_out] connect $previous

      set names [lmap flop $order {$flop getName}]
      lappend records [dict create domain $domain scan_in $scan_in scan_out $scan_out flops $names]
      flow_note "scan chain $scan_in -> $scan_out: [llength $order] $domain flops"
    }
  }
  return $records
}

# Group sinks by halving the longer side of their box until each group fits one driver
proc scan_split {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 $half-1] $limit] [scan_split [lrange $sorted $half end] $limit]]
}

# Drive scan enable through a tree of buffers placed at the middle of their loads
proc scan_enable_tree {port fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::buffer_cell]
  set in_pin [dict get $::cell_pins in]
  set out_pin [dict get $::cell_pins out]
  set root [scan_port_net $port]

  set sinks {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      lassign [scan_location $inst] x y
      lappend sinks [list [$inst findITerm [dict get $::scan_pins scan_enable]] $x $y]
    }
  }

  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set next {}
    set group_index 0
    foreach group [scan_split $sinks $fanout] {
      set name ${port}_tree_${level}_$group_index
      set buffer [odb::dbInst_create $block $master $name]
      # Give the net a name of its own, since a netlist can't hold a cell and a net of one name
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm $out_pin] connect $net
      set x 0
      set y 0
      foreach sink $group {
        [lindex $sink 0] connect $net
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm $in_pin] $x $y]
      incr group_index
      incr buffers
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    [lindex $sink 0] connect $root
  }
  flow_note "scan enable: $buffers buffers in $level levels"
}

proc scan_write_chains {records path} {
  set chains {}
  foreach record $records {
    set flops [dict get $record flops]
    lappend chains [json_object [list \
      domain [json_string [dict get $record domain]] \
      scan_in [json_string [dict get $record scan_in]] \
      scan_out [json_string [dict get $record scan_out]] \
      length [llength $flops] \
      inverting [expr {[llength $flops] % 2 ? "true" : "false"}] \
      flops [json_array [lmap name $flops {json_string $name}]]]]
  }
  set file [open $path w]
  puts $file [json_object [list level [json_string $::level] chains [json_array $chains]]]
  close $file
}
