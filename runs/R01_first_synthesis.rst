R01 First synthesis
===================

Both levels were synthesized at the slow corner with LVT, RVT and SLVT cells,
the slice at ``FIFO_DEPTH`` 4, 8 and 12. The log is ``tools/logs/first_synthesis.txt``.

=====================  ========  ==========  ==========  ============================
level                  cells     registers   area (um2)  slack, estimate of the layout
=====================  ========  ==========  ==========  ============================
slice, depth 4         12,383    3,263       1,964       +12 ps
slice, depth 8         13,811    4,339       2,349       +10 ps
slice, depth 12        15,457    5,415       2,737       +17 ps
top (slices as boxes)  31,326    10,472      39,288      +6 ps
=====================  ========  ==========  ==========  ============================

No allowed depth brings the slice near the 25,000-cell estimate, so
``FIFO_DEPTH`` is 12, the nearest. The correlator came out at 4,800 cells
against its estimate of 10,000 when synthesized alone.
The top is 31,300 cells against 18,000: the
output stage (eight entries of 261 bits), the 64 counters and the wide
enabled registers are built as flops with multiplexers, since synthesis infers
no clock gates. Both levels stay under the locked planned sizes (50,000 and
36,000 cells).

SLVT cells are 1.1% of the slice and 0.3% of the top, against a cap of 32%.
Equivalence of each synthesized netlist with the RTL was proved (exit 0), and
of the placed slice after the scan swap and stitching, with the 871 tap cells
as the only instances without a match.
