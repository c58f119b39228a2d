`verilator_config

// The kit's cell models are not ours to lint.
lint_off -file "*/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/verilog/stdcell/*"

// The package serves the whole block, so the slice leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*rxpcs_pkg.sv"

// The flow stitches the scan chains, so the RTL leaves scan_en and scan_in open.
lint_off -rule UNUSEDSIGNAL -file "*rxpcs_slice.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*rxpcs_slice.sv" -match "*'scan_in'*"

// The line side cannot be stalled, so the ingress FIFO's ready is not used.
lint_off -rule UNUSEDSIGNAL -file "*rxpcs_slice.sv" -match "*'ingress_ready'*"

// Egress words are written only with egr_ready high, so the egress FIFO never overflows.
lint_off -rule UNUSEDSIGNAL -file "*rxpcs_slice.sv" -match "*'egress_overflow'*"

// The core side needs no word of a flush, since it takes every word it is given.
lint_off -rule UNUSEDSIGNAL -file "*rxpcs_slice.sv" -match "*'ingress_flush'*"
