R29 Release 1.3: the sign-off run with the top's sign-off after the slice's
===========================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=5 SIGNOFF_TOP_THREADS=10`` on a
clean clone of ``6cceebb``, with an empty build folder and an empty
``HOME``, from 09:39 to 13:41. ``6cceebb`` starts the top's sign-off only
once the slice's has ended: the top's ``levels`` check reads the slice's
report in ``build/signoff/rxpcs_slice``, and where the top's layout ended
first, the top's run had judged the slice's GDS with no finished run of its
own to read (``no run of its own has judged this GDS``). The own checks now
start when the top is laid out, beside the slice's sign-off. The run lays
out both levels, signs off each with ``--record``, runs every own check and
ends with ``physical-checks``.

Layouts
-------

No input of a layout stage had changed since ``911f57b``, and both levels
came out byte-equal to R28's (first 16 hex digits of the sha256 of
``final.def``: slice ``3df7018e989d1145``, top ``9393432bd81fb063``). The
slice was laid out from 09:39 to 09:40 and the top from 09:40 to 09:46.

Order of the runs
-----------------

The log of ``make signoff`` shows the wait::

   signoff: top laid out at 09:46; the top's sign-off waits for the slice's to end
   signoff: the slice's sign-off ended at 11:09: SIGNOFF PASS rxpcs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The slice's sign-off took 90 minutes, so the top's started 83 minutes
after its layout; the own checks ran in that time.

The sign-off command
--------------------

Both levels passed: **SIGNOFF PASS rxpcs_slice** (27 checks) and **SIGNOFF
PASS rxpcs_top** (29 checks), in func25, func10 and shift. The top's
``levels`` check, which reads the slice's run, passed, and so did its
``clocks`` check, with every item of R28's and no pending row left (worst
clock slew at TT 27.1 ps against 60 ps). Every figure that both runs
recorded equals R28's, so ``runs/signoff.csv`` came out unchanged.

Last lines of both runs::

   SIGNOFF PASS rxpcs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxpcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  clocks       21 of 21 items passed, 8744 s
   PASS  levels       1 of 1 items passed, 0 s

==========================================  ==========================  ==========================
figure                                      ``rxpcs_slice``             ``rxpcs_top``
==========================================  ==========================  ==========================
setup slack, SS                             +160.1 ps                   +90.7 ps
hold slack, FF                              +2.2 ps                     +13.2 ps
clock slew, worst register clock pin, TT    26.6 ps                     27.1 ps
gate simulations                            24 of 24                    24 of 24
mutants, all and control                    30 of 30, 20 of 20          28 of 30, 17 of 20
                                                                        (survivors 13, 28, 97,
                                                                        98, 103)
line and branch coverage                    99.2%, 97.9%                99.4%, 98.1%
static IR drop (VDD, VSS)                   0.168%, 0.162%              1.364%, 1.294%
power, ``sustained``, TT                    5.72 mW                     282.92 mW
cells after synthesis                       15,525                      33,089
==========================================  ==========================  ==========================

``runs/signoff.csv`` holds both levels' figures of this run (``--record``).
``make handoff HANDOFF_THREADS=3`` in the same clone, beside the slice's
sign-off, wrote both levels' hand-off views of these layouts, with
``manifest_1.3.tsv`` naming commit ``6cceebb``; its check of the written
constraints passed 36 of 36.

Own checks
----------

* ``view-agreement`` failed as in R28: in shift at the slow corner, 4 of
  37,536 slice pin slacks differ from flat timing by more than the
  project's 20 ps, all of them the setup slack at a slice's ``scan_out[2]``
  (20.04 ps at u_slice_5, u_slice_0, u_slice_2 and u_slice_3, with some
  9 ns of slack). A run of the check in shift alone on this run's files,
  with ``VIEW_AGREEMENT_PATHS=u_slice_5/scan_out[2]``, split the 20.0 ps at
  ``u_slice_5``: 12.1 ps from the output budget's reference register, which
  ``at_mean_arrival clk_core`` picks among the registers that each timing
  sees (a top register on the views, at 10,394.3 ps; a register inside
  ``u_slice_5`` flat, at 10,406.4 ps), and 7.9 ps from the view's
  clock-to-output arc (440.6 ps), later than the slice's own path from its
  ``clk_core`` pin (about 432 ps). The own checks guide gives the paths. The miss stays in ``signoff/pending``.
* ``flat-timing`` passed: setup +80.1 ps (SS) and hold +10.3 ps (FF) in
  func25 and func10, shift setup +235.3 ps; ``clk_core``'s skew across the
  levels 44.5 ps in func25 and func10 and 51.0 ps in shift, as in R28.
* ``four-state``, ``rate-switch``, ``rate-switch-sdf``, the scan shift of
  both levels and the bump sources passed.
* ``physical-checks`` passed: SLVT 7,269 of 236,621 routed standard cells
  (3.07%); the slice placed at 52.9% of its core, routed at 57.7%; the top
  routed at 58.3% with the SRAMs and the slices' outlines; static IR drop
  0.168% in the slice, 1.364% in the top, 1.533% for both.

``make signoff`` therefore ended with status 1, on ``view-agreement`` alone::

   signoff: FAIL view-agreement, see build/logs/signoff/view-agreement.log
   SIGNOFF PASS rxpcs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxpcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CI
--

``bash .ci/run`` on a clean clone of ``620a878`` (the commit that added this
record; later commits change documents only), with an empty ``HOME``, by
hand: 27 of 27 steps passed in 1,918 s, ``axil-mutant`` among them.

Not run
-------

* The release bars (``SIGNOFF_FLAGS=--release``).
