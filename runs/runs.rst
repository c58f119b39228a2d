Runs
====

One row for each run of the flow that decided something. Slack figures are in
ps at the slow corner (SS, 0.63 V, 100 C) with the 5% derate and the locked
uncertainty, worst over all clocks of the mode, with ideal clocks and
placement parasitics until the clock tree is built. Hold, overflow and DRC
are given only from the stage that measures them; "not run" means the run
stopped before that stage.

=====  ========  ===========  =============  ========================  ========  ============  ===========  ==========  ===========================
run    commit    level        stage reached  WNS func25 / func10       TNS       hold          overflow     DRC         area
=====  ========  ===========  =============  ========================  ========  ============  ===========  ==========  ===========================
R01    36354c7   both         synthesis      slice +17, top +6         0         not run       not run      not run     slice 2,737 um2, 15,457 cells
                                             (estimate of the layout)                                                   top 39,288 um2, 31,326 cells
R02    36354c7   rxpcs_slice  placement      -295.4 / -250.6           -2,903.9  not run       not run      not run     3,275 um2, 62.1% of the core
R03    5505f52   rxpcs_slice  placement      +185.5 / +185.5           0         not run       not run      not run     3,239 um2, 61.4% of the core
R04    29f3c8e   rxpcs_top    placement      +45.0 / +45.0             0         not run       not run      not run     9,084 um2 cells, 60.1% of
                                                                                                                        the core with macros
R05    08aeb43   rxpcs_slice  sign-off       +144 / +144 (SS, routed)  0         +13 (FF)      0            0           67.6% of the core
R06    59ce2cc   rxpcs_slice  sign-off       +143.9 / +143.9 (SS)      0         +13.0 (FF)    0            0           67.6% of the core
R07    f48d132   rxpcs_slice  sign-off       +166.4 / +166.4 (SS)      0         +13.5 (FF)    0            0           68.0% of the core
R08    d2e18e6   rxpcs_top    routing, ECO   +72.4 / +72.4 (SS,        0         +12.4 (FF)    0 (first     0           59.3% of the core with
                                             flow extraction)                                  run: 4,534               macros; die 530.9 x 290.5 um
                                                                                               edges)
R09    a09e059   rxpcs_top    sign-off       +84.6 / +84.6 (SS)        0         +12.1 (FF)    0            0 (deck)    59.3% of the core with
                                                                                                                        macros
R10    64ed237   both         GDS            slice +164.0, top +12.3   0         slice +1.5,   0            0           slice 53.0% placed, 57.6%
                                             (SS, flow extraction in             top +12.5                              routed, die 6,582 um2; top
                                             the session)                        (FF)                                   die 169,898 um2
R11    bc29ac8   both         GDS, flat      top +48.0 (SS, SPEF       0         +12.6 (FF);   0            0           as R10
                              timing         read back); flat +48.9              flat +11.8
R12    64ed237   rxpcs_top    sign-off       +23.0 (SS)                0         -131.2 (TT,   0            not run     as R10; IR 1.358% (VDD),
                              (slack,                                            scan_in_ch,                            1.262% (VSS)
                              clocks, ir)                                        ideal budget
                                                                                 of R11)
R13    4db2a23   both         sign-off       slice +165.8, top +61.5   0         slice +8.0,   0            0 (deck)    slice 57.6%, top 58.3% with
                              (record)       (SS); flat +49.1                    top +10.6                              macros; IR 1.37% top
                                                                                 (FF)
R14    430e26b   both         sign-off       as R13                    0         as R13        0            0 (deck)    as R13; byte-identical DEF
                              (record)                                                                                  and netlists
R15    9296cf4   both         view           -                         -         -             -            -           37,536 slacks within 20 ps,
                              agreement on                                                                              worst 18.6 ps, credit off
                              R14
R16    9296cf4   both         sign-off       slice +165.8, top +61.5   0         slice +8.0,   0            0 (deck)    as R13; SIGNOFF PASS with
                              (release)      (SS); flat +49.1                    top +10.6                              --release at both levels
                                                                                 (FF)
R17    7e10a54   all three    sign-off       slice +165.8, top +61.5,  0         slice +8.0,   0            0 (deck)    ECO'd top: 352 cells added,
                              (record)       ECO'd top +60.6 (SS);               top +10.6,                             0 moved, 1,342 nets rerouted;
                                             flat +49.1 / +49.3                  ECO'd top                              IR 1.37% at both tops
                                                                                 +10.6 (FF)
R18    19923cc   all three    sign-off       as R17                    0         as R17        0            0 (deck)    slice and top PASS with
                              (release)                                                                                 --release; ECO'd top FAIL on
                                                                                                                        its two open goals
R19    980d064   all three    sign-off       slice +165.8, top +61.5,  0         slice +8.0,   0            0 (deck)    ECO'd top: 153 cells added,
                              (record)       ECO'd top +59.6 (SS);               top +10.6,                             0 moved, 0 resized, 592 nets
                                             flat +49.1 / +48.3                  ECO'd top                              rerouted; SIGNOFF PASS at
                                                                                 +10.6 (FF)                             all three
R20    8804546   all three    sign-off       as R19                    0         as R19        0            0 (deck)    layouts byte-equal to R19's;
                              (release)                                                                                 SIGNOFF PASS with --release
                                                                                                                        at all three
R21    4422f33   all three    sign-off       as R19                    0         as R19        0            0 (deck)    layouts byte-equal to R19's;
                              (release)                                                                                 SIGNOFF PASS with --release
                                                                                                                        at all three; release 1.2's
                                                                                                                        bench: top mutants 28 of
                                                                                                                        30, 17 of 20
R22    0a9114e   both         sign-off       +166.2 slice, +26.8 top   0         +6.2 slice,   0            0 (deck)    new layouts of release 1.3;
                              (stopped)                                          +12.0 top                              top gate simulations fail on
                                                                                                                        the slice's spacing assertion
R23    73e7581   both         sign-off       as R22                    0         as R22        0            0 (deck)    SIGNOFF FAIL: slice gatesim
                                                                                                                        (delimiter, seed 2), top
                                                                                                                        levels; own checks pass
R24    53a9eba   both         sign-off       slice +160.1 (SS);        0         slice +2.2,   0            0 (deck)    line copy of ENABLE reset;
                              (record)       flat +23.4                          flat +10.3                             slice gatesim (delimiter,
                                                                                 (FF)                                   seed 2), flat-timing shift
                                                                                                                        skew 177.7 ps; top stopped
R25    16972f2   both         sign-off       slice as R24; top +43.8   0         top +13.4     0            0 (deck)    new clock stage of the top;
                              (stopped)      (SS, flow); flat +44.0              (FF, flow);                            own checks pass; stopped
                                                                                 flat +10.3                             for the bench's resets
R26    ff0a0ad   both         sign-off       slice +160.1, top +57.9   0         slice +2.2,   0            0 (deck)    slice SIGNOFF PASS, top not
                              (record)       (SS); flat +44.0                    top +13.2,                             ended (21 passed, 0 failed);
                                                                                 flat +10.3                             own checks that ended pass;
                                                                                 (FF)                                   shift skew 51.3 ps
R27    44976ad   both         sign-off       slice +160.1, top +57.9   0         slice +2.2,   0            0 (deck)    slice SIGNOFF PASS, top FAIL
                              (record)       (SS); flat +44.0                    top +13.2,                             clocks (divider clock pin
                                                                                 flat +10.3                             slew 71.4 ps at TT, limit
                                                                                 (FF)                                   60); own checks pass
R28    911f57b   both         sign-off       slice +160.1, top +90.7   0         slice +2.2,   0            0 (deck)    divider clock buffered (slew
                              (record)       (SS); flat +80.1                    top +13.2,                             27.1 ps); slice PASS, top
                                                                                 flat +10.3                             FAIL on R27's stale pending
                                                                                 (FF)                                   row; view-agreement 20.04 ps
R29    6cceebb   both         sign-off       slice +160.1, top +90.7   0         slice +2.2,   0            0 (deck)    top's sign-off after the
                              (record)       (SS); flat +80.1                    top +13.2,                             slice's; SIGNOFF PASS at
                                                                                 flat +10.3                             both levels; view-agreement
                                                                                 (FF)                                   20.04 ps
=====  ========  ===========  =============  ========================  ========  ============  ===========  ==========  ===========================

Records: :doc:`R01_first_synthesis`, :doc:`R02_slice_placement`,
:doc:`R03_slice_placement`, :doc:`R04_top_placement`,
:doc:`R05_slice_routed`, :doc:`R06_slice_signoff`, :doc:`R07_slice_record`,
:doc:`R08_top_clock_route`, :doc:`R09_top_signoff`,
:doc:`R10_slice_outline`, :doc:`R11_views_flat`, :doc:`R12_top_ir`,
:doc:`R13_signoff`, :doc:`R14_signoff`, :doc:`R15_view_agreement`,
:doc:`R16_release`, :doc:`R17_release_1_1`, :doc:`R18_release_1_1_bars`,
:doc:`R19_release_1_1_eco`, :doc:`R20_release_1_1_bars`,
:doc:`R21_release_1_2`, :doc:`R23_release_1_3` (with R22),
:doc:`R26_release_1_3` (with R24 and R25), :doc:`R27_release_1_3_signoff`,
:doc:`R28_release_1_3_signoff`, :doc:`R29_release_1_3_signoff`.
