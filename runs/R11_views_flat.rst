R11 Slice views against flat timing
===================================

In R09 the top passed on the slice's timing views, while flat timing of the
same layout missed setup by 246.7 ps in func25 at the slow corner, from
``scan_in_ch[3c]`` to the SI pin of the first flop of each slice's line
chain. The top's hold repair had put about 900 ps of buffers on these inputs.
Two causes were found, one after the other.

Port budgets of the slice-only clocks
-------------------------------------

The top's constraints count each port budget from the mean clock arrival at
the registers (the sign-off command's ``at_mean_arrival``). In the layout
session the slices are blocks, which that helper skips, so the line and MAC
clocks, which reach only the slices, had no reference pin there and their
budgets came from the ideal clock edge. Hold repair then met a budget some
140 ps earlier than sign-off's, which refers to the slice's clock pin. The
top's constraints now take the reference through ``port_arrival``, which uses
the slice clock pin nearest the mean when the clock reaches only slices
(commit ``72d3291``). Flat timing needs the first leaf input behind that pin,
and the flat session gives OpenSTA's ``get_pins`` the ``-leaf`` flag for it.

Views timed without the slice's parasitics
------------------------------------------

With the budgets fixed, the layout of commit ``64ed237`` still disagreed:

::

   flat-timing: func25 slow: setup WNS -15.9 ps, u_slice_3/u_egress_fifo.wr_ready -> u_payload_buffer_3.egr_data[3]
   flat-timing: func25 fast: hold WNS -10.0 ps, scan_in_ch[0] -> u_slice_0/u_correlator.group_count[17][3][4]/SI
   view-agreement: FAIL, 12172 of 12608 pin slacks differ by more than 20 ps, worst 208.4 ps at u_slice_6/mac_rxd[40] (func25 slow setup)

The slow view's arc from ``clk_core`` to ``egr_ready`` was 272.5 ps, while
the slice's own timing of the same database gives 335.9 ps (``report_checks
-to egr_ready`` on the SPEF of the final stage). The view session extracted
the parasitics itself. A session that extracts and times gave 263.1 ps at
``egr_ready``, and the same session reading the SPEF that the final stage
wrote from the identical extraction gave 338.1 ps. The views were therefore
timed without the wires' load, with every clock-to-output arc and every
internal clock latency too short, so the top repaired hold against a slice
that was 60 to 75 ps faster than it is. The final and ECO stages' own reports
had the same fault (the top's final report read setup +28.0 ps where the
extracted SPEF gives +12.3 ps).

The views, the ECO report and the final report now read the written SPEF
back, once for each corner (commit ``bc29ac8``), and both levels were laid
out again.

=====================================  ===================  ===================
figure                                 before (64ed237)     after (bc29ac8)
=====================================  ===================  ===================
view arc to ``egr_ready``, SS          252.8 ps             323.3 ps
flat setup func25, SS                  -15.9 ps             +48.9 ps
flat hold func25, FF                   -10.0 ps             +11.8 ps
top setup on the views, SS             +12.3 ps             +48.0 ps (flow)
top hold on the views, FF              +12.5 ps             +12.6 ps (flow)
slacks over 20 ps (func25)             12,172 of 12,608     110 of 12,608, 48 of
                                                            them at reset pins
worst difference, resets apart         208.4 ps             45.1 ps
=====================================  ===================  ===================

Leaving out the reset pins, 62 slacks differ by more than 20 ps, and all read
less slack on the views than flat, by 20 to 45 ps: hold at the
``ing_index``, ``ing_valid``, ``egr_ready``, ``line_ready``, ``mac_ready``
and ``evt_*`` outputs, setup at one ``ing_data`` output, and setup and hold
at the ``egr_valid`` input. Each view holds
the arcs of every mode, with ``test_mode`` free, so in a functional mode the
top also sees the clock paths through the muxes' test inputs. Views written
with ``test_mode`` held low cut the count to 24 (worst 40.1 ps, ``egr_valid``
hold, SS), the rest being setup and hold at ``egr_valid`` and hold at
``ing_index``. The sign-off command reads one Liberty view for each block and
corner in every mode, so views for each mode can't serve it. The miss stays
in ``signoff/pending``, and since the views err on the pessimistic side the
top carries a few more hold buffers than it needs.

The reset pins are bounded differently by the two timings: on the views the
top bounds the path to the slice pin to one core period and the slice bounds
its own part to another, while flat timing bounds the whole path to one
period. They are listed with both slacks and not compared.

Port budgets in the sign-off session
------------------------------------

A sign-off run of the top on the layout of ``bc29ac8`` (``--only
slack,clocks,electrical,ir``) then failed hold in func25 and func10 at every
corner:

::

   fail hold/func25/SS: -0.093869 ns (at least 0), scan_in_ch[0] to u_slice_0/scan_in[0]; 16 of 26905 endpoints miss
   fail hold/func25/FF: -0.12032 ns (at least 0), scan_in_ch[0] to u_slice_0/scan_in[0]; 16 of 26905 endpoints miss

Its path launched ``scan_in_ch[0]`` at the ideal edge of ``clk_l25``, 218 ps
ahead of the slice's clock pin. The list of slice-only clocks that the first
fix added was set by the layout's and the own checks' scripts, and the
sign-off session never set it, so there ``port_arrival`` fell back to
``at_mean_arrival``, which finds no register of these clocks at the top. The
constraints now set the list themselves (commit ``4c17daa``), so every
session counts these budgets from the slice clock pin. The same run failed
the port-buffer item on ``dec_tx_ready``, whose input buffer the repair had
removed on that layout; the ECO stage now puts back an input port buffer that
its repair removes. The results on the final layout are in R13.
