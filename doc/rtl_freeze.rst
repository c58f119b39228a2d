RTL freeze
==========

The RTL is frozen at commit ``f48d132`` (the MAC port drives the idle word
while its domain is in reset). From this commit on, a change to ``rtl/``,
``models/`` or the design descriptions in ``designs/`` needs a reason from a
report, a review or a failing test, given in its commit message and in the
run record that follows it.

Both levels were built from the frozen RTL to GDS. The figures below come
from the recorded whole sign-off run of the slice (R07) and from the layout of
the top (R08, R09).

=============================  ==========================  ==========================
figure                         ``rxpcs_slice``             ``rxpcs_top``
=============================  ==========================  ==========================
cells after synthesis          15,448                      32,354 (10,472 registers),
                                                           slices not counted
cells placed and routed        20,375 (fillers, decaps     76,058 (fillers, decaps and
                               and taps not counted)       taps not counted)
outline                        53.568 x 104.760 um die,    530.928 x 290.520 um die,
                               51.408 x 102.600 um core    528.768 x 288.360 um core
utilization                    68.0% of the core           59.3% of the core, with the
                                                           slices' outlines and the
                                                           SRAMs as macro area
SLVT share                     1.8% of cells               2.9% of the cells of the top
                                                           and eight slices
=============================  ==========================  ==========================

The slice is placed eight times in one row along the top's south edge at a
column pitch of 65.568 um, with 12 um channels between the slices. The
utilization and SLVT figures are those of ``make physical-checks`` on the
routed databases.

Changes after the freeze
------------------------

================  ============================================================
commit            change and reason
================  ============================================================
``5e2a5bc``       The decoder return path reads ``dec_rx_eof`` and counts
                  malformed returns in ``RET_MALFORMED``. A review found that
                  a return of 66 or 68 beats, a ``dec_rx_sof`` inside a
                  codeword or a tag with nothing in flight was handled in a
                  way that the specification did not state (review row S8,
                  bench run ``malformed``). The top has 32,576 cells after
                  synthesis with this change.
``aab4c7e``       The five error counters hold 65,535 until the next core
                  reset (release 1.1's rule, which release 1.1 made as an ECO
                  of the routed top, now in ``axil_registers.sv``).
``6d6924a``       ENABLE and THRESHOLD reach the line domain as one word,
                  synchronized bit by bit and taken only when two line edges
                  in a row show it alike, and no reset clears the line copies.
                  A line reset or a rate switch had reset THRESHOLD to 4, and
                  the line domain had sampled THRESHOLD with no synchronizer
                  (bench run ``threshold_reset`` and the crossing check fail
                  without the change).
``f4d7e61``       The payload buffer raises a cut event when its clear finds
                  a payload released or in hand, and RET_DROPPED counts it, by
                  two in a cycle with a drop of the return path. A payload
                  that a flush cut before its last word reached the slice
                  counted nowhere (bench run ``reset_mac_counts``).
``2452684``       The shadow load is the longer of a payload's MAC time and
                  the span from its landing until its last row is read, which
                  set ``DRAIN_CYCLES_10G`` to 1,448 and kept
                  ``DRAIN_CYCLES_25G`` at 595. With 1,378 at 10G, grants one
                  load apart after a flush, a decoder stall or a late grant
                  let a payload land on unread rows of the one before (bench
                  runs ``drain_flush`` and ``drain_stall``, which fail
                  without the change).
``ffcf869``       The last row span is the sum of terms counted from the RTL,
                  74 core cycles and 203 MAC cycles, and the load is the
                  longer span less the 2 cycles from a grant to its shadow
                  load: ``DRAIN_CYCLES_25G`` is 597 and ``DRAIN_CYCLES_10G``
                  1,446 (Shadow fill in the specification). The span used
                  before was about 2 core cycles and 1 MAC cycle short, and
                  at 25G only those 2 cycles covered it.
``ba1c849``       A line reset clears the line copy of ENABLE, so the first
                  configuration word taken after the release brings both
                  ENABLE and THRESHOLD. The line clock stops during a line
                  reset, and the copy had kept its value from before the
                  reset or from power-on, so an old or random THRESHOLD
                  judged after a CTRL write made during the reset (bench runs
                  ``config_line_reset`` and ``config_power_up``, which fail
                  without the change, and the ``delimiter`` gate simulation
                  of run R23).
================  ============================================================

The slice's outline changed after the freeze as well, from the core sizing
above to 52% of the placed, scan-inserted area (run R10): the die is now
58.320 x 112.860 um, the top's die 568.944 x 298.620 um with a column pitch
of 70.320 um. The table above keeps the figures of the frozen layout, and the
README gives those of the last sign-off run.
