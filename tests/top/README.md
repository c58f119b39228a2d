# Top-level unit bench

This bench runs `rxpcs_top` with a behavioural stand-in for each slice and a
decoder model with a fixed latency, so that the top's own units can be checked
without the slices. Run it with `make unit-top`, or from any folder with the
simulator's build command in `SIMULATOR_BUILD` (see `tools/README.rst`):

    tests/top/run.sh                  # seed 1
    SEED=7 tests/top/run.sh           # another seed
    tests/top/run.sh +inject_fault    # a spoiled beat that the checks must catch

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
| resets | a core reset in mid-traffic, then an access in the first cycle after it, and a configuration reset |
| `cfg_clk` | low during the core reset, and every high phase at least 1 ns, also when the reset falls inside one |
| throughput | at least 79% of cycles carry a beat with eight channels at 25G |

The load figure printed in the sustained run is the share of cycles with a
beat on the decoder port while all eight channels run at 25G. The stand-in
sends a word every 4.965 ns, so a codeword arrives every 665 cycles and the
full load is about 80.6%.
