R17 Release 1.1: ECO of the top and sign-off record of three levels
====================================================================

``make signoff`` on a clean clone of commit ``7e10a54``, with an empty build
folder and an empty ``HOME`` (``THREADS=8``, ``SIGNOFF_THREADS=4``,
``SIGNOFF_TOP_THREADS=6``, ``SIGNOFF_FLAGS=--record``). From the empty build
folder it laid out the slice and release 1.0's top, made release 1.1's top
by the functional ECO (``make eco1``), ran the sign-off command on the three
levels with ``--record`` and every own check of both tops. It started at
00:33 and ended at 02:40 (127 minutes) with exit 0.

::

   SIGNOFF PASS rxpcs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxpcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rxpcs_top_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

   signoff: pass bumps, eco1-equiv, flat-timing-eco1, flat-timing, four-state-eco1, four-state,
            layout-eco1, layout, physical-checks-eco1, physical-checks, rate-switch-eco1,
            rate-switch-sdf, rate-switch, rxpcs_slice, rxpcs_top, rxpcs_top_eco1, scan-shift-eco1,
            scan-shift-rxpcs_slice, scan-shift-rxpcs_top, view-agreement-eco1, view-agreement

``rxpcs_top_eco1`` passed every check but ``goals``, whose two misses stand
in ``signoff/pending`` (below), so the command calls it OPEN. ``record``
wrote 16 figures of ``rxpcs_top_eco1`` to ``runs/signoff.csv``; the slice's
and release 1.0's top's figures came out equal to their rows from R13 and
R14, so those rows did not change.

Release 1.0 rebuilt unchanged
-----------------------------

``rtl/``, ``constraints/``, ``tb/rxpcs_tb.sv`` and ``tb/rxpcs_tb_pkg.sv`` are
byte-equal at ``7e10a54`` and ``9296cf4`` (``git diff`` is empty). The same
session built ``9296cf4`` itself in a worktree with an empty build folder at
``THREADS=8`` (``make LEVEL=rxpcs_top final``). The routed files of both
levels are equal:

=================================  ====================================  ====================================
file                               R17 (``7e10a54``)                     ``9296cf4``
=================================  ====================================  ====================================
``rxpcs_slice/final/final.def``    ``8514be62b2f7d553...``               ``8514be62b2f7d553...``
``rxpcs_slice/final/final.v``      ``f9b5b833aa9b664d...``               ``f9b5b833aa9b664d...``
``rxpcs_top/final/final.def``      ``02e2d000abedfe44...``               ``02e2d000abedfe44...``
``rxpcs_top/final/final.v``        ``95f3820fce6e02a6...``               ``95f3820fce6e02a6...``
=================================  ====================================  ====================================

(sha256, first 16 digits.) The sign-off figures of both levels equal those
of R16 (slice setup +165.8 ps SS, hold +8.0 ps FF; top setup +61.5 ps SS,
hold +10.6 ps FF).

The ECO
-------

The patch of the RTL, ``eco/eco1_registers.patch``, adds 4 lines to
``rtl/axil_registers.sv`` and changes 1: a constant that marks the five
error kinds, and a condition on each counter's increment. The testbench
patch, ``eco/eco1_testbench.patch``, adds 163 lines to ``tb/rxpcs_tb.sv`` and
changes 1.

=======================================  ==========================================================
step                                     result in R17
=======================================  ==========================================================
synthesis of the patched top             33,991 cells (release 1.0's top: 32,608), 10,615 registers
plan                                     607 of 10,615 registers read other signals, 600 with another
                                         next state, every one compared exhaustively; 40 counter
                                         words of 16 registers, each with one enable
functional ECO                           268 cells added for 40 words, each placed at most 4.2 um
                                         from the middle of its word; 948 nets routed again
timing ECO (release 1.0's stage)         slow setup +48.38 ps and hold +36.83 ps before and after;
                                         fast hold +12.64 ps before, +12.67 ps after; 168 nets
                                         routed again
final database                           slow setup +48.38 ps, hold +36.83 ps; fast setup +244.51
                                         ps, hold +12.67 ps; TNS 0 (the router's timing, not
                                         sign-off's)
equivalence (``make eco1-equiv``)        EQUIVALENT: the ECO'd netlist against the patched RTL
=======================================  ==========================================================

The patched top's synthesis has 1,383 cells more than release 1.0's, and
laying it out again would have placed and routed every cell anew; the ECO
added 268 cells and moved none.

The sign-off command's ``frozen`` check compared the ECO'd top with release
1.0's routed top (``build/rxpcs_top/final/final.def``) and passed 6 of 6:
ports, pins, pin order, outline, clock tree and placement are kept. Its
figures of the change, against the goals that ``signoff/rxpcs_top_eco1.toml``
set from the patch's estimate (seven cells a counter, 24 nets a counter)
before the first ECO run:

===============  =======  =====  =========================================================
figure           R17      goal   verdict
===============  =======  =====  =========================================================
cells_added      352      300    open: 268 of the functional ECO and 84 hold buffers of
                                 the timing ECO
cells_removed    0        0      pass
cells_moved      0        0      pass
nets_rerouted    1,342    1,000  open: 948 of the functional ECO, 168 of the timing ECO,
                                 the rest neighbours that the incremental detailed routing
                                 rewired
cells_resized    18       none   reported; the timing ECO's
===============  =======  =====  =========================================================

.. figure:: ../doc/images/rxpcs_top_eco1_cells.png
   :width: 100%

   The ECO'd top of R17, with metal 3 and 4 and the cells' boundaries
   shown. Red: the 268 cells of the functional ECO, all in the register
   block between the SRAM rows. Yellow: the 84 hold buffers and 18 resized
   cells of the timing ECO, most of them beside the SRAMs of the
   upper row. Made by
   ``make eco1-picture`` (``scripts/eco_picture.py``) from R17's routed GDS
   and the DEF of both tops.

.. figure:: ../doc/images/rxpcs_top_eco1_cells_zoom.png
   :width: 50%

   The register block with 10 um around the functional ECO's cells, from the
   same run.

Timing and IR drop, before and after
------------------------------------

Both tops were signed off in the same run on the same slice. Slack is
sign-off's, in ps, with extracted parasitics and the 5% derate.

==========================================  ===========================  ===========================
figure                                      release 1.0 (``rxpcs_top``)  release 1.1 (ECO'd top)
==========================================  ===========================  ===========================
setup, func25 and func10 (SS / TT / FF)     +61.5 / +189.4 / +241.1      +60.6 / +189.5 / +240.9
setup, shift (SS)                           +330.9                       +330.7
hold, func25 and func10 (FF)                +12.4                        +12.4
hold, shift (FF)                            +10.6                        +10.6
clock latency, skew (SS)                    456.6 ps, 354.6 ps           456.6 ps, 354.4 ps
port-register skew                          26.1 ps                      25.9 ps
IR drop VDD, VSS                            1.366%, 1.276%               1.366%, 1.276%
IR drop with the slice (physical checks)    1.542%                       1.542%
power (``sustained`` run)                   282.67 mW                    282.68 mW
cell area, utilization                      9,627.1 um2, 58.28%          9,659.7 um2, 58.30%
wire length, vias                           915,850 um, 652,852          919,551 um, 658,256
placed cells                                72,908                       73,260
flat timing setup SS (func25, shift)        +49.1, +173.9                +49.3, +173.5
flat timing hold FF                         +11.8                        +11.8
view agreement, worst of 37,536 slacks      18.6 ps (shift, SS)          18.1 ps (shift, SS)
==========================================  ===========================  ===========================

The sign-off IR drop is the same to the last digit at both tops. Its worst
points lie at SRAMs (VDD at ``u_codeword_buffer_7.u_sram_odd``, VSS at
``u_codeword_buffer_0.u_sram_even``), far from the ECO's cells, and the ECO
adds 0.01 mW to 282.7 mW.

Own checks of the ECO'd top
---------------------------

Every own check of ``rxpcs_top_eco1`` passed: flat timing with the eight
slices (setup +49.3 ps SS in func25 and func10, +173.5 ps in shift, hold
+11.8 ps FF; insertion and skew as release 1.0's), the slice views against
flat timing (37,536 of 37,536 slacks within 20 ps), the physical checks
(SLVT 3.11% of 234,780 cells, IR 1.542% of both levels together), scan shift
of 28 of 28 chains on the routed netlist, the four-state reset check with
the patched register block, the rate switch at zero delay on the patched
RTL, and the equivalence of the ECO'd netlist with the patched RTL.

What was not run
----------------

* The release bars: a ``--release`` run cannot also record (R18).
* A control for the equivalence proof: release 1.0's routed netlist against
  the patched RTL ended INCONCLUSIVE in a separate job at ``7e10a54``
  (:doc:`../doc/own_checks`, Release 1.1's top).
