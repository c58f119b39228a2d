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

The picture is the routed top of run R13 (`runs/R13_signoff.rst`). Larger
pictures of both levels are in `doc/images/`.

## Status: release 1.2

**Release 1.2** ([doc/release_1.2.rst](doc/release_1.2.rst)) is release
1.1's design with the reset corners specified and more of them tested. The
interface description now gives the cycle at which each reset cuts the
ingress and return paths, alone and where two resets meet, and the counter
of every cut codeword or payload ([doc/interface.rst](doc/interface.rst),
Resets in mid-traffic). The testbench replays reset corners at chosen
phases, and CI runs its steps in lanes side by side. `rtl/`, the
constraints, the patches in `eco/` and every layout input are release 1.1's.

Release 1.2 is signed off by the sign-off command with one open item of the
project's own. One `make signoff SIGNOFF_FLAGS=--release` on a clean clone
of `4422f33` with an empty build folder and an empty `HOME` (run R21,
[runs/R21_release_1_2.rst](runs/R21_release_1_2.rst)) gave **SIGNOFF PASS rxpcs_slice**, **SIGNOFF PASS rxpcs_top** and **SIGNOFF PASS rxpcs_top_eco1**,
with every own check passing and the routed DEF and netlist of all three
levels byte-equal to R19's and R20's. The open item is the row
`own:reset_mac_counts` of `signoff/pending`: the frozen RTL counts a payload
that a MAC reset cuts before its last word reaches the slice in neither
PAYLOADS nor RET_DROPPED, so the `reset_mac_counts` run fails (23 payloads
uncounted); the RTL change that fixes it is in the release notes and was
not made. In the bench that sign-off runs, every assertion is still off for
0.5 us of `latency_max`, since sign-off's design check rejects a bench that
names a place inside the design; `make bench-asserts` stands in and keeps
every assertion on there, allowing only slice 0's ingress FIFO.

| target (release 1.2) | specification | measured | run, commit |
|---|---|---|---|
| sign-off, three levels | SIGNOFF PASS with the release bars | SIGNOFF PASS at `rxpcs_slice` (28 checks), `rxpcs_top` (30) and `rxpcs_top_eco1` (31); `record` 18 of 18 at each | R21 `4422f33` |
| layouts unchanged | routed DEF and netlist of the three levels as in release 1.1 | 6 of 6 hashes equal to R19's and R20's | R21 |
| mutants of the top (sign-off's draw) | 30 of 30 and 20 of 20 caught or proved | 28 of 30 and 17 of 20 caught by sign-off; 29 of 30 and 18 of 20 with the proofs of 13 and 97; 28, 98 and 103 open | CI's `bench.rxpcs_top` at `9152e3c` (before: 28 of 30, 16 of 20 at `0b910d1`) |
| flush mutants in a copy of the RTL | each caught by a named run | 107 caught by `reset_line`; 28, 98, 103 survive (listed) | `make flush-mutants flush-mutants-return`, CI at `9152e3c` |
| cut payloads counted once | Resets in mid-traffic | 23 of 23 cut payloads counted nowhere (listed miss, pending) | `make reset-corner-misses`, CI at `9152e3c` |
| assertions in `latency_max` | only those resting on the `clk_core` rate off | sign-off's bench: all off for 0.5 us; with all on, 26 failures, all of slice 0's ingress FIFO in the slow window | `make bench-asserts`, CI at `9152e3c` |
| CI time | about 20 minutes | 14.9 minutes, 26 of 26 steps (before: 16.1 minutes, 22 steps, on the same machine) | `.ci/run` on clean clones of `9152e3c` and `0b910d1`, empty HOME |

The figures of the layouts (timing, IR drop, power, views) are release 1.1's
and are given below with their runs; R21 measured the same slack, IR drop and
power on the same layouts.

## Release 1.1

**Release 1.1** ([doc/release_1.1.rst](doc/release_1.1.rst)) changes one rule:
the five error counters of each channel (CW_DROPPED, CRC_ERRORS, RET_DROPPED,
OVERFLOWS, RET_MALFORMED) stop at 65,535 until the next core reset, and the
four traffic counters keep wrapping ([doc/interface.rst](doc/interface.rst)).
It is a functional ECO of release 1.0's routed top: the patches in `eco/`
are applied to a copy of the sources under `build/`, and `make eco1` gates
the 40 changed counters' enables in release 1.0's routed database, with
every other cell locked. The slice is release 1.0's.

Release 1.1 is signed off. One `make signoff` on a clean clone of `980d064`
(run R19, [runs/R19_release_1_1_eco.rst](runs/R19_release_1_1_eco.rst)) laid
out the slice, release 1.0's top and the ECO'd top from an empty build folder
and ran the sign-off command with `--record` on all three in func25, func10
and shift: **SIGNOFF PASS rxpcs_slice**, **SIGNOFF PASS rxpcs_top** and
**SIGNOFF PASS rxpcs_top_eco1**, with every own check of both tops passing.
The ECO now builds each word's compare from the word's own incrementer terms
and the fewest register outputs, and repairs timing only where an end misses its margin: 153 cells added
(goal 300) and 592 nets rerouted (goal 1,000), against R17's 352 and
1,342. The release bars (run R20,
[runs/R20_release_1_1_bars.rst](runs/R20_release_1_1_bars.rst),
`SIGNOFF_FLAGS=--release` on a clean clone of `8804546`, layouts byte-equal
to R19's) gave **SIGNOFF PASS** at all three levels, `record` and `goals`
among the checks, and every own check passed again. `signoff/pending` is
empty.

| target (release 1.1's top) | specification | measured | run, commit |
|---|---|---|---|
| every clock | setup and hold >= 0 in func25, func10, shift | setup +59.6 ps (SS) in func25 and func10, +330.7 ps in shift; hold +10.6 ps (FF) | R20 `8804546` (layouts byte-equal to R19 `980d064`) |
| flat timing with 8 slices | setup and hold >= 0, every mode, SS and FF | setup +48.3 ps (SS, func25 and func10), +173.7 ps (shift); hold +11.8 ps (FF) | `make flat-timing-eco1`, R20 |
| slice views against flat timing | every pin within 20 ps | 37,536 of 37,536, worst 18.7 ps | `make view-agreement-eco1`, R20 |
| static IR drop | top 2%, 3% with the slice | 1.366% (VDD), 1.276% (VSS), with the slice 1.542%; equal to release 1.0's | R20 |
| frozen against release 1.0 | ports, pins, pin order, outline, clock tree, placement kept | 6 of 6 kept | R19, R20 |
| size of the change | goals: 300 cells added, 0 removed, 0 moved, 1,000 nets rerouted | 153 added, 0 removed, 0 moved, 0 resized, 592 nets rerouted (R17: 352 and 1,342) | R20 (R19 passed the same goals) |
| equivalence | ECO'd netlist equal to the patched RTL; a broken copy must differ | EQUIVALENT; the copy with one word's gate broken NOT-EQUIVALENT at `s_axil_rdata[0]` | `make eco1-equiv eco1-equiv-control`, R19, R20 |
| scan chains | every chain shifts | 28 of 28 on the routed netlist | `make scan-shift-eco1`, R20 |
| saturation tests | each fails on release 1.0's RTL | bench `saturate` and the register unit bench pass on 1.1 and fail on 1.0; 21 of 21 compare mutants caught | CI on a clean clone of `f7a7721` with an empty HOME, 22 of 22 steps (28 minutes at 8 threads) |
| mutants (sign-off's draw) | 85% of all, 70% of control | 93.3% / 80.0%, the survivors of release 1.0 | R20 |
| power | reported | 282.67 mW (`sustained` run; release 1.0: 282.67) | R20 |
| hand-off views | every view of the ECO'd top beside the slice's | 21 files in `manifest_1.1.tsv`; 36 of 36 SDC comparisons within 1 ps | `make handoff` on R20's build, `8804546` |

## Release 1.0

**Release 1.0 is commit `9296cf4`** ([doc/release_1.0.rst](doc/release_1.0.rst)),
and it stays buildable: `rtl/`, `constraints/` and the testbench's sources
are byte-equal to `9296cf4`, `make` rebuilds its slice and top with the
same DEF and netlists (R17, R19, R20), and `make handoff HANDOFF_RELEASE=1.0` writes
its views.
The RTL is frozen at commit `f48d132`, with one change after the freeze (the
decoder return path, [doc/rtl_freeze.rst](doc/rtl_freeze.rst)).

One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `9296cf4`
(run R16, [runs/R16_release.rst](runs/R16_release.rst)) built both levels to
GDS and ran the sign-off command on each with its release bars, in func25,
func10 and shift: **SIGNOFF PASS rxpcs_slice** and **SIGNOFF PASS rxpcs_top**. The
release run compared its figures with the record in `runs/signoff.csv`, which
`--record` runs R13 and R14 wrote; the command takes `--record` and
`--release` only in separate runs. In the same run every own check of the
project passed: flat timing, the agreement of the slice's timing views with
flat timing, the physical checks, the scan shift of every chain at both
levels, the four-state reset check and both rate-switch simulations.
`signoff/pending` is empty. The weaknesses that remain are listed in the
release notes.

| target | specification | measured | run, commit |
|---|---|---|---|
| `clk_core`, slice | 1.000 GHz, setup and hold >= 0 | setup +165.8 ps (SS), hold +8.0 ps (FF) | R16 `9296cf4` |
| line and MAC clocks, slice | 805.664 / 322.266 / 390.625 / 156.25 MHz | met in func25 and func10 at SS, TT and FF | R16 `9296cf4` |
| shift, slice | 100 MHz | setup +355.0 ps (SS), hold +8.0 ps (FF) | R16 `9296cf4` |
| every clock, top | setup and hold >= 0 in func25, func10, shift | setup +61.5 ps (SS) in func25 and func10, +330.9 ps in shift; hold +10.6 ps (FF); slices by their views | R16 `9296cf4` |
| flat timing, top with 8 slices | setup and hold >= 0, every mode, SS and FF | setup +49.1 ps (SS, func25 and func10), +173.9 ps (shift); hold +11.8 ps (FF) | `make flat-timing`, R16 |
| slice views against flat timing | every pin within 20 ps | 37,536 of 37,536 slacks, worst 18.6 ps (shift, SS), reconvergence credit off in both | `make view-agreement`, R16 |
| decoder load, 8 x 25G | at least 80% | 80.72% (`sustained` run) | R16 |
| insertion delay | 600 ps cap, 700 ps for `clk_cfg` | 457.4 ps (`clk_l10`), `clk_cfg` 489.7 ps, flat, SS | `make flat-timing`, R16 |
| skew | 80 ps in a slice, 100 ps across levels | 27.3 ps (`clk_l25`), 47.1 ps (`clk_core`), flat, SS | `make flat-timing`, R16 |
| port-register skew | sign-off's limit of each clock | slice 9.9 ps, top 26.1 ps | R16 |
| static IR drop | slice 1%, top 2%, 3% together | slice 0.18%, top 1.37% (VDD, 9.56 mV) and 1.28% (VSS), together 1.54% | R16, `make physical-checks` |
| SLVT share | at most 32% of cells | 3.11% (slice 1.8%, top 6.0%) | `make physical-checks`, R16 |
| slice utilization | 52% +/- 2 points, placed with scan | 53.0% placed, 57.6% routed | `make physical-checks`, R16 |
| outline | slice 6,300 to 6,900 um2, top at most 180,000 um2 | slice 58.32 x 112.86 um (6,582 um2), top 568.944 x 298.620 um (169,898 um2) | R16 |
| scan chains | every chain shifts | slice 3 of 3, top 28 of 28, routed netlists | `make scan-shift`, R16 |
| rate switch | no mux phase under 620.6 ps (line) or 1,280 ps (MAC) | zero delay 620.606 ps and 1,280 ps; routed slice at SS and FF no shorter than steady running; 0 errors on the other channels | `make rate-switch`, `make rate-switch-sdf`, R16 |
| coverage | lines and branches 90% | slice 99.2% / 97.8%, top 99.4% / 98.3% | R16 |
| mutants | 85% of all, 70% of control | slice 100% / 100%, top 93.3% / 80.0% (28 of 30, 16 of 20); with the proofs of `make mutant-proofs`, top 29 of 30 and 17 of 20 caught or proved, the four flush-handshake terms open | R16; proofs at `d6f31d5` |
| power | reported | slice 5.67 mW, top 282.7 mW (`sustained` run) | R16 |
| cells | slice 25,000, top 18,000 (first estimates) | slice 15,448, top 32,576 after synthesis | R16 |
| hand-off views | every view of both levels, SDC standing alone | 21 files; 36 of 36 SDC comparisons within 1 ps | `make handoff` on `9296cf4`, R14 databases |

`FIFO_DEPTH` is 12: no allowed depth (4 to 12) brings the slice near its
25,000-cell estimate, and 12 is the nearest (run R01).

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
| `make signoff` | both levels to GDS, the whole sign-off of both with `--record`, and every own check below, from one run; `SIGNOFF_FLAGS=--release` runs the release bars instead, which the sign-off command takes only without `--record` |
| `make threshold-reset` | the `threshold_reset` run: THRESHOLD through line resets, rate switches and a write that enables a channel at 10G, and a CTRL write cut by `s_axil_aresetn` |
| `make eco-unit eco-mutants` | the register block's counter bench (saturation, and RET_DROPPED's two inputs) and the mutants of its compare |
| `make line-release-figures` | not in CI: the phase sweep behind the P-edge figures of Resets in mid-traffic ([doc/interface.rst](doc/interface.rst)), about 25 minutes |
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
