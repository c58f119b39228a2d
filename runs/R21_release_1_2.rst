R21 Release 1.2: reset corners, flush mutants and CI time
=========================================================

Release 1.2 changes no RTL, constraint or layout input. It adds the
specification of the reset corners (:doc:`../doc/interface`, Resets in
mid-traffic), testbench phases that replay reset corners at chosen phases,
a run that checks the count of payloads cut by a MAC reset, a narrower
assertion window in ``latency_max``, and a CI that runs its steps in lanes
side by side. This record gives the mutants before and after, what the new
runs show, CI's step times, and the release run.

Mutants
-------

The sign-off command's mutants check at the top, with its draw, seed and
settings unchanged. Before: ``signoff run signoff/rxpcs_top.toml -j 4 --only
lock,design,bench,coverage,mutants`` on ``0b910d1``, the bench of release
1.1. After: the same check in CI's ``bench.rxpcs_top`` step at ``9152e3c``
(``-j 12``), whose bench is the one of this release::

   PASS  bench        19 of 19 items passed, 573 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 888 s
           note: survivor 13 (all): rtl/sync_cell.sv:11: u_slice_5.u_overflow_event.u_toggle_sync.sync_stage2 inverted
           note: survivor 28 (all): rtl/async_fifo.sv:148: '~write_flush' stuck at 0, in the logic of u_slice_6.u_ingress_fifo.write_pending_next
           note: survivor 97 (control): rtl/axil_registers.sv:204: u_clock_divider.divided stuck at 1 as the condition of 'core_sample <= core_value;', in the logic of u_axil_registers.core_sample
           note: survivor 98 (control): rtl/async_fifo.sv:148: u_slice_0.u_egress_fifo.write_flush stuck at 1 in '~write_flush', in the logic of u_slice_0.u_egress_fifo.write_pending_next
           note: survivor 103 (control): rtl/async_fifo.sv:138: u_slice_0.u_ingress_fifo.write_active stuck at 1 in 'wr_valid & write_active', in the logic of u_slice_0.u_ingress_fifo.write_enable
   figures: bench_decoder_load_pct=80.72 bench_load_start_ns=1945 bench_load_end_ns=5929

The before run listed the same survivors and 107 as well. In the after
run's ``mutants.csv``, 107 reads ``control,caught,test=reset_line``.

=====================================  ==================  ==================
top, sign-off's draw                   before (release     after (release
                                       1.1's bench)        1.2's bench)
=====================================  ==================  ==================
all modules, caught by sign-off        28 of 30            28 of 30
all modules, caught or proved          29 of 30 (13        29 of 30 (13
                                       proved)             proved)
control logic, caught by sign-off      16 of 20            17 of 20
control logic, caught or proved        17 of 20 (97        18 of 20 (97
                                       proved)             proved)
survivors without test or proof        28, 98, 103, 107    28, 98, 103
=====================================  ==================  ==================

The target of 30 of 30 and 20 of 20 caught or proved is not met. The slice
stays at 30 of 30 and 20 of 20 (CI's ``bench.rxpcs_slice`` at ``9152e3c``).
Coverage at the top is unchanged, 938 of 944 lines and 394 of 401 branches,
and the ``sustained`` figures are those of ``runs/signoff.csv``, so no
``--record`` run was needed before the release run.

What the new runs show
----------------------

* Mutant 107 (``wr_rst_n`` stuck at 1 in ``write_leave_flush``, ingress FIFO
  of slice 3). The formal harness's counterexamples could not be replayed:
  the harness allowed an aligner word inside the aligner's quiet edges after
  a reset, and allowed four ``clk_core`` edges in one ``clk_l25`` period.
  Both holes were closed (``d7a41d4``, ``3f16847``). A search by simulation
  of a design slice beside a mutated one, on the bench's own clocks, found
  16 differences in 20,000 trials (``tests/flush_mutants/search.sh``, 28 s).
  ``reset_line`` replays one on channel 3: two ``rst_line_n[3]`` pulses, then
  a 0.5 ns ``rst_core_n`` pulse while the next burst's first codeword
  arrives. The design is still in the core reset's flush at word 2 and loses
  the codeword, as Resets in mid-traffic requires; the mutant sends it whole.
  ``make flush-mutants`` on the mutated copy::

     ERROR [    6564.0 ns] reset_line: dec_tx: channel 3 codeword that was never sent
     BENCH FAIL reset_line: 20 errors, stopping
     flush mutants: mutant 107 caught by reset_line

* Mutant 103 (``write_active`` stuck at 1 in the write enable, ingress FIFO
  of slice 0). Two close ``rst_line_n`` pulses cannot show it, since the
  aligner has no word at the second pulse, and Resets in mid-traffic gives
  the design and the mutant the same outcome there. The search found no
  difference in 280,000 trials in four modes. The tightened harness still
  finds a 103-step trace (25 minutes): a core reset, then two one-cycle
  ``RATE_10G`` pulses about 8 cycles apart, each a CTRL write cut by
  ``s_axil_aresetn``. No run drives that; 103 stays listed.
* Mutant 28 (``~write_flush`` stuck at 0 in ``write_pending_next``, ingress
  FIFO of slice 6). ``reset_cfg`` now ends with short ``RATE_10G`` pulses
  cut by ``s_axil_aresetn`` right after a core reset
  (``tests/cases/reset_phases_return``). The probe of ``make
  flush-mutants-return`` saw slice 6's FIFO in the mutant's state in none of
  52 phases: the line reset through the rate switch outlasts the read side's
  acknowledge. ``ingress_forget`` (46 steps, 177 s) shows the state is
  reachable, with no port difference in its trace. 28 stays listed.
* Mutant 98 (``write_flush`` stuck at 1 there, egress FIFO of slice 0).
  ``reset_core`` now ends with a second core pulse 8, 10 and 12 ns after the
  first release; the probe sees the second flush that the mutant skips (21
  hits), and the mutant passes every port check. Resets in mid-traffic
  leaves the MAC port idle whether the FIFO flushes once or twice, so only a
  proof could stand in. ``egress_pending`` was stopped undecided after 30
  minutes, and ``egress_fifo`` after 30 minutes, and 25 with the rate held;
  their controls fail as they must. 98 stays listed.
* ``reset_mac_counts`` cuts four payloads of every channel with
  ``rst_mac_n`` and expects Resets in mid-traffic's counts. It fails on the
  frozen RTL, which counts a payload that the payload buffer's clear finds
  not wholly handed over in neither PAYLOADS nor RET_DROPPED::

     ERROR [   10419.5 ns] reset_mac_counts: ch0 RET_DROPPED: expected 3 got 0
     ERROR [   11049.5 ns] reset_mac_counts: ch7 RET_DROPPED: expected 2 got 0
     BENCH FAIL reset_mac_counts: 8 errors
     reset corner misses: PASS, listed miss on 8 channels: RET_DROPPED leaves out every payload cleared from the payload buffer

  23 cut payloads are counted nowhere. No other outcome keeps every loss
  counted once, so the run stays in as a listed miss (``make
  reset-corner-misses``) and as the row ``own:reset_mac_counts`` of
  ``signoff/pending``.
* ``latency_max`` with every assertion on (``make bench-asserts``): 26
  assertion failures, all in ``rxpcs_tb.dut.u_slice_0.u_ingress_fifo``
  (write into a full FIFO), all in the slow ``clk_core`` window, one for
  each word that the run counts lost and checks against OVERFLOWS. No other
  assertion fired. Sign-off's design check rejects a bench that names a
  place inside the design, so the bench that sign-off runs still turns every
  assertion off, now for 0.5 us instead of until the FIFO has drained.

CI time
-------

``.ci/run`` with an empty ``HOME`` on clean clones, with ``THREADS=8``.
Before: ``0b910d1``, the steps one after another beside three bench steps in
the background, run twice: at 16:09, beside the sign-off mutants run above
at ``-j 4`` and other jobs, and at 20:06, after R21, with nothing else
running. After: ``9152e3c``, five lanes side by side, at 17:25 with nothing
else running. The after run has four more steps.

=============================  ==============  ==============  ==========
step                           before, 16:09   before, 20:06   after (s)
                               (s)             (s)
=============================  ==============  ==============  ==========
bench.rxpcs_top                1,079           966             891
bench.rxpcs_slice              769             682             699
eco1-bench.rxpcs_top           437             393             763
mutant-proofs                  188             153             255
early.rxpcs_slice              83              65              114
early.rxpcs_top                94              78              115
equiv-place.rxpcs_slice        12              9               26
place.rxpcs_slice              12              10              16
eco-bench-release-1-0          18              12              15
eco-mutants                    17              11              14
flush-mutants                  -               -               7
flush-mutants-return           -               -               17
reset-corner-misses            -               -               3
bench-asserts                  -               -               7
twelve short steps             16              13              19
whole run                      1,083           967             891
=============================  ==============  ==============  ==========

The whole run is set by ``bench.rxpcs_top``. Sign-off builds three benches
there and starts a build only while its ``-j`` budget has a core free, so at
``-j 8`` the mutant bench waited about 5 minutes for the other two. The top
and slice lanes now run at ``-j 12``, so the three builds start together;
most of a build is one compiler process. The steps of the other lanes run
beside them and take longer than alone, and the release 1.1 bench, at
``-j 2`` in its lane, ends before the top's. The lanes claim 38 threads on
paper, and the running threads averaged 12.7 over a trial run on 15 cores.
Peak memory in use was 23.1 GB of 48.3 GB. Each lane's threads are fixed in
the Makefile.

The whole run went from 967 s to 891 s on an idle machine (16.1 to 14.9
minutes), with four steps more. The 28 minutes of the clean clone of
``f7a7721`` were measured on the machine of the session before; on this
machine the same steps took 16 to 18 minutes before any change.

Release run
-----------

``make signoff`` with ``SIGNOFF_FLAGS=--release`` on a clean clone of commit
``4422f33``, with an empty build folder and an empty ``HOME`` (``THREADS=8``,
``SIGNOFF_THREADS=4``, ``SIGNOFF_TOP_THREADS=6``). From the empty build folder
it laid out the slice and release 1.0's top, made the ECO'd top, ran the
sign-off command with the release bars on all three levels in func25, func10
and shift, and ran every own check of both tops. It started at 17:42 and
ended at 20:00 with exit 0::

   SIGNOFF PASS rxpcs_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxpcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxpcs_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

   signoff: pass bumps, eco1-equiv-control, eco1-equiv, flat-timing-eco1, flat-timing,
            four-state-eco1, four-state, layout-eco1, layout, physical-checks-eco1,
            physical-checks, rate-switch-eco1, rate-switch-sdf, rate-switch, rxpcs_slice,
            rxpcs_top, rxpcs_top_eco1, scan-shift-eco1, scan-shift-rxpcs_slice,
            scan-shift-rxpcs_top, view-agreement-eco1, view-agreement

The routed files have the hashes of R19 and R20:

====================================  ====================================
file                                  sha256 in R19, R20 and R21 (first 16)
====================================  ====================================
``rxpcs_slice/final/final.def``       ``8514be62b2f7d553``
``rxpcs_slice/final/final.v``         ``f9b5b833aa9b664d``
``rxpcs_top/final/final.def``         ``02e2d000abedfe44``
``rxpcs_top/final/final.v``           ``95f3820fce6e02a6``
``rxpcs_top_eco1/final/final.def``    ``06adebb489b35055``
``rxpcs_top_eco1/final/final.v``      ``d776c5753387e033``
====================================  ====================================

``record`` passed 18 of 18 items at each level, none unlisted and none
unmeasured, so no figure moved. The figures are R20's: setup +61.5 ps
(``rxpcs_top``) and +59.6 ps (ECO'd top) at SS, hold +10.6 ps at FF, IR drop
1.366%, power 282.67 mW; the slice +165.8 ps and +8.0 ps. The ECO'd top's
goals read 153 cells added, 0 removed, 0 moved and 592 nets rerouted, and
``frozen`` 0 changes in each of its six items.

The release run's own mutants check, on the bench of this release, agrees
with the CI run above at both tops (28 of 30 and 17 of 20, survivors 13, 28,
97, 98 and 103) and at the slice (30 of 30 and 20 of 20). The top's lines::

   PASS  bench        19 of 19 items passed, 1071 s
   PASS  coverage     3 of 3 items passed, 1078 s
   PASS  gatesim      24 of 24 items passed, 1649 s
   PASS  mutants      2 of 2 items passed, 2179 s
   PASS  record       18 of 18 items passed, 0 s

``signoff/pending`` holds the one row ``own:reset_mac_counts``, a key of the
project's own, which the sign-off command does not judge. Every check of the
sign-off command passed at all three levels.

Not run
-------

* The spec's corner figures were read from the RTL and seen in short runs of
  a copy of the testbench with probes, which is not kept; only the corners
  named above are checked by kept runs.
* No run checks the ``s_axil_aresetn`` row at 10G or the ``RATE_10G`` pulse
  row for the cut payload count; the same miss is expected there.
* ``make bench-asserts`` runs with seed 1 only.
* The flush proof tasks of mutants 28 and 98 are not in ``make
  mutant-proofs``'s default list, since none is decided.
* The release 1.0 and 1.1 hand-off views were not written again, since no
  layout input changed.
