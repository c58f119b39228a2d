# Channel slice
include = "signoff/rxpcs_slice.limits.toml"
design = "designs/rxpcs_slice.json"

[vars]
layout = "build/rxpcs_slice"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final/final.def"
gds = "$layout/final/final.gds"

# Modes, main mode first
[[mode]]
name = "func25"
sdc = ["constraints/rxpcs_slice_func25.sdc", "constraints/rxpcs_slice_scan.sdc"]

[[mode]]
name = "func10"
sdc = ["constraints/rxpcs_slice_func10.sdc", "constraints/rxpcs_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxpcs_slice_shift.sdc", "constraints/rxpcs_slice_scan.sdc"]

# Port budgets, the top's plus 50 ps for its port buffer and wire. In shift the SerDes and MAC pins
# keep their func25 budgets against the test clock.
[[timing.port]]
name = "serdes_rxd*"
modes = ["func25", "shift"]
input_ns = [0.56, 0.61]

[[timing.port]]
name = "serdes_rxd*"
modes = ["func10"]
input_ns = [1.40, 1.45]

[[timing.port]]
name = "mac_rx*"
modes = ["func25", "shift"]
output_ns = [0.0, 1.07]

[[timing.port]]
name = "mac_rx*"
modes = ["func10"]
output_ns = [0.0, 2.61]

# Core-side pins are registered in the slice, and the top keeps 600 ps for its wires.
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "egr_*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "ing_*"
output_ns = [0.0, 0.60]

[[timing.port]]
name = "*_ready"
output_ns = [0.0, 0.60]

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top's SRAMs, for the top's bench that tests the slice in place
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray*", "u_ingress_fifo.read_gray*", "u_egress_fifo.write_gray*", "u_egress_fifo.read_gray*"]
reason = "FIFO pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_flush*", "u_ingress_fifo.read_ack*", "u_ingress_fifo.read_request*",
        "u_egress_fifo.write_flush*", "u_egress_fifo.read_ack*", "u_egress_fifo.read_request*"]
reason = "FIFO flush handshake, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_delimiter_event.toggle*", "u_burst_end_event.toggle*", "u_overflow_event.toggle*"]
reason = "line events as toggles, at most one per eight line cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reset.sync_reset_stage2*", "u_mac_reset.sync_reset_stage2*"]
reason = "line and MAC domain resets, reported to clk_core as levels"

[[crossing]]
scheme = "other"
from = ["rate_10g_reg", "u_line_clock_mux.sync_*", "u_mac_clock_mux.sync_*"]
to = ["u_line_clock_mux.sync_*_stage1*", "u_mac_clock_mux.sync_*_stage1*"]
reason = "glitch-free clock mux: a side's first enable flop rises only while the rate select asks for it and both enable flops of the other side are low, and holds until its second flop follows, so a side turns on only after the other is off"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_clock_mux.sync_*_stage2*", "u_mac_clock_mux.sync_*_stage2*"]
reason = "mux enables, reported to clk_core as levels"

[[crossing]]
scheme = "synchroniser"
from = ["config_word*"]
reason = "ENABLE and THRESHOLD, each bit through its own synchronizer. The word changes at most once in 9 clk_core cycles, more than two line periods at 10G, so a capture in mid-change shows in the synchronized word for one line edge at most, and the line side takes only a word that two line edges in a row show alike"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage*row_word*", "u_egress_fifo.storage*row_word*"]
reason = "FIFO words, read only after the synchronized write pointer covers them"

[[crossing]]
scheme = "other"
from = ["rst_line_n", "rst_mac_n"]
to = ["u_line_clock_mux.sync_*", "u_mac_clock_mux.sync_*"]
reason = "the raw line or MAC reset clears both enable flops of its mux, which stops the domain clock at the latching clock gates, and after release the enables restart through the mux's own handshake"

[[crossing]]
scheme = "reset"
modes = ["func25", "func10"]
from = ["rst_core_n", "rst_line_n", "rst_mac_n", "u_control.line_switching*", "u_control.mac_switching*"]
reason = "resets assert asynchronously and release through a reset synchronizer in each domain, and a switching mux holds its domain's synchronizer in reset from clk_core"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_line_n", "rst_mac_n"]
reason = "resets are held inactive while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps and stitches the scan flops after the floorplan, and the RTL ties the scan outputs low"
