R14 Sign-off of both levels from one run, repeated on commit 430e26b
====================================================================

``make signoff`` ran on a clean clone of commit ``430e26b`` with an empty
build folder and an empty ``HOME`` (``THREADS=8``, ``SIGNOFF_THREADS=4``), as
in R13. The commit changes only how the rate-switch result files name the
commit: ``make signoff`` now takes it once at its start (``RUN_COMMIT``), and
both result files of this run name ``430e26b`` without ``-dirty``.

The run took 124 minutes. The DEF and the netlist of both levels were
byte-identical to those of R13 and of the development build (sha256); the GDS
files differ only in the time stamps that the writer puts in them. The
figures that both levels' ``--record`` wrote to ``runs/signoff.csv`` were
equal to those of R13, line for line.

::

   SIGNOFF PASS rxpcs_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxpcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: pass bumps, flat-timing, four-state, layout, physical-checks, rate-switch-sdf, rate-switch,
            rxpcs_slice, rxpcs_top, scan-shift-rxpcs_slice, scan-shift-rxpcs_top
   signoff: FAIL view-agreement

The view agreement failed as in R13: 183 of 37,536 pin slacks differed by
more than 20 ps, worst 45.1 ps at ``u_slice_4/ing_index[3]`` (func25, SS,
hold). R15 found the cause on these databases. Every other figure is that of
:doc:`R13_signoff`.
