R19 Release 1.1: a smaller ECO within its goals
===============================================

``make signoff`` on a clean clone of commit ``980d064``, with an empty build
folder and an empty ``HOME`` (``THREADS=8``, ``SIGNOFF_THREADS=4``,
``SIGNOFF_TOP_THREADS=6``, ``SIGNOFF_FLAGS=--record``). From the empty build
folder it laid out the slice and release 1.0's top, made release 1.1's top
by the functional ECO (``make eco1``), ran the sign-off command on the three
levels with ``--record`` and every own check of both tops. It started at
06:21 and ended at 08:22 with exit 0. The sign-off command gave SIGNOFF
PASS at ``rxpcs_slice`` (27 checks passed), at ``rxpcs_top`` (29) and at
``rxpcs_top_eco1`` (30, ``frozen`` and ``goals`` among them; ``antenna``,
``rebuilt``, ``faults`` and ``record`` not applicable), and every own check of
both tops passed, 22 in all, ``eco1-equiv`` and ``eco1-equiv-control`` among
them. The ECO'd top's recorded figures are its rows of ``runs/signoff.csv``
(commit ``8804546``): setup +59.6 ps at SS, hold +10.6 ps at FF, cell area
9,643.5 um2, power 282.67 mW, wire 918,465 um.

The run's per-level reports of the sign-off command and most of its logs
were lost with the machine's build folder before they were copied out; what
stands of R19 is its summary above, the recorded rows, the hashes below and
the figures written into the tools guide and this record while it ran. The
release run R20 (:doc:`R20_release_1_1_bars`) rebuilt the same layouts from
an empty build folder, byte-equal to R19's, and its reports give the
sign-off figures below.

R17 (:doc:`R17_release_1_1`) had left the ECO'd top OPEN on its two size
goals, 352 cells added against 300 and 1,342 nets rerouted against 1,000.
This run removes both causes of that size, which the next two sections give
with their evidence. Release 1.0 is unchanged: ``rtl/``, ``constraints/``,
the testbench's sources and release 1.0's layout stages and settings
(``flow/stages/eco.tcl`` and ``flow/rxpcs_top/eco.tcl`` among them) are
byte-equal to ``9296cf4``, and the routed files of both levels came out with
R17's hashes:

=================================  ====================================
file                               sha256 in R17, R19 and R20 (first 16)
=================================  ====================================
``rxpcs_slice/final/final.def``    ``8514be62b2f7d553``
``rxpcs_slice/final/final.v``      ``f9b5b833aa9b664d``
``rxpcs_top/final/final.def``      ``02e2d000abedfe44``
``rxpcs_top/final/final.v``        ``95f3820fce6e02a6``
=================================  ====================================

Release 1.1's routed top came out in R19 and R20 as ``final.def``
``06adebb489b35055`` and ``final.v`` ``d776c5753387e033``.

The hold buffers that nothing needed
------------------------------------

In R17 release 1.0's timing ECO stage ran on the ECO'd database. Its report
before the repair gave a fast-corner hold WNS of +12.64 ps, above the
stage's 10 ps margin, and after it +12.67 ps, yet the stage added 84 hold
buffers and resized 18 cells. The repair and the report run in one session
on one analysis: the flow's constraints of the main mode with scan's
(``constraints/rxpcs_top.sdc``, func25 with the scan inputs timed at either
``scan_en``), both corners loaded, the stage's own extraction read for each
corner, propagated clocks, and the SRAMs' hold checks from their Liberty at
both corners. Both see the same worst end, ``u_return_path.row_data[66]``'s
scan input at +12.64 ps, and the repair's own table gives that slack before
and after. The repair found no violation. It then pads the endpoints whose
slack, though over the margin, it judges too narrow for coupling and
variation: 191 of them in R17 (the router's messages are quoted in the tools
guide, Hold repair on a repaired top). Its 84 buffers stand at 58
write-data inputs of the codeword buffers' SRAMs (``u_sram_even`` and
``u_sram_odd`` of ``fakeram_256x128``), 20 scan inputs and 6 other pins, none
in the register block.

The padding is the cause, and it repeats at every call. Release 1.0's first
timing ECO found 3 endpoints under the margin (worst +9.13 ps) and added
1,374 buffers. ``make eco-rerun-1-0`` runs the same stage once more on
release 1.0's routed top, ``build/rxpcs_top/final/final.odb``, into
``build/rxpcs_top_eco_rerun``. In this run, on that unchanged design:

=================================  ==========================================
figure                             release 1.0's stage on its own routed top
=================================  ==========================================
hold WNS before, FF (flow)         +12.64 ps, over the 10 ps margin
endpoints under the margin         0
endpoints padded                   482
cells resized, buffers added       208, 243
hold WNS after the repair          +12.64 ps
end of the stage                   stopped in legalization: the final
                                   database's rows are full of fillers
                                   (127,365 sites short)
=================================  ==========================================

Release 1.1 now has a timing stage of its own, ``flow/stages/eco_repair.tcl``
with the margins in ``flow/rxpcs_top/eco_repair.tcl``, which only the ECO'd
top runs. It reads the ECO's fresh extraction, and calls the repair for a
side only when that side's worst end, over both corners, misses its margin.
The margins are 5 ps for hold and for setup. At R17's ECO'd top the flow
read the worst hold 2.1 ps better than sign-off (+12.7 against +10.6 ps)
and the worst setup 12 ps worse (+48.4 against +60.6 ps), so 5 ps covers
the hold difference twice, and no end that sign-off passes is repaired. (The
comment beside the margins in the settings file names these figures as
release 1.0's routed top's; they are R17's ECO'd top's. The file is an input
of the signed-off stage and stays as it is. In R19 and R20 the flow read
+12.64 ps of hold against sign-off's +10.6 ps, and +47.43 ps of setup
against +59.6 ps.) When
a side misses, the repair pads as before, since that is the router's own
behaviour; the stage then legalizes only the new and resized cells and
routes only the changed nets. In this run::

   flow: eco_before slow corner: setup wns 47.43 ps, hold wns 36.83 ps
   flow: eco_before fast corner: setup wns 244.49 ps, hold wns 12.64 ps
   flow: eco repair: hold 12.64 ps meets the margin of 5 ps: no hold repair
   flow: eco repair: setup 47.43 ps meets the margin of 5 ps: no setup repair
   flow: eco repair: 0 nets to route again

The compare from the words' own terms
-------------------------------------

In R17 each of the 40 words got an all-ones compare of its 16 registers' QN
nets: four OR4, then two NOR2 and an AO21 (active-low enable) or an OR4 and
an AND2 (active high), so each word loaded all 16 register outputs and
changed about 24 nets.

The plan (``scripts/eco_plan.py``) now also reads release 1.0's routed
netlist, which the ECO edits. For each word it walks back from the
registers' D pins through the word's own logic, computes each net's support,
and, where the support is only the word's state, evaluates the net over all
patterns of it. A net whose value is the AND of its state bits, true or
inverted, is a term. A term that also reads the word's enable would feed
the gate on that same enable and close a loop, so the plan leaves such terms
out and counts them; it does not take them from the ungated side, since
their other loads must see the gated enable. It then covers the word's 16
bits with the widest terms and takes the bits left over from the registers'
QN outputs. The gate's cells come from the library by their Liberty
functions: the QN outputs first go into OR cells of up to four inputs, and
the terms, which arrive late through the incrementer, go straight to the
last one or two cells, with the enable. The plan gives a gate for either
polarity of enable, and the functional ECO takes the one that matches the
enable at the end of the word's buffer chain.

The synthesized incrementer folds the enable into the carries of the upper
bits. Of 431 all-ones terms in the 40 words, 296 read the enable and were
left out. The terms that the plan chose cover at most 12 of a word's 16
bits, and never bit 14 or 15, so every word still takes those two, and most
words bits 12 and 13 as well, from its registers.
The plan's choice, counted by kind:

=====  ==============================  ========================  =====
words  terms used (bits they cover)    QN outputs used (bits)    cells
=====  ==============================  ========================  =====
9      5-11 and 0-3                    5 (4, 12-15)              4
7      5-11                            9 (0-4, 12-15)            4 or 5
6      0-10                            5 (11-15)                 3
5      5-10,13 and 3-5                 7 (0-2, 11-12, 14-15)     4
3      5-10,13                         9 (0-4, 11-12, 14-15)     4
2      5-11 and 0-4                    4 (12-15)                 3
4      two terms that cover 0-11       4 (12-15)                 3
1      0-4, 5-8 and 9-11               4 (12-15)                 4
1      0-11                            4 (12-15)                 3
1      0-3 and 5-8                     8 (4, 9-15)               5
1      5-9                             11 (0-4, 10-15)           5
=====  ==============================  ========================  =====

In all, 63 terms and 251 register outputs feed the 40 gates, against 640
register outputs in R17. The functional ECO added 153 cells (3 for 13
words, 4 for 21, 5 for 6) and rerouted 507 nets: the 314 nets that gained a
load, the 153 new nets and the 40 enable nets whose word's loads moved to
the gated net. That is 3.8 cells and 12.7 nets a word, against about two or
three cells and six nets had a single carry term covered bits 0 to 14.

Before and after
----------------

Figures of the size are the sign-off command's ``frozen`` check against
release 1.0's routed top, and the flow's counts of each step. R19's reports
of the sign-off command were lost (above), so the sign-off figures in the R19
column are those of the release run R20, on layouts byte-equal to R19's;
the flow's figures are R19's, and R20's flow logs give the same. Slack is
sign-off's, in ps, with extracted parasitics and the 5% derate.

==========================================  ==========================  ==========================
figure                                      R17                         R19 (sign-off: R20)
==========================================  ==========================  ==========================
cells added by the functional ECO           268                         153
cells added by the timing ECO               84 hold buffers             0
cells resized (timing ECO)                  18                          0
cells added, sign-off (goal 300)            352, open                   153, met
cells removed, moved (goals 0)              0, 0                        0, 0
nets rerouted by the functional ECO         948                         507
nets rerouted by the timing ECO             168                         0
nets the detailed router rewired beside     226                         85
them
nets rerouted, sign-off (goal 1,000)        1,342, open                 592, met
setup WNS, flow, slow / fast                +48.38 / +244.51 ps         +47.43 / +244.49 ps
hold WNS, flow, slow / fast                 +36.83 / +12.67 ps          +36.83 / +12.64 ps
setup, func25 and func10 (SS / TT / FF)     +60.6 / +189.5 / +240.9     +59.6 / +189.8 / +241.2
setup, shift (SS)                           +330.7                      +330.7
hold, func25 and func10 (FF)                +12.4                       +12.4
hold, shift (FF)                            +10.6                       +10.6
IR drop VDD, VSS                            1.366%, 1.276%              1.366%, 1.276%
IR drop with the slice (physical checks)    1.542%                      1.542%
power (``sustained`` run)                   282.68 mW                   282.67 mW
cell area, utilization                      9,659.7 um2, 58.30%         9,643.5 um2, 58.29%
wire length, vias                           919,551 um, 658,256         918,465 um, 655,459
placed cells                                73,260                      73,061
flat timing setup SS (func25, shift)        +49.3, +173.5               +48.3, +173.7
flat timing hold FF                         +11.8                       +11.8
view agreement, worst of 37,536 slacks      18.1 ps (shift, SS)         18.7 ps (shift, SS)
==========================================  ==========================  ==========================

The 85 nets that the detailed router rewired beside the changed ones are the
difference of the sign-off count (592) and the functional ECO's 507; they
were not traced one by one. The worst setup end at SS, in the register
block (``u_axil_registers.core_in_flight`` to ``core_sample[8]``), is 1.0 ps
worse than in R17 (+59.6 against +60.6 ps), and hold is unchanged at every
corner. The IR drop is equal to R17's to the last digit: its worst points
lie at SRAMs, far from the ECO's cells.

.. figure:: ../doc/images/rxpcs_top_eco1_cells_r20.png
   :width: 100%

   Release 1.1's top, made by ``make eco1-picture`` on the build of R20
   (layouts byte-equal to R19's): the functional ECO's 153 cells in red, in
   the register block between the ingress SRAMs. No cell is yellow, since
   the timing repair added or resized none. The close-up of the register
   block is ``doc/images/rxpcs_top_eco1_cells_r20_zoom.png``.

The failing control of the equivalence proof
--------------------------------------------

``make eco1-equiv-control`` (``scripts/eco_control.py``, ``eco/control.mk``)
copies the ECO'd routed netlist and breaks the gate of one word: the last
cell of the gate of ``counter[1056]``'s word,
``eco1_u_axil_registers_counter_1056_hold`` (an OR2 on an active-low enable,
with four loads), drives a new dangling wire, and the gated enable net is
tied to the enable's inactive level, so that the word never counts. The
copy differs from the patched RTL at the word's first event. The copy is
proved with the job of ``make eco1-equiv``, and the target passes only when
the checker lists a difference.

In R19 the checker answered NOT-EQUIVALENT (exit 1) after 67 s. It named the
read data output ``s_axil_rdata[0]``, with a trace 1,015 cycles deep (a read
of the broken word after it should have counted), and as the suspect cell a
NOR2 of the read multiplexer, ``_38271_``. It named no register of the word:
the job compares with the registers unpaired, so a difference shows at a
port. The checker's own lines are in the tools guide (Release 1.1's
equivalence). The control was not INCONCLUSIVE, so the weakness of R17 (no
failing control) is closed; the proof of the unbroken ECO'd netlist,
``make eco1-equiv``, answered EQUIVALENT in the same run.

The control's own check was seen to fail on a bad input: with the copy left
unbroken (``ECO1_CONTROL_BREAK=0``) on R17's netlist the checker found the
copy equivalent, and the target failed.

What was not run
----------------

* The release bars: a ``--release`` run cannot also record; they ran in
  R20 (:doc:`R20_release_1_1_bars`).
* The nets that the detailed router rewired beside the changed ones were
  counted as a difference, not listed one by one.
* ``make eco-rerun-1-0`` ran once, in R19's clone after its layouts; its
  figures above are from that run's log, which was lost with the build
  folder, and it was not run again in R20.
* ``make handoff`` ran on R20's build, not on R19's (:doc:`R20_release_1_1_bars`).
