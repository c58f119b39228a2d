# Top level of release 1.1, after its first functional ECO
# The Makefile no longer uses this configuration, which runs at commit 55af12e
include = ["signoff/rxpcs_top_eco1.limits.toml", "signoff/rxpcs_top_bumps.toml"]
design = "designs/rxpcs_top_eco1.json"

[vars]
layout = "build/rxpcs_top_eco1"
slice_views = "build/rxpcs_slice/abstract"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final/final.def"
gds = "$layout/final/final.gds"

# The ECO starts from release 1.0's routed top
[frozen]
start = "build/rxpcs_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes only the register block's error counters, so the ports, pins, outline, clock tree and the placement of every cell of release 1.0 stay"

# Size of the change, from the patch's estimate: seven cells for each of the 40 saturating counters,
# and its 24 nets (16 counter outputs, the enable, the gated enable and six new nets)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# Modes, main mode first
[[mode]]
name = "func25"
sdc = ["constraints/rxpcs_top_func25.sdc", "constraints/rxpcs_top_scan.sdc"]

[[mode]]
name = "func10"
sdc = ["constraints/rxpcs_top_func10.sdc", "constraints/rxpcs_top_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxpcs_top_shift.sdc", "constraints/rxpcs_top_scan.sdc"]

# Budgets of the ports that the locked limits leave open
[[timing.port]]
name = "serdes_rxd*"
modes = ["shift"]
input_ns = [0.56, 0.56]

[[timing.port]]
name = "mac_rx*"
modes = ["shift"]
output_ns = [0.0, 1.02]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.50, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.80, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "rxpcs_slice"
lef = "$slice_views/rxpcs_slice.lef"
gds = "build/rxpcs_slice/final/final.gds"
lib = { slow = "$slice_views/rxpcs_slice_slow.lib", typical = "$slice_views/rxpcs_slice_typical.lib", fast = "$slice_views/rxpcs_slice_fast.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_clock_divider.u_run_sync.sync_stage1*"]
reason = "the divider stops at a rising clk_core edge, one synchronizer after rst_core_n falls"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_line_n", "rst_mac_n"]
to = ["u_slice_*.rst_core_n", "u_slice_*.rst_line_n", "u_slice_*.rst_mac_n"]
reason = "each slice takes these resets at its pins into reset synchronizers of its own, which the slice's whole run checks under scheme reset"

[[crossing]]
scheme = "reset"
modes = ["func25", "func10"]
from = ["rst_core_n", "s_axil_aresetn"]
reason = "resets assert asynchronously and release through a reset synchronizer in each domain of the top"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "s_axil_aresetn", "rst_line_n", "rst_mac_n"]
reason = "resets are held inactive while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_top*", "scan_out_top*", "scan_in_ch*", "scan_out_ch*"]
stage = "layout"
reason = "the flow swaps and stitches the scan flops after the floorplan, and the RTL ties the scan outputs low"

# Structure
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the registers answer OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address within the word is not decoded"

