R12 Static IR drop of the top on the denser grid
================================================

The top missed its 2% share of static IR drop in R09: 2.07% (14.5 mV) on VSS
at ``u_codeword_buffer_0.u_sram_even.u_macro`` and 2.03% on VDD at
``u_payload_buffer_4.u_sram.u_macro``. The worst points were SRAM supply
pins, fed through M9, M8 and M7 straps and 0.12 um M5 straps at a 2.7 um
pitch over the SRAM rows. M8 and M9 straps were 1.6 um wide at a 21.6 um
pitch, so a 16 um pad covered at most one strap of its rail, and the bump
feed points sat on the nearest strap under each pad.

The grid was changed at commit ``7f54e2f``: M8 and M9 straps at 10.8 um (1.6
um wide, under the deck's 2 um), SRAM M5 straps at 1.35 um, and five feed
points on every strap under a pad (``scripts/bump_sources.py``). A sign-off
run on the layout of ``64ed237`` (``signoff run signoff/rxpcs_top.toml
--only slack,clocks,electrical,ir``, run top_quick) then read:

::

   PASS  clocks       21 of 21 items passed, 4510 s
   FAIL  ir           2 of 3 items passed, 4940 s
           fail pending/*: nothing fails under the pending row rxpcs_top:ir: remove the row
           note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 400 points of power.sources

==========  ==================================  ==================================
supply      before (R09, a09e059)               after (top_quick, 64ed237)
==========  ==================================  ==================================
VDD         2.03% (14.2 mV),                    1.36% (9.50 mV),
            u_payload_buffer_4.u_sram           u_codeword_buffer_7.u_sram_odd
VSS         2.07% (14.5 mV),                    1.26% (8.83 mV),
            u_codeword_buffer_0.u_sram_even     u_codeword_buffer_0.u_sram_even
==========  ==================================  ==================================

Its only failure was the pending row, which has been removed. The same run's
slack and electrical failures are covered in R11.

IR drop by layer
----------------

To find which part of the path spent the drop, ``make ir-layers`` analyses
the routed top twice: with the grid as routed, and with the grid of
``fd33f87`` rebuilt on a copy of the database (M8 and M9 at 21.6 um, SRAM M5
at 2.7 um), so that placement, routing and currents are the same in both
cases. The rebuild, given the present settings, reproduces the routed grid's
pin voltages exactly. The run used the routed top of commit ``bc29ac8``.

Each network is solved from the feed points of ``signoff/rxpcs_top_bumps.toml``
(480 for VDD, 400 for VSS, taken as 1.6 um squares on M9), with M8 and M9 at
the extraction rules' resistance (0.34 and 0.36 ohm a square), because the
kit's layer values leave them at 0. The analysis writes its network as a
SPICE deck whose node names carry layer and place, and ngspice solves it; the
solved pin nodes agree with the analysis's own pin voltages within 0.005 mV
on all 1,984,414 cell pins. The analysis uses its own activity (SRAMs
4.04 mA each, top cells 56.4 mA, each slice 18.1 mA, 209 mW in all, against
238 mW in sign-off), so its drops are not sign-off figures and only the
comparison between the grids counts.

Worst drop of each layer over the outline of the worst SRAM, in mV
(``u_payload_buffer_7.u_sram.u_macro`` on VDD,
``u_codeword_buffer_3.u_sram_odd.u_macro`` on VSS):

=====  =============  =============  =============  =============
layer  VDD before     VDD after      VSS before     VSS after
=====  =============  =============  =============  =============
M9     5.273          3.148          5.689 (1)      2.719
M8     5.637          3.150          5.643          2.727
M7     5.907          3.211          5.703          2.996
M6     6.008          3.343          6.178          3.103
M5     6.099          3.374          6.165          3.124
M4     6.140 (0.88%)  3.387 (0.48%)  6.159 (0.88%)  3.147 (0.45%)
=====  =============  =============  =============  =============

(1) No VSS M9 strap of the old grid crosses this SRAM, so the figure is taken
over its outline grown by 1 um.

The steps between the layers give the parts of the path:

===============================  ==========  =========  ==========  =========
part of the path (mV)            VDD before  VDD after  VSS before  VSS after
===============================  ==========  =========  ==========  =========
feed points to M9                5.27        3.15       5.69        2.72
M9 to M8                         0.36        0.00       -0.05       0.01
M8 to M7                         0.27        0.06       0.06        0.27
M7 to M6                         0.10        0.13       0.48        0.11
M6 to the M5 straps              0.09        0.03       -0.01       0.02
M5 to the M4 pins                0.04        0.01       -0.01       0.02
===============================  ==========  =========  ==========  =========

A negative step means that the worst node of the lower layer lies elsewhere
in the outline. The drop was spent in the spreading from the feed points
through M9, not in the vias into the M4 pins. With M9 at 21.6 um, 210 of the
480 VDD points and 175 of the 400 VSS points had no strap under them and
reached the grid through the nearest M9 node; at 10.8 um most pads cover two
straps of their rail, and the current spreads on twice the M9 and M8 width.
The grid change took 2.75 mV off the worst VDD SRAM and 3.01 mV off the worst
VSS SRAM, of which 2.1 and 3.0 mV came off the first part of the path. The
denser SRAM M5 straps took 0.03 to 0.09 mV off the last two steps.

=====================================  ==============================================
picture                                what it shows
=====================================  ==============================================
``doc/images/ir_top_vss_before.png``   VSS drop with the grid of ``fd33f87``
``doc/images/ir_top_vss_after.png``    VSS drop with the routed grid
``doc/images/ir_top_vdd_before.png``   VDD drop with the grid of ``fd33f87``
``doc/images/ir_top_vdd_after.png``    VDD drop with the routed grid
``doc/images/ir_top_vss_signoff.png``  VSS drop of sign-off run top_quick
``doc/images/ir_top_vdd_signoff.png``  VDD drop of sign-off run top_quick
=====================================  ==============================================

The first four come from ``make ir-layers`` on the routed top of
``bc29ac8``; each 1.4 um bin shows the worst node of any layer, from blue at
0 to red at 14 mV. The last two are drawn from the instance pin voltages of
the sign-off run.

Not covered
-----------

The analysis's absolute drops depend on its own activity and on the slices'
power, and were not compared with sign-off's. The feed points are modelled as
1.6 um squares. In the old grid the analysis moved unsupported feed points to
a neighbouring strap, where the feed of ``fd33f87`` used only the nearest
strap under each pad, so the before figures may be slightly low. Dynamic
drop, current density and the slices' own grids are not covered. After the
change the worst cell of both nets lies at the north edge, near (255, 297) um,
where 3.6 of the 8.44 mV on VSS is spent below M7, in the rows above the last
M6 and M7 straps. The sign-off figures of the final layout are in R13.
