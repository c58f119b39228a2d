# Top clock tree settings

set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R

# Budgets in ps: 300 from the pin to each slice pin, top sinks balanced to the slice pin plus 270
set clock_slice_pin_latency 300
set clock_sink_latency 570
set clock_max_skew 80

# Take the SRAM clock pins off the tree build and hang them on the register tree after it,
# because the builder otherwise clocks them on a macro tree well ahead of the flops
set clock_detached_pins {u_codeword_buffer_*.u_sram_*.u_macro/clk u_payload_buffer_*.u_sram.u_macro/clk}
