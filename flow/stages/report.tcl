# Placed timing report

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source [file join $flow_root lib timing.tcl]

set mode [flow_env MODE]
flow_read_libraries
flow_open_input
foreach sdc [flow_env SDC] {
  read_sdc [flow_require_file $sdc]
}
flow_slow_corner
estimate_parasitics -placement

flow_report_placed $mode [file join $report_dir timing_$mode.txt]
