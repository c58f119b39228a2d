R27 Release 1.3: the sign-off of both levels from one run
==========================================================

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_TOP_THREADS=7`` on a
clean clone of ``44976ad``, with an empty build folder and an empty
``HOME``, from 00:53 to 03:55. The run lays out both levels, signs off
each with ``--record``, runs every own check and ends with
``physical-checks``.

Layouts
-------

No input of a layout stage had changed since ``16972f2``, and both levels
came out byte-equal to R25's, the files that R26 had signed off in part
(first 16 hex digits of the sha256):

===========  ========================  ======================  ==========================
level        ``final.def``             ``final.v``             flow's final timing
===========  ========================  ======================  ==========================
slice        ``3df7018e989d1145``      ``625bd18adf86cb64``    as R24
top          ``f58f41a3b00ab0ef``      -                       setup +43.8 ps (SS), hold
                                                               +13.4 ps (FF)
===========  ========================  ======================  ==========================

The sign-off command
--------------------

The slice passed. The top failed one check, ``clocks``: the clock slew at
the clock divider's register is 71.4 ps at TT against the limit of 60 ps,
in every mode; every other register clock pin is within it. The clock stage
hangs that register on the core tree net ``clknet_1_0_0_clk_core``, the
one whose arrival brings ``clk_cfg``'s registers in with ``clk_core``'s,
and that net's driver lies 141.7 um away, so the register's clock pin sits
at the far end of a long wire. Before ``16972f2`` the register hung on the
tree's root net, 7.4 um away. The miss stands in ``signoff/pending``.

Last lines of both runs::

   SIGNOFF PASS rxpcs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rxpcs_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  clocks       18 of 21 items passed, 9811 s
           fail slew/func25/TT: 71.355 ps (at most 60), u_clock_divider.divided$_DFF_P_/CLK; 1 of 10623 pins over
           fail slew/func10/TT: 71.355 ps (at most 60), u_clock_divider.divided$_DFF_P_/CLK; 1 of 10623 pins over
           fail slew/shift/TT: 71.355 ps (at most 60), u_clock_divider.divided$_DFF_P_/CLK; 1 of 10623 pins over

==========================================  ==========================  ==========================
figure                                      ``rxpcs_slice``             ``rxpcs_top``
==========================================  ==========================  ==========================
setup slack, SS                             +160.1 ps                   +57.9 ps
hold slack, FF                              +2.2 ps                     +13.2 ps
gate simulations                            24 of 24                    24 of 24
mutants, all and control                    30 of 30, 20 of 20          28 of 30, 17 of 20
                                                                        (survivors 13, 28, 97,
                                                                        98, 103)
line and branch coverage                    99.2%, 97.9%                99.4%, 98.1%
crossings                                   15 of 15                    8 of 8
static IR drop (VDD, VSS)                   0.168%, 0.162%              1.364%, 1.295%
power, ``sustained``, TT                    5.72 mW                     282.94 mW
decoder load, ``sustained``                 80.72%                      80.72%
cells after synthesis                       15,525                      33,089
==========================================  ==========================  ==========================

``runs/signoff.csv`` holds both levels' figures of this run
(``--record``). The rows of ``rxpcs_top_eco1``, release 1.1's ECO'd top,
which release 1.3 no longer builds, are taken out of it.

Own checks
----------

All passed:

* ``flat-timing``: setup +44.0 ps (SS) and hold +10.3 ps (FF) in func25 and
  func10, shift setup +288.1 ps; ``clk_core``'s skew across the levels
  44.3 ps in func25 and func10 and 51.3 ps in shift; skew within a slice
  at most 19.6 ps (``clk_l25``); insertion at most 454.6 ps (``clk_l10``),
  ``clk_cfg`` at most 377.3 ps.
* ``view-agreement``: 37,536 slice pin slacks within 20 ps of flat timing,
  the worst 19.9 ps (shift, slow, ``u_slice_0/scan_out[2]``).
* ``four-state``, ``rate-switch``, ``rate-switch-sdf``.
* ``scan-shift`` of both levels: chains of 2,875, 594 and 1,879 flops in
  the slice and 3,495, 3,495, 3,495 and 129 in the top.
* The bump sources: the floorplan gives ``signoff/rxpcs_top_bumps.toml``
  byte for byte.
* ``physical-checks``: SLVT 7,439 of 236,384 routed standard cells
  (3.15%); the slice placed at 52.9% of its core, routed at 57.7%; the top
  routed at 58.4% with the SRAMs and the slices' outlines; static IR drop
  0.168% in the slice, 1.364% in the top, 1.533% for both.

Hand-off views
--------------

``make handoff HANDOFF_THREADS=4`` in the same clone wrote both levels'
views from these layouts, with ``manifest_1.3.tsv`` naming commit
``44976ad``. Its check of the written constraints passed 36 of 36.

Not run
-------

* The release bars (``SIGNOFF_FLAGS=--release``).
* CI on a clean clone by hand; CI runs on the commit that lands.
