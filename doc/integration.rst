Integration notes
=================

``rxpcs_top`` is integrated as one hard block. Its pins lie on three edges:
the decoder port on the north edge, the AXI4-Lite port, the clocks, the core
reset and the test controls on the west edge, and each channel's SerDes, MAC,
reset and scan pins on the south edge within the span of that channel's
slice, channels 0 to 7 from west to east. :doc:`interface` gives every port
and the slice's pin order.

Views
-----

* RTL: ``rtl/*.sv``, with ``rxpcs_pkg.sv`` first. Complete.
* Netlists: ``build/<level>/synth/synth.v`` and ``build/<level>/place/place.v``
  after synthesis and placement.
* Constraints: ``constraints/<level>_<mode>.sdc`` with ``<level>_common.sdc``
  and ``<level>_scan.sdc``, for the modes func25, func10 and shift.
* GDS, LEF, Liberty for each corner, and SPEF: written by ``make`` once the
  clock tree and routing stages exist. They are not built yet.

The slice's LEF and slow-corner timing view are written today from the placed
slice (``make abstract LEVEL=rxpcs_slice``) so that the top can be placed.
They are estimates with ideal clocks and are not hand-off views.

Clocks and resets
-----------------

* Drive ``clk_core`` (1.000 GHz) from the chip tree. The block budgets 300 ps
  from each clock pin to the slice pins and 270 ps inside the slice, so every
  register sits near 570 ps of insertion delay. Balance the chip's decoder,
  SerDes and MAC trees to these figures.
* ``clk_l25``, ``clk_l10``, ``clk_m25`` and ``clk_m10`` come from the receive
  and MAC PLLs and are asynchronous to ``clk_core``. All four must run in
  every functional mode, because each channel picks its own rate.
* The AXI4-Lite master must be clocked by ``cfg_clk``. The port budgets are
  given against it.
* Release ``rst_core_n``, ``s_axil_aresetn``, ``rst_line_n`` and ``rst_mac_n``
  in any order. While ``rst_core_n`` is low ``cfg_clk`` stops low.
* Reset the decoder with ``rst_core_n``, so that no codeword sent before a
  core reset returns after it.

Test
----

``test_mode`` and ``scan_en`` are high in shift, with ``clk_core`` at
100 MHz. Each slice has three chains (``scan_in_ch[3c+2:3c]`` to
``scan_out_ch[3c+2:3c]``, line, MAC and core flops) and the top four
(``scan_in_top[3:0]``). Chains built from ``SDFH`` flops invert: each chain's
record in ``build/<level>/place/scan_chains.json`` says whether it inverts
overall. Hold both at 0 in the functional modes.

Power
-----

The top's supply grid ends in M8 and M9 straps. The static IR-drop budget is
2% for the top and 1% for the slices, 3% together, with 6 mW for each
``fakeram_256x128`` and 5 mW for each ``fakeram7_64x256``. The bump pitch
used for the analysis is stated with the result, and has not been run yet.
