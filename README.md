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

![Routed top level: eight slices along the south edge, payload and ingress SRAMs above them](doc/images/rxpcs_top_routed.png)

The picture is the routed top of run R08 (`runs/R08_top_clock_route.rst`).

## Status

The RTL is frozen at commit `f48d132` ([doc/rtl_freeze.rst](doc/rtl_freeze.rst)).
Both levels are routed to GDS. The slice's recorded whole sign-off run gave
SIGNOFF PASS in func25, func10 and shift (run R07). The top's whole run
(run R09) passed 28 checks and failed `ir`, where the drop is 2.03% (VDD) and 2.07% (VSS) against the top's 2% share; flat timing across the levels misses setup in func25 on the scan inputs of the slices' line chains. The design is **not signed off**: `signoff/pending`
lists every open item with its figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| `clk_core`, slice | 1.000 GHz, setup and hold >= 0 | setup +166.4 ps (SS), hold +13.5 ps (FF) | R07 f48d132 |
| `clk_core` and every clock, top | setup and hold >= 0 in func25, func10, shift | setup +84.6 ps (SS) in func25 and func10, +451.6 ps in shift; hold +12.1 ps (FF), slices by their views | R09 a09e059 |
| line and MAC clocks, slice | 805.664 / 322.266 / 390.625 / 156.25 MHz | met in func25 and func10 at every corner | R07 f48d132 |
| shift, slice | 100 MHz | setup +336.4 ps (SS), hold +13.5 ps (FF) | R07 f48d132 |
| flat timing, top with 8 slices | setup and hold >= 0, every mode, SS and FF | func25 SS setup -246.7 ps (scan inputs of the line chains); all else met, hold +12.4 ps (FF) | `make flat-timing`, a09e059 |
| decoder load, 8 x 25G | at least 80% | 80.72% (`sustained` run) | R07, R09 |
| insertion delay | 600 ps cap, 700 ps for `clk_cfg` | 432.8 ps (`clk_l10`), `clk_cfg` 442.4 ps, flat, SS | `make flat-timing` |
| skew | 80 ps in a slice, 100 ps across levels | 27.6 ps, 64.6 ps (`clk_core`), flat, SS | `make flat-timing` |
| static IR drop | slice 1%, top 2%, 3% together | slice 0.22%; top 2.03% (VDD) and 2.07% (VSS), over its 2% share | R07, R09 |
| SLVT share | at most 32% of cells | 2.9% (slice 1.8%, top 5.4%) | `make physical-checks` |
| utilization | slice about 52% at floorplan | slice 68.0%, top 59.3% with macros | `make physical-checks` |
| scan chains | every chain shifts | slice 3 of 3, top 28 of 28, routed netlists | `make scan-shift` |
| coverage | lines and branches 90% | slice 99.2% / 97.8%, top 99.3% / 97.9% | R07, R09 |
| cells | slice 25,000, top 18,000 (estimates) | slice 15,448, top 32,354 after synthesis | R07, R09 |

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
| `make final LEVEL=rxpcs_top` | the top's clock tree, routing, timing ECO, final database and GDS, on the slice's views |
| `make signoff` | every level to GDS and the whole sign-off of each |
| `make scan-shift LEVEL=...` | the scan shift simulation of every chain on the routed netlist |
| `make flat-timing`, `make physical-checks` | flat timing across the levels, insertion delay and skew; SLVT share, utilization and IR drop of both levels |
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
| `tests/` | unit benches, the rate-switch simulation, the four-state reset check, test cases |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: per-level setup, floorplan and clock files, stage scripts |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
| `scripts/` | floorplan check, layout pictures, GDS merge, bump feed points, flat timing and physical checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, formats, review table |
| `runs/` | the table of runs and a record of each run that decided something |
