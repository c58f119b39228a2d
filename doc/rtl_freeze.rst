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
