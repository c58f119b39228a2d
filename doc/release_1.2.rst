Release 1.2
===========

Release 1.2 specifies what a reset cuts and tests more of it. The design is
release 1.1's: ``rtl/``, ``constraints/``, the patches in ``eco/`` and every
layout input are unchanged, and the routed DEF and netlist of the slice,
release 1.0's top and the ECO'd top came out with the hashes of runs R19 and
R20 (run R21). The hand-off views are release 1.1's (:doc:`release_1.1`,
Views built).

Release 1.2 is the commit that last changes this page. Its testbench,
tests, CI and ``signoff/pending`` are those of ``4422f33``, on which run R21
was made; the later commits add records and documents.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - where
   * - the cycle at which each reset cuts the ingress and return paths, alone
       and where two resets meet, and the counter of every cut codeword or
       payload
     - :doc:`interface`, Resets in mid-traffic, with the orders that are left
       free and their bounds
   * - a replayed line and core reset phase on channel 3, which catches flush
       mutant 107
     - end of the ``reset_line`` run, ``tests/cases/reset_phases``
   * - flush handshake phases: a second core pulse, and short ``RATE_10G``
       pulses cut by ``s_axil_aresetn``
     - ends of ``reset_core`` and ``reset_cfg``,
       ``tests/cases/reset_phases_return``
   * - payloads cut by a MAC reset, counted as the specification requires
     - the ``reset_mac_counts`` run, ``make reset-corner-misses`` (a listed
       miss)
   * - the assertion window of ``latency_max``
     - the bench turns assertions off for 0.5 us, and ``make bench-asserts``
       runs it with all on
   * - flush mutants applied to a copy of the RTL and run against the phases
     - ``make flush-mutants``, ``make flush-mutants-return``
   * - formal tasks for the flush mutants
     - ``tb/flush_proofs.sby``, none of the new ones decided
   * - CI in lanes side by side
     - ``make ci``, 14.9 minutes
   * - the comment beside the ECO'd top's timing repair margins names the
       figures behind them as run R17's ECO'd top's; no setting changed
     - ``flow/rxpcs_top/eco_repair.tcl``, an input of the repair stage, which
       R21 ran again with the same result

The testbench (``tb/rxpcs_tb.sv``) therefore differs from release 1.0's and
1.1's. Release 1.0's testbench is that of commit ``9296cf4``.

Sign-off
--------

Run R21 (``runs/R21_release_1_2.rst``): ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of ``4422f33``, with an empty
build folder and an empty ``HOME``.

It ran from an empty build folder, laid out the three levels again, and gave::

   SIGNOFF PASS rxpcs_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxpcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxpcs_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of both tops passed, the six routed DEF and netlist files
have the hashes of R19 and R20, and ``record`` found no figure moved (18 of
18 items at each level), so the figures of :doc:`release_1.1` stand for
release 1.2. The sign-off command signs off all three levels. The one row of
``signoff/pending`` is of the project's own (Pending, below), and the
release stays open on it.

Mutants
-------

The sign-off command's draw at the top, with its seed and settings
unchanged, before and after the new phases (R21's record):

=====================================  ===================  ===================
top                                    release 1.1's bench  release 1.2's bench
=====================================  ===================  ===================
all modules, caught by sign-off        28 of 30             28 of 30
all modules, caught or proved          29 of 30             29 of 30
control logic, caught by sign-off      16 of 20             17 of 20
control logic, caught or proved        17 of 20             18 of 20
=====================================  ===================  ===================

Survivor 13 and survivor 97 are proved equivalent (``tb/README.rst``, Mutant
proofs). The target of 30 of 30 and 20 of 20 is not met: mutants 28, 98 and
103 of the FIFO flush handshake have neither a test nor a proof. The slice
catches 30 of 30 and 20 of 20.

Pending
-------

``signoff/pending`` holds one row, of the project's own
(``own:reset_mac_counts``): the frozen RTL counts a payload that a MAC reset
cuts before its last word reaches the slice in neither PAYLOADS nor
RET_DROPPED, which breaks the rule that every loss counts once. The
``reset_mac_counts`` run fails on it, with 23 payloads uncounted. The fix
needs an RTL change: the payload buffer raises a cut event when its clear
finds a payload released or held and not wholly handed over, RET_DROPPED
takes that event as a second input that can add 2 in one cycle, and the
PAYLOADS event of a last word handed before the clear survives it. That
change was neither made nor simulated in this release.

Listed weaknesses
-----------------

Release 1.1's weaknesses stand (:doc:`release_1.1`, Listed weaknesses), but
for the comment beside the timing repair's margins, which is corrected. This
release adds these:

* Mutants 28, 98 and 103 survive (``tb/README.rst``, Known weaknesses, with
  the attempts made). Resets in mid-traffic leaves the MAC port idle whether
  the egress FIFO flushes once or twice, so 98 needs a proof, and its tasks
  were stopped undecided after 30 minutes.
* The bench that sign-off runs still turns every assertion off in the slow
  phase of ``latency_max``, for 0.5 us, because sign-off's design check
  rejects a bench that names a place inside the design. ``make
  bench-asserts`` keeps them on and allows only the ingress FIFO of slice 0,
  with seed 1 only.
* The corner figures of Resets in mid-traffic were seen in short runs of a
  copy of the testbench that is not kept. No run checks the cut payload
  count at 10G or after a ``RATE_10G`` pulse.
* One ``clk_core`` cycle after a one-cycle ``RATE_10G`` pulse, ``line_ready``
  and ``mac_ready`` are high while the line and MAC domains are still in
  reset, and the dispatcher's flushing flag can clear in that cycle, so a
  return for a channel with nothing in flight could count in RET_MALFORMED
  rather than RET_DROPPED. This was found by reading the RTL and was not
  simulated.
* CI's lanes claim 38 threads on 15 cores; most of a bench build is one
  compiler process, and the running threads averaged 12.7 in a trial.
