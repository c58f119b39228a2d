R03 Slice placement with the crossing bound
===========================================

The same slice with the corrected crossing bound met every clock at placement:

=========  ==========  ==========  ==========  ==========  ==========
mode       clk_core    line clock  MAC clock   other line  other MAC
=========  ==========  ==========  ==========  ==========  ==========
func25     +185.5      +280.3      +327.7      +822.0      +822.0
func10     +185.5      +735.5      +327.7      +785.4      +780.6
=========  ==========  ==========  ==========  ==========  ==========

Slacks are in ps. The line and MAC clocks of the other rate clock only the mux
enable flops in each mode.

The first run of the new placement check on this layout failed:

::

   flow: checks: 0 unmatched constraints, constraint gaps none,
         0 placement or grid faults, 11202 unconnected supply pins

The scan swap and the repair step add cells after the floorplan connected the
supplies, and those cells had their ``VDD`` and ``VSS`` pins on no net. The
floorplan and placement stages now run ``global_connect`` after they add
cells, and the check passes with no unconnected pin. Placed density is 61.4%
of the core after scan, 272 scan-enable buffers and repair.

Not run: clock tree, routing, hold, and the fast corner.
