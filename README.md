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

![Placed top level: eight slices along the south edge, payload and ingress SRAMs above them](doc/images/rxpcs_top_place.png)

The picture is the placed top of run R04 (`runs/R04_top_placement.rst`).

## Status

The RTL of both levels is complete at full size. The slice is routed, and a
whole sign-off run of it passed every check but the run record (run R06).
The top is placed on the designed floorplan with scan chains, but its clock
tree and routing have not been run, so the design is **not signed off**.
`signoff/pending` lists every check that is still open, with its reason.

| target | specification | measured | run, commit |
|---|---|---|---|
| `clk_core`, slice | 1.000 GHz, setup and hold >= 0 | setup +143.9 ps (SS), hold +13.0 ps (FF), routed | R06 59ce2cc |
| `clk_core`, top | 1.000 GHz | +45.0 ps at placement | R04 29f3c8e |
| line and MAC clocks, slice | 805.664 / 322.266 / 390.625 / 156.25 MHz | met in func25 and func10 at every corner, routed | R06 59ce2cc |
| shift, slice | 100 MHz | setup +312.8 ps (SS), hold +13.0 ps (FF) | R06 59ce2cc |
| `clk_cfg` | 500 MHz | +268.6 ps at placement | R04 29f3c8e |
| decoder load, 8 x 25G | at least 80% | 80.72% (`sustained` run) | R06 59ce2cc |
| insertion delay in the slice | 270 ps of the 600 ps cap | 233.5 ps mean | R06 59ce2cc |
| skew within the slice | 80 ps | 25.6 ps | R06 59ce2cc |
| static IR drop, slice | 1% | 0.22% | R06 59ce2cc |
| SLVT share | at most 32% of cells | slice 1.5%, top 0.3% | R05, R01 |
| slice outline | 52% utilization, about 1:2 | 52.1%, 51.4 x 102.6 um core, 1:2.00 | R03 5505f52 |
| channels between slices | at most 12 um | 12 um | R04 29f3c8e |
| cells | slice 25,000, top 18,000 (estimates) | slice 15,462, top 31,326 | R06, R01 |
| top insertion, skew, IR drop | 600 / 700 ps, 100 ps, 2% | not measured: top not routed | |
| sign-off, 3 modes, both levels | SIGNOFF PASS | slice: all checks pass but `record`; top: not run | R06 59ce2cc |

`FIFO_DEPTH` is 12: no allowed depth (4 to 12) brings the slice near its
25,000-cell estimate, and 12 is the nearest (run R01).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
OpenROAD, Python 3 with pytest, and the sign-off command `signoff`, which is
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
| `make early LEVEL=...` | the sign-off command's early constraint checks |
| `make model-test` | the reference model's tests |
| `make final views LEVEL=rxpcs_slice` | clock tree, routing, final database, GDS and the slice's timing views |
| `make signoff` | every level to GDS and the full sign-off (the top's clock tree and routing are not written yet) |

`build/` is where every result goes. Make it a link to a folder outside the
checkout (for example under `/var/cache`) before the first run. A stage is
redone when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rxpcs_pkg.sv` holds the constants |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches, the rate-switch simulation, the four-state reset check, test cases |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: per-level setup, floorplan and clock files, stage scripts |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
| `scripts/` | floorplan check, layout pictures |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, formats, review table |
| `runs/` | the table of runs and a record of each run that decided something |
