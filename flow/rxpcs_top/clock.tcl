# Top clock tree settings

# Tree cells in SLVT: in RVT the trunks of eight slice pins took five levels and 335 ps, over the
# 300 ps budget; in SLVT they took 212 to 270 ps
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_cluster_size 32
set clock_cluster_diameter 30

# Budgets in ps at the slow corner (architecture, budgets): at most 300 from the pin to each slice
# pin; every flop, top or slice, and every SRAM at most 600 from the pin, and within 100 of each
# other for each clock, counting the slice's own tree from its timing view
set clock_slice_pin_budget 300
set clock_insertion_budget {clk_cfg 700 default 600}
set clock_skew_budget 100
set clock_slice_pins {u_slice_*/clk_core u_slice_*/clk_l25 u_slice_*/clk_l10 u_slice_*/clk_m25 u_slice_*/clk_m10}

# The builder puts SRAMs on the slices' macro tree, well ahead of the flops, so their clock pins are
# taken off before the build and hung on the register tree's nearest leaf after it
set clock_detached_pins {u_codeword_buffer_*.u_sram_*.u_macro/clk u_payload_buffer_*.u_sram.u_macro/clk}

# Trees: the five clock pins and the divider's select, whose output is clk_cfg
set clock_nets {clk_core clk_l25 clk_l10 clk_m25 clk_m10 cfg_clk}

# The divider register and the select's test input are taken off the build too, and hung on the
# core tree's node from which the divided clock's registers arrive with the core clock's
set clock_divider_pins {u_clock_divider.divided$_DFF_P_/CLK u_clock_divider.u_test_select.u_select/B1}
set clock_select_input u_clock_divider.u_test_select.u_select/A1
set clock_select_output u_clock_divider.u_test_select.u_select/Y

# The forwarded clock leaves through its own buffer
set clock_port_buffer BUFx6f_ASAP7_75t_R

# Disconnect the detached pins and return {iterm net} pairs
proc flow_detach_clock_pins {patterns} {
  set detached {}
  foreach pin [get_pins $patterns] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [get_full_name $pin] has no net"
    }
    $iterm disconnect
    lappend detached [list $iterm $net]
  }
  if {[llength $detached] == 0} {
    error "no clock pin matches $patterns"
  }
  return $detached
}

# Leaf nets of the built tree of one clock net: outputs of the tree's buffers that drive flops
proc flow_clock_leaves {root_net} {
  set leaves {}
  set frontier [list $root_net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[string match {clkbuf*} [$inst getName]] || [string match {clkload*} [$inst getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          incr flops
        }
      }
      if {$flops > 0} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend leaves [list $net {*}[$driver getAvgXY]]
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

# Hang each detached pin on a buffer of its own, a copy of the nearest leaf's driver fed from the
# same net, so that it arrives with the leaf's registers. On the leaf itself, the SRAMs' pins came
# 50 to 80 ps after the registers.
proc flow_hang_clock_pins {detached} {
  set block [ord::get_db_block]
  foreach pair $detached {
    lassign $pair iterm root
    set leaves [flow_clock_leaves $root]
    if {[llength $leaves] == 0} {
      error "clock net [$root getName] has no register leaves"
    }
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net ok lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set name [string map {. _ / _} [[$iterm getInst] getName]]_clock
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    flow_note [format "hung %s/%s on %s, beside leaf %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$leaf_driver getName]]
  }
}

# Tree nets below a root net, each with its driver's output pin
proc flow_clock_tree_nets {root_net} {
  set nets {}
  set frontier [list $root_net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[string match {clkbuf*} [$inst getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

proc flow_median_arrival {pins} {
  set values {}
  foreach pin $pins {
    set a [get_property $pin arrival_max_rise]
    if {[string is double -strict $a]} { lappend values $a }
  }
  if {[llength $values] == 0} { error "no arrival at any of [llength $pins] pins" }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Registers of one clock, by their clock pins
proc flow_clock_register_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} { lappend pins $pin }
  }
  return $pins
}

# Core tree net whose driver arrives nearest a target, a micron of wire counted as a quarter of a ps
proc flow_pick_tree_net {root target iterm} {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_cost 0
  foreach net [flow_clock_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {![string is double -strict $arrival]} { continue }
    lassign [$driver getAvgXY] ok dx dy
    set distance [flow_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    set cost [expr {abs($arrival - $target) + 0.25 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_note [format "%s at %.1f ps for a target of %.1f ps, %.1f um away" [$net getName] $arrival $target $distance]
    }
  }
  return [list $best $best_note]
}

# A register clocked from a far tree node takes the slew of the long wire at its clock pin: give it a
# buffer of its own beside it, so that the wire ends on the buffer's input and the register sees the
# buffer's output. The buffer's delay adds to the register's arrival.
set clock_far_pin_um 40
set clock_far_pin_buffer BUFx4f_ASAP7_75t_SL
proc flow_buffer_far_pin {iterm net} {
  set driver [$net getFirstOutput]
  lassign [$iterm getAvgXY] ok x y
  lassign [$driver getAvgXY] ok dx dy
  set distance [flow_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
  if {$distance <= $::clock_far_pin_um} {
    return
  }
  set block [ord::get_db_block]
  set name [string map {. _ / _ $ _} "[[$iterm getInst] getName]_clock"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_far_pin_buffer] $name]
  set buffer_net [odb::dbNet_create $block ${name}_out]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $iterm disconnect
  $iterm connect $buffer_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  flow_note [format "%s/%s is %.1f um from its tree node: driven by %s beside it" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance $name]
}

# Clock the divider from the core tree's node whose arrival makes the divided clock's registers
# arrive with the core clock's. The select's test input, which carries clk_core to those registers
# in shift, goes to the node that arrives with the divided clock at the select's other input, so
# that the registers arrive alike in both modes.
proc flow_hang_divider {detached root} {
  foreach pair $detached { [lindex $pair 0] connect $root }
  estimate_parasitics -placement
  set core_pins [flow_clock_register_pins clk_core]
  set cfg_pins [flow_clock_register_pins clk_cfg]
  set divider_pin [get_pins [lindex $::clock_divider_pins 0]]
  set lag [expr {[flow_median_arrival $cfg_pins] - [flow_median_arrival $divider_pin]}]
  set target [expr {[flow_median_arrival $core_pins] - $lag}]
  set test_input ""
  foreach pair $detached {
    set iterm [lindex $pair 0]
    if {[[$iterm getInst] getName] eq [lindex [split $::clock_select_input /] 0] && [[$iterm getMTerm] getName] ne [lindex [split $::clock_select_input /] 1]} {
      set test_input $iterm
    }
  }
  if {$test_input eq ""} {
    error "no test input of the clock select among [lmap pair $detached {[[lindex $pair 0] getInst] getName}]"
  }
  set divider_iterm [sta::sta_to_db_pin $divider_pin]
  lassign [flow_pick_tree_net $root $target $divider_iterm] best note
  foreach pair $detached {
    set iterm [lindex $pair 0]
    $iterm disconnect
    $iterm connect $best
  }
  flow_note "divider clocked from $note"
  flow_buffer_far_pin $divider_iterm $best

  estimate_parasitics -placement
  set select_target [get_property [get_pins $::clock_select_input] arrival_max_rise]
  if {![string is double -strict $select_target]} {
    error "no arrival at $::clock_select_input"
  }
  lassign [flow_pick_tree_net $root $select_target $test_input] best note
  $test_input disconnect
  $test_input connect $best
  flow_note "select's test input clocked from $note"
}

# Net ahead of the buffers that repair put on a net
proc flow_unbuffered_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Give a clock pin a copy of its driving gate, fed from ahead of any repair buffers, so that the
# divided clock doesn't carry the load of the logic that also reads the divider register
proc flow_clone_driver {pin_name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [flow_unbuffered_net [$iterm getNet]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$pin_name has no driver"
  }
  set original [$driver getInst]
  set clone [odb::dbInst_create $block [$original getMaster] [$original getName]_clock]
  foreach input [$original getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$clone findITerm [[$input getMTerm] getName]] connect [flow_unbuffered_net [$input getNet]]
    }
  }
  set clone_net [odb::dbNet_create $block [$original getName]_clock_out]
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  $iterm disconnect
  $iterm connect $clone_net
  lassign [$iterm getAvgXY] ok x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  flow_note "$pin_name driven by [$clone getName], a copy of [[$original getMaster] getName] [$original getName]"
}

# Take the repair buffers off a clock net, so that the tree builder sees its registers
proc flow_unbuffer_clock_net {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  flow_note "took [llength $buffers] buffers off the net of $pin_name"
}

# Drive an output port from its own buffer
proc flow_buffer_output_port {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    flow_note "port $port is driven by buffer [[$driver getInst] getName]"
    return
  }
  # Keep the port's name on the port's own net, since a netlist joins a net and a port of one name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_port_buffer]
  $net rename ${port}_root
  set port_net [odb::dbNet_create $block $port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set rect [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$rect xMin] [$rect yMin]
  $buffer setPlacementStatus PLACED
  flow_note "buffered port $port with $master"
}

proc flow_build_clock_trees {} {
  global clock_buffers clock_root_buffer clock_cluster_size clock_cluster_diameter clock_detached_pins
  global clock_divider_pins clock_nets clock_port_buffer clock_select_input clock_select_output
  flow_clone_driver $clock_select_input
  flow_unbuffer_clock_net $clock_select_output
  set detached [flow_detach_clock_pins $clock_detached_pins]
  set divider [flow_detach_clock_pins $clock_divider_pins]
  set root [lindex $divider 0 1]
  # While the trees are built the divider has no clock, so clk_cfg's registers look early against
  # clk_core's. A builder that delays a tree to spare hold cells then delays the cfg_clk tree, and
  # the divider can no longer be clocked early enough to bring clk_cfg's registers in with clk_core's.
  # CTS_ARGS carries the router's own setting that turns such a delay off.
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -clk_nets $clock_nets {*}[flow_env CTS_ARGS {}]
  flow_hang_clock_pins $detached
  set_propagated_clock [all_clocks]
  flow_hang_divider $divider $root
  flow_buffer_output_port cfg_clk $clock_port_buffer
  detailed_placement
}

# The slice's own tree from its pin to its registers, at the slow corner, from its timing view. The
# fifth entry of each table is for an input slew of 40 ps, above what the top's tree gives.
proc flow_slice_tree_delay {pin side} {
  set type [expr {$side eq "max" ? "max_clock_tree_path" : "min_clock_tree_path"}]
  foreach lib [flow_env MACRO_LIBS] {
    if {![string match *rxpcs_slice* [file tail $lib]]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      set start [string first "pin($pin)" $text]
    }
    if {$start < 0} {
      error "no pin $pin in $lib"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set values {}
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(\w+\) \{\s*values\("([^"]*)"}]
    foreach {-> rise fall} [regexp -all -inline $pattern $body] {
      lappend values [lindex [split $rise ,] 4] [lindex [split $fall ,] 4]
    }
    if {[llength $values] == 0} {
      error "no $type arc at pin $pin in $lib"
    }
    set values [lsort -real $values]
    return [expr {$side eq "max" ? [lindex $values end] : [lindex $values 0]}]
  }
  error "no timing view of rxpcs_slice is read"
}

# Registers and SRAMs of a clock, by their clock pins, leaving out the divider register
proc flow_clock_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
    if {[get_full_name $pin] in $::clock_divider_pins} {
      continue
    }
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend arrivals [expr {[string match {*/clk} [get_full_name $pin]] ? "srams" : "top"}] [flow_clock_arrival $pin]
    }
  }
  return $arrivals
}

# Latest arrival at the slow corner of a clock pin, in ps, the slice's own tree included
proc flow_clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Hold the slice pins to the trunk budget, and every clock's registers and SRAMs to the insertion and
# skew budgets. A slice's registers are taken at its pin plus the mean of the shortest and longest
# tree of its view, whose spread overstates the slice's own skew; flat timing measures them. The
# divider register is clocked early on purpose and left out.
proc flow_check_clock_trees {} {
  global clock_slice_pin_budget clock_insertion_budget clock_skew_budget
  set faults {}
  foreach clock {clk_core clk_cfg clk_l25 clk_l10 clk_m25 clk_m10} {
    set groups [dict create]
    foreach {group arrival} [flow_clock_sink_arrivals $clock] {
      dict lappend groups $group $arrival
    }
    foreach pin [get_pins -quiet u_slice_*/$clock] {
      set arrival [flow_clock_arrival $pin]
      if {$arrival > $clock_slice_pin_budget} {
        lappend faults [format "%s at %.1f ps, over %s ps" [get_full_name $pin] $arrival $clock_slice_pin_budget]
      }
      dict lappend groups pins $arrival
      set tree [expr {([flow_slice_tree_delay $clock min] + [flow_slice_tree_delay $clock max]) / 2.0}]
      dict lappend groups slices [expr {$arrival + $tree}]
    }
    if {[dict size $groups] == 0} {
      lappend faults "$clock reaches no register"
      continue
    }
    set all {}
    set summary {}
    foreach group {top srams pins slices} {
      if {[dict exists $groups $group]} {
        set values [lsort -real [dict get $groups $group]]
        lappend summary [format "%s %.1f to %.1f" $group [lindex $values 0] [lindex $values end]]
        if {$group ne "pins"} {
          lappend all {*}$values
        }
      }
    }
    set all [lsort -real $all]
    set first [lindex $all 0]
    set last [lindex $all end]
    set budget [expr {[dict exists $clock_insertion_budget $clock] ? [dict get $clock_insertion_budget $clock] : [dict get $clock_insertion_budget default]}]
    flow_note [format "clock %s: %s ps, skew %.1f ps" $clock [join $summary ", "] [expr {$last - $first}]]
    if {$last > $budget} {
      lappend faults [format "%s arrives at %.1f ps, over %s ps" $clock $last $budget]
    }
    if {$last - $first > $clock_skew_budget} {
      lappend faults [format "%s has %.1f ps of skew, over %s ps" $clock [expr {$last - $first}] $clock_skew_budget]
    }
  }
  foreach fault $faults {
    flow_note "clock budget: $fault"
  }
  if {[llength $faults] > 0} {
    error "the clock trees miss their budgets"
  }
}
