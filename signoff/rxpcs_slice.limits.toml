# Channel slice, hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 50000          # twice the estimate of 25,000

[limits]
ir_drop_pct = 1.0          # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional modes: setup uncertainty 3% of each period, hold 10 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func25", "func10"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.03]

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


# Outline at RTL freeze: 52% utilization of the scan-inserted, placed cell area
# (3,239 um2 at commit f48d132) at 1:2, with the 1.08 um core margin. The range
# spans 50% to 54% of that area.
[[goal]]
figure = "die_area_um2"
min = 6300
max = 6900
