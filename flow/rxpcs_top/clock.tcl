# Top clock tree settings

set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_cluster_size 32
set clock_cluster_diameter 30

# Budgets in ps at the slow corner (architecture, budgets): at most 300 from the pin to each slice
# pin; every flop, top or slice, and every SRAM at most 600 from the pin, and within 100 of each
# other for each clock, counting the slice's own tree from its timing view
set clock_slice_pin_budget 300
set clock_insertion_budget 600
set clock_skew_budget 100
set clock_slice_pins {u_slice_*/clk_core u_slice_*/clk_l25 u_slice_*/clk_l10 u_slice_*/clk_m25 u_slice_*/clk_m10}

# The builder puts SRAMs on the slices' macro tree, well ahead of the flops, so their clock pins are
# taken off before the build and hung on the register tree's nearest leaf after it
set clock_detached_pins {u_codeword_buffer_*.u_sram_*.u_macro/clk u_payload_buffer_*.u_sram.u_macro/clk}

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

# Hang each detached pin on the nearest leaf of its own net's register tree
proc flow_hang_clock_pins {detached} {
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
    $iterm connect $best
    flow_note [format "hung %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [flow_microns $best_distance]]
  }
}

proc flow_build_clock_trees {} {
  global clock_buffers clock_root_buffer clock_cluster_size clock_cluster_diameter clock_detached_pins
  set detached [flow_detach_clock_pins $clock_detached_pins]

  # The slices' views give their own tree's delay (clock tree path), which the builder balances
  # against the top's registers
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
  flow_hang_clock_pins $detached
}

# Latest arrival at the slow corner of a clock pin, in ps, the slice's own tree included
proc flow_clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Hold the slice pins to the trunk budget, and every clock's sinks, the slices' trees included, to
# the insertion and skew budgets
proc flow_check_clock_trees {} {
  global clock_slice_pin_budget clock_insertion_budget clock_skew_budget clock_slice_pins
  set faults {}
  foreach pin [get_pins $clock_slice_pins] {
    set arrival [flow_clock_arrival $pin]
    if {$arrival > $clock_slice_pin_budget} {
      lappend faults [format "%s at %.1f ps, over %s ps" [get_full_name $pin] $arrival $clock_slice_pin_budget]
    }
  }
  with_output_to_variable text {report_clock_latency -include_internal_latency -scenes slow -digits 1}
  set pattern {Clock (\S+)\nrise -> rise\n(?:[^\n]*\n){5}\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew}
  set clocks 0
  foreach {-> clock earliest latest skew} [regexp -all -inline $pattern $text] {
    incr clocks
    flow_note "clock $clock, slice trees included: $earliest to $latest ps, skew $skew ps"
    if {$latest > $clock_insertion_budget} {
      lappend faults "$clock arrives at $latest ps, over $clock_insertion_budget ps"
    }
    if {$skew > $clock_skew_budget} {
      lappend faults "$clock has $skew ps of skew, over $clock_skew_budget ps"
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
