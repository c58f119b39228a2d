R26 Release 1.3: the line copy of ENABLE cleared by a line reset, the top's clock stage, the bench's power-up resets
====================================================================================================================

Release 1.3's run R23 failed the slice's gate simulation. This record gives
the mend of the line configuration and its tests, and the three runs that
followed: R24 on the mended RTL, which showed two more faults, one of the
top's clock stage and one of the testbench; R25 with the clock stage
mended, stopped once R24 had shown the testbench's fault; and R26, the
sign-off run of both levels from one ``make signoff``.

The line configuration
----------------------

The line clock stops while a channel's line domain is in reset (a line
reset, a rate switch, power-up), so the line side missed a CTRL word written
meanwhile, and its copy of ENABLE kept its value through the reset. A word
that set ENABLE then found that copy at 1 and left THRESHOLD as it was.
``ba1c849`` clears the line copy of ENABLE in a line reset, so the first word
taken after the release brings both fields.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - test
     - at ``0e0498c`` (before the mend)
     - at ``ba1c849``
   * - ``config_line_reset`` (``make config-reset``), each channel alone
       with ``+config_channel=N``
     - channel 0 (25G, 4 to 10) and channel 1 (10G): ``traffic did not
       drain``, ``1 codewords never reached dec_tx``; channel 2 (25G, 11 to
       3) and channel 3 (10G): ``dec_tx: channel 2 codeword that was never
       sent (beat 0 0000...0000)``, the zero line taken as codewords
     - pass, all four channels together and each alone
   * - ``config_power_up`` from random power-on states 1 to 6
     - fails from each of them (``dec_tx: channel 0 codeword that was never
       sent``, zero codewords); passes from the all-zero start
     - pass from each of them
   * - ``threshold_reset``, ``drain_flush``, ``drain_stall``,
       ``reset_mac_counts``, the twelve bench runs, the unit benches,
       ``make config-mutant``, ``make bench-asserts``
     - (release 1.3's tests)
     - pass

The line release sweep (``make line-release-figures``) at ``ba1c849``
passed all 10,160 runs in 455 s and gave every figure of Resets in
mid-traffic as at ``8ab0874``.

R24: the mended RTL
-------------------

``make signoff`` (``--record``) on ``53a9eba``, from 16:30, in the working
build folder, with both levels laid out again from the mended RTL (slice:
setup +157.6 ps at SS, hold +10.3 ps at FF in the flow; top: +23.4 ps and
+13.3 ps).

* ``flat-timing`` failed: in shift, ``clk_core``'s skew across the levels
  was 177.7 ps against the 100 ps budget. The tree builder had delayed the
  ``cfg_clk`` tree (CTS-0957, up to 232 ps) while the divider was detached,
  so ``clk_cfg``'s registers came at 662.7 to 665.2 ps in func25, against
  ``clk_core``'s 375.5 to 417.5 ps, and in shift ``clk_core`` reached them
  through the select's test input at up to 553.3 ps. The tools guide gives
  the log lines. Every other own check passed (view agreement, four-state,
  both rate-switch checks, the scan shift of both levels).
* The slice: ``SIGNOFF FAIL rxpcs_slice (not signed off): 26 passed; failed:
  gatesim``. ``delimiter`` failed again from random start seed 2, on the
  synthesized and the routed netlist, now on channel 6::

     ERROR [     876.0 ns] delimiter: dec_tx: channel 6 codeword that was never sent (beat 0 b432652a5db00fca...)

  Its mutants check gave 30 of 30 and 20 of 20: mutant 99 is caught.
* The top's sign-off was stopped at 18:20, after 14 checks had passed,
  since its layout was to be replaced; ``physical-checks`` then failed for
  want of the top's report.

A rebuild of the sign-off command's gate-simulation bench of the slice with
a trace (same sources and options, outside the repository) reproduced the
failure at seed 2. Channel 6's ``cfg_enable`` read 1 and ``cfg_threshold``
11 from time 0 until the bench's first CTRL write at 177.5 ns, which set
THRESHOLD 4 with ENABLE already 1; so THRESHOLD 11 kept judging, as the
Register map requires, and a start delimiter with 5 errors opened a burst.
The register block had never been reset: the bench held its resets low from
the first instant, so the top's reset synchronizers, which clear on a
falling edge, saw none, and from a random start kept their random outputs.
A small Verilator case showed the same from an all-ones start, and the
netlist's own flops were cleared by the sign-off command's power-on pulse.
The RTL is unchanged by this finding. ``de84c12`` starts the four resets
high and drives them low at time 0.

Trials of the top's clock stage
-------------------------------

On R24's placement of the top, in a build folder of their own:

=================================================  ====================  ===================  ==================
clock stage                                        ``clk_cfg`` func25    shift skew across    setup / hold
                                                   (flat, ps)            the levels (ps)      (flat, ps)
=================================================  ====================  ===================  ==================
R24 (stock tree builder)                           662.7 to 665.2        177.7                +23.4 / +10.3
``-no_tree_balance``                               382.6                 154.3                +87.6 / +10.3
``-no_tree_balance``, test input on its own node   373.0 to 377.3        51.3                 +44.0 / +10.3
=================================================  ====================  ===================  ==================

The third is ``9d9a573`` and ``16972f2``.

R25
---

``make signoff`` on a clean clone of ``16972f2`` with an empty build folder
and an empty ``HOME``, from 18:25. Both levels were laid out from synthesis.
The slice's routed files came out byte-equal to R24's (``final.def``
``3df7018e989d1145``, ``final.v`` ``625bd18adf86cb64``, first 16 of the
sha256), and the top's to the third trial's (``final.def``
``f58f41a3b00ab0ef``), with setup +43.8 ps (SS) and hold +13.4 ps (FF) in
the flow. Every own check passed: flat timing (setup +44.0 ps, hold
+10.3 ps, shift skew across the levels 51.3 ps), 37,536 slice pins within
20 ps, four-state, both rate-switch checks and the scan shift of both
levels.

The run was stopped at 20:44 for the testbench change, but the stop ended
only its make and one router session: both sign-off runs went on in the
clone. The slice's ended as R24's (``gatesim`` 22 of 24, ``delimiter`` from
seed 2; mutants 30 of 30 and 20 of 20). The top's passed bench, coverage
(99.4% of lines, 98.1% of branches), gatesim (24 of 24), mutants (28 of 30
and 17 of 20), equivalence, LVS, DRC, IR, power, slack, corners and
electrical, and ended in errors at routing, clocks, sdc, constrained and
exceptions, whose router session had been killed.

A Verilator build of the sign-off command's gate-simulation bench of the
slice, with its sources, options and routed netlist but the testbench of
``de84c12`` (outside the repository), passed all twelve runs from random
starts 1, 2 and 3 and from all ones: 48 of 48. With the testbench of
``53a9eba`` the same build fails ``delimiter`` from seed 2 as R24 did.

R26, the sign-off
-----------------

``make signoff`` (``--record``) in the clone of R25, checked out at
``ff0a0ad``, with an empty ``HOME`` and ``SIGNOFF_THREADS=8
SIGNOFF_TOP_THREADS=7``. Its layouts were R25's, since no input of a layout
stage had changed. A first start at 20:44 ended at once for both levels with
``SIGNOFF ERROR: another run is using .../signoff/rxpcs_slice; give another
--out``, because R25's sign-off runs were still going; the run was started
again at 21:21, once they had ended, and was still running when this record was written (23:40)::

   SIGNOFF PASS rxpcs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   rxpcs_top: 21 checks passed (lock, size, structure, design, equiv, coverage, rtl, bench, lvs,
   gatesim, crossings, mutants, placement, grid, drc, power, macros, parasitics, electrical, slack,
   corners), none failed; ir, routing, clocks, sdc, constrained, exceptions, levels and record not ended

   PASS  gatesim      24 of 24 items passed, 4602 s (top)
   gatesim of the slice: every item passes from seed1, seed2, seed3, ones

Own checks that had ended, all passed: flat timing (setup +44.0 ps at SS,
hold +10.3 ps at FF, shift setup +288.1 ps; ``clk_core``'s skew across the
levels 44.3 ps in func25 and func10, 51.3 ps in shift), view agreement
(37,536 pins within 20 ps), four-state, both rate-switch checks, the scan
shift of both levels and the bump sources. ``physical-checks`` runs after
the top's sign-off and had not started. The session's end stops the run, so
the top's verdict is open. The top's slack check gave +57.9 ps (SS) and
+13.2 ps (FF); its mutants 28 of 30 and 17 of 20 (survivors 13, 28, 97, 98
and 103, as in release 1.2).

===========================================  ======================  ======================
figure                                       R23                     R26
===========================================  ======================  ======================
slice setup / hold (SS / FF)                 +166.2 / +6.2 ps        +160.1 / +2.2 ps
top setup / hold, slices by their views      +26.8 / +12.0 ps        +57.9 / +13.2 ps
flat timing setup / hold, 8 slices           +15.6 / +12.5 ps        +44.0 / +10.3 ps
``clk_core`` skew across the levels, shift   within 100 ps           51.3 ps
slice views against flat timing              37,536 within 20 ps     37,536 within 20 ps
slice cells after synthesis                  15,503                  15,525
top cells after synthesis                    33,089                  33,089
power, ``sustained``                         237.39 mW               237.16 mW
decoder load, ``sustained``                  80.72%                  80.72%
mutants of the slice (all, control)          30/30, 19/20 (99)       30/30, 20/20
mutants of the top (all, control)            28/30, 17/20            28/30, 17/20
line and branch coverage, slice              99.2%, 97.9%            99.2%, 97.9%
line and branch coverage, top                99.4%, 98.1%            99.4%, 98.1%
===========================================  ======================  ======================

``runs/signoff.csv`` holds R26's slice figures (``--record``); the top's
rows are release 1.2's, since its run did not end. ``signoff/pending`` is
empty. ``make handoff`` in the same clone at
``ff0a0ad`` wrote the hand-off views of these layouts; its constraint check
passed 36 of 36.

Not run
-------

* The end of the top's sign-off and ``physical-checks`` in R26.
* The release bars (``SIGNOFF_FLAGS=--release``).
* CI on a clean clone of the final commit, by hand. The bench runs, the
  configuration and flush-mutant targets and the unit benches passed locally
  with the testbench of ``de84c12``.
* The measured figures of the integration notes are still those of
  ``bc29ac8``'s layout.
