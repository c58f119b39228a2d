R05 Slice through routing and a first whole sign-off
====================================================

The slice, with the layout scripts of commit ``08aeb43`` and the RTL of
``8f121e6``, was taken from placement through the clock trees,
routing, the final database, the GDS and its three timing views, in about
4 minutes on 8 threads. A second run gave the same DEF byte for byte.

==================  ===========================================================
stage               result
==================  ===========================================================
clock trees         latest slow-corner arrival clk_core 233, clk_l25 265,
                    clk_l10 249, clk_m25 222, clk_m10 223 ps, skew with derates
                    25 to 56 ps
global route        usage 18.7%, no overflow
detailed route      0 violations after 5 passes
antennas            none found (the kit's LEF has no antenna rules)
==================  ===========================================================

RVT clock buffers put the line tree at 349 ps, over the 270 ps that the slice
may use. SLVT buffers brought it to 259 ps. Hold repair was tried with two
margins:

===========  ============  ===========  ====================  ==================
hold margin  hold buffers  density      setup, sign-off, SS   hold, sign-off, FF
===========  ============  ===========  ====================  ==================
25 ps        about 6,000   72.1%        +110 ps               +21.8 ps
15 ps        3,209         67.6%        +144 ps               +13.0 ps
===========  ============  ===========  ====================  ==================

The 15 ps margin was kept: 13 ps of hold at the fast corner covers the 4 to
6 ps that flat timing across the hierarchy is known to lose.

The first whole sign-off run could not read the routed netlist back: the
scan-enable tree gave a buffer and its output net the same name. The nets
are now named apart. The second run passed, in every mode at the slow,
typical and fast corners:

::

   setup  func25/func10  SS +144  TT +223  FF +261 ps
   setup  shift          SS +313  TT +541  FF +663 ps
   hold   all modes      SS +44   TT +26   FF +13 ps
   clock latency 233 ps   clock skew 25.6 ps   port skew 10.7 ps
   DRC 0   routing 0   LVS pass   IR drop 0.22% (1.57 mV)   power 5.61 mW

DRC counts no class of marker beyond those a stock block also shows. Coverage
and mutants passed with the bench of that moment. Gate simulation failed in
every run from a random start, on the dispatcher's assertion that no two
channels are read in one cycle, at 1 ns: the assertion ran before the reset
had acted. Commit ``59ce2cc`` makes every assertion wait for a reset. The
verdict was SIGNOFF FAIL, because the pending list still held rows for checks
that now pass. Those rows were removed.

Not run: the top's clock tree and routing, flat timing across the hierarchy.
