Release 1.1
===========

Release 1.1 changes one rule of the register block: the five error counters
of each channel, CW_DROPPED, CRC_ERRORS, RET_DROPPED, OVERFLOWS and
RET_MALFORMED, stop at 65,535 and hold it until the next core reset, while
the four traffic counters, DELIMITERS, BURST_ENDS, CODEWORDS and PAYLOADS,
keep wrapping (:doc:`interface`, AXI4-Lite and Requests that meet). No port,
register address, reset value or timing budget changes.

Release 1.1 is made as a functional ECO of release 1.0's routed top. Release
1.0 stays as it was: ``rtl/``, ``constraints/``, the layout scripts of both
levels and the testbench's sources (``tb/rxpcs_tb.sv``,
``tb/rxpcs_tb_pkg.sv``) are byte-equal to commit ``9296cf4``, and ``make``
still builds release 1.0's slice and top from them (:doc:`release_1.0`). The
slice is the same in both releases.

Release 1.1 is the commit that adds this page; its RTL patch, ECO flow and
sign-off configuration are those of ``7e10a54``, on which run R17 was made.
The later commits add tests, records, documents and a fix of the name of
the top's hand-off abstract, and change none of the patches, constraints,
layout stages or sign-off configurations, so R17's figures stand for them.

Sign-off
--------

Run R17 (``runs/R17_release_1_1.rst``): ``make signoff`` with ``--record`` on
a clean clone of ``7e10a54``, with an empty build folder and an empty
``HOME``. From the empty build folder it laid out the slice and release
1.0's top, made release 1.1's top by the ECO, ran the sign-off command on all
three levels in func25, func10 and shift, and ran every own check of both
tops::

   SIGNOFF PASS rxpcs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxpcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rxpcs_top_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Release 1.1's top passed every check but ``goals``: the ECO added 352 cells
against the goal of 300 and rerouted 1,342 nets against 1,000. Both misses
stand in ``signoff/pending`` with their figures (Pending, below), and so the
sign-off command does not sign release 1.1's top off. Every own check of both
tops passed. The release bars then ran in run R18
(``runs/R18_release_1_1_bars.rst``, ``make signoff SIGNOFF_FLAGS=--release``
on ``19923cc`` with R17's layouts): SIGNOFF PASS at ``rxpcs_slice`` and
``rxpcs_top``, and SIGNOFF FAIL at ``rxpcs_top_eco1`` on ``goals`` alone,
since a release run fails on any open item; every other check of release
1.1's top, ``record`` among them, passed, and so did every own check.

How it is made
--------------

=====================================  =================================================================
step                                   what it does
=====================================  =================================================================
``make eco-sources``                   copies ``rtl/`` and the testbench's two sources to
                                       ``build/rxpcs_top_eco1/src`` and applies the patches
                                       ``eco/eco1_*.patch`` to the copy
``make eco1-synth``                    synthesizes the patched top in ``build/rxpcs_top_eco1/synth``
                                       with release 1.0's synthesis settings
plan (``scripts/eco_plan.py``)         compares the next-state function of every register in release
                                       1.0's and the patched synthesized netlists, and lists the
                                       registers that changed, grouped into counter words, each with
                                       the net that enables it
functional ECO                         opens release 1.0's ``build/rxpcs_top/final/final.odb``, gates
(``flow/stages/functional_eco.tcl``)   each listed word's enable with an all-ones compare of its own
                                       16 registers, places the new cells beside the word with every
                                       other cell locked, and routes the changed nets incrementally
timing ECO, final, GDS                 release 1.0's own stages, unchanged: hold and setup repair,
                                       extraction, final database and GDS with the slices merged
``make eco1-equiv``                    proves the ECO'd netlist equivalent to the patched RTL
=====================================  =================================================================

``make eco1`` runs these steps in order. ``VARIANT=eco1`` selects the ECO'd
top for any make target of the top; its results are in
``build/rxpcs_top_eco1``, beside release 1.0's ``build/rxpcs_top``.

The ECO finds every object by query, from the plan: the counter words by
their registers' names, each word's enable by tracing the buffers from the
registers' enable pins back to the event's register, and the gate's place at
the end of the word's own buffer chain, so that loads outside the word keep
the ungated net. Only the word's input pins move to the gated net. The new
cells are named ``eco1_<word>_<index>``.

Size of the change
~~~~~~~~~~~~~~~~~~

Figures of R17; the sign-off command's ``frozen`` check measured the change
against release 1.0's routed top and kept ports, pins, pin order, outline,
clock tree and placement (6 of 6).

===================================  ======================================================
figure                               R17
===================================  ======================================================
RTL patch                            4 lines added and 1 changed in ``axil_registers.sv``
registers with a new next state      600 of 10,615, in 40 counter words of 16 bits
cells added                          352: 268 of the functional ECO, 84 hold buffers of the
                                     timing ECO (goal 300, open)
cells removed, moved                 0, 0 (goals 0, met)
cells resized                        18, by the timing ECO
nets rerouted                        1,342: 948 of the functional ECO, 168 of the timing
                                     ECO, the rest rewired by the incremental detailed
                                     routing (goal 1,000, open)
===================================  ======================================================

.. figure:: images/rxpcs_top_eco1_cells.png
   :width: 100%

   Release 1.1's top in R17: the functional ECO's 268 cells (red) lie in the
   register block; the timing ECO's added and resized cells (yellow) lie
   mostly beside the SRAMs of the upper row. Made by ``make eco1-picture``.

Tests
-----

Each test of the change was seen to fail on release 1.0's RTL
(``tb/README.rst``, Release 1.1 tests):

* The patched top testbench (``eco/eco1_testbench.patch``) checks every
  counter through ``check_counters``, which holds an error counter at 65,535
  and wraps a traffic counter. Its saturation phase drives RET_MALFORMED of
  channel 6 past 65,535 through ``dec_rx_*``, reads it while it counts and
  with an event in every read's sample cycle, and checks that a core reset
  clears it. Sign-off runs it after ``malformed``
  (``test=malformed,saturate``). ``make eco-bench-release-1-0`` runs it on
  ``rtl/`` and passes only when ``saturate`` fails there with RET_MALFORMED
  wrapped to 0.
* The unit bench of the patched register block (``make eco-unit``) drives
  each of the nine kinds of every channel past 65,535 and checks that the
  five error counters hold and the four traffic counters wrap, with events
  in the sample cycle of a read at 65,534 and 65,535 and a core reset at the
  top. ``make eco-unit-release-1-0`` passes only when it fails on ``rtl/``
  with the 20 error counters that it checks at 65,536 events reading 0.
* ``make eco-mutants``: 21 mutants of the saturation compare, each caught by
  the unit bench, since the sign-off command's draw holds none there.
* The reference model takes the rule of either release
  (``release='1.1'`` or ``'1.0'``), and ``make model-test`` checks both.

Figures
-------

Both tops were signed off in R17 on the same slice; the slice's figures are
those of release 1.0. Slack is sign-off's, at SS for setup and FF for hold.

==========================================  ===========================  ===========================
figure                                      release 1.0 top              release 1.1 top
==========================================  ===========================  ===========================
setup, func25 and func10 (SS)               +61.5 ps                     +60.6 ps
setup, shift (SS)                           +330.9 ps                    +330.7 ps
hold, every mode (FF)                       +10.6 ps                     +10.6 ps
clock latency, skew (SS)                    456.6 ps, 354.6 ps           456.6 ps, 354.4 ps
port-register skew                          26.1 ps                      25.9 ps
IR drop VDD, VSS                            1.366%, 1.276%               1.366%, 1.276%
IR drop with the slice                      1.542%                       1.542%
power (``sustained`` run)                   282.67 mW                    282.68 mW
cells after synthesis (sign-off's count)    32,576                       33,959
cell area, utilization                      9,627.1 um2, 58.28%          9,659.7 um2, 58.30%
flat timing: setup SS, hold FF              +49.1 ps, +11.8 ps           +49.3 ps, +11.8 ps
slice views against flat timing             worst 18.6 ps of 20          worst 18.1 ps of 20
scan chains that shift                      28 of 28                     28 of 28
==========================================  ===========================  ===========================

Lines and branches covered, the mutants and the decoder load of the
``sustained`` run are unchanged at the top: 28 of 30 mutants and 16 of 20 of
control logic caught, with the same six survivors as release 1.0.

Views built
-----------

``make handoff`` on commit ``c99cfcd``, with these notes not yet committed
(the manifest marks the commit ``-dirty``), on the routed databases of a
build whose DEF and netlists are byte-equal to R17's, wrote the views of release
1.1 to ``build/handoff`` with ``manifest_1.1.tsv``: the slice's views, and
GDS with the slices merged, abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of func25, func10 and shift of the ECO'd top in
``build/handoff/rxpcs_top_eco1`` (:doc:`integration`). The manifest names
release 1.1, its 21 files and the routed database of each. The check of the
written constraints passed 36 of 36 comparisons within 1 ps.

``make handoff HANDOFF_RELEASE=1.0`` on commit ``8b39dba``, likewise with
uncommitted notes, wrote release 1.0's
views again, with ``manifest_1.0.tsv`` (21 files, 36 of 36 comparisons within
1 ps). The two tops' abstract LEFs are byte-equal. Their written SDC files
differ in the reference pin of the port budgets: the constraints' helper
takes a ``clk_core`` register clock pin whose arrival lies nearest the mean,
and the ECO's rerouting moved the arrivals slightly (sign-off's ``clk_core``
arrival at SS by 0.1 ps), so another register was picked.

Pending
-------

``signoff/pending`` holds two rows, both goals of the ECO's size on
``rxpcs_top_eco1``, which were set from the patch's estimate before the
first ECO run and are missed:

========================================  ============================================================
row                                       figure and reason
========================================  ============================================================
``rxpcs_top_eco1:goals:cells_added``      352 against 300: 268 gates of the functional ECO and 84
                                          hold buffers that release 1.0's timing ECO stage adds when
                                          it runs again on the ECO'd database
``rxpcs_top_eco1:goals:nets_rerouted``    1,342 against 1,000: 948 nets of the functional ECO, 168
                                          of the timing ECO, and neighbours that the incremental
                                          detailed routing rewired
========================================  ============================================================

The goals were set at seven cells and 24 nets for each of the 40 counters,
from the patch alone, before the first ECO run, and they stay as set: the
estimate left out the timing ECO and the router's rewiring. Release 1.1's
top is therefore not signed off by the sign-off command; every check it
makes of the top's function, timing, layout and power passes.

Listed weaknesses
-----------------

Release 1.0's weaknesses stand for release 1.1 (:doc:`release_1.0`, Listed
weaknesses). The change adds these:

* The top testbench drives only RET_MALFORMED past 65,535 through the ports;
  the other four error counters reach their top only in the unit bench of
  the register block.
* The sign-off command's mutants check draws no mutant in the saturation
  compare; the compare's mutants run on the unit bench alone
  (``make eco-mutants``).
* The plan compares next-state functions exhaustively where a register's
  logic cone has at most 20 inputs, and would fall back to random patterns
  above that. For this patch every changed register was compared
  exhaustively. The equivalence proof of the ECO'd netlist, not the plan,
  is the evidence that the ECO is complete.
* The equivalence proof of the ECO'd netlist has no failing control: release
  1.0's routed netlist against the patched RTL ended INCONCLUSIVE after
  about nine and a half minutes, with no trace, since the counters differ at
  a port only after 65,535 events (:doc:`own_checks`, Release 1.1's top).
* The timing ECO stage runs on the ECO'd database as it does in release
  1.0's flow, and its hold repair adds buffers where release 1.0's final
  hold margins lie just under the stage's repair margin, mostly at SRAM
  inputs far from the change. They are counted in the goals' figures.
