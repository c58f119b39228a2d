Release 1.0
===========

Release 1.0 of Daloa-RXPCS is commit ``9296cf4``: the
RTL, constraints, layout flow, sign-off configurations and own checks of both
levels, ``rxpcs_slice`` and ``rxpcs_top``. The commits after it add run
records, documents and mutant proofs (``make mutant-proofs``, which CI runs
since ``47d13cf``). None changes the RTL, the constraints, the layout flow,
the sign-off configurations or the bench, so the figures below stand for
the later commits too.

Sign-off
--------

Run R16 (``runs/R16_release.rst``): ``make signoff`` with
``SIGNOFF_FLAGS=--release`` on a clean clone of ``9296cf4``, with an empty
build folder and an empty ``HOME``. It laid both levels out to GDS, ran the
sign-off command on each with the release bars, and ran every own check of
the project.

::

   SIGNOFF PASS rxpcs_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxpcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: pass bumps, flat-timing, four-state, layout, physical-checks, rate-switch-sdf, rate-switch,
            rxpcs_slice, rxpcs_top, scan-shift-rxpcs_slice, scan-shift-rxpcs_top, view-agreement

Both levels passed the release bars, with the ``lock`` check (the limits
against the locked copies) and the ``record`` check (18 figures of each level
against ``runs/signoff.csv``, which the ``--record`` runs R13 and R14 wrote)
among them. The sign-off command refuses ``--record`` and ``--release`` in one
run, so the record stays that of R13 and R14, whose layouts are byte-identical
to R16's in DEF and netlist. A first ``make signoff`` in the same clone, with
both flags, laid both levels out from the empty build folder and was stopped
once the command had refused the flags; the second, with ``--release`` alone,
took those layouts from the build folder, since their inputs were unchanged,
and ran both sign-offs and every own check in 102 minutes.

Figures
-------

Every figure is from R16 unless a row names another run. Slack is in ps, at
the slow corner (SS) for setup and the fast corner (FF) for hold, with
extracted parasitics and the 5% derate.

==============================  ==========================  ==========================
figure                          ``rxpcs_slice``             ``rxpcs_top``
==============================  ==========================  ==========================
setup, func25 and func10        +165.8 ps                   +61.5 ps
setup, shift                    +355.0 ps                   +330.9 ps
hold, every mode                +8.0 ps                     +10.6 ps
clock latency, skew             240.4 ps, 32.0 ps           456.6 ps, 354.6 ps (1)
port-register skew              9.9 ps                      26.1 ps
IR drop                         0.18%                       1.37% (VDD), 1.28% (VSS)
power (``sustained`` run)       5.67 mW                     282.7 mW
die                             58.32 x 112.86 um           568.944 x 298.620 um
cells after synthesis           15,448                      32,576
lines, branches covered         99.2%, 97.8%                99.4%, 98.3%
mutants caught (control)        100% (100%)                 93.3% (80.0%)
==============================  ==========================  ==========================

(1) The top's skew counts the divider register, which the core tree's root
clocks early on purpose (R08).

Own checks of the same run: flat timing of the top with eight slices, setup
+49.1 ps (SS, func25 and func10) and +173.9 ps (shift), hold +11.8 ps (FF),
insertion at most 457.4 ps (``clk_cfg`` 489.7 ps against its 700 ps), skew
27.3 ps in a slice and 47.1 ps across levels; the slice's views against flat
timing, 37,536 of 37,536 slacks within 20 ps, worst 18.6 ps; SLVT 3.11% of
234,428 cells; the slice placed at 53.0%; IR drop of both levels together
1.54%; scan shift of 3 of 3 slice chains and 28 of 28 top chains on the
routed netlists; the four-state reset check; the rate switch at zero delay
(shortest phases 620.606 ps and 1,280 ps in both directions, 0 errors on the
other seven channels) and on the routed slice at SS and FF (no window phase
shorter than steady running, every cell annotated, no timing check violated).

Views built
-----------

``make handoff`` on commit ``9296cf4``, on the routed databases of R14, which
are byte-identical to those of R16 in DEF and netlist, wrote every hand-off
view of both levels to ``build/handoff`` with a manifest
(:doc:`integration`):

==============  ==============================================================
level           files
==============  ==============================================================
``rxpcs_slice`` GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF (one
                RC model for every corner), SDC of func25, func10 and shift,
                pin order
``rxpcs_top``   GDS with the slice's GDS merged, abstract LEF, Liberty at SS,
                TT and FF, netlist, SPEF, SDC of func25, func10 and shift
==============  ==============================================================

The manifest names 21 files, each with its size, sha256, the commit and the
database it was made from (522 MB in all). Each written SDC stands alone, and
the same run timed each routed level on it and on the project's own
constraints in every mode at SS and FF: 36 of 36 comparisons agreed within
1 ps in worst and total slack and in every port's slack.

Generated views are not committed; ``make handoff`` rebuilds them.

Pending
-------

``signoff/pending`` is empty: no check of the sign-off command and no own
check is open. The last open item, the agreement of the slice's timing views
with flat timing, was closed in R15: the check took each pin's slack with
reconvergence credit on, where the timer's slack at a pin that is not an
endpoint differs from that of the worst path through it, and now leaves the
credit out of both timings (:doc:`own_checks`).

Listed weaknesses
-----------------

Each of these is recorded where it belongs, with its reason.

* Mutants: at the top, two of the 30 mutants of all modules and four of the
  20 of control logic survive the bench. Two survivors are proved
  equivalent under Mutant proofs in ``tb/README.rst``: the toggle
  synchronizer's output inverted, and, since ``d6f31d5``, the counter
  sample condition on the divided clock. The four terms of the FIFO flush
  handshake (28, 98, 103 and 107) have neither a test nor a proof, so one of
  the 30 and three of the 20 stay open. A formal
  harness of the ingress FIFO with its line clock, resets and slice control
  finds differences at the codeword buffer for 103 and 107, with line and
  core resets at exact phases, in cases whose outcome the specification
  does not state: the cycle in which a line reset cuts a codeword, and
  whether a word that arrives in the cycles around two close resets is lost
  or received (``tb/README.rst``, Known weaknesses). Two of 31 framing
  mutants survive the ``malformed`` run.
* The bench turns every assertion off while ``clk_core`` is slowed to 8 ns
  in ``latency_max``, and checks the exact OVERFLOWS count only there.
* In test mode a read of a core register returns the previous read
  (``tb/README.rst``).
* The back-annotated rate switch counts setup violations at
  ``u_correlator.primed`` inside switch windows at FF for information, since
  the switching domain's reset is then asserted asynchronously
  (:doc:`own_checks`, Rate switch).
* The IR drop by layer (``make ir-layers``) uses the project's own activity,
  so only its before and after comparison counts; the sign-off figure is the
  sign-off command's.
* The top's sign-off on the slice's views credits reconvergence only up to
  each slice's clock pin, so it reads up to 35.6 ps less slack than flat
  timing on a path that leaves a slice and comes back into it (R15).
* Every figure that depends on the SRAMs rests on the kit's typical-only
  SRAM models and is an estimate (:doc:`integration`, Estimates from the
  SRAM models). The GDS holds the SRAMs as abstracts.
* One set of extraction rules serves every corner; crosstalk and the IR
  drop's effect on delay are not timed (:doc:`own_checks`, Limitations).
