R02 First slice placement
=========================

The slice at ``FIFO_DEPTH`` 12 was placed on its designed outline (core
51.408 x 102.600 um, 52.1% of the synthesized area, height over width 2.00),
with 5,329 flops swapped for scan flops and stitched into three chains by
location. Placed timing missed in both functional modes on one group of
paths:

::

   mode func25   clk_m25   wns -295.4 ps   tns -2903.9 ps   own clock +643.5 ps
   mode func10   clk_m10   wns -250.6 ps   tns -2411.1 ps   own clock +3372.4 ps

   Startpoint: u_egress_fifo.storage[4].row_word[128]   (clk_core)
   Endpoint:   u_egress_fifo.read_empty                 (clk_m25)
   slack (VIOLATED)                                     -295.2

The paths start in ``clk_core`` and end on the egress FIFO's read pointer and
empty flag. The reinserter decides its pop from the head word of the FIFO, so
the storage reaches the read-side registers through the pop logic. The
crossing bound covered storage to the reinserter only, and these paths were
timed as ordinary ``clk_core`` to ``clk_m25`` paths.

The storage is still whenever the reader samples it, because a word is read
only after the Gray pointer that covers it has passed its synchronizer. The
FIFO's read pointer, empty flag and the ingress FIFO's read side were added to
the readers of that bound. R03 is the rerun.
