R13 Sign-off of both levels from one run
========================================

``make signoff`` ran on a clean clone of commit ``4db2a23`` with an empty
build folder and an empty ``HOME`` (``THREADS=8``, ``SIGNOFF_THREADS=4``). It
laid out the slice and wrote its views and GDS, signed the slice off with
``--record`` beside the top's layout, then signed the top off with
``--record`` beside the own checks, and ran the physical checks last. The
layouts of both levels were byte-identical to those of the development build
of the same scripts (DEF and netlist of both levels compared by sha256).
The run took 123 minutes.

::

   rxpcs_slice                               rxpcs_top
   PASS  size         2 of 2                 PASS  size         2 of 2
   PASS  structure    6 of 6                 PASS  structure    7 of 7
   PASS  design       14 of 14               PASS  design       14 of 14
   PASS  equiv        5 of 5                 PASS  equiv        6 of 6
   PASS  bench        19 of 19               PASS  bench        19 of 19
   PASS  rtl          6 of 6                 PASS  rtl          7 of 7
   PASS  coverage     3 of 3                 PASS  coverage     3 of 3
   PASS  gatesim      24 of 24               PASS  gatesim      24 of 24
   PASS  crossings    16 of 16               PASS  crossings    8 of 8
   PASS  mutants      2 of 2                 PASS  mutants      2 of 2
   PASS  placement    4 of 4                 PASS  placement    4 of 4
   PASS  lvs          7 of 7                 PASS  lvs          7 of 7
   PASS  parasitics   3 of 3                 PASS  parasitics   3 of 3
   PASS  electrical   19 of 19               PASS  electrical   19 of 19
   PASS  slack        54 of 54               PASS  slack        63 of 63
   PASS  corners      14 of 14               PASS  corners      14 of 14
   PASS  grid         7 of 7                 PASS  grid         7 of 7
   PASS  power        7 of 7                 PASS  power        7 of 7
   PASS  drc          3 of 3                 PASS  drc          3 of 3
   PASS  exceptions   3 of 3                 PASS  exceptions   3 of 3
   PASS  clocks       27 of 27               PASS  clocks       21 of 21
   PASS  constrained  26 of 26               PASS  constrained  26 of 26
   PASS  sdc          33 of 33               PASS  sdc          33 of 33
   PASS  ir           2 of 2                 PASS  ir           2 of 2
   PASS  routing      6 of 6                 PASS  macros       15 of 15
   PASS  goals        2 of 2                 PASS  routing      6 of 6
                                             PASS  levels       1 of 1
                                             PASS  goals        2 of 2
   SIGNOFF PASS rxpcs_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxpcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks of the same run:

==============================  ==========================================================
check                           result
==============================  ==========================================================
flat timing                     PASS: setup +49.1 ps (SS, func25 and func10), +173.9 ps
                                (shift), hold +11.8 ps (FF); insertion at most 457.4 ps
                                (``clk_l10``), ``clk_cfg`` 489.7 ps; skew 27.3 ps in a
                                slice, 47.1 ps across levels
view agreement                  FAIL, listed in ``signoff/pending``: 183 of 37,536 pin
                                slacks differ by more than 20 ps (func25 62, func10 62,
                                shift 59), worst 45.1 ps, all pessimistic (R11)
physical checks                 PASS: SLVT 3.11% of 234,428 cells; slice placed at 53.0%
                                (routed 57.6%); IR slice 0.176%, top 1.366%, together
                                1.542%
scan shift                      PASS: slice 3 of 3 chains, top 28 of 28
four-state                      PASS
rate switch, zero delay         PASS: shortest phases 620.606 ps (line) and 1,280 ps (MAC)
                                in both directions, 0 errors on the other seven channels
rate switch, routed slice       PASS at SS and FF: every cell annotated, no phase in a
                                switch window shorter than in steady running, no timing
                                check violated
bump feed points                PASS: regenerated from the floorplan, equal to
                                ``signoff/rxpcs_top_bumps.toml``
==============================  ==========================================================

The rate-switch result files name the commit as ``4db2a23-dirty``, because
the slice's ``--record`` had already written ``runs/signoff.csv`` in the
checkout when they ran.

Figures
-------

============================  ==========================  ==========================
figure                        ``rxpcs_slice``             ``rxpcs_top``
============================  ==========================  ==========================
setup, func25 and func10      SS +165.8, TT +234.0,       SS +61.5, TT +189.4,
                                                          FF +241.1 ps
                              FF +267.6 ps
setup, shift                  SS +355.0, TT +568.7,       SS +330.9, TT +548.2,
                                                          FF +671.2 ps
                              FF +678.4 ps
hold, every mode              SS +38.3, TT +21.9,         SS +36.2, TT +23.0,
                                                          FF +10.6 ps
                              FF +8.0 ps
clock latency, skew           240.4 ps, 32.0 ps           456.6 ps, 354.6 ps (1)
port-register skew            9.9 ps                      26.1 ps
clock slew (TT)               26.5 ps (60 ps)             33.5 ps (60 ps)
power (sustained run)         5.67 mW                     282.7 mW, 249.4 mW of it
                                                          in the SRAMs and slices
IR drop                       0.18% (1.23 mV, VSS)        1.37% (9.56 mV, VDD)
die                           58.32 x 112.86 um,          568.944 x 298.620 um,
                                                          169,898 um2
                              6,582 um2
utilization                   57.6% routed                58.3% routed, macros
                                                          included
cells                         15,448 after synthesis,     32,576 after synthesis,
                                                          72,908 placed
                              20,190 placed
router violations, DRC        0, 0                        0, 0
lines, branches covered       99.2%, 97.8%                99.4%, 98.3%
mutants caught                96.7% (control 80.0%)       86.7% (control 80.0%)
============================  ==========================  ==========================

(1) The top's skew counts the divider register, which the core tree's root
clocks early on purpose (R08).

The ``lock`` check was not applicable in the clone, which has no locked
limits beside it; ``signoff run ... --only lock`` on the same commit in the
working checkout passed at both levels. The top is timed on the slice's views, so its slack figures leave out the
paths inside the slices; flat timing covers them. ``make signoff`` ended with
exit 2 because the view agreement failed; every other step passed, and the
figures of ``runs/signoff.csv`` are those of this run. The SRAM paths, power and
drop rest on the kit's typical-only SRAM models and are estimates.
