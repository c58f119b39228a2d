R18 Release bars of release 1.1
===============================

``make signoff`` with ``SIGNOFF_FLAGS=--release`` in the clone of R17, pulled
to commit ``19923cc`` (``THREADS=8``, ``SIGNOFF_THREADS=4``,
``SIGNOFF_TOP_THREADS=6``, empty ``HOME``). The commits since ``7e10a54``
change no input of a layout stage, so make took the three routed databases
of R17 from the build folder, ran the sign-off command on the three levels
with the release bars, which compare each figure with the record in
``runs/signoff.csv`` and fail on any open item, and ran every own check of
both tops again. It started at 03:12.

It ended at 05:22 with exit 2, since one level failed::

   SIGNOFF PASS rxpcs_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxpcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rxpcs_top_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

   signoff: pass bumps, eco1-equiv, flat-timing-eco1, flat-timing, four-state-eco1, four-state,
            layout-eco1, layout, physical-checks-eco1, physical-checks, rate-switch-eco1,
            rate-switch-sdf, rate-switch, rxpcs_slice, rxpcs_top, scan-shift-eco1,
            scan-shift-rxpcs_slice, scan-shift-rxpcs_top, view-agreement-eco1, view-agreement
   signoff: FAIL rxpcs_top_eco1

The slice and release 1.0's top passed the release bars, ``record`` among
them (18 of 18 figures each against ``runs/signoff.csv``). Release 1.1's top
passed every check, ``record`` with 18 of 18 figures against R17's rows
among them, but ``goals``: with ``--release`` the two open goal rows of
``signoff/pending`` (352 cells added against 300, 1,342 nets rerouted against
1,000) fail, as the command does with any open item in a release run. Every
own check of both tops passed again.

A first release run at ``4ee6bd2``, started at 02:40 in the same clone, ran
beside a CI check of another clone. The machine (47 GB) ran out of memory at
about 02:51 and killed the ECO'd top's sign-off run (exit 137, after
``frozen``) and one synthesis job. That run was stopped and is not counted;
the run above ran alone. Each top's sign-off run takes up to 12 GB and its
layout sessions up to 6 GB.
