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
* Netlists: ``build/<level>/synth/synth.v`` after synthesis,
  ``build/<level>/place/place.v`` after placement and
  ``build/<level>/final/final.v`` after routing.
* Constraints: ``constraints/<level>_<mode>.sdc`` with ``<level>_common.sdc``
  and ``<level>_scan.sdc``, for the modes func25, func10 and shift.
* Layout: ``build/<level>/final/final.def`` and ``final.gds``, and the
  extracted parasitics in ``final.spef``. The top's GDS holds the slice's
  routed GDS in every copy and keeps the SRAMs as their LEF views, because
  the kit ships no layout of them.
* Slice views for the top: ``build/rxpcs_slice/abstract/rxpcs_slice.lef`` and
  one Liberty view a corner (``rxpcs_slice_slow.lib``, ``_typical.lib``,
  ``_fast.lib``), each written in a session with that corner alone, from the
  routed slice and an SDC without driving cells
  (``constraints/rxpcs_slice_views.sdc``). The views hold the arcs of every
  mode. The top's SDC of each mode disables the clock pins that the mode
  leaves unused. Each view's minimum period of ``clk_core`` is the functional
  one, because in shift ``clk_core`` runs at 10 ns.
* Slice pin order: :doc:`interface`.

Run ``make final LEVEL=rxpcs_top`` to build all of them from a clean checkout.

Hand-off views
--------------

You get each level as a hard block, in a folder of its own under
``build/handoff/``. Every view is made from the level's routed database
(``build/<level>/final/final.odb``) by ``make handoff``, which never reruns a
layout stage. The target stops when a routed file is missing or when the
check of the written constraints fails.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - View
     - File in ``build/handoff/<level>/``
     - How it is made
   * - Layout
     - ``<level>.gds``
     - Copied from the final stage. The top's GDS holds the routed slice in
       every copy and keeps the SRAMs as their LEF views.
   * - Abstract
     - ``<level>.lef``
     - Written from the routed database. Every layer that the block uses is
       blocked over its whole area, so you can route over a slice on M7 and
       above and over the top on no layer.
   * - Timing
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - One session a corner, with that corner's libraries alone, on the
       level's SPEF (see below).
   * - Netlist
     - ``<level>.v``
     - Copied from the final stage.
   * - Parasitics
     - ``<level>_single_rc_model.spef``
     - Extracted from the routed database with the kit's extraction rules.
   * - Constraints
     - ``<level>_func25.sdc``, ``<level>_func10.sdc``, ``<level>_shift.sdc``
     - Written by the timer from the project's constraints of each mode (see
       below).
   * - Pin order
     - ``rxpcs_slice_pins.tsv``, slice only
     - Every signal pin with its direction, edge, layer and centre in um,
       in order along each edge. The supplies are in the LEF.

``build/handoff/manifest.tsv`` lists every file, one row each. Its first
lines give the sha256 of each routed database and the note on the extraction
rules.

=========  ==========================================================
column     content
=========  ==========================================================
level      ``rxpcs_slice`` or ``rxpcs_top``
kind       gds, lef, liberty, netlist, spef, sdc or pins
corner     slow, typical or fast for a timing view, all for the SPEF
mode       func25, func10 or shift for a constraints file
file       path under ``build/handoff/``
bytes      size of the file
sha256     sum of the file
commit     ``git rev-parse HEAD``, with ``-dirty`` when the tree has changes
source     the routed database the file comes from
=========  ==========================================================

The kit has one set of extraction rules (``rcx_patterns.rules``), with one
RC model and no named process corner. Each level therefore has one SPEF, and
it serves the slow, typical and fast corners alike. No RC corner is modelled.

Each timing view holds the arcs of every mode, with ``scan_en`` low and
``test_mode`` free, as the slice's views for the top do. Your constraints of
each mode must therefore cut the clock pins that the mode leaves unused. No
port has a driving cell or load while a view is written, because a timing
model can count the clock port's driver into every arc. The minimum period of
``clk_core`` is the functional one, taken with ``test_mode`` low, since
``clk_core`` runs at 10 ns in shift. The top's views are made with the
slice's hand-off views of the same corner.

The constraints files stand alone. The timer reads the project's constraints
of the mode (``constraints/<level>_<mode>.sdc`` with ``<level>_scan.sdc``) on
the routed database and its SPEF, with propagated clocks, the clock tree
marked as built and the slow and fast corners loaded as in the layout flow,
and writes them out. Each port budget then refers to the register or slice
clock pin that the project's helpers picked (``-reference_pin``), and the
driving cells name no library, so the files read at any corner. Before the
manifest is written, ``scripts/handoff_sdc_check.py`` times each level on
each written file and on the project's own constraints. At the slow and fast
corners the worst and total negative slack of setup and hold, and the worst
slack through every port, must agree within 1 ps. A missing figure fails the
check, as does a line that sources a file or calls one of the helpers.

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
``fakeram_256x128`` and 5 mW for each ``fakeram7_64x256``. The top's drop is
analysed with bumps on the M9 straps at a 50 um pitch for each rail, VSS a
half pitch off VDD, and five feed points under each 16 um pad
(``signoff/rxpcs_top_bumps.toml``, written by ``make bump-sources``). Replace
them with the chip's bump map when it is known.
