# ASAP7 platform settings

set platform [file join [flow_env FLOW_HOME] platforms asap7]
set site asap7sc7p5t

# Cells kept out of repair and placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set buffer_cell BUFx4f_ASAP7_75t_R
set macro_halo {0 0 0 0}

# Fillers of every threshold voltage, since a row takes only its own, and the extraction rules
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set extraction_rules [file join $platform rcx_patterns.rules]

# Estimate clock wires as M5, where the tree is routed, at 19 rather than the platform's 51 ohm/um
set clock_wire_layer M5
set ocv_derate 0.05

# Scan twins: DFF*QN maps pin for pin, DFF*Q needs an inverter behind QN
set scan_twins {
  DFFHQNx1 {SDFHx1 same}
  DFFHQNx2 {SDFHx2 same}
  DFFHQNx3 {SDFHx3 same}
  DFFHQx4 {SDFHx4 inverted}
  DFFLQNx1 {SDFLx1 same}
  DFFLQNx2 {SDFLx2 same}
  DFFLQNx3 {SDFLx3 same}
  DFFLQx4 {SDFLx4 inverted}
}
set scan_inverter INVx2

# Return {scan_master polarity} for a flop master, or nothing
proc asap7_scan_twin {master_name} {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> base suffix]} {
    return {}
  }
  if {![dict exists $::scan_twins $base]} {
    return {}
  }
  lassign [dict get $::scan_twins $base] twin polarity
  return [list ${twin}_$suffix $polarity]
}

proc asap7_same_flavour {master_name cell} {
  regexp {_(ASAP7_75t_\w+)$} $master_name -> suffix
  return ${cell}_$suffix
}

# Pins of the scan flops, the inverter and the buffer
set scan_flop_pattern SDF*
set scan_pins {clock CLK data D scan_in SI scan_enable SE output QN plain_output Q}
set cell_pins {in A out Y}
