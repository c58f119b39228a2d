# Flat design, every mode

# The session reads the slice's own constraint files inside each copy u_slice_0 to u_slice_7 before
# this file. What stays here is only what the flat netlist needs in place of the slice's settings.

# Bound the slices' reset pins
# The slice bounds every path from its reset ports, and the session leaves that bound out because
# it names slice ports. Flat, a slice reset pin is hierarchical and can't start a path, and the
# top's bound to the same pins ends nowhere. Bound every path through those pins from the
# startpoints that drive them instead (the top's reset ports).
foreach slice [lmap copy [get_cells u_slice_*] { get_full_name $copy }] {
  set reset_pins [get_pins [list $slice/rst_core_n $slice/rst_line_n $slice/rst_mac_n]]
  set reset_starts [get_fanin -to $reset_pins -flat -startpoints_only]
  set_max_delay 1000 -ignore_clock_latency -from $reset_starts -through $reset_pins
  set_false_path -hold -from $reset_starts -through $reset_pins
}
