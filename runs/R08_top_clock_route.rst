R08 Top clock trees, routing and ECO
====================================

The top was taken from placement to GDS on the slice of R07, at the layout
scripts of ``d2e18e6``, 8 threads. Four decisions
came out of it.

Clock trees
-----------

The first trees were built with the stock settings and RVT buffers. The
builder balanced the top's registers against the slices' own trees, which
their timing views give as clock-tree-path arcs, but the trunks missed their
budget and ``clk_cfg`` was far too late (slow corner, ps):

===========================  ==============  ============  ============
arrival                      first build     SLVT, fence   final
===========================  ==============  ============  ============
slice pins, ``clk_core``     337 to 372      235 to 259    252 to 263
slice pins, line and MAC     332 to 338      212 to 223    216 to 223
top registers, ``clk_core``  520 to 588      407 to 427    419 to 440
SRAMs                        542 to 606      423 to 446    439 to 457
slices' registers (views)                    384 to 432    387 to 431
``clk_cfg`` registers        1,085 to 1,105  478 to 480    451 to 452
===========================  ==============  ============  ============

Four causes were read from the paths. The RVT trunks to eight slice pins took
five levels. The 130 configuration registers stood beside the slices that
they configure, all across the die, so their tree took 17 levels and 519 ps.
The divider's output reached the select through the repair buffers of the
logic that also reads it (168 ps). The SRAMs, hung on the nearest leaf, came
50 to 80 ps after the leaf's registers. The fixes: SLVT tree cells, the
configuration registers, their reset synchronizer and the divider fenced in
the west band, the select fed by its own copy of the inverter after the
divider register, the divider register clocked from the core tree's root, and
each SRAM given a copy of its nearest leaf buffer. Across levels the core
clock then spans 56 ps at the tree, against 100 ps.

Routing
-------

Global routing of the first routed top failed (GRT-0116) with 4,534 gcell
edges short of tracks, all in the 2.16 um strip between the die's south edge
and the slices:

::

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can
   fill, up to 312% near (22.8, 2.3) um.

The slices' south ports had their buffers placed in the channels between the
slices, and their wires ran along the edge. With a 10.8 um south margin the
buffers sit in rows under their slices. Global routing then had no overflow,
and detailed routing ended with 0 violations. The die grew from 530.928 x
281.880 um to 530.928 x 290.520 um.

ECO
---

The repair at global routing left setup +45.0 ps and hold +10.2 ps (fast).
On the extracted routes, in a session with both corners, the final report
showed hold misses of up to 82 ps on paths into ``clk_cfg`` registers. A
session with the fast corner alone showed none (+12.4 ps): with both corners
loaded, the divided clock gets the slow corner's latency up to the divider.
The ECO stage, which reads the extraction of the routed database at each
corner, found no miss at its 10 ps margin and padded 1,148 narrow hold
endpoints with 971 buffers; 1,940 nets were routed again.

==============================  ============  ============
figure                          route         ECO
==============================  ============  ============
setup, slow corner              +45.0 ps      +72.4 ps
hold, fast corner (one corner)  +10.5 ps      +12.4 ps
global route overflow           0
detailed route violations       0             0
==============================  ============  ============

The slow-corner figures of the ECO are at extraction with the flow's rules.
Not run here: the sign-off command's timing, which R09 records.
