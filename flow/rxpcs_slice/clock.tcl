# Slice clock tree settings

# Tree cells and the estimate for clock wires
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R

# Budgets in ps: 270 from the slice pin to any flop, 80 of skew within the slice
set clock_insertion_budget 270
set clock_max_skew 60

# The three trees start at the muxes' last cell and at the core clock's matching cell
set clock_roots {
  line u_line_clock_mux.u_test_select.u_select/Y
  mac u_mac_clock_mux.u_test_select.u_select/Y
  core u_core_clock_select.u_select/Y
}
