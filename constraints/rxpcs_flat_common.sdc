# Flat design, slice exceptions of every mode

# This file restates the exceptions of rxpcs_slice_common.sdc for each slice copy u_slice_0 to
# u_slice_7, so that the top and the eight slices can be timed as one flat netlist. Each block
# below runs inside one copy, where get_cells and get_pins match as they do in the slice. The
# slice's port delays, drivers, loads and clocks are left out, because the top's own clocks,
# ports and wires reach every slice pin in the flat netlist. The derates are the top's.
foreach slice [lmap copy [get_cells u_slice_*] { get_full_name $copy }] {

  # Bound the reset paths
  # In the flat netlist a slice reset pin is a hierarchical pin, which can't start a path, and
  # the top's bound to the same pins ends nowhere. Bound every path through the slice's reset
  # pins from the startpoints that drive them instead (the top's reset ports).
  current_instance
  set reset_pins [get_pins [list $slice/rst_core_n $slice/rst_line_n $slice/rst_mac_n]]
  set reset_starts [get_fanin -to $reset_pins -flat -startpoints_only]
  set_max_delay 1000 -ignore_clock_latency -from $reset_starts -through $reset_pins
  set_false_path -hold -from $reset_starts -through $reset_pins

  current_instance $slice

  # Bound the domain switch flags
  set switch_flags [get_cells {*u_control.line_switching* *u_control.mac_switching*}]
  set switch_resets [get_cells {*u_line_reset.sync_reset_stage* *u_mac_reset.sync_reset_stage*}]
  set_max_delay 1000 -ignore_clock_latency -from $switch_flags -to $switch_resets
  set_false_path -hold -from $switch_flags -to $switch_resets

  # Bound the synchronizer inputs
  set sync_inputs [get_pins *.sync_stage1*/D]
  set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
  set_false_path -hold -to $sync_inputs

  # Bound the clock mux enables
  foreach {side other} {25 10 10 25} {
    set mux_sources [get_cells "rate_10g_reg* *clock_mux.sync_${other}_stage*"]
    set mux_inputs [get_pins "*clock_mux.sync_${side}_stage1*/D"]
    set_max_delay 1000 -ignore_clock_latency -from $mux_sources -to $mux_inputs
    set_false_path -hold -from $mux_sources -to $mux_inputs
  }

  # Bound the threshold word
  set threshold_words [get_cells threshold_reg*]
  set line_thresholds [get_cells line_threshold*]
  set_max_delay 1000 -ignore_clock_latency -from $threshold_words -to $line_thresholds
  set_false_path -hold -from $threshold_words -to $line_thresholds

  # Bound the FIFO storage reads
  set fifo_words [get_cells {*u_ingress_fifo.storage*row_word* *u_egress_fifo.storage*row_word*}]
  set fifo_readers [get_cells {ing_data* ing_index* *u_reinserter.* *u_ingress_fifo.read_* *u_egress_fifo.read_*}]
  set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $fifo_readers
  set_false_path -hold -from $fifo_words -to $fifo_readers

  current_instance
}
