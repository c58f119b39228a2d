# Top level after its first functional ECO: the same limits as the top, on the ECO's own layout.
kind = "block"
kit = "asap7"
cells = 36000          # twice the estimate of 18,000

[limits]
ir_drop_pct = 2.0          # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x256 = 5.0 }

# Functional modes: setup uncertainty 3% of each period, hold 10 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func25", "func10"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.03]

[[timing.clock]]
name = "clk_cfg"
modes = ["func25", "func10"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.06]

[[timing.clock]]
name = "cfg_clk"
modes = ["func25", "func10"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.06]

[[timing.clock]]
name = "clk_l25"
modes = ["func25", "func10"]
period_ns = 1.241212
uncertainty_ns = [0.010, 0.0373]

[[timing.clock]]
name = "clk_l10"
modes = ["func25", "func10"]
period_ns = 3.10303
uncertainty_ns = [0.010, 0.0931]

[[timing.clock]]
name = "clk_m25"
modes = ["func25", "func10"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = "clk_m10"
modes = ["func25", "func10"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.192]

# Scan shift: every scan flop is clocked from the clk_core pin at 100 MHz.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
optional = true
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
optional = true
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

[[timing.clock]]
name = "clk_l25"
modes = ["shift"]
optional = true
period_ns = 1.241212
uncertainty_ns = [0.010, 0.0373]

[[timing.clock]]
name = "clk_l10"
modes = ["shift"]
optional = true
period_ns = 3.10303
uncertainty_ns = [0.010, 0.0931]

[[timing.clock]]
name = "clk_m25"
modes = ["shift"]
optional = true
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = "clk_m10"
modes = ["shift"]
optional = true
period_ns = 6.4
uncertainty_ns = [0.010, 0.192]

# Any other clock is held to the core clock's limits.
[[timing.clock]]
name = "*"
modes = ["func25", "func10"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# Port budgets, after the mean clock arrival at the port registers.
[[timing.port]]
name = "serdes_rxd*"
modes = ["func25"]
input_ns = [0.56, 0.56]

[[timing.port]]
name = "serdes_rxd*"
modes = ["func10"]
input_ns = [1.40, 1.40]

[[timing.port]]
name = "mac_rx*"
modes = ["func25"]
output_ns = [0.0, 1.02]

[[timing.port]]
name = "mac_rx*"
modes = ["func10"]
output_ns = [0.0, 2.56]

[[timing.port]]
name = "dec_*"
modes = ["func25", "func10"]
input_ns = [0.50, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axil_*"
modes = ["func25", "func10"]
input_ns = [0.80, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: eight channels at 25G load the decoder port to 80.7%.
[[goal]]
figure = "bench_decoder_load_pct"
min = 80.0

# Outline at RTL freeze: eight slices at their 52% outline with 12 um channels,
# the interface band, the payload and ingress SRAM rows and the north band.
[[goal]]
figure = "die_area_um2"
max = 180000
