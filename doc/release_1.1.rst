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

Release 1.1 is the commit that last changes this page. Its RTL patch is
that of ``7e10a54`` (run R17); its ECO flow, which builds each word's compare
from the word's own all-ones terms and repairs timing only where an end
misses its margin, and its empty ``signoff/pending`` are those of
``980d064``, on which run R19 was made. The later commits add the tools
guide's description, R19's recorded figures in ``runs/signoff.csv``, records,
documents and pictures, and change none of the patches, constraints, layout
stages or sign-off configurations, so R19's and R20's figures stand for
them.

Sign-off
--------

Run R19 (``runs/R19_release_1_1_eco.rst``): ``make signoff`` with
``--record`` on a clean clone of ``980d064``, with an empty build folder and
an empty ``HOME``. From the empty build folder it laid out the slice and
release 1.0's top, made release 1.1's top by the ECO, ran the sign-off
command on all three levels in func25, func10 and shift, and ran every own
check of both tops. It gave SIGNOFF PASS at ``rxpcs_slice`` (27 checks
passed), ``rxpcs_top`` (29) and ``rxpcs_top_eco1`` (30, ``goals`` among them;
``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable), and every
own check passed.

Run R20 (``runs/R20_release_1_1_bars.rst``): ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of ``8804546``, again from an
empty build folder. Its layouts came out byte-equal to R19's (the hashes are
in the record), and it ran the release bars, which compare every figure
with ``runs/signoff.csv`` and fail on any open item::

   SIGNOFF PASS rxpcs_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxpcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxpcs_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of both tops passed again in R20, among them the
equivalence of the ECO'd netlist with the patched RTL and its failing
control. Release 1.1 is signed off by the sign-off command at all three
levels.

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
                                       the net that enables it; in release 1.0's routed netlist it
                                       finds each word's all-ones terms and picks the gate's cells
functional ECO                         opens release 1.0's ``build/rxpcs_top/final/final.odb``, gates
(``flow/stages/functional_eco.tcl``)   each listed word's enable with an all-ones compare built from
                                       the word's terms and its other registers' outputs, places the
                                       new cells beside the word with every other cell locked, and
                                       routes the changed nets incrementally
timing repair                          extraction, then hold or setup repair only where the worst end
(``flow/stages/eco_repair.tcl``)       misses a 5 ps margin, and routing of what the repair changed
final, GDS                             release 1.0's own stages, unchanged: final database and GDS
                                       with the slices merged
``make eco1-equiv``                    proves the ECO'd netlist equivalent to the patched RTL
``make eco1-equiv-control``            breaks one word's gate in a copy of the ECO'd netlist and
                                       passes only when the proof of the copy finds a difference
=====================================  =================================================================

``make eco1`` runs these steps in order. ``VARIANT=eco1`` selects the ECO'd
top for any make target of the top; its results are in
``build/rxpcs_top_eco1``, beside release 1.0's ``build/rxpcs_top``.

The ECO finds every object by query, from the plan: the counter words by
their registers' names, each word's enable by tracing the buffers from the
registers' enable pins back to the event's register, and the gate's place at
the end of the word's own buffer chain, so that loads outside the word keep
the ungated net. Only the word's input pins move to the gated net. The new
cells are named ``eco1_<word>_gate_<index>``, and the last one, which drives
the gated enable, ``eco1_<word>_hold``.

A term is a net of the word's own logic whose value is the AND of some of
the word's state bits, true or inverted, such as a carry of the word's
incrementer. The plan evaluates every net whose support is only the word's
state over all patterns of that state. A term that also reads the word's
enable would feed the gate on that enable and close a loop, so the plan
leaves such terms out. It covers the word with the widest terms and takes
the remaining bits from the registers' QN outputs, which go through OR cells
of up to four inputs; the terms, which come late through the incrementer,
go straight to the gate's last one or two cells. The synthesized
incrementer reads the enable in the carries of the upper bits, so no term
covers bits 14 and 15, and each word takes 4 to 11 register outputs
(run R19).

Size of the change
~~~~~~~~~~~~~~~~~~

The sign-off command's ``frozen`` and ``goals`` checks measure the change
against release 1.0's routed top; R20's figures, on layouts byte-equal to
R19's, beside R17's. ``frozen`` kept ports, pins, pin order, outline, clock
tree and placement (6 of 6) in both.

===================================  ===============================  ===============================
figure                               R17                              R20
===================================  ===============================  ===============================
RTL patch                            4 lines added and 1 changed in   the same
                                     ``axil_registers.sv``
registers with a new next state      600 of 10,615, in 40 counter     the same
                                     words of 16 bits
cells added (goal 300)               352: 268 of the functional ECO,  153, all of the functional ECO;
                                     84 hold buffers of the timing    the timing repair added none
                                     ECO (open)                       (met)
cells removed, moved (goals 0)       0, 0                             0, 0
cells resized                        18, by the timing ECO            0
nets rerouted (goal 1,000)           1,342: 948 of the functional     592: 507 of the functional ECO,
                                     ECO, 168 of the timing ECO, the  0 of the timing repair, 85
                                     rest rewired beside them         rewired beside them (met)
                                     (open)
===================================  ===============================  ===============================

.. figure:: images/rxpcs_top_eco1_cells_r20.png
   :width: 100%

   Release 1.1's top, made by ``make eco1-picture`` on the build of run R20
   (layouts byte-equal to R19's): the functional ECO's 153 cells (red) lie
   in the register block between the ingress SRAMs; the timing repair added
   or resized no cell, so no cell is yellow. ``images/rxpcs_top_eco1_cells_r20_zoom.png``
   is the close-up of the register block from the same run.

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

Both tops were signed off in R20 on the same slice; the slice's figures are
those of release 1.0. Slack is sign-off's, at SS for setup and FF for hold;
the own checks' figures are those of the same run.

==========================================  ===========================  ===========================
figure                                      release 1.0 top              release 1.1 top
==========================================  ===========================  ===========================
setup, func25 and func10 (SS / TT / FF)     +61.5 / +189.4 / +241.1      +59.6 / +189.8 / +241.2
setup, shift (SS)                           +330.9 ps                    +330.7 ps
hold, func25 and func10 (FF)                +12.4 ps                     +12.4 ps
hold, shift (FF)                            +10.6 ps                     +10.6 ps
clock latency, skew (SS)                    456.6 ps, 354.6 ps           456.6 ps, 354.4 ps
port-register skew                          26.1 ps                      25.9 ps
IR drop VDD, VSS                            1.366%, 1.276%               1.366%, 1.276%
IR drop with the slice                      1.542%                       1.542%
power (``sustained`` run)                   282.67 mW                    282.67 mW
cells after synthesis (sign-off's count)    32,576                       33,959
cell area, utilization                      9,627.1 um2, 58.28%          9,643.5 um2, 58.29%
flat timing: setup SS, hold FF              +49.1 ps, +11.8 ps           +48.3 ps, +11.8 ps
slice views against flat timing             worst 18.6 ps of 20          worst 18.7 ps of 20
scan chains that shift                      28 of 28                     28 of 28
==========================================  ===========================  ===========================

Lines and branches covered, the mutants and the decoder load of the
``sustained`` run are unchanged at the top: 28 of 30 mutants and 16 of 20 of
control logic caught, with the same six survivors as release 1.0.

Views built
-----------

``make handoff`` on a clean clone of commit ``8804546`` (the manifest names
that commit), on the routed databases of run R20, wrote the views of release
1.1 to ``build/handoff`` with ``manifest_1.1.tsv``: the slice's views, and
GDS with the slices merged, abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of func25, func10 and shift of the ECO'd top in
``build/handoff/rxpcs_top_eco1`` (:doc:`integration`). The manifest names
release 1.1, its 21 files and the routed database of each. The check of the
written constraints passed 36 of 36 comparisons within 1 ps; the ECO'd top's
lines of func25, from ``build/handoff/logs/sdc_check.txt``::

   sdc check: pass rxpcs_top_eco1 func25 slow setup: worst 47.427 / 47.427 ps, tns 0.000 / 0.000 ps
   sdc check: pass rxpcs_top_eco1 func25 slow hold: worst 36.830 / 36.830 ps, tns 0.000 / 0.000 ps
   sdc check: pass rxpcs_top_eco1 func25 fast setup: worst 243.117 / 243.117 ps, tns 0.000 / 0.000 ps
   sdc check: pass rxpcs_top_eco1 func25 fast hold: worst 12.640 / 12.640 ps, tns 0.000 / 0.000 ps
   sdc check: pass rxpcs_top_eco1 func25 ports: 3052 port slacks within 1.0 ps, 40 untimed in both
   sdc check: 36 passed, 0 failed

``make handoff HANDOFF_RELEASE=1.0`` on commit ``8b39dba``, with uncommitted
notes (the manifest marks the commit ``-dirty``), wrote release 1.0's views
with ``manifest_1.0.tsv`` (21 files, 36 of 36 comparisons within 1 ps); it
was not run again, since release 1.0's layouts are unchanged. The two tops'
abstract LEFs are byte-equal. Their written SDC files differ in the
reference pin of the port budgets: the constraints' helper takes a
``clk_core`` register clock pin whose arrival lies nearest the mean, and the
ECO's rerouting moves the arrivals slightly, so another register is picked.

Pending
-------

``signoff/pending`` is empty. The two goal rows that R17 left open, 352
cells added against 300 and 1,342 nets rerouted against 1,000, were taken
out once the smaller ECO met both goals; the goals stay at 300 and 1,000.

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
* The failing control of the equivalence proof breaks one word, and the
  checker names the read data port where the difference shows, not the
  word's registers, since the job compares with the registers unpaired
  (:doc:`own_checks`, Release 1.1's top).
* The compare still takes 4 to 11 register outputs a word, not the one
  carry term that the estimate assumed: the synthesized incrementer reads
  the enable in the carries of the upper bits, and a term that reads the
  enable can't feed the gate on that enable, so no term covers bits 14 and
  15 (run R19). The ECO is 3.8 cells and 12.7 changed nets a word.
* The ECO'd top's timing repair pads the ends of a side once it repairs
  that side at all, as the router's hold repair does; it did not repair in
  R19 or R20, since both sides met its 5 ps margin, so that case has run
  only in release 1.0's stage.
* Run R19's per-level reports of the sign-off command were lost with the
  machine's build folder before they were copied out; R19's recorded
  figures are the rows of ``runs/signoff.csv``, and R20's reports, on
  byte-equal layouts, give the figures of this page.
* The comment beside the timing repair's margins in
  ``flow/rxpcs_top/eco_repair.tcl`` gives the flow's and sign-off's slack as
  release 1.0's routed top's; they are the figures of R17's ECO'd top. The
  file is an input of the signed-off stage, so it stays as it is until the
  next change of the ECO (:doc:`../runs/R19_release_1_1_eco`).
