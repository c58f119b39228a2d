R07 Recorded sign-off of the slice
==================================

The slice was rebuilt from placement at commit ``f48d132`` (the MAC port
drives the idle word while its domain is in reset) with the layout scripts of
``8add644``, all stages at 8 threads, and judged by a whole run of
``signoff run signoff/rxpcs_slice.toml --record -j 6`` (40 minutes, with the
top's layout running beside it). Its figures are in ``runs/signoff.csv``.
Excerpt of the verdict:

::

   PASS  placement    4 of 4       PASS  slack        54 of 54
   PASS  size         2 of 2       PASS  power        7 of 7
   PASS  structure    6 of 6       PASS  crossings    16 of 16
   PASS  design       14 of 14     PASS  exceptions   3 of 3
   PASS  lvs          7 of 7       PASS  constrained  26 of 26
   PASS  grid         7 of 7       PASS  clocks       27 of 27
   PASS  routing      6 of 6       PASS  sdc          33 of 33
   PASS  equiv        5 of 5       PASS  bench        19 of 19
   PASS  electrical   19 of 19     PASS  coverage     3 of 3
   PASS  parasitics   3 of 3       PASS  ir           2 of 2
   PASS  corners      14 of 14     PASS  gatesim      24 of 24
   PASS  drc          3 of 3       PASS  mutants      2 of 2
   PASS  rtl          6 of 6
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxpcs_slice: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

Two attempts before it were stopped and are not counted. The first read a
GDS left from an older build: the ``views`` target needs only the final
database, so the GDS was not rebuilt, and ``lvs`` failed with 140,406 cells
that differ between the GDS and the database. ``make signoff`` builds the
``final`` target, which includes the GDS, so a release run is not exposed to
this. The second was stopped when a run of the top at 6 threads rebuilt the
slice under it, because the stages' stamps include the thread count. The
default thread count is now 8, as in CI.

==========================  ======================  ======================
figure                      R06 (RTL ``59ce2cc``)   R07 (RTL ``f48d132``)
==========================  ======================  ======================
setup, func25/func10 (SS)   +143.9 ps               +166.4 ps
setup, shift (SS)           +312.8 ps               +336.4 ps
hold, every mode (FF)       +13.0 ps                +13.5 ps
clock latency (latest)      233.5 ps (mean)         242.7 ps
clock skew                  25.6 ps                 33.6 ps
port skew                   10.7 ps                 7.8 ps
clock slew (TT)             27.0 ps                 26.3 ps
IR drop                     0.22%                   0.22% (1.57 mV)
power (sustained run)       5.61 mW                 5.62 mW
cells                       15,462 logic            15,443 logic, 20,375 placed
utilization                 67.6%                   68.0%
lines, branches covered                             99.2%, 97.8%
mutants killed                                      93.3% (control 80.0%)
==========================  ======================  ======================

The IR drop is fed over the slice's own M6 pins, with ideal supplies, so it
is the slice's share alone. DRC ran the deck on 36 of the die's 66 windows,
and 15,492 markers in 13 rules that stock blocks break too are not judged.
The kit has no LVS deck and no antenna rules. The mutant survivors are listed
in ``tb/README.rst``.
