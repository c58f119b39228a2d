Integration notes
=================

``rxpcs_top`` is delivered as one hard block of 568.944 x 299.160 um. It
holds eight copies of the channel slice ``rxpcs_slice`` in a row along its
south edge, the 24 SRAMs above them, and the dispatcher, return path and
registers. You place it as a macro and feed its supply at M9. The decoder
connects on the north edge, the AXI4-Lite master, the clocks and the test
controls on the west edge, and each channel's SerDes and MAC on the south edge
under that channel's slice. What the block does at its ports is specified in
:doc:`interface`.

Measured figures on this page come from the layouts of run R28 (``make
signoff`` on commit ``911f57b``, ``runs/R28_release_1_3_signoff.rst``), which
run R29 rebuilt byte-equal, unless the text names another run, and the text
names the command that measured each of them. Release 1.3 is not signed off
(README, section "Status: release 1.3").

What you receive
----------------

You receive both levels as hard blocks, each with its layout, abstract, timing
views, netlist, parasitics and constraints, and the slice with its pin order.
The section below lists the files and how each one is made. ``make final
LEVEL=rxpcs_top`` lays out both levels from a clean checkout, and ``make
handoff`` then writes release 1.3's views from the routed databases, with the
manifest ``build/handoff/manifest_1.3.tsv``. The manifest names the release
and the commit behind every file. Check it against the layout that you sign
off with, and run ``make handoff`` again when the two differ.

The views of releases 1.0 and 1.1 are written at commit ``55af12e``, as the
table gives. Release 1.0 is commit ``9296cf4``, and release 1.1's top is
release 1.0's routed top with a functional ECO of its register block
(:doc:`release_1.1`).

=======  =============  ====================================  ================================  ====================
release  made at        command                               top's views in                    manifest
=======  =============  ====================================  ================================  ====================
1.3      this checkout  ``make handoff``                      ``build/handoff/rxpcs_top``       ``manifest_1.3.tsv``
1.1      ``55af12e``    ``make handoff``                      ``build/handoff/rxpcs_top_eco1``  ``manifest_1.1.tsv``
1.0      ``55af12e``    ``make handoff HANDOFF_RELEASE=1.0``  ``build/handoff/rxpcs_top``       ``manifest_1.0.tsv``
=======  =============  ====================================  ================================  ====================

Releases 1.0 and 1.1 hand off the same slice, and their tops have the same
ports, pins, outline, clock tree and placement, since release 1.1 changes
only the top's register block.

For simulation you also get the RTL, ``rtl/*.sv`` with ``rxpcs_pkg.sv``
first, and behavioural models of both SRAMs in ``models/``.

Hand-off views
--------------

You get each level as a hard block, in a folder of its own under
``build/handoff/``, named after the level's build folder (``rxpcs_slice``
and ``rxpcs_top``). In the table below, ``<level>`` stands for that name.
Every view is made from the level's routed database (``build/<level>/final/final.odb``) by
``make handoff``, which never reruns a layout stage. The target stops when a routed file is missing or when the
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

``build/handoff/manifest_<release>.tsv`` lists every file of the release,
one row each. Its first line names the release and its levels, and the next
give the note on the extraction rules and the sha256 of each routed
database.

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

How far a view can be trusted was measured on the slice. ``make
view-agreement`` times the routed top once on the slice's views and once flat,
and every slack through a slice pin agreed within 20.04 ps in every mode at
the slow and fast corners, with reconvergence credit left out of both (run
R28, :doc:`own_checks`). A timer that reads a view credits reconvergence
only up to the block's clock pin, since the view holds no clock tree. On a
path that leaves a block and comes back into it, your timing on the views
therefore reads less slack than flat timing, by up to the credit of the
block's own tree: 35.6 ps of setup on the slice's ``egr_ready`` to
``egr_valid`` loop at SS.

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

Outline and pins
----------------

The slice is 58.320 x 113.400 um. Its core is sized for the placed cells,
scan flops and buffers included, to fill 52% of it. The top's die follows from
the slice. Its width is a 12 um west band, eight slices, seven 12 um channels
and a 6 um east band, 568.56 um rounded up to the 0.432 um placement step.
Each channel thus owns a column of 70.320 um, its slice and the channel east
of it. The height is a 10.8 um row of port buffers under the slices, the
slice, an 8 um interface band, the payload SRAM (46.8 um), a 6 um gap, the
ingress SRAMs (84 um) and a 30 um north band, 299.00 um rounded up to the
0.54 um row step.

Every macro is fixed with a 2 um halo. The lower-left corners below are those
of channel 0, and channel c (0 to 7) is shifted east by 70.320 c um.

==============================================  ===================  ===================  ===================  ===========
instance                                        cell                 size (um)            corner (um)          orientation
==============================================  ===================  ===================  ===================  ===========
``u_slice_c``                                   ``rxpcs_slice``      58.320 x 113.400     12.000, 10.800       N
``u_payload_buffer_c.u_sram.u_macro``           ``fakeram7_64x256``  33.250 x 46.800      37.070, 132.240      N
``u_codeword_buffer_c.u_sram_even.u_macro``     ``fakeram_256x128``  16.720 x 84.000      12.000, 185.040      FN
``u_codeword_buffer_c.u_sram_odd.u_macro``      ``fakeram_256x128``  16.720 x 84.000      53.600, 185.040      N
==============================================  ===================  ===================  ===================  ===========

The even ingress SRAM is mirrored, so that the pin edges of a pair face the
logic between them. The configuration registers and the divider are fenced in
the west band.

The top's pins lie on three edges. North and south pins are on M5 and west
pins on M4. Every bus runs in bit order from west to east or from south to
north within its stretch, and the abstract gives each pin's exact centre.

=========  ==============================================================  ===================================
edge       pins                                                            stretch (um)
=========  ==============================================================  ===================================
north      ``dec_tx_*``                                                    x 170.683 to 278.783
north      ``dec_rx_*``                                                    x 290.161 to 398.261
west       ``clk_core``, ``clk_l25``, ``clk_l10``, ``clk_m25``,            y 89.748 to 125.647
           ``clk_m10``, ``cfg_clk``, ``rst_core_n``, ``test_mode``,
           ``scan_en``, ``scan_in_top``, ``scan_out_top``
west       ``s_axil_*``, ``s_axil_aresetn`` among them                     y 137.614 to 269.244
south      ``serdes_rxd[32c+31:32c]``                                      x 13.166 to 29.496, plus 70.320 c
south      ``rst_line_n[c]``, ``scan_in_ch[3c+2:3c]``,                     x 30.662 to 35.328, plus 70.320 c
           ``scan_out_ch[3c+2:3c]``, ``rst_mac_n[c]``
south      ``mac_rxc[8c+7:8c]``, ``mac_rxd[64c+63:64c]``                   x 36.494 to 69.154, plus 70.320 c
east       none
=========  ==============================================================  ===================================

The south stretches repeat the slice's south pin groups at the same shares of
its width. A channel port therefore lies under its slice pin or within one
track (0.096 um) of it. The slice pin order is in :doc:`interface` and in
``rxpcs_slice_pins.tsv``.

Clocks
------

=============  ===  ===================================  ===================  ===================
port           dir  period                               setup uncertainty    source
=============  ===  ===================================  ===================  ===================
``clk_core``   in   1,000 ps, 10,000 ps in shift         30 ps, 300 in shift  chip core clock
``clk_l25``    in   1,241.212 ps                         37.3 ps              receive PLL
``clk_l10``    in   3,103.03 ps                          93.1 ps              receive PLL
``clk_m25``    in   2,560 ps                             76.8 ps              MAC PLL
``clk_m10``    in   6,400 ps                             192 ps               MAC PLL
``cfg_clk``    out  2,000 ps, ``clk_core`` in shift      60 ps, 600 in shift  ``clk_cfg`` forwarded
=============  ===  ===================================  ===================  ===================

Hold uncertainty is 10 ps on every clock. ``clk_core`` must run through every
reset. The line and MAC clocks are asynchronous to ``clk_core`` and to each
other, and all four must run in every functional mode, because each channel
picks its own rate. The line clocks may be 100 ppm off nominal and the MAC
clocks up to 1% slow. ``clk_cfg`` is ``clk_core`` divided by two inside the
block. Clock the AXI4-Lite master with ``cfg_clk``.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's budgets cap the insertion delay at 600 ps, or 700 ps for
``clk_cfg``, and the skew at 80 ps within a slice and 100 ps across the
levels. The insertion delay runs from the block's clock pin to the clock pin
of each flop, latch or SRAM, taken as the late arrival at the slow corner with
the 5% derate. For ``clk_cfg`` it runs from the ``clk_core`` pin through the
divider. The first table gives the earliest and latest sink over the top and
all eight slices, and the second the skew, both measured by ``make
flat-timing`` in run R28.

============  =====  ========================  ========================  ========================
clock         cap    func25 (ps)               func10 (ps)               shift (ps)
============  =====  ========================  ========================  ========================
``clk_core``    600  379.7 to 424.2            379.7 to 424.2            369.0 to 419.9
``clk_l25``     600  435.1 to 456.8            454.6 to 456.8, mux only  454.6 to 456.8, mux only
``clk_l10``     600  449.3 to 452.8, mux only  431.5 to 452.8            449.3 to 452.8, mux only
``clk_m25``     600  396.4 to 406.9            405.0 to 406.9, mux only  405.0 to 406.9, mux only
``clk_m10``     600  416.4 to 421.7, mux only  401.8 to 421.7            416.4 to 421.7, mux only
``clk_cfg``     700  384.7 to 389.1            384.7 to 389.1            not defined
============  =====  ========================  ========================  ========================

A figure marked "mux only" covers the two synchronizer flops of each slice's
clock mux alone, because the mode does not select that clock. In shift every
mux and the divider pass the ``clk_core`` pin, and ``clk_core`` then clocks
all scan flops, the configuration registers among them.

============  ==================================  ==================================
clock         skew within a slice, worst copy     skew across the levels
              (func25, func10, shift, ps)         (func25, func10, shift, ps)
============  ==================================  ==================================
``clk_core``  16.7, 16.7, 16.8                    44.5, 44.5, 51.0
``clk_l25``   19.6, 0.0, 0.0                      21.7, 2.2, 2.2
``clk_l10``   0.0, 17.8, 0.0                      3.5, 21.3, 3.5
``clk_m25``   8.6, 0.0, 0.0                       10.5, 1.9, 1.9
``clk_m10``   0.0, 14.6, 0.0                      5.3, 19.9, 5.3
``clk_cfg``   none in the slices                  4.4, 4.4, not defined
============  ==================================  ==================================

All these figures are inside the specification's budgets. The ``clk_core``
insertion delay is 145 ps or more below the 570 ps that the specification plans
(300 ps of top trunk and 270 ps in the slice). Balance your decoder, SerDes,
MAC and AXI4-Lite clocks to the reference points of the port budgets below, not
to the plan.

Port budgets
------------

Each budget counts from a clock arrival inside the block, not from the clock
pin:

* A budget on a clock that reaches registers of the top counts from the mean
  arrival of that clock at its registers. The written constraints name the
  register nearest that mean.
* The line and MAC clocks reach only the slices, so their budgets count from
  the arrival at a slice's clock pin, the one nearest the mean over the eight
  slices.
* ``cfg_clk`` reaches no register. Its budgets count from its edge at the
  ``cfg_clk`` pin.

An input delay is the time after the reference edge at which data arrives at
the pin. An output delay is the time before the next edge by which the block
must have driven the pin, and its minimum of 0 ps is the hold check. The
budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every
output carries 10 fF. The figures below hold in func25 and func10, and where they differ the
func25 figure comes first.

===============================================  ===========================  ==================  ==================  ==========================
ports                                            clock                        input min, max      output min, max     reference
===============================================  ===========================  ==================  ==================  ==========================
``dec_rx_*``, ``dec_tx_ready``                   ``clk_core``                 500, 500 ps                             mean register arrival
``dec_tx_*``, ``dec_rx_ready``                   ``clk_core``                                     0, 500 ps           mean register arrival
``s_axil_*`` inputs                              ``cfg_clk``                  800, 800 ps                             ``cfg_clk`` pin
``s_axil_*`` outputs                             ``cfg_clk``                                      0, 800 ps           ``cfg_clk`` pin
``serdes_rxd``                                   ``clk_l25``, ``clk_l10``     560, 560 ps and                         slice clock pin
                                                                              1,400, 1,400 ps
``mac_rxd``, ``mac_rxc``                         ``clk_m25``, ``clk_m10``                         0, 1,020 ps and     slice clock pin
                                                                                                  0, 2,560 ps
``scan_in_top[2:0]``, ``scan_out_top[2:0]``      ``clk_core``                 0, 350 ps           0, 350 ps           mean register arrival
``scan_in_top[3]``, ``scan_out_top[3]``          ``cfg_clk``                  0, 350 ps           0, 350 ps           ``cfg_clk`` pin
``scan_in_ch[3c]``, ``scan_out_ch[3c]``          ``clk_l25``, ``clk_l10``     0, 350 ps           0, 350 ps           slice clock pin
``scan_in_ch[3c+1]``, ``scan_out_ch[3c+1]``      ``clk_m25``, ``clk_m10``     0, 350 ps           0, 350 ps           slice clock pin
``scan_in_ch[3c+2]``, ``scan_out_ch[3c+2]``      ``clk_core``                 0, 350 ps           0, 350 ps           mean register arrival
===============================================  ===========================  ==================  ==================  ==========================

In shift every port above except the ``cfg_clk`` group is timed on
``clk_core`` at 10 ns, from the mean ``clk_core`` arrival at the registers,
with the func25 figures. ``cfg_clk`` then forwards the ``clk_core`` pin.

The resets and test controls have no port budget.

=====================================  ================================================================
ports                                  timing
=====================================  ================================================================
``rst_core_n``, ``s_axil_aresetn``     asynchronous, every path from the pin bounded to 1,000 ps
                                       without clock latency, no hold check
``rst_line_n``, ``rst_mac_n``          asynchronous, the paths to the slices' reset pins bounded to
                                       1,000 ps without clock latency, no hold check
``test_mode``                          static, 0 in func25 and func10, 1 in shift
``scan_en``                            static in every timed mode, 0 in func25 and func10, 1 in shift
=====================================  ================================================================

The hand-off constraints of each mode name the reference pin of every budget,
so your timing of the block with its views and those constraints uses the
same references.

Resets
------

No order is required between ``rst_core_n``, ``s_axil_aresetn``,
``rst_line_n`` and ``rst_mac_n``, and at power-up you can release them
together. Each one asserts asynchronously and releases through a synchronizer
in its own domain. The effect of each is given in Resets in
:doc:`specification`. Around them you must do the following:

* Keep ``clk_core`` running. While ``rst_core_n`` is low, ``clk_cfg`` and
  ``cfg_clk`` stop low.
* Reset the decoder with ``rst_core_n``, so that no codeword sent before a
  core reset returns after it.
* Expect no AXI4-Lite ready or response while ``s_axil_aresetn`` is low or
  ``cfg_clk`` is stopped. After a reset a ready can stay low for up to three
  cycles of its clock while the synchronizer releases.
* Write ``CTRL`` again after ``s_axil_aresetn``, which disables every channel
  and returns it to 25G. The counters keep their values. A core reset clears
  the counters and keeps the configuration.
* ``rst_line_n[c]`` and ``rst_mac_n[c]`` act on channel c alone. A MAC reset
  flushes the channel, and a long one makes the channel drop whole codewords
  at its codeword buffer, counted in ``CW_DROPPED``.
* Hold every reset inactive while the chains shift.

Test
----

In shift, ``test_mode`` and ``scan_en`` are high and ``clk_core`` runs at
100 MHz. Hold both at 0 in the functional modes. The chains are stitched
after the floorplan and exist only in the placed and routed netlists. The
RTL ties ``scan_out_top`` and ``scan_out_ch`` low. The chains below are those
that placement recorded in ``build/<level>/place/scan_chains.json`` in run
R28.

================  ==========================================  ======  ================  ==========================  =======
chain             ports                                       flops   clock in shift    clock domain in function    inverts
================  ==========================================  ======  ================  ==========================  =======
slice c, line     ``scan_in_ch[3c]`` to ``scan_out_ch[3c]``    2,875  ``clk_core``      line clock of c             yes
slice c, MAC      ``scan_in_ch[3c+1]`` to                        594  ``clk_core``      MAC clock of c              no
                  ``scan_out_ch[3c+1]``
slice c, core     ``scan_in_ch[3c+2]`` to                      1,879  ``clk_core``      ``clk_core``                yes
                  ``scan_out_ch[3c+2]``
top 0             ``scan_in_top[0]`` to ``scan_out_top[0]``    3,495  ``clk_core``      ``clk_core``                yes
top 1             ``scan_in_top[1]`` to ``scan_out_top[1]``    3,495  ``clk_core``      ``clk_core``                yes
top 2             ``scan_in_top[2]`` to ``scan_out_top[2]``    3,495  ``clk_core``      ``clk_core``                yes
top 3             ``scan_in_top[3]`` to ``scan_out_top[3]``      129  ``clk_core``      ``clk_cfg``                 yes
================  ==========================================  ======  ================  ==========================  =======

Every scan flop is an ``SDFH``, which has only the inverting output ``QN``, so
each stage inverts its scan input. A chain of odd length therefore inverts
from its input to its output. The routed top has only buffers between the
channel scan ports and the slice pins, and each channel chain therefore
inverts as the slice's does. No chain crosses from a slice into the top.

The synchronizer stages, the reset synchronizers, the clock muxes and the
divider stay off the chains, and the SRAMs have no test access. No mode times
capture with ``test_mode`` high and ``scan_en`` low, or the switch of
``scan_en``. Time the capture cycle of your scan test with constraints of
your own.

Power and IR drop
-----------------

The top's grid has M1 and M2 rails on every row, M5 and M6 straps as in the
slice, M7 straps, and an M8 and M9 mesh that carries only the supply. The
slice's grid ends in M6 straps, which are its supply pins, and the top
joins them from M7. Over each SRAM, M5 straps join the macro's M4 supply pins.
The block's supply pins are the M9 straps.

======================  ==========  ============  ==========  ==========
straps                  width (um)  spacing (um)  pitch (um)  offset (um)
======================  ==========  ============  ==========  ==========
M5                      0.120       0.144         4.32        1.08
M6                      0.288       0.192         5.4         1.35
M7                      0.544       0.512         10.8        2.0
M8, M9                  1.6         1.6           10.8        4.0
M5 over the SRAMs       0.120       0.555         1.35        1.0
======================  ==========  ============  ==========  ==========

The specification limits the static IR drop to 3% of the supply on each rail
(18.9 mV at 0.63 V). Because the levels' drops add, the limit is split into 2%
(12.6 mV) for the top, from the bumps to the slices' M6 pins and the SRAMs'
pins, and 1% (6.3 mV) for the slice, from its M6 pins to its cells.

No bump map was known when the block was laid out, so the top's drop is
analysed with assumed bumps. ``make bump-sources`` writes them to
``signoff/rxpcs_top_bumps.toml`` from the M9 straps of the floorplan. Each rail
has its bumps on a 50 um square grid, with VSS half a pitch off VDD in both
directions. Each bump is a 16 um pad, and every M9 strap of its rail under the
pad is fed at five points spread over the pad's width, or the nearest strap
where none lies under it. The file written at commit ``220ac86`` holds 66 VDD
bumps with 480 feed points and 55 VSS bumps with 400.

Your bump map replaces the assumed one. Give the feed points of your bumps on
the M9 straps in the same form and analyse the top's drop again, because the
block's IR figures hold only for the assumed map.

Results
-------

``make flat-timing`` in run R28 times the top with
its eight slices as one netlist, with the parasitics of both levels. Every
total negative slack is 0.

=========  ===============  ==============  ===============  ==============
mode       setup, SS (ps)   hold, SS (ps)   setup, FF (ps)   hold, FF (ps)
=========  ===============  ==============  ===============  ==============
func25     +80.1            +36.1           +244.1           +10.3
func10     +80.1            +36.1           +244.1           +10.3
shift      +235.3           +36.1           +619.2           +10.3
=========  ===============  ==============  ===============  ==============

The sizes come from synthesis of the present RTL, from the placed netlists
and from ``make physical-checks`` on the same layout. Cell counts leave out
taps and fillers.

=================================  ======================  ==========================
figure                             ``rxpcs_slice``         ``rxpcs_top``
=================================  ======================  ==========================
standard cells after synthesis     15,525                  33,089
standard cells after placement     16,972                  59,093
standard cells after routing       20,378                  73,597
die                                58.320 x 113.400 um     568.944 x 299.160 um
routed utilization of the core     57.7%                   58.3%, with the SRAMs and
                                                           the slices' outlines
SLVT cells after routing           402 (2.0%)              4,053 (5.5%)
=================================  ======================  ==========================

The routed block has 236,621 standard cells, 3.07% of them SLVT against the
specification's cap of 32%. The IR drop of each level and of both together,
the power and the sign-off slacks of each level are those of the sign-off
run recorded in ``runs/signoff.csv``.

Estimates from the SRAM models
------------------------------

The kit's ``fakeram_256x128`` and ``fakeram7_64x256`` come with one typical
Liberty view and an abstract, and no layout. Every figure that depends on
them is an estimate:

* SRAM timing. The one view is read at the slow and fast corners alike, and
  the constraints derate the SRAM cell delays by 10% either way. The decoder
  read path, the payload buffer reads and the load of the SRAM clock pins on
  the ``clk_core`` tree rest on it.
* SRAM power. Each ``fakeram_256x128`` is assumed to draw 6 mW and each
  ``fakeram7_64x256`` 5 mW, 136 mW for the 24 macros.
* IR drop. The top's drop carries these currents at the SRAM pins.
* Layout. The top's GDS holds the SRAMs as their abstracts, and DRC and LVS
  inside them wait for the real macros.

Once your SRAMs' views are known, analyse the top's timing, power and IR drop
again with them.
