# Functional ECO on the routed database
# The Makefile no longer uses this script, which runs at commit 55af12e

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

flow_open_input
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Take the fillers out, so that the new cells find room; the final stage fills the rows again
remove_fillers

# Index the instances by their names without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_instance {name} {
  if {![dict exists $::instances $name]} {
    error "functional ECO: no instance $name in the database"
  }
  return [dict get $::instances $name]
}

# Find a pin given as INSTANCE/PIN in the plan
proc find_pin {name} {
  set slash [string last / $name]
  set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "functional ECO: no pin $name in the database"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Follow a net back through buffers and inverters to the pin that drives it; gives {pin inversions}
proc repeater_source {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [list $driver $inversions]
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Follow a net forward through a chain of the word's own buffers and inverters, so that the gate
# goes in next to the logic it feeds and not at the far end of a long wire. Loads outside the word,
# such as a scan input, stay on the nets they are on.
proc chain_end {net cone} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $cone [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_repeater $inst]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Middle of the given instances
proc middle {instances} {
  set sum_x 0
  set sum_y 0
  foreach inst $instances {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $instances]}] [expr {$sum_y / [llength $instances]}]]
}

# Record each net's pins and their places, to find the nets that the change touches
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

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Add a cell, its inputs given as {PIN NET ...}, and return the net of its output
proc add_cell {master name inputs x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $output
}

set shared_fanout 32

# Read the plan: a word line, then its terms and the cells of its gate for each polarity of enable
set plan_path [flow_require_file [flow_env ECO_PLAN]]
set plan_words {}
set plan [open $plan_path]
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [lassign $line kind]
  switch $kind {
    word {
      lappend plan_words [dict create line $fields term {} high {} low {}]
    }
    term - high - low {
      set current [lindex $plan_words end]
      dict lappend current $kind $fields
      lset plan_words end $current
    }
    default {
      error "functional ECO: unknown line in the plan: $line"
    }
  }
}
close $plan

set report [open [file join $report_dir functional_eco.txt] w]
set added {}
set words 0
foreach plan_word $plan_words {
  set registers [lassign [dict get $plan_word line] enable_name shared_names]
  set shared_pins [lmap name [split $shared_names ,] {find_pin $name}]
  set enable_pin [find_pin $enable_name]

  # Each register of the word must give its inverted state on QN
  set flops [lmap name $registers {find_instance $name}]
  set state_nets {}
  set next_pins {}
  foreach flop $flops {
    set qn [$flop findITerm QN]
    if {$qn eq "NULL" || [$flop findITerm Q] ne "NULL"} {
      error "functional ECO: [$flop getName] has no QN output alone"
    }
    lappend state_nets [$qn getNet]
    lappend next_pins [$flop findITerm D]
  }

  # Find the nets of the compare's terms
  set term_nets {}
  foreach term [dict get $plan_word term] {
    set net [[find_pin [lindex $term 0]] getNet]
    if {$net eq "NULL"} {
      error "functional ECO: the term [lindex $term 0] drives no net"
    }
    lappend term_nets $net
  }

  # Collect the logic between the word's state and its next state, up to shared nets
  set cone [dict create]
  set pending [lmap pin $next_pins {$pin getNet}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[llength [$net getITerms]] > $shared_fanout} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_logic [$driver getInst]] || [dict exists $cone [$driver getInst]]} {
      continue
    }
    dict set cone [$driver getInst] 1
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }

  # Keep only the word's own logic: cells whose every load is in the cone or a next-state pin
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst unused} $cone {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} {
            continue
          }
          if {!([dict exists $cone [$load getInst]] || $load in $next_pins)} {
            dict unset cone $inst
            set changed 1
            break
          }
        }
        break
      }
    }
  }

  # Sort the nets that enter the word's logic: its state, its enable and the shared reset
  set enable_nets {}
  dict for {inst unused} $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {$driver ne "NULL" && [dict exists $cone [$driver getInst]]} {
        continue
      }
      if {$net in $state_nets || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [repeater_source $net] source inversions
      if {$source ne "NULL" && [$source getInst] in $flops} {
        continue
      }
      if {$source eq $enable_pin} {
        # A flop gives the event inverted on QN; a block pin gives it as it is
        set net [chain_end $net $cone]
        lassign [repeater_source $net] source inversions
        set active_low [expr {([string match */QN $enable_name] + $inversions) % 2}]
        dict set enable_nets $net $active_low
      } elseif {$source ni $shared_pins} {
        error "functional ECO: a net from [expr {$source eq "NULL" ? "a port" : [[$source getInst] getName]}]\
          enters the logic of [lindex $registers 0]"
      }
    }
  }
  if {[dict size $enable_nets] == 0} {
    error "functional ECO: the enable $enable_name does not reach the logic of [lindex $registers 0]"
  }

  # Gate each enable net for the word's logic alone; other loads keep the event. The gate's cells
  # stand at the middle of the loads, and its last cell drives the gated enable.
  regexp {^(.*)\[(\d+)\]} [lindex $registers 0] unused base first
  set prefix eco1_[string map {. _} $base]_$first
  set suffix {}
  set gates 0
  dict for {enable_net active_low} $enable_nets {
    set enable_loads {}
    foreach load [$enable_net getITerms] {
      if {[$load isInputSignal] && [dict exists $cone [$load getInst]]} {
        lappend enable_loads $load
      }
    }
    lassign [middle [lmap load $enable_loads {$load getInst}]] x y
    set recipe [dict get $plan_word [expr {$active_low ? "low" : "high"}]]
    set cell_nets {}
    foreach step $recipe {
      set inputs {}
      foreach connection [lrange $step 1 end] {
        lassign [split $connection =] pin source
        lassign [split $source :] source_kind index
        switch $source_kind {
          enable { set net $enable_net }
          term { set net [lindex $term_nets $index] }
          cell { set net [lindex $cell_nets $index] }
        }
        lappend inputs $pin $net
      }
      set name [expr {[llength $cell_nets] == [llength $recipe] - 1 ? "${prefix}_hold$suffix" : "${prefix}_gate_[llength $cell_nets]$suffix"}]
      lappend cell_nets [add_cell [lindex $step 0] $name $inputs $x $y]
    }
    set gated [lindex $cell_nets end]
    foreach load $enable_loads {
      $load disconnect
      $load connect $gated
    }
    set moved [llength $enable_loads]
    set suffix _[incr gates]
    puts $report "[lindex $registers 0]: enable [$enable_net getName] ([expr {$active_low ? {active low} : {active high}}]),\
      $moved of its pins now on [$gated getName], [llength $recipe] cells from [llength $term_nets] terms,\
      [dict size $cone] cells of own logic"
  }
  incr words
}
flow_note "functional ECO: [llength $added] cells added for $words words"

# Legalize the new cells with every other cell locked
set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set targets [lmap inst $added {$inst getLocation}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Report how far legalization took the new cells
set farthest 0
foreach inst $added target $targets {
  lassign [$inst getLocation] x y
  lassign $target target_x target_y
  set distance [flow_microns [expr {abs($x - $target_x) + abs($y - $target_y)}]]
  set farthest [expr {max($farthest, $distance)}]
}
flow_note [format "functional ECO: new cells placed up to %.1f um from the middle of their words" $farthest]

# Route the nets whose pins changed, and only those
set rerouted 0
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
    puts $report "rerouted: $name"
    incr rerouted
  }
}
close $report
flow_note "functional ECO: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $report_dir functional_eco_drc.rpt] -verbose 1
flow_save_stage functional_eco
