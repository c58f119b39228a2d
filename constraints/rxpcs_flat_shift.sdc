# Flat design, mode shift

# This file restates the shift settings of rxpcs_slice_shift.sdc for each slice copy, for
# timing the top and the eight slices as one flat netlist. Read it ahead of the top's shift
# constraints, so that the top's clock arrivals are measured on the flat mode's clock paths.
# The session skips the top's cut of every arc from the slices' line and MAC clock pins,
# because it names the slice's timing view. Here the slice's muxes pass clk_core to the
# chains, and the line and MAC clocks still run the mux enable flops as in the slice. The
# test_mode and scan_en values come from the top's ports.
foreach slice [lmap copy [get_cells u_slice_*] { get_full_name $copy }] {
  current_instance $slice

  # Cut the functional clock input
  set_disable_timing -from A1 -to Y [get_cells *clock_mux.u_test_select.u_select]

  current_instance
}

source [file join [file dirname [info script]] rxpcs_flat_common.sdc]
