R09 Whole sign-off of the top
=============================

The top of R08, rebuilt at commit ``a09e059`` on the slice of R07, was judged
by ``signoff run signoff/rxpcs_top.toml --record -j 8`` (135 minutes),
with the slice's views of ``a09e059``. A clean rebuild of both levels from the
committed scripts in a separate build folder gave byte-identical DEF files
and netlists of both levels and identical slice views, so the run judges what
the committed files build. Excerpt of the verdict:

::

   PASS  size         2 of 2       PASS  drc          3 of 3
   PASS  structure    7 of 7       PASS  parasitics   3 of 3
   PASS  design       14 of 14     PASS  electrical   19 of 19
   PASS  equiv        6 of 6       PASS  slack        63 of 63
   PASS  coverage     3 of 3       PASS  corners      14 of 14
   PASS  bench        19 of 19     FAIL  ir           0 of 2
   PASS  rtl          7 of 7       PASS  macros       15 of 15
   PASS  placement    4 of 4       PASS  exceptions   3 of 3
   PASS  gatesim      24 of 24     PASS  clocks       21 of 21
   PASS  crossings    8 of 8       PASS  constrained  26 of 26
   PASS  mutants      2 of 2       PASS  sdc          33 of 33
   PASS  lvs          7 of 7       PASS  routing      6 of 6
   PASS  power        7 of 7       PASS  levels       1 of 1
   PASS  grid         7 of 7       PASS  goals        1 of 1
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rxpcs_top (not signed off): 28 passed; failed: ir; not
   applicable: frozen, antenna, rebuilt, faults, record

The run took 8,073 s, with the routing check last.

==========================  =========================================
figure                      result
==========================  =========================================
setup, func25 and func10    SS +84.6, TT +196.5, FF +250.9 ps
setup, shift                SS +451.6, TT +620.6, FF +715.2 ps
hold, every mode            SS +34.3, TT +21.4, FF +12.1 ps
clock latency (latest)      410.5 ps, top registers
port skew                   29.0 ps (30 ps)
clock slew (TT)             27.5 ps (60 ps)
power (sustained run)       282.2 mW, of which 249.0 mW in the SRAMs
                            and slices
IR drop                     2.07% (14.5 mV) on VSS, 2.03% on VDD (2%)
cells                       32,345 logic, 76,058 placed; 155,889 with
                            the slices
utilization                 59.3% of the core, macros included
router violations           0
lines, branches covered     99.3%, 97.9%
mutants killed              86.7% (control 80.0%)
==========================  =========================================

The top's own clock skew figure, 330 ps, counts the divider register, which
is clocked from the core tree's root on purpose (R08). The slices are timed
by their views, so these slack figures leave out the paths inside them; the
flat timing below covers those. DRC ran the deck on a fifth of the die's
windows, and 190,689 markers in the rules that stock blocks break too are not
judged. The SRAMs are black boxes in the GDS.

Two earlier attempts on the same layout were stopped and are not counted.
The first showed a loop through ``cfg_clk`` in the written netlist (the port
buffer's input net kept the port's name) and unlisted unread inputs and
constant outputs; ``structure``, ``equiv``, ``rtl`` and ``gatesim`` failed on
them. The second showed the slices' reset pins as reset crossings that end on
no flip-flop, and a minimum period of 1,560 ps on each slice's ``clk_core``
pin: the slice's view held the period of every mode, in which ``clk_core``
also clocks the line and MAC registers through the muxes' test inputs. The
views now carry the functional period (748.5 ps at the slow corner), and
the reset pins are listed as crossings that the slice's own run checks.

IR drop
-------

The drop misses the top's 2% share by a small margin:

::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.0291 % (at most 2), 14.2 mV at u_payload_buffer_4.u_sram.u_macro
         fail drop/VSS: 2.0699 % (at most 2), 14.5 mV at u_codeword_buffer_0.u_sram_even.u_macro

The worst points are SRAM supply pins, fed from the bumps (50 um pitch for
each rail, five points under each 16 um pad) through M9, M8 and M7 and the
SRAMs' own M5 straps. Not tried yet: a denser M5 grid over the SRAMs, wider
M7 straps, or more feed points under each pad.

Own checks on the same database
-------------------------------

``make flat-timing`` (six sessions, about 30 minutes), ``make
physical-checks`` and ``make scan-shift LEVEL=rxpcs_top`` ran on the same
routed files.

===============================  ===========================  ===========
figure                           result                       limit
===============================  ===========================  ===========
flat setup, func25, SS           -246.7 ps                    0
flat setup, func10 / shift, SS   +63.9 / +331.4 ps            0
flat setup, FF, every mode       +235.3 ps or more            0
flat hold, every mode            SS +34.9, FF +12.4 ps        0
insertion, latest clock          432.8 ps (``clk_l10``)       600 ps
insertion, ``clk_cfg``           442.4 ps                     700 ps
skew within a slice copy         27.6 ps (``clk_l10``)        80 ps
skew across levels               64.6 ps (``clk_core``)       100 ps
SLVT share                       2.93%                        32%
IR drop, slice + top             0.225% + 2.070% = 2.29%      3%
utilization                      slice 68.0%, top 59.3%
scan chains                      28 of 28 shift               all
===============================  ===========================  ===========

The flat setup miss in func25 lies on the scan inputs of the slices' line
chains: from ``scan_in_ch[3c]`` to the SI pin of the chain's first flop,
captured by ``clk_l25`` (1,241 ps). The top's hold repair put about 900 ps of
buffers on these inputs against the slice view's hold arc, with the port
budget counted from the top's own arrival of ``clk_l25``. In the flat
netlist the budget counts from the slices' line flops, about 190 ps later,
and the buffers then break setup. Each level passes on its own budget; the
two budgets disagree for a port whose registers are all inside the slices.
It is listed in ``signoff/pending`` under ``flat-timing``.
