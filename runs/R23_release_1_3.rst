R23 Release 1.3: four RTL faults mended, both levels laid out again, slice gate simulation failing
==================================================================================================

Release 1.3 changes the RTL of both levels, so the slice and the top were
laid out again from synthesis with the flow and settings of release 1.2, and
both levels went through the sign-off command in func25, func10 and shift
from one run. The slice failed one check, so neither level is signed off. This
record gives each fault's test before and after the mend, the trial run R22
and the fix it led to, and the sign-off run R23.

Faults and their tests
----------------------

Each test was run on release 1.2's RTL (with the counter saturation folded
in, ``aab4c7e``) before the mend and on the mended RTL after it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault, test
     - before the mend
     - after the mend
   * - 10G catch-up grants, ``make drain-10g``
     - ``drain_flush``: grants 1,380 apart, then ``row 0 written while rows
       of the previous payload are unread`` at 14,866.5 ns in payload
       buffer 3; with assertions off, ``ch3 cw1 word 219: expected
       01_12d90409845f0dfb got ff_fefefefefefefefe``. ``drain_stall`` fails
       the same way on a 10G channel from seeds 1 to 10.
     - both pass; grants of channel 3 are 1,450 apart with a load of 1,448,
       and 1,448 apart with the counted load of 1,446
   * - THRESHOLD through line resets and rate switches,
       ``make threshold-reset``
     - case 1 (line reset): a codeword never reaches ``dec_tx`` and
       DELIMITERS reads 1 for 2; case 2 (10G and back): the same; case 3
       (``0x0003``): a start delimiter with 3 errors is found at THRESHOLD
       0; case 4: an end delimiter with 7 errors at THRESHOLD 10 is missed
       and the idle line is taken as codewords
     - all five cases pass in 1.2 s
   * - THRESHOLD crossing, the sign-off command's crossing check on the
       routed slice
     - at ``55af12e`` with the ``threshold_reg`` entry taken out of
       ``signoff/rxpcs_slice.toml``, since it claimed a hold that the RTL
       lacks: ``FAIL crossings 13 of 15``, ``4 crossings with no
       [[crossing]] entry: threshold_reg[3] (clk_core) to
       line_threshold[3] (clk_l25)``, and the same in func10
     - ``PASS crossings 15 of 15`` with the one ``synchroniser`` entry of
       the configuration word, in R22 and R23
   * - cut payloads, ``make reset-mac-counts``
     - RET_DROPPED reads 0 where 3 are expected on channels 0 to 6 and 2 on
       channel 7, so 23 payloads count nowhere; the extended run reads 1 of
       6, 0 of 8 and 0 of 5 on channels 0 to 5, 6 and 7
     - passes in both simulators; every cut payload counts once

The spacing assertion of the configuration word was seen to fire on a copy
whose hold-off was removed. A copy of the mended payload buffer with any one
of its three cut states left out fails ``reset_mac_counts``, and three new
mutants of RET_DROPPED's two inputs fail the register block's unit bench.

R22, the trial
--------------

``make signoff`` on ``0a9114e`` (08:26, stopped at 09:40). Every slice check
that had ended passed, and so did the own checks that had ended (flat
timing, view agreement, four-state, both rate-switch checks, the scan shift
of both levels). At the top ``gatesim`` failed 24 of 24::

   FAIL  gatesim      0 of 24 items passed, 3923 s
           fail synth/test=sustained: fails from seed1, seed2, seed3: %Error: rxpcs_slice.sv:388:
             Assertion failed in rxpcs_tb.dut.u_u_slice_0: ... line configuration changed again after 7 cycles

The top's gate simulations run the slice as RTL, from random start states.
The new spacing assertion compared the word with a register that held a
random word at the first edge, saw a change there, and fired at the first
real load seven cycles later. A Verilator build of the RTL bench with random
initial values reproduced it (``golden``, seeds 1 and 2: after 7 and 4
cycles) and passed with the first edge skipped (``73e7581``) at seeds 1 to 3
and from all ones. The change is outside synthesis, and both levels'
netlists and layouts stayed byte-equal, so R22 was stopped and R23 started.

R23, the sign-off
-----------------

``make signoff`` (``--record``) on ``73e7581``, 09:57 to 12:09, exit 2.
The layouts were those of R22, since the synthesized netlists did not
change::

   SIGNOFF FAIL rxpcs_slice (not signed off): 26 passed; failed: gatesim
   SIGNOFF FAIL rxpcs_top (not signed off): 28 passed; failed: levels

   FAIL  gatesim      22 of 24 items passed, 6331 s
           fail synth/test=delimiter: fails from seed2: BENCH FAIL delimiter: 20 errors, stopping
           fail final/test=delimiter: fails from seed2: BENCH FAIL delimiter: 20 errors, stopping
           (ERROR [876.0 ns] delimiter: dec_tx: channel 3 codeword that was never sent)

The top fails ``levels`` only because the slice did not pass. Every own check
passed: flat timing, view agreement, four-state, both rate-switch checks,
the scan shift of both levels, the physical checks and the bump sources.

Cause, read from the RTL and not yet confirmed by a run: the line copies of
ENABLE and THRESHOLD have no reset, and a new THRESHOLD is not taken while
both the line copy of ENABLE and the word's ENABLE are 1. From a random
start a line copy can hold ENABLE 1 and a high THRESHOLD. If the channel is
enabled before the line domain has seen ENABLE 0, the random THRESHOLD stays
until ENABLE is next cleared, and the aligner finds start delimiters in the
parity of channel 3. The same can happen in silicon after power-up when a
channel is enabled before its line reset ends. The fix planned is to clear
the line copy of ENABLE in a line reset and keep THRESHOLD, so that the word
loads both at the first edge after the reset; it moves the line release
figures by up to one edge and was not made.

==========================================  ====================  =====================
figure                                      release 1.2 (R21)     R23
==========================================  ====================  =====================
slice setup / hold (SS / FF)                +165.8 / +8.0 ps      +166.2 / +6.2 ps
top setup / hold, slices by their views     +61.5 / +10.6 ps      +26.8 / +12.0 ps
flat timing setup / hold, 8 slices          +49.1 / +11.8 ps      +15.6 / +12.5 ps
slice views against flat timing             37,536 within 20 ps   37,536 within 20 ps
slice cells after synthesis                 15,448                15,503
top cells after synthesis                   32,576                33,089
power, ``sustained``                        282.67 mW             237.39 mW (the power
                                                                  check's own figure)
decoder load, ``sustained``                 80.72%                80.72%
mutants of the slice (all, control)         30/30, 20/20          30/30, 19/20 (99)
mutants of the top (all, control)           28/30, 17/20          28/30, 17/20
line and branch coverage, top               99.4%, 98.3%          99.4%, 98.1%
==========================================  ====================  =====================

The top's survivors are those of release 1.2 (13, 28, 97, 98, 103). The
slice's survivor 99 inverts the stability compare of the configuration
word; an extension of the ``delimiter`` run, merged after R23, catches it on
a mutated copy (``make config-mutant``), and the sign-off command's mutants
check has not run with that bench. ``runs/signoff.csv`` was not rewritten,
since the run did not pass.

Not run
-------

* A sign-off run with the power-up fix; the release bars.
* The hand-off views of the new layouts (``make handoff``).
* The line release sweep (``make line-release-figures``) ran at ``8ab0874``,
  before the configuration word; it was not run again.
* CI on a clean clone of the final commit was not run by hand.
