R15 Slice views against flat timing without reconvergence credit
================================================================

Question: why do 183 slice pin slacks on the views differ from flat timing by
more than 20 ps (R13, R14), when the views were written one corner a session
from the slice's routed database?

Inputs: the databases, views, SPEF and flat-timing constraints of R14
(commit ``430e26b``), read in OpenSTA sessions of ``scripts/view_agreement.tcl``
in func25 at SS, with full path reports of chosen pins
(``VIEW_AGREEMENT_PATHS``).

Findings
--------

* The timer's slack at a pin that is no endpoint was not the slack of the
  worst path through the pin. At ``rebuffer27420/A``, the only load of
  ``u_slice_4/ing_index[3]`` outside the copy, flat timing read a pin slack of
  256.8 ps of hold, while ``report_checks -through`` the pin found a hold
  path with 224.9 ps. At ``u_slice_3/input1128/A``, the load of
  ``u_slice_3/egr_valid`` inside the copy, the pin read 233.5 ps and the worst
  hold path 195.3 ps. On the views, 110 of 6,248 pin slacks of func25 at SS
  differed from the worst path through the pin by more than 0.5 ps.
* With clock reconvergence pessimism removal off (``sta_crpr_enabled 0``), the
  pin slack and the worst path slack were equal, to 0.001 ps, at every load
  examined (``egr_valid``, ``ing_index[3]``, ``egr_ready``,
  ``evt_delimiter``).
* The credit also differs between the two timings on paths that leave a
  copy and come back into it. ``u_slice_3/egr_ready`` to
  ``u_slice_3/egr_valid`` had 587.6 ps of setup slack flat and 552.0 ps on the
  views, since flat timing credits the common part of the slice's own clock
  tree and the views, which hold no tree, credit only the part up to the
  slice's clock pin.
* The derate: the views' clock-to-output arcs are derated once more by the
  top's 5% (the hold arc of ``ing_index[3]`` read 313.3 ps, and 329.8 ps with
  the derate of the view cell set to 1.0). Without the top's derate on the
  view cell, output setup slacks read 20.3 to 21.1 ps more on the views than
  flat (func25, SS, with the credit on), so the views' arcs need the top's
  derate, and the top's constraints were left as they are.

Change: both sessions of ``make view-agreement`` take the pin slacks with the
credit off, after the worst and total slack (which the flat session compares
with the flat timing) are taken with it (commit ``9296cf4``).

Result
------

``make view-agreement`` with the script of ``9296cf4`` on the databases of R14
(tables in ``build/checks/va_crpr``):

::

   mode    corner   pins  setup_diff_ps worst setup pin                hold_diff_ps worst hold pin                 over
   func25  slow     3192           16.7 u_slice_3/egr_valid                    13.4 u_slice_2/egr_ready               0
   func25  fast     3192            9.5 u_slice_1/egr_valid                     8.7 u_slice_6/scan_out[2]             0
   func10  slow     3192           16.7 u_slice_3/egr_valid                    13.4 u_slice_2/egr_ready               0
   func10  fast     3192            9.5 u_slice_1/egr_valid                     8.7 u_slice_6/scan_out[2]             0
   shift   slow     3192           18.6 u_slice_1/scan_out[2]                  11.0 u_slice_2/egr_ready               0
   shift   fast     3192           10.5 u_slice_1/egr_valid                     8.7 u_slice_1/egr_valid               0
   view-agreement: PASS, 37536 pin slacks agree within 20 ps

The compare step, run again on the same tables with a limit of 10 ps, failed:
7,608 of 37,536 slacks over 10 ps, worst 18.6 ps. The reset pins are listed and
not compared, as before.

What this leaves: the top's sign-off on the views keeps the credit up to each
slice's clock pin only, so on a path that leaves a copy and returns it reads
less slack than flat timing, by at most the credit of the slice's own tree
(35.6 ps on ``egr_valid`` setup at SS). It errs on the safe side. The views
still hold the arcs of every mode with ``test_mode`` free; the largest
remaining differences (up to 18.6 ps) were not traced further.
