Own physical checks
===================

The sign-off command judges each level on its own. The slice is timed with
its own constraints, and the top with the slice's timing view, so no run
times a path from the top into a slice flop on the real netlists, and no run
compares the clock arrival at a slice flop with the arrival at a top flop.
The checks below close that gap on the routed design. They also count the
SLVT cells and add up the IR drop of both levels, and they report the
utilization of each level.

You run them from the repository's root once both levels are routed:

.. code-block:: sh

   make flat-timing
   make view-agreement
   make physical-checks

Both targets read the routed files below and write text reports to
``build/checks/``. A check fails when it can't read an input, a report line
or a figure, and so does a missing file. Each target ends with one line,
``flat-timing: PASS`` or ``physical-checks: PASS``, and exits with an error
on a failure.

===========================  ==================================================
input                        file
===========================  ==================================================
slice netlist and SPEF       ``build/rxpcs_slice/final/final.v``, ``final.spef``
top netlist and SPEF         ``build/rxpcs_top/final/final.v``, ``final.spef``
slice and top layout         ``build/<level>/final/final.def``
sign-off runs                ``build/signoff/rxpcs_slice``, ``build/signoff/rxpcs_top``
cell and SRAM views          ASAP7 Liberty and LEF files under ``$FLOW_HOME/platforms/asap7``
===========================  ==================================================

``make signoff`` lays out both levels and then runs all three, together with
the rate-switch runs below, the four-state check and the scan shift of both
levels.

Limits
------

The limits are the architecture's budgets. Each one is a make variable, so
you can tighten it for a single run (``make flat-timing
FLAT_SLICE_SKEW_MAX_PS=20``).

=============================  ===================================  ==============================
figure                         limit                                variable
=============================  ===================================  ==============================
setup and hold slack           at least 0 ps in every mode, at      ``FLAT_SLACK_MIN_PS``
                               both corners
clock insertion delay          at most 600 ps                       ``FLAT_INSERTION_MAX_PS``
``clk_cfg`` insertion delay    at most 700 ps                       ``FLAT_CFG_INSERTION_MAX_PS``
skew within a slice copy       at most 80 ps                        ``FLAT_SLICE_SKEW_MAX_PS``
skew across the levels         at most 100 ps                       ``FLAT_LEVEL_SKEW_MAX_PS``
SLVT share of the cells        at most 32%                          ``SLVT_MAX_PCT``
static IR drop, slice          at most 1% of the supply             ``IR_SLICE_MAX_PCT``
static IR drop, top            at most 2% of the supply             ``IR_TOP_MAX_PCT``
static IR drop, both levels    at most 3% of the supply             ``IR_TOTAL_MAX_PCT``
utilization                    reported, no limit
=============================  ===================================  ==============================

Flat timing
-----------

``make flat-timing`` times the top and its eight slice copies as one flat
netlist with OpenSTA (``sta``, running ``scripts/flat_timing.tcl``). Each mode
(func25, func10, shift) is timed at the slow corner (SS cells) and at the
fast corner (FF cells), in one session for each mode and corner that reads
that corner's Liberty files alone. The SRAMs have one Liberty view, which is
read at both corners. The two sessions of a mode run side by side. A session
takes 9 to 14 minutes and 3.6 GB of memory, most of it spent in the clock
arrival measurements of the port budgets while the constraints are read, so
the target takes 30 to 40 minutes.

A session links ``rxpcs_top`` over the slice's netlist, reads the top's SPEF
and reads the slice's SPEF once for each copy (``read_spef -path
u_slice_N``). It then reads the constraints in this order and propagates every
clock:

#. the slice's own constraint files of the mode, once in each copy,
#. ``constraints/rxpcs_flat_common.sdc``, the flat layer,
#. the top's ``rxpcs_top_<mode>.sdc`` and ``rxpcs_top_scan.sdc``.

The session fails when a driver whose net has a load carries no parasitics or
only part of them, and when ``test_mode`` does not reach the clock muxes of
every copy with the mode's value.

The kit's clock gates give their ``CLK`` to ``GCLK`` fall arc a condition on
``ENA`` and ``SE``. In shift, where ``test_mode`` holds ``SE`` high, OpenSTA
takes the condition as true and turns off the gate's other arcs, so the flops
behind every FIFO row gate would lose their rising clock edge. The session
therefore reads a copy of each sequential library without that condition,
written to ``build/checks/liberty_<corner>/``, as the sign-off command does.

Slice constraints
~~~~~~~~~~~~~~~~~

The top's constraints see the slice only as a timing view, so the slice's
exceptions are taken from the slice's own files. Each copy reads the files
that the slice's sign-off reads in the mode, as listed for the mode in
``signoff/rxpcs_slice.toml`` (``rxpcs_slice_<mode>.sdc``, which sources
``rxpcs_slice_common.sdc``, and ``rxpcs_slice_scan.sdc``). The make target
passes them to the session in ``FLAT_SLICE_SDC``. The files are read under
``current_instance u_slice_N``, so that their patterns match as they do in
the slice, and a change to them reaches the flat timing with no further edit.

Commands that belong at the slice's own boundary are left out, because the
top's clocks, ports and wires reach every slice pin in the flat netlist. While
the slice's files are read, the session puts stand-ins in place of these
commands and restores them after the last copy:

=====================================================  ==============================================
commands                                               in the flat session
=====================================================  ==============================================
clocks, clock uncertainty, latency and transition      left out
port delays, drivers, loads and input transitions      left out
``set_timing_derate``                                  left out, the top's derates apply
``get_ports``, ``all_inputs``, ``all_outputs``         give placeholders such as ``port:clk_core``
``get_clocks``, ``all_clocks``, ``at_mean_arrival``    give placeholders such as ``clock:clk_core``
``source`` of a file outside ``constraints/``          left out (the port budget helpers)
``get_cells``, ``get_pins``                            fail on a pattern that matches nothing
exceptions                                             applied and counted, or left out when they
                                                       name a placeholder
=====================================================  ==============================================

The exceptions are ``set_false_path``, ``set_max_delay``, ``set_min_delay``,
``set_multicycle_path``, ``set_case_analysis`` and ``set_disable_timing``.
The report lists every command that was left out, with its file, and gives
the number of exceptions that each copy took and of the objects that they
name. The session fails when one copy takes other exceptions than the first,
when an exception command fails and when a pattern matches nothing in a copy.
Each copy takes 15 exceptions in func25 and func10 and 13 in shift.

Because an exception that names a slice port is left out, the slice's own
case analysis on ``test_mode`` and ``scan_en`` and its bound on the reset
ports don't apply. The top's ports carry ``test_mode`` and ``scan_en`` to the
slices, which the session checks. The flat layer holds the reset bound in its
flat form, and nothing else. A slice reset pin is hierarchical in the flat
netlist and can't start a path, so the bound of one core period runs from the
startpoints that drive those pins (the top's reset ports) through them. If
you add a slice exception that names a port or a clock, it is listed as left
out, and you must add its flat form to ``rxpcs_flat_common.sdc``.

Three commands of the top's constraints name the slice's timing view and are
handled differently in the flat netlist:

* ``set_disable_timing`` on the ``u_slice_*`` instances cuts arcs of the
  view. It names hierarchical instances here and is skipped, and the report
  lists each skipped call. The slice's own clock gates select the mode's
  clocks instead.
* The bound of one core period on the paths to the slices' reset pins ends
  nowhere, because a hierarchical pin is no endpoint (OpenSTA warns about
  it). The flat layer's reset bound covers these paths.
* The cut of the test clock's arcs to the SerDes, MAC and scan pins waits for
  the slice's Liberty view, which the flat session doesn't read, so it doesn't
  apply. The slice's own cut of the clock muxes' test input takes its place in
  the functional modes.

The top's ``port_arrival`` refers the line and MAC port budgets to the first
cell inside a slice clock pin, which it finds with ``get_pins -leaf``.
OpenSTA's ``get_pins`` has no such flag, so the session adds it. Together with
``-of_objects`` it gives every leaf pin connected to the nets through the
hierarchy.

The slice's files are read ahead of the top's, so that the port budgets, which
``at_mean_arrival`` refers to the mean clock arrival at the registers, are
measured on the mode's own clock paths. In the flat design that mean takes in
the slices' flops. The report lists the register that each budget is referred
to.

Reports
~~~~~~~

Each session reports the worst setup and hold slack, which are judged, and
the total negative slack of each. It gives the five worst setup paths and the
five worst hold paths over every path group in full. At the slow corner it
gives, for each clock, the insertion delay of its sinks in each slice copy, in
the top and over the whole design.

A sink is a flop, latch or SRAM clock pin. Its insertion delay is the late
arrival of the clock's active edge at the pin, counted from the clock's
source, with the 5% derate of the constraints. For ``clk_cfg`` the source is
the ``clk_core`` pin, because the divider's delay is part of the insertion
delay. Registers that make a clock are not sinks. These are a register whose
output carries a clock, and a register in the fan-in of a generated clock's
source pin, such as the divider register, which the top's clock tree clocks
early on purpose. The report lists them, and it gives the earliest and the
latest sink of every group. The skew of a group is the spread of the
insertion delays of its sinks. Within a copy it takes that copy's flops, and
across the levels it takes the top's flops and SRAMs and every slice's flops
of the clock. A sink that a clock reaches only at its other edge fails the
session. A clock that reaches no sink (``cfg_clk``, which is defined on an
output port) is listed with 0 sinks and not judged.

The reports are ``build/checks/flat_<mode>_<corner>.txt``, with each session's
log beside it. Each session also writes every constraint that it applied to
``build/checks/flat_<mode>_<corner>.sdc`` (``write_sdc``), so that you can
compare the constraints of two runs. The summary of every session is
``build/checks/flat_timing.txt``, one row for each figure:

.. code-block:: text

   mode    corner figure                                     value_ps   limit_ps  verdict
   func10  slow   slice exceptions in each copy                    15          -  info
   func10  slow   setup WNS                                      63.9       >= 0  PASS
   func10  slow   clk_core insertion max                        417.3     <= 600  PASS
   func10  slow   clk_core skew in u_slice_7 (worst copy)        13.7      <= 80  PASS
   func10  slow   clk_core skew across levels                    64.5     <= 100  PASS

You can also run one session by hand, with the ``FLAT_*`` variables that
``scripts/checks.mk`` passes set in the environment (``FLAT_SLICE_SDC`` among
them), by calling ``sta -no_init -exit scripts/flat_timing.tcl``. With
``FLAT_TOP_WITHOUT_SPEF=1`` the top is timed without parasitics, which serves
while the top is not routed. Such a session always ends in ``FAIL (development run)``, and the make
target never sets the variable.

Timing views against flat timing
--------------------------------

The top's sign-off times each slice copy by its timing view. ``make
view-agreement`` checks that the views tell the top what the slice's own
netlist does. For every pin of every copy, it compares the worst setup and
hold slack through the pin in two timings of the routed top, in each mode at
the slow and the fast corner:

* on the views: the top's netlist and SPEF with the slice's Liberty view of
  the corner (``build/rxpcs_slice/abstract/rxpcs_slice_<corner>.lib``), and
  the top's own constraints of the mode,
* flat: the netlists of both levels with both SPEFs, and the constraints that
  ``make flat-timing`` applied and wrote in the same mode and corner.

Run ``make flat-timing`` first, since the flat sessions read its
``build/checks/flat_<mode>_<corner>.sdc``. A flat session fails when that file
is older than a netlist or SPEF, and when its worst and total slack differ
from the flat timing's. A view pin is its own load. A slice pin in the flat
netlist is hierarchical and has no slack, so the leaf pins on its net stand
for it: the loads inside the copy for an input, and the loads outside it (and
the top's output ports on the net) for an output. Clock pins are listed but
not compared.

Both timings take the pin slacks with clock reconvergence pessimism removal
(CRPR) turned off, after the worst and total slack have been taken with it.
With the credit on, the timer's slack at a pin that is not an endpoint is not
the slack of the worst path through that pin: at the leaf load of
``u_slice_4/ing_index[3]`` it read 256.8 ps of hold slack, while the worst
hold path through the pin had 224.9 ps (func25, SS, commit ``430e26b``). With
the credit off, the pin slack and the worst path slack were equal at every
load examined. The credit also stops at a view's clock pin, because a view
holds no clock tree: a path that leaves a copy and comes back into it, such as
``egr_ready`` to ``egr_valid``, gets the credit of the slice's own tree in
flat timing and not on the views, which made the views read up to 35.6 ps
less setup slack on that path. Without the credit, the check compares the
views' arcs with the slice's paths alone. The top's sign-off on the views
keeps the credit up to each slice's clock pin, so it errs on the safe side by
at most the credit of the slice's own tree.

In runs R13 and R14 the check still took the pin slacks with the credit on,
and failed on 183 of 37,536 slacks (worst 45.1 ps). On the same databases
with the credit off, run R15, every compared slack agreed within 20 ps.

The check fails when a pin's slack differs by more than 20 ps
(``VIEW_AGREEMENT_MAX_PS``), when a pin has a path in one timing only, and
when a table is missing or can't be read. The reset pins (``rst_core_n``,
``rst_line_n`` and ``rst_mac_n``, ``VIEW_AGREEMENT_UNCOMPARED``) are listed
with both slacks but not compared, because the two timings bound them
differently: on the views the top bounds the path to the slice pin to one
core period and the slice bounds its own part to another, while flat timing
bounds the whole path to one period. The report is
``build/checks/view_agreement/view_agreement.txt``, with the 20 largest
differences. ``VIEW_AGREEMENT_PATHS`` names pins whose paths are written in
full to ``<session>.paths.txt``, and ``VIEW_AGREEMENT_MODES`` limits the
modes.

The check has missed since run R28, by 0.04 ps: in shift at the slow corner,
the setup slack at ``scan_out[2]`` of four copies differs by 20.04 ps. The
paths of ``u_slice_5/scan_out[2]`` in both timings, written with
``VIEW_AGREEMENT_MODES=shift`` and ``VIEW_AGREEMENT_PATHS`` on run R29's
layouts (the same files as R28's), split the 20.0 ps into two parts:

* 12.1 ps at the capture side. ``scan_out[2]`` is the slice's core chain,
  whose output budget at ``scan_out_ch`` the top's scan constraints count
  from ``at_mean_arrival clk_core``: the register nearest the mean
  ``clk_core`` arrival among the registers that the session sees. On the
  views these are the top's own registers, and the reference is
  ``u_decoder_dispatcher.in_flight[1]`` (10,394.3 ps at the capture edge);
  flat they include the slices' registers, and the reference is a register
  inside ``u_slice_5`` (10,406.4 ps). The budget itself moves between the two
  timings.
* 7.9 ps at the launch side: the data reaches the top's port at 689.2 ps on
  the view and at 681.3 ps flat. The view's clock-to-output arc is 440.6 ps
  from the slice's ``clk_core`` pin, and the slice's own path from that pin to
  ``scan_out[2]`` about 432 ps, so the view errs on the safe side.

The slice's line and MAC chains count their budgets from the slice clock pin
nearest the mean, which both timings see, and their pins agree within the
bar (14.6 and 14.7 ps at ``u_slice_5``). The miss stays listed in
``signoff/pending``. The bar is not changed, and neither is the core chain's
budget reference in release 1.3, since that would move its layouts.

SLVT share, utilization and IR drop
-----------------------------------

``make physical-checks`` runs ``scripts/physical_checks.py``.

The SLVT share is taken from the two routed netlists. Every standard cell of
the top (a master ending in ``_ASAP7_75t_L``, ``_R`` or ``_SL``) is counted
once, and every cell of the slice once for each copy in the top's netlist.
Fillers and decaps (LEF class ``CORE SPACER``) and taps (``CORE WELLTAP``)
are left out of both counts, so that the share describes the logic. A cell is
SLVT when its master ends in ``_ASAP7_75t_SL``.

The utilization of a level is the area of its placed cells, taps and macros
over its core area, where the core is the box around every row of the level's
DEF. The top counts its SRAMs and the outline of each slice copy as macro
area. Fillers and decaps are left out. The slice is judged after placement,
on ``build/rxpcs_slice/place/place.def``, where its flops are scan flops and
its ports and enables are buffered: the architecture places the slices at
52% utilization, so the check fails outside 50% to 54%
(``SLICE_UTILIZATION_PCT`` and ``SLICE_UTILIZATION_TOLERANCE``). The routed
figures of both levels, with the clock tree and the repair buffers, are
reported beside it without a limit.

The IR drop of each level is the figure ``ir_drop_pct`` of the ``ir`` check in
``build/signoff/<level>/report.json``, written by the level's last whole
sign-off run, which is the larger static drop of ``VDD`` and ``VSS``. Each
level is held to its own share and the two figures together to 3%. A level
without that figure, because no whole run has finished there, fails with
"no IR result", so you must finish a whole sign-off run of both levels before
this check can pass.

Release 1.1's top
-----------------

Release 1.1's top, release 1.0's routed top with a functional ECO
(:doc:`release_1.1`), took the same checks through the targets
``flat-timing-eco1``, ``view-agreement-eco1``, ``physical-checks-eco1``,
``scan-shift-eco1``, ``four-state-eco1`` and ``rate-switch-eco1``, and
``make eco1-equiv`` proved its routed netlist equivalent to the patched RTL.
These targets run at commit ``55af12e``. Release 1.3's top is laid out from
``rtl/``, which holds the patches, so the checks above cover it.

The proof had a failing control, ``make eco1-equiv-control``.
``scripts/eco_control.py`` ties the gated enable of one counter word in a
copy of the ECO'd netlist (``counter[1056]`` unless ``ECO1_CONTROL_WORD``
names another) to its inactive level, and the target passes only when the
checker finds the copy not equivalent. In runs R19 and R20 it did, at
``s_axil_rdata[0]``, 1,015 cycles deep. With the copy left unbroken
(``ECO1_CONTROL_BREAK=0``) the target failed, as it must.

Limitations
-----------

* Both corners use the one set of parasitics in each level's SPEF.
* Insertion delays and skews are judged at the slow corner only.
* The path from a top reset port to a slice flop is bounded flat by one core
  period, where the levels each allow one period for their own part.
* Crosstalk and the IR drop's effect on delay are not timed.

Rate switch
-----------

Each slice takes its line and MAC clocks through a glitch-free mux
(``u_line_clock_mux`` and ``u_mac_clock_mux``), which moves from the 25G to
the 10G clock when ``cfg_rate_10g`` changes. A side's clock gate opens only
after both enable flops of the other side are low, so no phase at a mux
output may be shorter than a phase of the 25G clock. Two runs check this: the
top in zero delay, and the routed slice with the delays of both corners.

.. code-block:: sh

   make rate-switch
   make rate-switch-sdf

Each run prints a result table, writes it to ``result.txt`` in its folder
under ``build/sim/rate_switch/`` (``RATE_SWITCH_BUILD``), and ends with
``RATE SWITCH PASS`` or ``RATE SWITCH SDF PASS``. The table names the run and
the commit, with ``-dirty`` when the working tree differed from it; under
``make signoff`` it is the commit that the run started from (``RUN_COMMIT``),
since the run's own records change the tree before these steps. A figure
that is missing from the simulation log fails the run, as does a figure
beyond its limit.

A switch window opens when the slice's ``cfg_rate_10g`` pin changes, and
lasts 100 ns. It takes in the last phases of the old clock, the pause and the
first phases of the new clock, because both domains of the slice were ready
again at most 33 ns after the change in the back-annotated runs. The figure
of a direction is the shortest high and the shortest low phase at the mux
output in the windows of that direction.

Zero-delay run
~~~~~~~~~~~~~~

``make rate-switch`` runs the top testbench's ``rate_switch`` run, which
switches channel 3 to 10G and back while the other seven channels carry
traffic (see "Rate-switch simulation" in "Top testbench"). A probe
sits on the output of both muxes of every slice. ``RATE_SWITCH_CHANNELS``
switches other channels, one run each.

==============  ========  ===========================  ===============================
figure          limit     variable                     reason
==============  ========  ===========================  ===============================
line mux phase  620.6 ps  ``RATE_SWITCH_LINE_MIN_PS``  half of ``clk_l25``, 1,241.2 ps
MAC mux phase   1,280 ps  ``RATE_SWITCH_MAC_MIN_PS``   half of ``clk_m25``, 2,560 ps
==============  ========  ===========================  ===============================

The variables set the limits of the result table. The probes also hold every
phase of every slice to the half periods. The run fails as well on an
unknown value at a mux output, on any testbench error, when the switched
slice never runs on its 10G clocks, and on an error of the other seven
channels. That count adds the short phases at their muxes and the testbench
errors whose message names one of those channels.

Back-annotated run
~~~~~~~~~~~~~~~~~~

``make rate-switch-sdf`` runs the routed slice (``final.v``) in
``rate_switch_netlist_tb``, a harness that drives the slice's pins as the top
does in the ``rate_switch`` run. It runs the five clocks at the top
testbench's periods and start phases, releases the three resets at 40 ns,
sets ``cfg_enable`` and then changes ``cfg_rate_10g`` on a falling
``clk_core`` edge. The line word toggles on the falling edge of the line
clock in use. After each change of the rate select, the harness waits for
``line_ready`` and ``mac_ready`` to fall and to rise again within 3 us, and
then for 200 ns. ``RATE_SWITCH_SWITCHES`` sets the number of switches each
way (1 by default).

For each corner, OpenSTA (``sta``, running ``tests/rate_switch/write_sdf.tcl``)
reads the LVT, RVT and SLVT cell Liberty files of the corner (SS at the slow
corner, FF at the fast corner), the netlist and ``final.spef``, and writes
the delay file with ``write_sdf``. The inputs are driven by a ``BUFx4`` and
the outputs loaded with 10 fF, as in the mode constraints. The mode
constraints themselves are not read, because they disable the arcs of the
idle clock gate, which the delay file must carry. The session fails when a
driver with a load has no parasitics. The 132 drivers without parasitics are
full-adder ``CON`` outputs with no load.

The simulator runs the harness in four states, with the late delays at the
slow corner and the early delays at the fast corner. The cell models are the
kit's RVT models, copied into the run folder also under the LVT and SLVT
names, and with a time precision of 1 ps, because their own 10 ps would round
the annotated delays. The run fails unless every cell, path, wire and timing
check of the delay file is annotated.

The annotated clock path has unequal rise and fall delays, so steady phases
differ from the half period by up to 6.0 ps. A runt or merged pulse from a
switch would be shorter than any phase of steady running. Each window figure
is therefore held to the shortest phase of the same level at the same output
outside every window of the run, and the steady figures are listed against
the half periods for information.

Timing checks report their violations and leave the cells' notifiers alone,
because a synchronizer's first flop violates by design and an unknown value
there would spread through the mux. The run fails on a violation at a mux's
clock gates, OR gate, test select or second enable flops, and on a violation
elsewhere in steady running. Violations at the synchronizer flops that sample
another domain or a reset release (``sync_stage1``, a mux's first enable
flops, both flops of each reset synchronizer) are counted for information. So are violations at other flops inside a switch
window, where the switching domain's reset is asserted asynchronously and
the flops with a synchronous reset see their data change at any time.

To see the run fail, set ``RATE_SWITCH_SDF_FAULT=late_enable``. The wire to
the enable of the 25G line gate then takes 40 ns, so both gates are open
together for a while after a switch to 10G.

Figures
~~~~~~~

``make rate-switch`` on commit ``851d806`` with the rate-switch files of the
working tree (``851d806-dirty``), channel 3. The other seven channels had no
error, and the testbench none. The same run with
``RATE_SWITCH_LINE_MIN_PS=700`` failed its four line figures.

===========  ==========  ==========  ==========  ==========
direction    line high   line low    MAC high    MAC low
===========  ==========  ==========  ==========  ==========
25G to 10G   620.606 ps  620.606 ps  1,280 ps    1,280 ps
10G to 25G   620.606 ps  620.606 ps  1,280 ps    1,280 ps
===========  ==========  ==========  ==========  ==========

``make rate-switch-sdf`` on ``851d806-dirty``, in 35 s. Every one of the
20,183 cells was annotated, and no timing check was violated at either
corner.

=================================  ===========  ===========  ===========  ===========
figure (ps)                        slow, line   slow, MAC    fast, line   fast, MAC
=================================  ===========  ===========  ===========  ===========
steady shortest high               622.595      1,281.552    619.585      1,278.871
steady shortest low                614.592      1,274.514    619.319      1,278.856
25G to 10G, shortest high          622.595      1,281.552    619.585      1,278.871
25G to 10G, shortest low           615.393      1,275.312    620.021      1,279.556
10G to 25G, shortest high          622.595      1,281.552    619.585      1,278.871
10G to 25G, shortest low           614.592      1,274.514    619.319      1,278.856
=================================  ===========  ===========  ===========  ===========

With ``RATE_SWITCH_SWITCHES=8`` on the same commit, the window figures were
those of steady running at both corners. The slow corner had 5 violations,
all at synchronizer flops. The fast corner had 6 setup violations, by
2.0 to 4.5 ps, at ``u_correlator.primed[0]`` to ``[3]``, 1.7 ns after a
switch to 10G, when the line reset was asserted. With
``RATE_SWITCH_SDF_FAULT=late_enable`` both corners failed. The line mux gave
a low phase of 109.6 ps (slow) and 113.2 ps (fast) from 25G to 10G, and 32
unknown values in the first 40 ns, while the late enable was still unknown.

Limitations of the rate-switch runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The back-annotated run holds one slice. The top's clock trees and register
  block are not in it, and every clock reaches its slice pin from an ideal
  source through the ``BUFx4`` drive.
* Each switch meets one phase relation of the asynchronous clocks, so a
  run covers as many relations as it has switches.
* Both corners use the one SPEF.
* A synchronizer's first flop never goes metastable in the simulation. The
  slice constraints bound each mux's first enable flop to one core period
  from the rate select and from the other side's flops, and time the second
  flop and the gate enable as paths of the mux's own clock.
* A testbench error counts against the other seven channels only when its
  message names one of them.
* Icarus Verilog 13 can't run the back-annotated slice. It reads the escaped
  dots of the flattened instance names as hierarchy (``Submodule
  u_core_clock_select in port path not found!``, ``Could not find handles for
  both ports!``), it takes the typical value, which the file leaves empty
  (``Chosen value not defined``), and it drops the edge-sensitive ``ifnone``
  paths of the flops and runs no timing checks.
