R04 Top placement
=================

The top was placed on a die of 530.928 x 281.880 um with the slices in one
row along the south edge (column pitch 65.568 um, 12 um between slices), each
channel's payload macro and mirrored ingress pair above its slice, and the
slice taken from the abstract and slow-corner timing view of the placed slice
of R03. Placed timing (ps):

=========  ==========  ==========  ==========  ==========  ==========
mode       clk_core    clk_cfg     cfg_clk     line clock  MAC clock
=========  ==========  ==========  ==========  ==========  ==========
func25     +45.0       +268.6      +831.6      +530.9      +879.8
func10     +45.0       +268.6      +831.6      +927.8      +922.0
=========  ==========  ==========  ==========  ==========  ==========

The floorplan check passed 22 of 22 items (slice row, channel widths, pins
within each slice's span, macro orientation, halos, four chains of 3,445,
3,445, 3,445 and 128 flops, layers). The placement check first listed 26
endpoints as unconstrained: the slices' reset pins, the divider's run
synchronizer and the forwarded ``cfg_clk``. Each of the first 25 has a path
bounded by ``set_max_delay`` from an asynchronous input, and ``cfg_clk`` is
the source of a generated clock, so the check now counts such endpoints as
constrained. It still fails on an SDC that leaves endpoints unbounded.

The slice's timing view comes from the placed slice with ideal clocks, so the
slack across the slice pins is an estimate until the slice is routed. Not run:
clock tree, routing, hold, and the fast corner.
