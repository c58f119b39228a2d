R10 Slice outline from the placed area
======================================

The slice's core was sized from the synthesized, pre-scan cell area
(2,737 um2 at 52%). The scan swap, the port and enable buffers and the taps
then brought the placed area to 3,239 um2, 61.4% of the core (R03), and the
routed slice reached 68.0% (R07). The architecture places the slices at 52%
because the line shifters are wire-bound, and the utilization item of ``make
physical-checks`` passed whenever the core was not empty, so the miss was
never flagged.

The floorplan script now sizes the core from the area that is placed: the
synthesized area, every flop counted at the area of its scan twin, one buffer
for each port and each scan enable branch, and the taps. The shape stays at
1:2 and the pin stretches stay where they were. The utilization item holds
the placed, scan-inserted slice to 52% +/- 2 points, and reports the routed
figures of both levels beside it. It failed at 62.4% on the slice of the
previous outline and at 54.0% on a first sizing that left out the buffers.

The run is the layout of commit ``64ed237`` in the development build, redone
at ``bc29ac8`` (R11) with the same floorplan and placement. Floorplan and
check lines:

::

   flow: synthesized 2738.7 um2, scan twins and buffers 462.2 um2 (394 port and 238 enable buffers), taps 37.3 um2, placed 3238.3 um2
   flow: core 56.160 x 110.700 um, die 58.320 x 112.860 um (6582.0 um2), utilization 52.1%
   PASS utilization/slice_placed: placed: 53.0% of the 56.2 x 110.7 um core (6216.9 um2): cells 3257.0 um2, taps 35.9 um2
   utilization/slice routed: 57.6% of the 56.2 x 110.7 um core (6216.9 um2): cells 3544.2 um2, taps 35.9 um2

The top's die follows from the slice, with 12 um channels between the
columns:

::

   flow: slice 58.320 x 112.860 um, column pitch 70.320 um, die 568.944 x 298.620 um

=============================  ====================  ====================
figure                         before (R07, R09)     after
=============================  ====================  ====================
slice die                      5,611.8 um2           6,582.0 um2
                                                     (6,300 to 6,900)
slice placed utilization       61.4%                 53.0% (52 +/- 2)
slice routed utilization       68.0%                 57.6%
slice setup, flow, SS          +166.4 ps             +159.8 ps
slice hold, flow, FF           +13.5 ps              +11.8 ps
top die                        154,245 um2           169,898 um2
                                                     (at most 180,000)
top channels                   12 um                 12 um
=============================  ====================  ====================

The slice's slack figures after the change are the final stage's own
report, timed on the SPEF read back (R11); the sign-off figures of this
outline are in R13.
