Release 1.3
===========

Release 1.3 mends five faults of the RTL, two of which lost or corrupted data
with legal input, and lays out both levels again from the mended RTL. It
keeps every port, register address, reset value and timing budget of release
1.2. The counter saturation of release 1.1, which release 1.1 made as a
functional ECO of release 1.0's routed top, is now part of ``rtl/``, so the
top needs no ECO and the level ``rxpcs_top_eco1`` is no longer built. The
ECO's patches, make rules and scripts stay in ``eco/``, ``flow/`` and
``scripts/`` and run at commit ``55af12e``.

Release 1.3 is not signed off: the sign-off command passes both levels, and
one own check misses. In run R29 (``runs/R29_release_1_3_signoff.rst``), one ``make signoff`` on
``6cceebb``, the slice and the top each gave SIGNOFF PASS in func25, func10
and shift, on the same layouts as run R28. From ``6cceebb`` the top's
sign-off starts once the slice's has ended, since the top's ``levels``
check reads the slice's report. One own check, ``view-agreement``, missed
its 20 ps bar by 0.04 ps, 12.1 ps of which come from the output budget's
reference register, which differs between the two timings (see
:doc:`own_checks`).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - change
     - where
     - test, failing on release 1.2's RTL
   * - The shadow load is the longer of a payload's MAC time and the span
       from its landing until its last row is read, each from terms counted
       in the RTL: 597 cycles at 25G and 1,446 at 10G (595 and 1,378
       before). At 10G, grants one load apart after a flush, a decoder stall
       or a late grant had let a payload land on rows of the previous one
       that were still unread.
     - ``rxpcs_pkg.sv``; :doc:`specification`, Shadow fill
     - ``drain_flush``, ``drain_stall`` (``make drain-10g``)
   * - ENABLE and THRESHOLD reach the line domain as one word, which the
       core side changes at most once in 9 cycles and the line side takes
       only when two line edges in a row show it alike. A line reset or a
       rate switch keeps THRESHOLD. ENABLE now takes effect at the fourth
       line edge after the word changes.
     - ``rxpcs_slice.sv``; :doc:`specification`, Clocks;
       :doc:`interface`, Register map
     - ``threshold_reset`` (``make threshold-reset``); the crossing check
       of the sign-off command
   * - A line reset clears the line copy of ENABLE, so from the release of
       a line reset or the end of a rate switch the ENABLE and THRESHOLD
       that CTRL holds apply, also when CTRL was written during the reset
       or at power-up. Before, the copy of ENABLE kept its value through
       the reset, and an old or random THRESHOLD judged until ENABLE was
       next cleared.
     - ``rxpcs_slice.sv``; :doc:`interface`, Register map
     - ``config_line_reset``, ``config_power_up`` (``make config-reset``),
       failing on the RTL of ``0e0498c``
   * - The top's clock stage gives the tree builder a setting that stops it
       delaying the ``cfg_clk`` tree, and clocks the clock select's test
       input from a node of its own, so that ``clk_cfg``'s registers arrive
       with ``clk_core``'s in every mode. A register that it hangs on a tree
       node more than 40 um away, the clock divider's, gets a buffer of its
       own beside it.
     - ``tools/tools.mk``, ``flow/rxpcs_top/clock.tcl``
     - ``make flat-timing``: ``clk_core``'s skew across the levels in shift
       177.7 ps (R24) and 51.3 ps (R25 to R27), budget 100 ps; the sign-off
       command's clocks check: the divider's clock slew 71.4 ps at TT in R27,
       limit 60 ps
   * - The testbench starts its four resets high and drives them low at time
       0, so that every asynchronous reset sees a falling edge in a
       two-state simulation from a random start.
     - ``tb/rxpcs_tb.sv``
     - the sign-off command's gate simulation, ``delimiter`` from random
       start seed 2, failing in R23 and R24
   * - A payload that a flush cuts before its last word reaches the slice
       counts in RET_DROPPED, through a cut event of the payload buffer. The
       counter can add two in one cycle.
     - ``payload_buffer.sv``, ``axil_registers.sv``, ``rxpcs_top.sv``;
       :doc:`interface`, Resets in mid-traffic
     - ``reset_mac_counts`` (``make reset-mac-counts``), the register
       block's unit bench
   * - The error counters' saturation is in ``axil_registers.sv``, and the
       top's sign-off bench runs the saturation after ``malformed``.
     - ``axil_registers.sv``, ``tb/rxpcs_tb.sv``
     - release 1.1's tests
   * - The interface gives the line release bounds and the events that a
       line reset can leave uncounted in edges of the pin clock, from a
       phase sweep, and corrects the read span at 25G, the release of a
       payload checked after a MAC reset's flush, the register range and the
       bound of a RATE_10G pulse cut by the configuration reset. It now
       states five rules that it had left to be guessed.
     - :doc:`interface`, :doc:`specification`, :doc:`units`,
       :doc:`integration`, :doc:`design_review`
     - ``make line-release-figures`` (not in CI)
   * - The top-level unit bench raises the next read address while a
       response is inside or waits, and checks that a waiting response
       keeps its data and code. The interface states that a next address
       may wait for the response before it.
     - ``tests/top/tb_top.sv``, :doc:`interface`, AXI4-Lite
     - ``make axil-mutant``: a register block that takes a read when
       ``s_axil_arready`` or ``s_axil_arvalid`` is high passed every earlier
       test, and fails the bench
   * - ``make signoff`` starts the top's sign-off once the slice's has
       ended, since the top's ``levels`` check reads the slice's report; the
       own checks run beside the slice's sign-off.
     - ``Makefile``
     - the top's ``levels`` check, failing where the top's layout ended
       before the slice's sign-off (``no run of its own has judged this
       GDS``); passing in R29

Open items
----------

* The top's mutants 28, 98 and 103 have neither a test nor a proof, as in
  release 1.2.
* After a one-cycle RATE_10G pulse, a return with nothing in flight that
  lands in the two cycles between the two flushes counts in RET_MALFORMED
  instead of RET_DROPPED (seen in a probe copy of the testbench, at one
  phase, where ``mac_ready`` rose at X+2 and fell at X+4).
* In a four-state simulation of a netlist, the configuration word's hold-off
  stays unknown, since it has no reset. Sign-off's gate simulations start
  from random and all-ones states, where it fills within 8 cycles.
* At 25G the shadow load leaves a counted margin of 0.04 ns at a MAC clock
  1% slow; the synchronizers' resolution windows are not counted.
* ``view-agreement``: four slice pins' setup slack on the views differs from
  flat timing by 20.04 ps in shift, against the project's 20 ps
  (``signoff/pending``), in runs R28 and R29. The core chain's output budget
  counts from ``at_mean_arrival clk_core``, whose reference register differs
  between the views and flat timing by 12.1 ps; it is not changed in this
  release, since that would move its layouts.
* The release bars (``SIGNOFF_FLAGS=--release``) were not run.
