# Daloa-RXPCS

Daloa-RXPCS is the upstream FEC codeword synchronizer and rate restorer of an
eight-channel 25G/50G-EPON OLT. Each channel finds the burst delimiter in its
SerDes stream at 25.78125 or 10.3125 Gb/s, cuts the stream into LDPC
codewords and buffers them for a shared decoder outside the block. Decoded
codewords come back through the block, which checks their CRC, strips parity,
descrambles and transcodes the payload to 64b/66b and hands it to the MAC at
the MAC's full rate with idles in the gaps. The block is built in ASAP7 at
1.0 GHz as a channel slice (`rxpcs_slice`), hardened once and placed eight
times, under a top (`rxpcs_top`) that holds 24 SRAMs, the dispatcher to the
decoder, the return path and the AXI4-Lite registers.

![Routed top level: eight slices along the south edge, payload and ingress SRAMs above them](doc/images/rxpcs_top_small.png)

The picture is the routed top of run R28
(`runs/R28_release_1_3_signoff.rst`), whose layouts run R29 rebuilt
byte-equal. Larger pictures of both levels are in `doc/images/`.

## Status: release 1.3

**Release 1.3** ([doc/release_1.3.rst](doc/release_1.3.rst)) mends five
faults of the RTL and lays out both levels again from the mended RTL:

- At 10G, grants one shadow load apart after a flush, a decoder stall or a
  late grant let a payload land on rows of the previous one that were still
  unread. The shadow load is now the longer of a payload's MAC time and the
  span until its last row is read, from terms counted in the RTL: 597 cycles
  at 25G and 1,446 at 10G.
- A line reset or a rate switch set the line domain's THRESHOLD back to 4 while
  CTRL kept the written value.
- The line domain sampled THRESHOLD with no synchronizer. ENABLE and THRESHOLD
  now cross as one word that the core side holds for 9 cycles at least and
  the line side takes only when two line edges in a row show it alike.
- The line copy of ENABLE kept its value through a line reset, in which the
  line clock stops, so a CTRL write made during the reset or at power-up
  could leave an old or random THRESHOLD in force. A line reset now clears
  that copy, and from the release the ENABLE and THRESHOLD that CTRL holds
  apply.
- A payload that a flush cut before its last word reached the slice counted in
  neither PAYLOADS nor RET_DROPPED. It now counts in RET_DROPPED.

The top's clock stage now keeps `clk_cfg`'s registers with `clk_core`'s in
every mode, and the testbench drives its resets low at time 0 from a high
start, so that a two-state simulation from a random start applies every
asynchronous reset. The error counters' saturation, which release 1.1 made as
a functional ECO of release 1.0's routed top, is now in `rtl/`, so the top is
laid out from its RTL and the ECO'd top is no longer built. Release 1.1's
patches, make rules and scripts stay in `eco/`, `flow/` and `scripts/`
outside the build and CI, and run at commit `55af12e`. The interface gives
the line release bounds and the line events that a reset can leave uncounted
in edges of the pin clock.

Release 1.3 is **not signed off**: the sign-off command passes both levels,
and one own check misses. One `make signoff` on `6cceebb` (run R29,
[runs/R29_release_1_3_signoff.rst](runs/R29_release_1_3_signoff.rst)) gave
**SIGNOFF PASS rxpcs_slice** (27 checks) and **SIGNOFF PASS rxpcs_top** (29
checks) in func25, func10 and shift, on the same layouts as run R28. In that
run the top's sign-off starts once the slice's has ended, because the top's
`levels` check reads the slice's report. One own check missed:
`view-agreement` found 4 of 37,536 slice pin slacks 20.04 ps from flat
timing, against the project's 20 ps; 12.1 ps of it come from the output
budget's reference register, which differs between the two timings, and the
rest from the view, on the safe side (the own checks guide,
[doc/own_checks.rst](doc/own_checks.rst)). That miss stands in
`signoff/pending`, so `make signoff` ends with status 1. Every other own
check passed. `runs/signoff.csv` holds the figures of both levels, which R29
recorded equal to R28's, and `make handoff` wrote the hand-off views of these
layouts (manifest `manifest_1.3.tsv`, commit `6cceebb`). The release bars
(`SIGNOFF_FLAGS=--release`) were not run.

| target (release 1.3) | specification | measured | run, commit |
|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS in func25, func10, shift | slice PASS, 27 checks; top PASS, 29 checks | R29 `6cceebb` |
| 10G catch-up grants | every payload whole at the MAC | `drain_flush`, `drain_stall` pass (fail on release 1.2's RTL) | `make drain-10g`, `2452684`..`ffcf869` |
| THRESHOLD through resets | the written THRESHOLD judges every delimiter | `threshold_reset` passes, 5 cases (4 fail on release 1.2's RTL) | `make threshold-reset`, `6d6924a` |
| CTRL written during a line reset or at power-up | ENABLE and THRESHOLD apply from the release | `config_line_reset` (4 channels, 25G and 10G) and `config_power_up` (random starts 1 to 6) pass; both fail at `0e0498c` | `make config-reset`, `ba1c849` |
| THRESHOLD crossing | every crossing synchronized with a true reason | crossings 15 of 15 (release 1.2's RTL without its false entry: 13 of 15) | R29; before at `55af12e` |
| AXI4-Lite reads back to back | a waiting response keeps its data; each read answers its own address | the top-level unit bench's back-to-back reads pass, and catch the read handshake mutant (`||` for `&&`), which every earlier test passed | `make axil-mutant`, `a1f8bf3` |
| cut payloads counted once | Resets in mid-traffic | `reset_mac_counts` passes (23 payloads counted nowhere before) | `make reset-mac-counts`, `f4d7e61` |
| setup and hold, slice | >= 0 | +160.1 ps (SS), +2.2 ps (FF, shift) | R29 |
| setup and hold, top, slices by their views | >= 0, every mode | +90.7 ps (SS), +13.2 ps (FF) | R29 |
| flat timing, top with 8 slices | >= 0, every mode | setup +80.1 ps (SS), hold +10.3 ps (FF), shift +235.3 ps | `make flat-timing`, R29 |
| clock skew across the levels | at most 100 ps | 44.5 ps (func25, func10), 51.0 ps (shift) | `make flat-timing`, R29 |
| slice views against flat timing | every pin within 20 ps | 37,532 of 37,536; 4 at 20.04 ps (`scan_out[2]`, shift, slow) | `make view-agreement`, R29 |
| SLVT share, utilization | at most 32%; slice 52% +/- 2 placed | 3.07% of 236,621 routed cells; slice 52.9% placed | `make physical-checks`, R29 |
| static IR drop | 3% in all, slice 1%, top 2% | slice 0.168%, top 1.364%, both 1.533% | `make physical-checks`, R29 |
| scan chains, rate switch, four-state | every chain shifts; no short mux phase | pass at both levels | R29's own checks |
| mutants (sign-off's draw) | 85% of all, 70% of control | slice 100% / 100%, top 93.3% / 85% (13, 28, 97, 98, 103 survive) | R29 |
| coverage | lines and branches 90% | slice 99.2% / 97.9%, top 99.4% / 98.1% | R29 |
| decoder load, 8 x 25G | at least 80% | 80.72% | R29 |
| cells after synthesis | first estimates 25,000 and 18,000 | slice 15,525, top 33,089 | R29 |

## Earlier releases

| release | what it is | commit | sign-off |
|---|---|---|---|
| 1.2 | release 1.1's design with the reset corners specified and tested | `4422f33` (notes at `55af12e`) | R21, release bars, three levels ([runs/R21_release_1_2.rst](runs/R21_release_1_2.rst)) |
| 1.1 | error counters saturate, as a functional ECO of release 1.0's routed top | `8804546` | R19 and R20 ([runs/R20_release_1_1_bars.rst](runs/R20_release_1_1_bars.rst)) |
| 1.0 | the first release | `9296cf4` | R16 ([runs/R16_release.rst](runs/R16_release.rst)) |

Each release's notes are in `doc/` ([1.0](doc/release_1.0.rst),
[1.1](doc/release_1.1.rst), [1.2](doc/release_1.2.rst)). Their layouts are
built at their own commits; release 1.0's and 1.1's hand-off views at
`55af12e` ([doc/integration.rst](doc/integration.rst)).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
OpenROAD, Yosys with SymbiYosys, Python 3 with pytest, and the sign-off command `signoff`, which is
the project's sign-off and must be installed. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are
in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: what CI runs (`make ci`) |
| `make synth LEVEL=rxpcs_slice` | synthesis of a level into `build/LEVEL/synth` |
| `make place place-report place-check floorplan-check LEVEL=...` | floorplan, scan, placement, placed timing per mode and the placement and floorplan checks |
| `make equiv LEVEL=...`, `make equiv-place LEVEL=...` | equivalence of the synthesized or placed netlist with the RTL |
| `make bench LEVEL=...` | the sign-off command's design, bench and mutant checks |
| `make unit-line unit-slice unit-top gray-check four-state rate-switch` | the own simulations |
| `make mutant-proofs` | the equivalence proofs of mutants that no test can catch, each with a control that must fail (`tb/README.rst`) |
| `make flush-mutants`, `make flush-mutants-return` | the FIFO flush mutants of the top, each in a copy of the RTL, against the reset phases of `reset_line`, `reset_core` and `reset_cfg`; 107 must be caught and the listed survivors 28, 98 and 103 must survive |
| `make reset-mac-counts` | the `reset_mac_counts` run: payloads cut by MAC resets, by `s_axil_aresetn` at 10G and by a `RATE_10G` pulse, each of which must count once in PAYLOADS or RET_DROPPED |
| `make drain-10g` | the `drain_flush` and `drain_stall` runs, in which a 10G channel's payloads follow each other one shadow load apart after a MAC reset and after a decoder stall (Top testbench, Catch-up grants at 10G) |
| `make bench-asserts` | `latency_max` with every assertion on, where only the ingress FIFO of slice 0 may fire, and only in the slow `clk_core` |
| `make rate-switch-sdf` | the rate switch on the routed slice with its slow and fast delays |
| `make early LEVEL=...` | the sign-off command's early constraint checks |
| `make model-test` | the reference model's tests |
| `make final views LEVEL=rxpcs_slice` | clock tree, routing, final database, GDS and the slice's timing views |
| `make final LEVEL=rxpcs_top` | the top's clock tree, routing, timing ECO, final database and GDS, on the slice's views |
| `make signoff` | both levels to GDS, the whole sign-off of both with `--record` (the top's once the slice's has ended, since its `levels` check reads the slice's report), and every own check below, from one run; `SIGNOFF_FLAGS=--release` runs the release bars instead, which the sign-off command takes only without `--record` |
| `make threshold-reset` | the `threshold_reset` run: THRESHOLD through line resets, rate switches and a write that enables a channel at 10G, and a CTRL write cut by `s_axil_aresetn` |
| `make config-reset` | the `config_line_reset` run (CTRL written during a line reset at 25G and 10G) and the `config_power_up` run (CTRL written while the lines are held in reset from power-up) from random power-on states 1 to 6; from the release the written ENABLE and THRESHOLD must judge |
| `make axil-mutant` | the top-level unit bench on `rtl/` and on a copy whose register block takes a read when `s_axil_arready` or `s_axil_arvalid` is high; its back-to-back reads must catch the copy at the ports of `rxpcs_top` (`tests/top/README.md`) |
| `make eco-unit eco-mutants` | the register block's counter bench (saturation, and RET_DROPPED's two inputs) and the mutants of its compare |
| `make line-release-figures` | not in CI: the phase and bit-offset sweep behind the figures of Resets in mid-traffic ([doc/interface.rst](doc/interface.rst)), 83,280 runs; `LINE_RELEASE_SWEEPS` picks sweeps, times in [tb/README.rst](tb/README.rst) |
| `make scan-shift LEVEL=...` | the scan shift simulation of every chain on the routed netlist |
| `make flat-timing`, `make view-agreement`, `make physical-checks` | flat timing across the levels, insertion delay and skew; each slice pin's slack on the views against flat timing; SLVT share, utilization and IR drop of both levels |
| `make handoff` | every hand-off view of the slice and the top with `manifest_1.3.tsv`, in `build/handoff` ([doc/integration.rst](doc/integration.rst)) |
| `make ir-layers` | the top's static drop on each layer, for the routed grid and the grid before R12 |
| `make bump-sources` | the top's bump feed points for IR drop, from its floorplan |

`build/` is where every result goes. Make it a link to a folder outside the
checkout (for example under `/var/cache`) before the first run. A stage is
redone when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rxpcs_pkg.sv` holds the constants |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `eco/` | release 1.1's patches and the make rules of its functional ECO, which the `Makefile` no longer includes; they run at `55af12e` |
| `tests/` | unit benches, the rate-switch simulation, the four-state reset check, test cases |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: per-level setup, floorplan and clock files, stage scripts |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
| `scripts/` | floorplan check, layout pictures, GDS merge, bump feed points, flat timing, view agreement, physical checks, hand-off views, IR by layer, and release 1.1's ECO plan and picture |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, formats, review table |
| `runs/` | the table of runs and a record of each run that decided something |
