# Delay file of the routed slice

foreach name {NETLIST SPEF LIBERTY SDF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_sdf: $name is not set"
    exit 1
  }
}

# Read the corner's cells
foreach library $::env(LIBERTY) {
  if {![file exists $library]} {
    puts "write_sdf: no Liberty file $library"
    exit 1
  }
  read_liberty $library
}

# Link the netlist and its parasitics
read_verilog $::env(NETLIST)
link_design rxpcs_slice
read_spef $::env(SPEF)

# Drive the ports as the mode constraints do. No clock or case analysis is set, because the mode
# constraints disable the arcs of the idle clock gate, and the delay file must carry both sides.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Check that every driver with a load has its parasitics
set annotation_file [file rootname $::env(SDF)].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set report [open $annotation_file]
set lines [split [read $report] "\n"]
close $report
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
  puts "write_sdf: no count of unannotated drivers in $annotation_file"
  exit 1
}
set missing 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "write_sdf: cannot find $name of the annotation report"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "write_sdf: $name drives a load but has no parasitics"
    incr missing
  }
}
puts "write_sdf: $unannotated drivers without parasitics, $missing of them with a load"
if {$missing > 0} {
  exit 1
}

# Write the delays
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)
puts "write_sdf: wrote $::env(SDF)"
