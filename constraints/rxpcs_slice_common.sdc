# Channel slice, all modes

source /opt/signoff/sdc.tcl

# Core-side interface, clk_core
# The slice registers these pins at its north edge and the top keeps the other 600 ps of the cycle.
set core_inputs [get_ports {cfg_enable cfg_rate_10g cfg_threshold[*] egr_valid egr_data[*] egr_first}]
set core_outputs [get_ports {ing_valid ing_data[*] ing_index[*] line_ready egr_ready mac_ready evt_*}]
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 600 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 600 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Resets
# The resets assert asynchronously and release through a synchronizer in each domain, and rst_line_n
# and rst_mac_n also clear their mux's enables. Every path from them is bounded to one core period.
set reset_ports [get_ports {rst_core_n rst_line_n rst_mac_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# A switching line or MAC domain is held in reset by a flag from clk_core, which enters that domain's
# reset synchronizer asynchronously like the reset pin. The flags' scan paths stay timed.
set switch_flags [get_cells {*u_control.line_switching* *u_control.mac_switching*}]
set switch_resets [get_cells {*u_line_reset.sync_reset_stage* *u_mac_reset.sync_reset_stage*}]
set_max_delay 1000 -ignore_clock_latency -from $switch_flags -to $switch_resets
set_false_path -hold -from $switch_flags -to $switch_resets

# Crossings
# Each sync_cell first stage samples another domain: Gray pointer bits, the FIFO flush handshake,
# event toggles, mux enables, domain resets and the five bits of the line configuration. The bound is
# the shortest period of any pair. The configuration word changes at most once in 9 clk_core cycles,
# more than two line periods at 10G, so a capture in mid-change shows in the synchronized word for one
# line edge at most, and the line side takes only a word that two line edges in a row show alike.
set sync_inputs [get_pins *.sync_stage1*/D]
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The first enable flop of each mux side samples the registered rate select from clk_core and both
# enable flops of the other side. Its own feedback from the second flop stays timed.
foreach {side other} {25 10 10 25} {
  set mux_sources [get_cells "rate_10g_reg* *clock_mux.sync_${other}_stage*"]
  set mux_inputs [get_pins "*clock_mux.sync_${side}_stage1*/D"]
  set_max_delay 1000 -ignore_clock_latency -from $mux_sources -to $mux_inputs
  set_false_path -hold -from $mux_sources -to $mux_inputs
}

# A FIFO word is read on the other clock only after the Gray pointer that covers it has passed its
# synchronizer, so the storage is still when the reader samples it. The reinserter decides its pop
# from the head word, so the read pointer and empty flag are readers too. The storage rows also
# shift on the chains, and those paths stay timed.
set fifo_words [get_cells {*u_ingress_fifo.storage*row_word* *u_egress_fifo.storage*row_word*}]
set fifo_readers [get_cells {ing_data* ing_index* *u_reinserter.* *u_ingress_fifo.read_* *u_egress_fifo.read_*}]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $fifo_readers
set_false_path -hold -from $fifo_words -to $fifo_readers

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
