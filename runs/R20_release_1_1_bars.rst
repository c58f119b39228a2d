R20 Release bars of release 1.1
===============================

``make signoff`` with ``SIGNOFF_FLAGS=--release`` on a clean clone of commit
``8804546``, with an empty build folder and an empty ``HOME``
(``THREADS=8``, ``SIGNOFF_THREADS=4``, ``SIGNOFF_TOP_THREADS=6``). The commits
after ``980d064``, on which R19 was made, change the tools guide and
``runs/signoff.csv`` and no input of a layout stage. From the empty build
folder the run laid out the slice and release 1.0's top again, made release
1.1's top by the ECO, ran the sign-off command on the three levels with the
release bars, which compare each figure with the record in
``runs/signoff.csv`` and fail on any open item, and ran every own check of
both tops. It started at 10:14 and ended at 13:45 with exit 0::

   SIGNOFF PASS rxpcs_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxpcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxpcs_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

   signoff: pass bumps, eco1-equiv-control, eco1-equiv, flat-timing-eco1, flat-timing,
            four-state-eco1, four-state, layout-eco1, layout, physical-checks-eco1,
            physical-checks, rate-switch-eco1, rate-switch-sdf, rate-switch, rxpcs_slice,
            rxpcs_top, rxpcs_top_eco1, scan-shift-eco1, scan-shift-rxpcs_slice,
            scan-shift-rxpcs_top, view-agreement-eco1, view-agreement

The routed files came out byte-equal to R19's, and those of release 1.0's
slice and top to R17's:

====================================  ====================================
file                                  sha256 in R19 and R20 (first 16)
====================================  ====================================
``rxpcs_slice/final/final.def``       ``8514be62b2f7d553``
``rxpcs_slice/final/final.v``         ``f9b5b833aa9b664d``
``rxpcs_top/final/final.def``         ``02e2d000abedfe44``
``rxpcs_top/final/final.v``           ``95f3820fce6e02a6``
``rxpcs_top_eco1/final/final.def``    ``06adebb489b35055``
``rxpcs_top_eco1/final/final.v``      ``d776c5753387e033``
====================================  ====================================

Release 1.1 is signed off: the three levels pass the release bars in
func25, func10 and shift, ``record`` among them (18 of 18 items at each level: 16
figures within their bounds of the rows in ``runs/signoff.csv``, the ECO'd
top's being R19's, none unlisted and none unmeasured), and
``signoff/pending`` is empty. The ECO'd top's ``goals`` and ``frozen``
lines, from its report::

   goals   cells_added     153 (at most 300)
   goals   cells_removed   0 (at most 0)
   goals   cells_moved     0 (at most 0)
   goals   nets_rerouted   592 (at most 1000)
   frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   frozen  cells_resized   0

Sign-off's figures of both tops, in ps at SS for setup and FF for hold
unless named, from the reports of this run:

==========================================  ===========================  ===========================
figure                                      release 1.0 (``rxpcs_top``)  release 1.1 (ECO'd top)
==========================================  ===========================  ===========================
setup, func25 and func10 (SS / TT / FF)     +61.5 / +189.4 / +241.1      +59.6 / +189.8 / +241.2
setup, shift (SS / TT / FF)                 +330.9 / +548.2 / +671.2     +330.7 / +548.0 / +671.1
hold, func25 and func10 (SS / TT / FF)      +36.2 / +23.0 / +12.4        +36.2 / +23.0 / +12.4
hold, shift (SS / TT / FF)                  +36.2 / +23.0 / +10.6        +36.2 / +23.0 / +10.6
clock latency, skew (SS)                    456.6 ps, 354.6 ps           456.6 ps, 354.4 ps
port-register skew                          26.1 ps                      25.9 ps
IR drop VDD, VSS                            1.366%, 1.276%               1.366%, 1.276%
power (``sustained`` run)                   282.67 mW                    282.67 mW
cell area, utilization                      9,627.1 um2, 58.28%          9,643.5 um2, 58.29%
wire length, vias                           915,850 um, 652,852          918,465 um, 655,459
==========================================  ===========================  ===========================

The worst setup end of both tops at SS lies in the register block
(``u_axil_registers.core_in_flight`` to ``core_sample[8]``), and the worst
hold end at FF is ``u_axil_registers.enable_field[1]`` to ``cfg_enable[1]``
in shift. The slice's figures equal R16's and R17's (setup +165.8 ps SS,
hold +8.0 ps FF).

Own checks of the ECO'd top, from the same run: flat timing with the eight
slices passed (setup +48.3 ps SS in func25 and func10, +173.7 ps in shift;
hold +11.8 ps FF), the slice views agreed with flat timing at 37,536 of
37,536 pin slacks within 20 ps (worst 18.7 ps, shift at SS), the physical
checks passed (SLVT 7,302 of 234,581 cells, 3.11%; top routed 58.3% of its
core; IR 0.176% in the slice, 1.366% at the top, 1.542% together), 28 of 28
scan chains shifted on the routed netlist, and the four-state reset check
and the rate switch on the patched RTL passed. ``make eco1-equiv`` proved
the routed netlist equivalent to the patched RTL, and ``make
eco1-equiv-control`` passed: the checker found the copy with word 1056's
gate broken not equivalent, at ``s_axil_rdata[0]`` 1,015 cycles deep, as in
R19. Release 1.0's top passed its own checks with its figures of R17 (flat
setup +49.1 ps SS, hold +11.8 ps FF).

After the run, ``make eco1-equiv-control ECO1_CONTROL_BREAK=0`` in the same
build proved the copy left unbroken: the checker found it equivalent, and
the target failed with exit 2 from make, as a control must when its copy
has no difference.

``make eco1-picture`` on this build drew the ECO's cells
(``doc/images/rxpcs_top_eco1_cells_r20.png`` and its close-up): 153 cells of
the functional ECO, none added or resized by the timing repair. ``make
handoff`` on this build wrote release 1.1's views with ``manifest_1.1.tsv``
(21 files; commit ``8804546``), and the check of the written constraints
passed 36 of 36 comparisons within 1 ps (:doc:`../doc/release_1.1`, Views
built).

The layouts took about 20 minutes and the sign-off runs of the two tops
about 3 hours 10 minutes, beside each other; memory stood at up to 46 of
47 GB while both tops' runs and the own checks' proofs ran together, and
nothing was killed. No other job ran beside it until its layouts were done;
the picture and the hand-off views ran during the sign-off runs, reading
only the final databases.

An earlier release run on ``8804546``, started at 09:58 in another clone on
another machine, had not ended when that machine was shut down; it is not
counted, and nothing of it is used here.
