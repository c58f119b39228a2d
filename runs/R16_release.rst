R16 Release run of both levels
==============================

``make signoff`` on a clean clone of commit ``9296cf4``, with an empty build
folder and an empty ``HOME`` (``THREADS=8``, ``SIGNOFF_THREADS=4``).

The first invocation, with ``SIGNOFF_FLAGS="--record --release"``, laid out
the slice, wrote its views and GDS, and laid out the top, all from the empty
build folder. Both sign-off runs then stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make run was stopped during its own checks. The second invocation, with
``SIGNOFF_FLAGS=--release``, in the same clone, took both layouts from the
build folder (their inputs were unchanged), ran the sign-off command on both
levels with the release bars, and ran every own check again. It took 102
minutes and ended with exit 0.

::

   rxpcs_slice                               rxpcs_top
   PASS  lock         2 of 2                 PASS  lock         2 of 2
   PASS  size         2 of 2                 PASS  size         2 of 2
   PASS  structure    6 of 6                 PASS  structure    7 of 7
   PASS  design       14 of 14               PASS  design       14 of 14
   PASS  lvs          7 of 7                 PASS  equiv        6 of 6
   PASS  equiv        5 of 5                 PASS  bench        19 of 19
   PASS  routing      6 of 6                 PASS  rtl          7 of 7
   PASS  grid         7 of 7                 PASS  coverage     3 of 3
   PASS  power        7 of 7                 PASS  gatesim      24 of 24
   PASS  placement    4 of 4                 PASS  placement    4 of 4
   PASS  crossings    16 of 16               PASS  grid         7 of 7
   PASS  parasitics   3 of 3                 PASS  mutants      2 of 2
   PASS  electrical   19 of 19               PASS  crossings    8 of 8
   PASS  slack        54 of 54               PASS  drc          3 of 3
   PASS  corners      14 of 14               PASS  parasitics   3 of 3
   PASS  ir           2 of 2                 PASS  electrical   19 of 19
   PASS  coverage     3 of 3                 PASS  slack        63 of 63
   PASS  bench        19 of 19               PASS  corners      14 of 14
   PASS  constrained  26 of 26               PASS  macros       15 of 15
   PASS  clocks       27 of 27               PASS  lvs          7 of 7
   PASS  exceptions   3 of 3                 PASS  power        7 of 7
   PASS  sdc          33 of 33               PASS  exceptions   3 of 3
   PASS  rtl          6 of 6                 PASS  clocks       21 of 21
   PASS  gatesim      24 of 24               PASS  constrained  26 of 26
   PASS  drc          3 of 3                 PASS  sdc          33 of 33
   PASS  mutants      2 of 2                 PASS  ir           2 of 2
   PASS  goals        2 of 2                 PASS  routing      6 of 6
   PASS  record       18 of 18               PASS  levels       1 of 1
                                             PASS  goals        2 of 2
                                             PASS  record       18 of 18
   SIGNOFF PASS rxpcs_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxpcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff: pass bumps, flat-timing, four-state, layout, physical-checks, rate-switch-sdf,
            rate-switch, rxpcs_slice, rxpcs_top, scan-shift-rxpcs_slice, scan-shift-rxpcs_top,
            view-agreement

The clone lay beside the locked limits, so ``lock`` ran here (it was not
applicable in the clones of R13 and R14). ``record`` compared 18 figures of
each level with ``runs/signoff.csv``, which R13 and R14 wrote with equal
values; the file was not changed by this run. The timing and physical
figures are those of R13 and R14 (:doc:`R13_signoff`). The bench of
``a206daa`` gave new figures for the checks that the record does not hold:

==========================  ======================  ======================
figure                      ``rxpcs_slice``         ``rxpcs_top``
==========================  ======================  ======================
lines, branches covered     99.2%, 97.8%            99.4%, 98.3%
mutants caught              100% (30 of 30)         93.3% (28 of 30)
control mutants caught      100% (20 of 20)         80.0% (16 of 20)
==========================  ======================  ======================

The top's survivors were those that ``tb/README.rst`` lists: of all
modules, 13 (the output register of slice 5's overflow toggle synchronizer
inverted, proved equivalent in ``tb/README.rst``) and 28 (``~write_flush``
stuck at 0 in ``write_pending_next`` of slice 6's ingress FIFO); of control
logic, 97 (the counter sample condition on the divided clock), 98
(``write_flush`` stuck at 1 in slice 0's egress FIFO), 103 (``write_active``
stuck at 1 in slice 0's ingress FIFO) and 107 (``wr_rst_n`` stuck at 1 in
``write_leave_flush`` of slice 3's ingress FIFO), each there with its
reason.

Own checks of the run: flat timing passed (setup +49.1 ps at SS in func25 and
func10, +173.9 ps in shift, hold +11.8 ps at FF; insertion at most 457.4 ps,
``clk_cfg`` 489.7 ps; skew 27.3 ps in a slice, 47.1 ps across levels). The
view agreement passed: 37,536 of 37,536 slacks within 20 ps, worst 18.6 ps
(``u_slice_1/scan_out[2]``, shift, SS setup), as in R15. The physical checks
passed (SLVT 3.11%; slice placed at 53.0%; IR slice 0.176%, top 1.366%,
together 1.542%). The scan shift passed on 3 of 3 slice chains and 28 of 28
top chains, the four-state reset check passed, and both rate-switch runs
passed with their result files naming ``9296cf4``.
