# Top-level unit bench

This bench runs `rxpcs_top` with a behavioural stand-in for each slice and a
decoder model with a fixed latency, so that the top's own units can be checked
without the slices. Run it with `make unit-top`, or from any folder with the
simulator's build command in `SIMULATOR_BUILD` (see `tools/README.rst`):

    tests/top/run.sh                  # seed 1
    SEED=7 tests/top/run.sh           # another seed
    tests/top/run.sh +inject_fault    # a spoiled beat that the checks must catch
    RTL_DIR=DIR tests/top/run.sh      # the RTL of DIR in place of rtl/, such as a mutant's copy

It needs `FLOW_HOME` for the kit cell behind `clock_select`. The build goes to
`build/sim/top` under make and to `build/top/bench` otherwise, and the run ends
with `BENCH PASS` or `BENCH FAIL`. The script exits with 0 only after
`BENCH PASS`, and fails at once when `SIMULATOR_BUILD` is not set.

## Stand-ins

`rxpcs_slice.sv` replaces the slice. It reads its channel number from its
SerDes pins, sends the words queued in `top_bench_pkg` at the line rate, and
takes egress words into a FIFO of `FIFO_DEPTH` words that drains at the MAC
rate (a header word at once, other words at 5.12 ns or 12.8 ns). It also sends
the slice events that the bench asks for and records the configuration it
sees. The SRAM models in `models/` write plainly.

## Checks

| check | how |
|---|---|
| codewords at the decoder port | every beat of every codeword against the stored words, beats 0 to 66 in order, `sof`, `eof` and `chan`, no interleaving |
| payloads at the slices | 113 words in order, word 0 first with `egr_first`, and `egr_valid` only with `egr_ready` |
| shadow and issue rule | a model of the shadow counts registered ready cycles; a grant with a shadow left fails, and the backlog run must grant at the shadow spacing |
| output stage | `dec_tx_ready` random at 60% and held low for 1,500 cycles, with the design's overflow assertion |
| payload overlap | the payload buffer's assertion that no row is written while rows are unread |
| CRC error | a flipped bit in one returned codeword: no payload, `CRC_ERRORS` counts |
| flush | `mac_ready` low while two codewords are in the decoder: both dropped, `RET_DROPPED`, `STATUS` and `IN_FLIGHT` |
| codeword buffer | four codewords with no service (the fourth dropped), a partial codeword cut by `line_ready` and one cut by a new word 2 |
| registers | every counter against the traffic, `ID`, `SCRATCH` with strobes, `CTRL` at the slices, SLVERR, a write and a read taken in one cycle, a traffic counter past its wrap and an error counter past its top |
| back-to-back reads | the next read address raised while the response before it is inside, and while it waits with `s_axil_rready` low for four cycles: each response carries its own address's value and comes within 64 `cfg_clk` cycles, and each address is taken within 64 |
| held responses | in every cycle of the run, a read or write response that is valid and not taken keeps its valid, data and code at the next `cfg_clk` edge, unless `s_axil_aresetn` is low |
| resets | a core reset in mid-traffic, then an access in the first cycle after it, and a configuration reset |
| `cfg_clk` | low during the core reset, and every high phase at least 1 ns, also when the reset falls inside one |
| throughput | at least 79% of cycles carry a beat with eight channels at 25G |

The load figure printed in the sustained run is the share of cycles with a
beat on the decoder port while all eight channels run at 25G. The stand-in
sends a word every 4.965 ns, so a codeword arrives every 665 cycles and the
full load is about 80.6%.

## Read handshake mutant

`make axil-mutant` (`tests/top/axil_mutant.sh`) copies `rtl/` under
`build/sim/axil_mutant`, changes the register block's read handshake in the
copy from `s_axil_arready && s_axil_arvalid` to `s_axil_arready ||
s_axil_arvalid`, and runs this bench on `rtl/` and on the copy. It passes
when the bench passes on `rtl/` and fails on the copy with an error of a
read. It fails when the edit does not match exactly once, or when the bench
fails on `rtl/` (with no simulator, for one). With `AXIL_MUTANT_NO_EDIT=1`
the copy is left unmutated, a control that must fail the script. CI runs it.

The copy takes a read in every cycle in which an address is raised, not only
at its handshake. A master that waits for each response before it raises the
next address sees the same values from it, because the address is taken
again at its handshake with the same value, so the bench's single reads
passed on the copy. The back-to-back reads show it: with the next address
raised while a response is inside, the copy keeps taking it and never
answers; with the next address raised while a response waits, the copy
replaces the waiting data with the next address's value.

Runs on the RTL of `6cceebb`, with the simulator that make exports:

| command | result |
|---|---|
| `make axil-mutant` | passes in 15 s: the bench passes on `rtl/` and fails on the copy (`BENCH FAIL (time limit)`, first error `first read, second address waiting: no read response within 64 cfg_clk cycles`, then a waiting response that changed to the next address's value) |
| `AXIL_MUTANT_NO_EDIT=1 make axil-mutant` | fails: the bench passes on the unmutated copy |
| `make axil-mutant SIMULATOR_BUILD=nosuchsim` | fails: the bench fails on `rtl/` (no simulator) |
| this bench of `6cceebb`, before the back-to-back reads, on the mutated RTL | `BENCH PASS`: the single reads do not show the mutant |
