R06 Whole sign-off of the slice
===============================

The slice was rebuilt from commit ``59ce2cc`` (RTL with the assertions that
wait for a reset) and the layout scripts of ``08aeb43`` in the default build,
then judged by a whole run of ``signoff run signoff/rxpcs_slice.toml -j 8``
(41 minutes with other runs beside it). The bench files in the working tree
held directed cases being added at the time; the bench check passed with
them. Excerpt of the verdict:

::

   PASS  placement    4 of 4       PASS  slack        54 of 54
   PASS  size         2 of 2       PASS  grid         7 of 7
   PASS  design       14 of 14     PASS  routing      6 of 6
   PASS  structure    6 of 6       PASS  crossings    16 of 16
   PASS  equiv        5 of 5       PASS  bench        19 of 19
   PASS  lvs          7 of 7       PASS  power        7 of 7
   PASS  electrical   19 of 19     PASS  exceptions   3 of 3
   PASS  parasitics   3 of 3       PASS  constrained  26 of 26
   PASS  corners      14 of 14     PASS  clocks       27 of 27
   PASS  sdc          33 of 33     PASS  coverage     3 of 3
   PASS  ir           2 of 2       PASS  drc          3 of 3
   PASS  mutants      2 of 2
   FAIL  gatesim      24 of 25
         fail pending/*: nothing fails under the pending row rxpcs_slice:gatesim
   OPEN  record       0 of 1
   SIGNOFF FAIL rxpcs_slice: 25 passed; failed: gatesim; open: record

Gate simulation itself passed on the synthesized and the routed netlist from
every start, so the assertion fix of ``59ce2cc`` holds, and the only failure
is the pending row that it made stale. The row is removed. The run was not
made with ``--record``, so ``record`` stays open in ``signoff/pending``.

=========================  =======================  ==========================
figure                     result                   limit
=========================  =======================  ==========================
setup, func25 and func10   SS +143.9, TT +223.4,    0
                           FF +261.1 ps
setup, shift               SS +312.8, TT +540.7,    0
                           FF +663.1 ps
hold, every mode           SS +44.2, TT +25.8,      0
                           FF +13.0 ps
clock latency (mean)       233.5 ps                 270 ps in the slice
clock skew                 25.6 ps                  80 ps
port skew                  10.7 ps                  30 ps
clock slew (TT)            27.0 ps                  60 ps
IR drop                    0.22% (1.57 mV)          1%
power (sustained run)      5.61 mW
cells                      15,462 logic, 20,029     50,000 planned
                           placed
utilization                67.6%
=========================  =======================  ==========================

DRC ran the deck on 36 of the die's 66 windows, and 15,463 markers in 13
rules that stock blocks break too are not judged. ASAP7 has no LVS deck: the
GDS's metal and vias were traced to the cells' pins, and no device was
extracted. The kit has no antenna rules.
