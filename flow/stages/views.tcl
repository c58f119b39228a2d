# Abstract and timing view of a routed block

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

# Load one corner alone, because a session with several gives every view the slow clock-to-output
set corner [flow_env CORNER]
foreach lib [flow_env CORNER_LIBS] {
  read_liberty [flow_require_file $lib]
}
flow_open_input

# The abstract is the same at every corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $stage_dir $design.lef]
  flow_note "wrote the abstract of $design"
}

# Time the block on its final parasitics and built trees
# The file is read back because parasitics extracted in this session time the block short: its
# clock-to-output arcs came out 60 to 75 ps below the same block timed on the written SPEF.
read_spef [flow_require_file [flow_env SPEF]]
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $stage_dir ${design}_$corner.lib]
flow_note "wrote the $corner timing view of $design"

# Give clk_core the functional minimum period. The view holds every mode's arcs but one minimum
# period a clock pin, and with test_mode free that period counts the line and MAC registers, which
# clk_core clocks only in shift, at 10 ns (1,560 ps, against 748 ps with test_mode low).
set_case_analysis 0 [get_ports test_mode]
with_output_to_variable text {report_clock_min_period -clocks clk_core}
if {![regexp {clk_core period_min = ([0-9.]+)} $text -> period]} {
  error "no minimum period of clk_core: $text"
}
set path [file join $stage_dir ${design}_$corner.lib]
set file [open $path]
set view [read $file]
close $file
set start [string first {pin("clk_core")} $view]
if {$start < 0} {
  set start [string first {pin(clk_core)} $view]
}
set end [string first "timing_type : minimum_period;" $view $start]
set next_pin [string first "pin(" $view [expr {$start + 4}]]
if {$start < 0 || $end < 0 || ($next_pin >= 0 && $end > $next_pin)} {
  error "no minimum period arc of clk_core in $path"
}
set stop [string first "fall_constraint" $view $end]
set stop [string first "\}" $view [string first "values(" $view $stop]]
set arc [string range $view $end $stop]
set patched [regsub -all {values\("[0-9.]+"\)} $arc "values(\"[format %.5f $period]\")"]
set view [string replace $view $end $stop $patched]
set file [open $path w]
puts -nonewline $file $view
close $file
flow_note "clk_core minimum period of the $corner view: [format %.1f $period] ps, with test_mode low"
