R28 Release 1.3: the sign-off run after the divider's clock buffer
===================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=5 SIGNOFF_TOP_THREADS=10`` on a
clean clone of ``911f57b``, with an empty build folder and an empty
``HOME``, from 04:09 to 06:53. ``911f57b`` gives the clock divider's
register, which R27's top failed on (clock slew 71.4 ps at TT against
60 ps), a buffer of its own beside it. The run lays out both levels, signs
off each with ``--record``, runs every own check and ends with
``physical-checks``.

Layouts
-------

The slice came out byte-equal to R27's (``final.def``
``3df7018e989d1145``). The top's clock stage and every later stage ran
again (``final.def`` ``9393432bd81fb063``, byte-equal to a build of the
same commit in the working build folder), with setup +83.4 ps (SS) and hold
+13.4 ps (FF) in the flow. The divider's register is driven by
``u_clock_divider_divided__DFF_P__clock`` (BUFx4f), since its tree node
lies 141.7 um away.

The sign-off command
--------------------

The slice passed. The top's ``clocks`` check passed every item of its own,
the clock slews among them, and failed on one more: ``signoff/pending``
still held R27's row for the top's clocks, which the commit of the run
carried, and the sign-off command fails a row under which nothing fails.
Its other 28 checks passed. The row is removed after the run, and
``signoff/pending`` holds the one own miss below.

Last lines of both runs::

   SIGNOFF PASS rxpcs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rxpcs_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  clocks       21 of 22 items passed, 8750 s
           fail pending/*: nothing fails under the pending row rxpcs_top:clocks: remove the row

==========================================  ==========================  ==========================
figure                                      ``rxpcs_slice``             ``rxpcs_top``
==========================================  ==========================  ==========================
setup slack, SS                             +160.1 ps                   +90.7 ps
hold slack, FF                              +2.2 ps                     +13.2 ps
clock slew, worst register clock pin, TT    26.6 ps                     27.1 ps (71.4 ps in R27)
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
``make handoff HANDOFF_THREADS=3`` in the same clone, beside the sign-off
runs, wrote both levels' hand-off views of these layouts, with
``manifest_1.3.tsv`` naming commit ``911f57b``; its check of the written
constraints passed 36 of 36.

Own checks
----------

* ``view-agreement`` failed: in shift at the slow corner, 4 of 37,536 slice
  pin slacks differ from flat timing by more than the project's 20 ps, all
  of them the setup slack at a slice's ``scan_out[2]`` (20.04 ps: u_slice_5,
  u_slice_0, u_slice_2, u_slice_3, with some 9 ns of slack). The same pins
  differed by up to 19.9 ps in R27. The miss stands in ``signoff/pending``.
* ``flat-timing`` passed: setup +80.1 ps (SS) and hold +10.3 ps (FF) in
  func25 and func10, shift setup +235.3 ps; ``clk_core``'s skew across the
  levels 44.5 ps in func25 and func10 and 51.0 ps in shift; ``clk_cfg``'s
  registers at 384.7 to 389.1 ps (373.0 to 377.3 ps in R27).
* ``four-state``, ``rate-switch``, ``rate-switch-sdf``, the scan shift of
  both levels and the bump sources passed.
* ``physical-checks`` passed: SLVT 7,269 of 236,621 routed standard cells
  (3.07%); the slice placed at 52.9% of its core, routed at 57.7%; the top
  routed at 58.3% with the SRAMs and the slices' outlines; static IR drop
  0.168% in the slice, 1.364% in the top, 1.533% for both.

Not run
-------

* The release bars (``SIGNOFF_FLAGS=--release``).
* CI on a clean clone of the final commit by hand; ``e0a402e``'s passed
  26 of 26 steps in 1,812 s.
