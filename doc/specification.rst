Specification
=============

Daloa-RXPCS is the upstream receive block of an eight-channel 25G/50G-EPON
OLT. Each channel receives bursts from the SerDes at 25.78125 or 10.3125 Gb/s,
finds the burst delimiter, cuts the bit stream into FEC codewords and stores
them. A shared LDPC decoder outside the block corrects the codewords. The
block strips parity and CRC from the decoded codewords, descrambles and
transcodes the payload to 64b/66b, and hands it to the MAC at the MAC's full
rate with idles where parity was removed. The OLT MAC carries two of these
blocks and bonds channel pairs for 50G ONUs.

The block is built in ASAP7 at 1.0 GHz as two levels: a channel slice
(``rxpcs_slice``) hardened once and placed eight times, and a top
(``rxpcs_top``) that holds the 24 SRAMs, the dispatcher, the return path and
the registers. Bit formats, unit interfaces and constants are fixed in
:doc:`units`. What you see at the ports and registers is specified in
:doc:`interface`.

Codeword
--------

Both rates use the same codeword, so the buffers and the decoder port do not
depend on the rate.

=====================  =========  ==============================================
field                  bits       note
=====================  =========  ==============================================
payload                56 x 257   one header bit and 256 scrambled bits a block
CRC                    40         over the 56 blocks
parity                 2,688      21 words of 128 bits
total on the line      17,120     535 SerDes words of 32 bits
=====================  =========  ==============================================

Inside the block a codeword is 134 words of 128 bits or 67 beats of 256 bits.
Beat 0 carries the header bits and the CRC, so the return path knows them
before the payload. Beats 1 to 56 carry the payload blocks and beats 57 to 66
the parity. The exact layout is in :doc:`units`.

The derived rates are listed below. A line cycle carries 32 bits, a core cycle
moves one 256-bit beat in each direction, and the MAC takes one 64-bit word per
MAC cycle.

=========================================  ============  ============
figure                                     25G           10G
=========================================  ============  ============
line clock period                          1.2412 ns     3.1030 ns
codeword period (535 line cycles)          664.05 ns     1,660.12 ns
one beat written (8 line cycles)           9.93 ns       24.82 ns
MAC clock period                           2.56 ns       6.40 ns
one payload row (4 MAC words)              10.24 ns      25.60 ns
payload time at the MAC (224 words)        573.44 ns     1,433.60 ns
MAC cycles that carry idle fill            13.6%         13.6%
=========================================  ============  ============

With all eight channels at 25G the decoder port carries 8 x 67 beats every
664.05 ns, a load of 80.7% in each direction.

Data flow
---------

.. code-block:: text

   SerDes 32b -> correlator -> aligner -> ingress FIFO => codeword buffer -> dispatcher -> decoder
                 (line clock, in the slice)  (line to core)  (top, 2 x 256x128)  (round robin)
   MAC 64+8  <- reinserter <- egress FIFO <= payload buffer <- return path <- decoder
                 (MAC clock, in the slice)   (core to MAC)   (top, 64x256)   (strip, CRC)

The correlator tests all 32 bit offsets of each SerDes word against the
64-bit start delimiter and reports a hit at or below the channel's threshold.
From the hit the aligner cuts 257-bit blocks, the CRC and the parity, and writes
128-bit words in line order into the ingress FIFO. The top stores each
codeword in the channel's codeword buffer. The dispatcher sends ready
codewords to the decoder, one channel at a time, as 67 beats. The return path
checks the CRC of each decoded codeword, drops the parity and writes the header
row and 56 payload rows into the channel's payload buffer. The payload buffer
sends 113 words to the slice's egress FIFO, and the idle reinserter
descrambles, transcodes and decodes them into MAC words. Whenever no whole
257-bit block is ready, it sends the idle word.

Register map in :doc:`interface` gives when a newly written ``THRESHOLD``
starts to judge the delimiters.

Units
-----

Slice, one per channel:

=========================  =====  ===============================  ==============
unit                       clock  pipeline                         cells (est.)
=========================  =====  ===============================  ==============
``delimiter_correlator``   line   three stages, 32 offsets a word  10,000
``block_aligner``          line   bit offset recurrence in one     4,000
                                  cycle, 257-bit shifter, word
                                  register
``async_fifo`` ingress     line,  Gray pointers, two-flop          2,200
                           core   synchronizers
``async_fifo`` egress      core,  as above                         2,200
                           MAC
``idle_reinserter``        MAC    descrambler, transcoder, decode  5,000
                                  table, output register
``glitch_free_clock_mux``  line,  two per slice                    100
                           MAC
control                    all    reset and configuration          1,500
                                  synchronizers, event toggles
total                                                              25,000
=========================  =====  ===============================  ==============

Top:

======================  ======================================================
unit                    function
======================  ======================================================
``codeword_buffer`` x8  two ``sram_256x128`` side by side, three slots of 67
                        beats, even word held for its odd word, write before
                        read
``decoder_dispatcher``  round robin grant, shadow fill, in-flight count and
                        flush per channel, four-stage read path to the pins
``return_path``         input registers, framing check, CRC check, header and
                        payload rows to the payload buffer, parity dropped
``payload_buffer`` x8   one ``sram_64x256``, 57 rows, 113 words to the slice
``axil_registers``      AXI4-Lite slave on ``clk_cfg``
``clock_divider``       ``clk_cfg`` from ``clk_core``, forwarded on
                        ``cfg_clk``
======================  ======================================================

The top was estimated at 18,000 cells and the block at about 218,000 in all.
After synthesis the slice is about 15,500 cells, the top about 32,000 and the
block about 156,000. Sizes gives the figures and the reasons for the
differences. The 257-bit shifter and the correlator run at 805.664 MHz under the
SLVT cap of 32% of cells, so their depth is set in the RTL by pipelining and
not left to cell choice. The aligner's bit-offset recurrence (fill + 32 - 257
when a block is taken) closes in one line cycle.

Flow control
------------

Both SRAM types are single-port. The line side cannot be stalled, and the MAC
side must not run dry inside a payload. The flow control below keeps both
independent of the decoder's timing.

Ingress
~~~~~~~

A pair of words is written to both ingress macros in one cycle, and a write
has priority over a read. At 25G a channel writes one pair every 9.93 ns, so
a read of 67 beats pauses at most 8 times and takes at most 75 cycles. Eight
such reads take 600 of the 664 cycles of a codeword period.

The codeword buffer has three slots: one being written, one waiting for its
turn, and one being read. A codeword takes a slot when its first word (word 2)
arrives. When no slot is free, the whole codeword is dropped and counted in
``CW_DROPPED``, so the buffer never holds part of a codeword. The ingress FIFO
is popped in every cycle that it holds a word and cannot overflow. A channel
that is not served, for example during a long MAC reset, therefore loses whole
codewords at the buffer and never corrupts a slot.

Shadow fill
~~~~~~~~~~~

The decoder has a fixed latency, returns codewords in the order it received
them and is never stalled. The return path writes a payload as 57 rows in 57
cycles, and during these cycles the payload buffer cannot be read. A codeword
may therefore be issued only when its payload will land after the previous
payload of that channel has drained.

For each channel the dispatcher keeps a shadow of the payload buffer as it will
be when the codeword now issued returns. The shadow is loaded at each grant
with the shadow load below and counts down by one in each core cycle. A channel is granted only when its shadow is zero. Both payloads
take the same path from grant to landing, apart from pauses of the codeword's
read, which the load counts from the earliest landing. The shadow can
therefore be measured from grant to grant.

A payload occupies the SRAM from its landing until its last row has been read.
The return path writes the 57 rows one per beat. At 25G a pair write arrives
every 9.93 ns, so the read of the 57 payload beats pauses at most 7 times, and
the last row is written up to 63 cycles after the earliest landing. The CRC
check and the release take 2 more cycles. The reader keeps the egress FIFO
full, so the last row is read once the MAC has taken the first
113 - ``FIFO_DEPTH`` words of the payload, provided that the MAC starts on the
payload when it is released.

The MAC is free then if the payload before it was released at least one
payload's MAC time earlier. A payload takes 224 MAC cycles, four MAC words for
each of its 56 blocks. The reinserter takes the header and the first word of
the next payload during the last block of the one before, so payloads that
wait in the egress FIFO follow each other without an idle word. Grants at
least one payload's MAC time apart therefore never let the MAC fall behind,
however many codewords wait after a late grant, a decoder stall or a flush.
Grants closer than that let the MAC fall a little further behind with every
payload, until a payload lands on rows that have not been read.

Both spans are measured from grant to grant. The shadow counts from its load
two cycles after the grant, and the channel can be granted again in the cycle
in which its shadow reaches zero, so grants of a channel are at least the load
plus 2 cycles apart. The load is therefore the longer span, rounded up to whole cycles, less
2.

The last row span is the sum of the terms below, each at its worst. From the
release, the first word passes the row register, the SRAM, the payload
buffer's output register and the slice's north-edge register before the
egress FIFO's write pointer moves. A pointer that crosses into the other clock
domain is counted as one whole cycle of that clock before the first
synchronizer flop takes it, and one more for the second flop. The MAC then
sees the header one MAC cycle later through the empty flag. When the header
waits behind the last block of the payload before, the reinserter takes the
high word of block 0 3 MAC cycles after the header, and the two words of every
later block 4 MAC cycles after those of the block before. Word 101
(113 - 12), the high word of block 49, therefore leaves the FIFO 200 MAC
cycles after the header. Its pointer reaches the payload buffer through the
two flops and the FIFO's ready register (``egr_ready``), and the last row is
read in the next cycle.

=====================================================  ===============  ===============
figure                                                 25G              10G
=====================================================  ===============  ===============
landing to release (56 rows, 7 pauses, CRC, release)   65 cycles        65 cycles
release to the egress FIFO's write pointer             5 cycles         5 cycles
pointer into the MAC domain, to the header             3 MAC cycles     3 MAC cycles
header to word 101 leaving the FIFO                    200 MAC cycles   200 MAC cycles
pointer into the core, ready, last row read            4 cycles         4 cycles
MAC cycle, 1% slow                                     2.586 ns         6.464 ns
last row read, from the landing (74 + 203 MAC cycles)  598.96 ns        1,386.19 ns
payload time at the MAC (224 MAC cycles)               579.26 ns        1,447.94 ns
shadow load (``DRAIN_CYCLES_25G``, ``_10G``)           597 cycles       1,446 cycles
closest grants of a channel                            599 cycles       1,448 cycles
codeword period                                        664.05 ns        1,660.12 ns
catch-up per codeword                                  65 ns            212 ns
=====================================================  ===============  ===============

The loads follow from ``FIFO_DEPTH`` and the clock periods in
``rtl/rxpcs_pkg.sv``, where each term above is a named constant, and are given
for the depth of 12 that the first synthesis set. At 25G the last row sets the
load, and at 10G the payload's MAC time does. The 1% covers the MAC clock's
tolerance, so the shadow runs a little slower than the real drain and never
under-counts. Because the closest grants are less than a codeword period
apart, a channel that was granted late catches up within a few codewords, and
the third slot of the codeword buffer covers the wait.

The countdown pauses in every cycle in which the registered ``dec_tx_ready``
is low. A decoder stall delays the beats of the codeword being sent, and with
them the landing of its payload, by the same number of cycles. A countdown that
ran on would let the next grant follow too early, and its payload would land
on rows that have not been read.

With these loads a payload lands only after the previous one has left the
SRAM, so the reads of one payload are never held off by the writes of the
next, and idle words fall only between payloads. The payload buffer asserts
that no row is written while rows of the previous payload are unread. The
sustained, backpressure and latency runs exercise it, and at 10G the two drain
runs, whose payloads follow each other one load apart.

In-flight count and flush
~~~~~~~~~~~~~~~~~~~~~~~~~

The shadow assumes that the MAC side drains at the rate of the grant. A rate
switch or a MAC reset breaks that assumption for codewords already inside the
decoder. For each channel the dispatcher therefore counts the codewords in
flight (plus one at a grant, minus one at each returned ``dec_rx_sof`` of the
channel while the count is above zero), up to ``MAX_IN_FLIGHT`` (15).

When the slice's ``mac_ready`` falls (a rate switch starts or the MAC domain
enters reset), the channel enters the flush state and its payload buffer is
cleared. While flushing, nothing is issued to the channel, and every codeword
that returns for it is dropped and counted in ``RET_DROPPED``. The flush ends
when ``mac_ready`` is high again and the in-flight count is zero. The first
grant after the flush loads the shadow for the new rate. Codewords that wait in
the codeword buffer are kept and are sent after the flush.

With grants at least 599 cycles apart, 15 codewords in flight cover any decoder
latency up to 8,985 core cycles at full rate. A longer latency only delays
grants.

Return framing
~~~~~~~~~~~~~~

The return path follows the framing of the returned beats with
``dec_rx_sof`` and ``dec_rx_eof``, and the outcome of each framing error is
given in :doc:`interface`. The payload is checked and released after beat 56
exactly as in a well-framed codeword, because the shadow load counts on that
release time. An error can therefore drop only a payload that has not reached
its check, and a late ``dec_rx_eof`` or a missing one only counts.

A returned codeword for a channel with nothing in flight must not be written,
because that channel's payload buffer may still be draining its last payload.
The dispatcher keeps a register per channel that is set when the channel's
in-flight count is zero, next to its flushing register. It takes each
``dec_rx_sof`` straight from the return path's pin registers, without a
register of its own, so this register covers every ``dec_rx_sof`` up to the
cycle before. A ``dec_rx_sof`` of the same channel in the next cycle therefore
sees the count that the first one left.

The CRC field of beat 0 is taken a cycle after its ``dec_rx_sof``, from the
row register. A ``dec_rx_sof`` in the cycle after beat 56 would otherwise
replace the field before the codeword in front of it is checked.

Clocks
------

=============  =====================  =============  ===============================
clock          source                 period         use
=============  =====================  =============  ===============================
``clk_core``   pin                    1.000 ns       top, SRAMs, slice core side
``clk_cfg``    ``clock_divider``      2.000 ns       AXI4-Lite and registers
``cfg_clk``    output pin             2.000 ns       ``clk_cfg`` forwarded to the
                                                     AXI4-Lite master
``clk_l25``    pin, receive PLL       1.2412 ns      line mux, 25G input
``clk_l10``    pin, receive PLL       3.1030 ns      line mux, 10G input
``clk_m25``    pin, MAC PLL           2.560 ns       MAC mux, 25G input
``clk_m10``    pin, MAC PLL           6.400 ns       MAC mux, 10G input
=============  =====================  =============  ===============================

``clk_cfg`` is divided by two from ``clk_core`` and is synchronous to it. The
line, MAC and core clocks are asynchronous to each other. The AXI4-Lite ports
are timed against ``cfg_clk``, the phase of ``clk_cfg`` at the boundary.
Setup uncertainty is 3% of each period and hold uncertainty 10 ps.

Every crossing between asynchronous clocks is bounded with
``set_max_delay -ignore_clock_latency`` of 1.0 ns, the core period and the
shorter period of every crossing pair, and ``set_false_path -hold``. Clock groups are never used, because they
would hide a crossing that is not synchronized. The crossings are the Gray
pointers of both FIFOs, the configuration and rate synchronizers of the
slice, the mux enables, the event toggles and the reset synchronizers'
asynchronous inputs. The ``clk_cfg`` to ``clk_core`` paths are timed as normal
synchronous paths.

The slice takes ``ENABLE`` and ``THRESHOLD`` into the line domain as one
5-bit word. On the core side this word follows the slice's copy of ``CTRL``
one cycle later, but never sooner than 9 cycles after its own last change.
Each bit passes its own two-flop synchronizer, and the line side takes a word
only when two line edges in a row show it alike. Because changes are at least
9 ns apart, more than two line periods at 10G (6.21 ns), a capture in
mid-change (bits of both values, or a bit that was metastable) shows in the
synchronized word for one line edge at most and never twice in a row. A word
that two line edges show alike is therefore one that the core side held. The
line clock stops while the line domain is in reset, so the line side misses a
word written meanwhile: the line reset clears the line copy of ``ENABLE``,
and the first word taken after the release brings both fields. The other
registers of this crossing have no reset, and an assertion in the slice
checks that the word's changes are at least 8 cycles apart.

Each slice has two glitch-free muxes, one for the line clock and one for the
MAC clock. Each mux selects its clock from the channel's ``RATE_10G`` bit
through its own synchronizers, and its output never carries a pulse shorter
than half of its 25G period (620.6 ps for the line mux, 1,280 ps for the MAC
mux).

Resets
------

All resets are active low, assert asynchronously and release through a
synchronizer in their own domain. Functional flops use synchronous resets from
these synchronizers because ASAP7 has no scan flop with an asynchronous reset.
Each reset alone does the following.

===================  =========================================================
reset                effect
===================  =========================================================
``rst_core_n``       Resets the core domain of the top and of every slice, and
                     the divider. Codeword buffers, payload buffers, shadows,
                     in-flight counts and counters are cleared. ``clk_cfg``
                     and ``cfg_clk`` stop low, so the configuration registers
                     keep their values. Both FIFOs of every slice restart
                     empty, so words and payloads in progress are lost. The
                     first codeword that starts after the release is
                     received normally.
``s_axil_aresetn``   Returns every configuration register to its reset value.
                     The channels are disabled: bursts in progress end
                     normally and no new burst starts. A channel at 10G
                     switches to 25G, as after any change of ``RATE_10G``.
                     Counters keep their values.
``rst_line_n[c]``    Resets channel c's line domain. The burst in progress is
                     lost and ``line_ready`` falls, so the top drops the
                     partial codeword and counts it in ``CW_DROPPED``.
                     Codewords already complete are sent normally. The
                     channel's configuration is kept, and its ``ENABLE`` and
                     ``THRESHOLD`` apply from the release.
``rst_mac_n[c]``     Resets channel c's MAC domain and its egress FIFO.
                     ``mac_ready`` falls, so the channel flushes: its payload
                     buffer is cleared and returns are dropped until the
                     in-flight count is zero. ``mac_rxd`` and ``mac_rxc``
                     carry the idle word.
===================  =========================================================

A payload that a flush cuts, after a MAC reset, a change of ``RATE_10G`` or
``s_axil_aresetn`` at 10G, counts in ``PAYLOADS`` only if the payload buffer
had already handed its last word to the slice, and the rest of it never
reaches the MAC. Otherwise it counts in ``RET_DROPPED``, so every payload
counts once. The return path counts a codeword that it drops while the
channel flushes, and the payload buffer counts a payload that its clear finds
released and not wholly handed over. The slice holds at most
``FIFO_DEPTH`` + 1 words that the reinserter has not taken, and while the MAC
shows block b the reinserter has taken at most 2b + 5 of the 113 words. With
``FIFO_DEPTH`` at 12 the payload therefore counts in ``RET_DROPPED`` when the
reset comes before the MAC has shown word 192 of its 224 words (block 48),
and in ``PAYLOADS`` once its last block (words 220 to 223) has started.

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite
channels accept nothing while ``s_axil_aresetn`` is low or ``clk_cfg`` is
stopped, ``dec_tx_valid`` and ``dec_rx_ready`` are low while the core domain is
in reset, and SerDes words are ignored while the channel's line domain is in
reset. The decoder belongs to the core reset domain: you must reset it with
``rst_core_n`` so that no codeword issued before a core reset returns after it.

Resets in mid-traffic in :doc:`interface` gives the cycle at which each reset
cuts a transfer in flight, and the corners where two resets meet.

The ``clk_core`` copy of each channel's ``CTRL`` follows the registers in
every cycle and is reset only by the configuration reset, so a core reset
changes no channel's rate or enable. The copy takes the reset values while
the configuration domain is in reset, even while ``clk_cfg`` is stopped, so
the clock muxes never see an unknown rate. The configuration registers take
their reset on ``clk_cfg`` edges, and their reset synchronizer holds the
reset for two edges after ``s_axil_aresetn`` rises. ``s_axil_bvalid`` and
``s_axil_rvalid`` are low while the configuration domain is in reset, even
before the first ``clk_cfg`` edge. At power-up you can therefore release all
resets together.

The divider's reset is ``rst_core_n`` synchronized on both edges of
``clk_core``. A reset therefore never cuts a ``clk_cfg`` pulse, and every high
phase of ``clk_cfg`` lasts one full ``clk_core`` period.

Modes
-----

=========  =============  ===========  ==================================  =============
mode       ``test_mode``  ``scan_en``  line and MAC muxes                  ``clk_core``
=========  =============  ===========  ==================================  =============
func25     0              0            25G inputs                          1.000 ns
func10     0              0            10G inputs                          1.000 ns
shift      1              1            test input, the slice's             10.000 ns
                                       ``clk_core`` pin
=========  =============  ===========  ==================================  =============

In the functional modes every mux follows its channel's ``RATE_10G`` bit, and
func25 and func10 are the two settings that sign-off times. With
``test_mode`` high, the final cell of every mux selects the slice's
``clk_core`` pin and the divider passes the ``clk_core`` pin to ``clk_cfg``. So
every scan flop is clocked from ``clk_core`` at 100 MHz. ``scan_en`` selects
the scan input of every swapped flop. Each slice has three chains (line, MAC
and core flops) and the top has four (three in ``clk_core``, one in
``clk_cfg``). No chain crosses from a slice into the top. The synchronizers,
the mux internals and the divider stay off the chains. All three modes are
timed on one routed database of each level.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception in ``constraints/`` has its reason in a comment beside it.
They are of four kinds:

* Crossing bounds (``set_max_delay`` of 1.0 ns with ``-ignore_clock_latency``
  and ``set_false_path -hold``), in every mode: into the first stage of every
  synchronizer, from the registered rate to the mux enables, from the FIFO
  storage to its readers (the egress FIFO's read pointer and empty flag among
  them), and from the switching flags to the line and MAC reset
  synchronizers.
* Bounds on asynchronous inputs, in every mode: from ``rst_core_n``,
  ``s_axil_aresetn``, ``rst_line_n`` and ``rst_mac_n``, and at the top to the
  slices' reset pins.
* Case analysis and disabled arcs, each mode its own: the unused input of each
  clock mux, and the test input in the functional modes.
* Disabled clock-pin arcs of the slices at the top, for the clock pins that a
  mode leaves unused.

In func25 and func10 the first two kinds lie between asynchronous clocks or
start at an asynchronous input. In shift every flop is clocked from
``clk_core``, so the crossing bounds become paths inside one clock, and their
``set_false_path -hold`` needs the following argument. Each bound ends either
on a flop that is off the chains (a synchronizer stage, a mux enable) or on
the functional data input of a scan flop in another clock domain than its
start. With ``scan_en`` high every scan flop takes its scan input, so no value
captured at these endpoints reaches a chain during a shift. The chains are
stitched by clock domain, so no bound covers the path from one chain flop to
the scan input of the next. The shift through every chain therefore does not
depend on these paths, and the scan shift simulation of every chain shows it.

Floorplan
---------

.. code-block:: text

    north edge: decoder port (centre), return registers and output stage
    +------------------------------------------------------------------+
    | merge tree, return path                              band ~30 um |
    | [A|B] [A|B] [A|B] [A|B] [A|B] [A|B] [A|B] [A|B]  ingress, 84 um  |
    | [ P ] [ P ] [ P ] [ P ] [ P ] [ P ] [ P ] [ P ]  payload, 46.8 um|
    | clock trunks, slice interface                        band ~8 um  |
   W| S0 | S1 | S2 | S3 | S4 | S5 | S6 | S7 |   slices 58 x 113 um      |
    | port buffers                                         band ~6 um  |
    +------------------------------------------------------------------+
    south edge: SerDes, MAC, resets and scan of each channel under its slice

The slices sit in one row along the south edge, channel 0 in the west. A
slice is placed at 52% utilization, and the channels between slices are
12 um wide. The shifters are wire-bound, so the 1:2 shape keeps the 257-bit
shifter's columns short. The slice's core is sized from the area that is
placed: the synthesized cells with every flop counted at its scan twin's
area, a buffer for each port and scan enable branch, and the taps. This gives
a die of 58.32 x 113.40 um (6,613 um\ :sup:`2`) for the 15,525 cells of
``FIFO_DEPTH`` 12 (run R28).

Each channel owns a column of 68 um: its slice, its payload buffer above it and
its two ingress macros above that. The ingress macros (16.72 x 84 um) sit next
to the decoder port because the read path is limited to four cycles. The two
macros of a pair are mirrored, so that their pin edges (M4) face a shared
logic channel with the pair's write and read registers. The payload macro
(33.25 x 46.8 um) sits next to the slice because the egress FIFO reads it.
Macros obstruct M1 to M4, so buses cross them on M5 to M7. The west end holds
the AXI4-Lite registers, the divider and the clock entry points.

The die is 568.944 x 299.160 um (run R28). It follows from the slices: eight
58.32 um slices and seven 12 um channels give 492.2 um, with the west band
and the east margin on either side, and the slice row, the macro rows and
the bands give the height.

==========  ==========================================================
edge        pins
==========  ==========================================================
south       each channel's SerDes, MAC, reset and scan pins, within
            its slice's span, channels 0 to 7 from west to east
north       decoder port, centred
west        AXI4-Lite, clocks, ``rst_core_n``, test and top scan pins
east        none
==========  ==========================================================

Slices use M1 to M6 and the top M1 to M7. M8 and M9 carry power. The slice
grid ends in M6 straps, which are its supply pins. The top's M8 and M9 mesh
reaches them, and the SRAMs' M4 supply pins, through via stacks. The top is
fed from modeled bumps on M9, VDD and VSS alternating every 50 um along each
M9 strap row (estimate, replaced by the chip's bump map at integration).

Budgets
-------

Clock insertion
~~~~~~~~~~~~~~~

=====================================  =============================  =======
clock                                  budget                         cap
=====================================  =============================  =======
``clk_core`` to slice flops            top trunk 300 ps, slice tree   600 ps
                                       270 ps with a cell matched to
                                       the mux delay
``clk_core`` to top flops and SRAMs    balanced to 570 ps             600 ps
line and MAC clocks, mux included      top trunk 300 ps, mux and      600 ps
                                       slice tree 270 ps
``clk_cfg``                            divider near the west pins,    700 ps
                                       sinks balanced to 620 ps
=====================================  =============================  =======

In shift mode every mux takes its test input from the slice's ``clk_core``
pin, so every slice flop stays near 570 ps in all three modes. Skew is held to
80 ps within a slice and 100 ps across the levels, so top sinks are balanced
to the slice pin latency plus the slice's own tree. The SRAM figures rest on
the typical-only SRAM models and are estimates.

Decoder read path
~~~~~~~~~~~~~~~~~

The path from an ingress buffer's read enable to the ``dec_tx_*`` pins is four
register stages across the field of 16 macros:

1. SRAM inputs, at the macro pins.
2. Read register at the macro pins.
3. Half-field merge register (channels 0 to 3 and 4 to 7), at the centre of
   each half.
4. Output register at the north edge.

Each stage spans at most about 150 um on M5 to M7 and has 910 ps after
uncertainty, clock-to-output and setup, which leaves room for a four-input
merge. The SRAM access time is an estimate from the typical-only model.

Ports
~~~~~

Port budgets are measured from the mean clock arrival at the port registers.
The top adds one buffer per south-edge port between its pin and the slice pin,
budgeted at 50 ps (estimate), so a slice budget is the top budget plus 50 ps.
At the slow corner with the 5% derate, a ``BUFx4`` input buffer driving 20 um
of wire and the slice pin takes 48 ps, and a ``BUFx6f`` output buffer into
the 10 fF load takes 40 ps (a ``BUFx4`` there takes 61 ps, so the top's output
port buffers must be ``BUFx6f`` or stronger). The wire adds about 1 ps.

================  =======  ======================  ==================  =====================
port              mode     top budget              slice budget        left for the logic
================  =======  ======================  ==================  =====================
``serdes_rxd``    func25   input 560 ps            input 610 ps        594 ps in the slice
``serdes_rxd``    func10   input 1,400 ps          input 1,450 ps      1,560 ps in the slice
``mac_rx*``       func25   output 1,020 ps         output 1,070 ps     1,413 ps in the slice
``mac_rx*``       func10   output 2,560 ps         output 2,610 ps     3,598 ps in the slice
``dec_*``         both     500 ps in and out                           470 ps at the top
``s_axil_*``      both     800 ps in and out on                        1,140 ps at the top
                           ``cfg_clk``
slice core side   both                             600 ps in and out   370 ps in the slice
================  =======  ======================  ==================  =====================

The slice's core-side pins (``ing_*``, ``egr_*``, ``cfg_*``, ``evt_*``,
``line_ready``, ``mac_ready``) are registered inside the slice at its north
edge, and the top keeps the other 600 ps for the wires to its own registers.
Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

IR drop
~~~~~~~

The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is split
between the levels, since their drops add: 2% (12.6 mV) for the top, from the
bumps to the slice's M6 pins and the SRAMs' pins, and 1% (6.3 mV) for the
slice, from its M6 pins to its cells. Each ``sram_256x128`` is assumed to draw
6 mW and each ``sram_64x256`` 5 mW, 136 mW for the 24 macros.

Sizes
-----

=============================  ==============================  ==============================
item                           size                            note
=============================  ==============================  ==============================
slice                          about 15,500 cells              synthesis, ``FIFO_DEPTH`` 12
slice outline                  58.32 x 113.40 um               floorplan, 52% placed
top logic                      about 33,000 cells              synthesis
block                          about 157,000 cells             eight slices and the top,
                                                               synthesis
ingress macros                 16 x ``fakeram_256x128``
payload macros                 8 x ``fakeram7_64x256``
SRAM area                      34,920 um\ :sup:`2`
die                            568.944 x 299.160 um            floorplan
=============================  ==============================  ==============================

The first estimates were 25,000 cells for the slice, 18,000 for the top and
about 218,000 for the block. Synthesis of the present RTL gives 15,525 cells
for the slice and 33,089 standard cells for the top, whose synthesis log
counts 33,121 with the eight slices and 24 SRAMs as cells. The block therefore
has 8 x 15,525 + 33,089 = 157,289 cells after synthesis, about 61,000 fewer
than estimated.

The slice is 9,475 cells under its estimate. The correlator came out at about
4,800 cells against its estimate of 10,000 when synthesized alone, which
accounts for most of the difference. ``FIFO_DEPTH`` sets both FIFOs of the
slice. It was planned at 8 and is accepted from 4 to 12, and the first
synthesis set it to bring the slice nearest 25,000 cells. The slice came out
at 12,383, 13,811 and 15,457 cells at depths 4, 8 and 12, so no depth reaches
the estimate and ``FIFO_DEPTH`` is 12, the nearest. For depths that are not
powers of two the Gray pointers take the middle 2 x ``FIFO_DEPTH`` codes of
the reflected Gray code, so the wrap changes one bit like every other step.

The top is 15,089 cells over its estimate. Synthesis infers no clock gates, so
the top's output stage (eight entries of 261 bits), its 64 counters and its
wide enabled registers are built as flops with multiplexers. Both levels stay
under their locked limits of 50,000 and 36,000 cells.

Placement adds the port and scan enable buffers and the buffers of timing
repair, and routing adds the clock trees and the hold buffers. In the layouts
of run R28, the slice has 16,972 standard cells after placement and 20,378
after routing, and the top has 59,093 and 73,597. The routed block thus has
236,621 standard cells. Taps and fillers are not counted.
Logic gates and registers stay within ten cells of their synthesized counts, and
the growth is buffers and inverters alone. The routed counts are those of
``make physical-checks``, and the placed counts are taken from the placed
netlists.

Verification
------------

The Python reference model in ``model/`` (package ``rxpcs_model``) covers the
whole data path without timing, from frames to SerDes words and back to MAC
words, with the counters. Its tests run with ``python3 -m pytest -q
model/tests``. It generates the golden vectors in ``tests/cases/golden``.

The top testbench is self-checking and written from this specification and
:doc:`interface`. It drives eight SerDes streams from a burst generator,
models the decoder with a fixed latency, and checks the MAC streams (idle
words removed) and the counters against the model. The runs are selected with
``+test=NAME``.

==================  ==========================================================
run                 what it checks
==================  ==========================================================
``sustained``       eight channels at 25G with long bursts and frames that
                    cross codewords, prints ``FIGURE decoder_load_pct`` (at
                    least 80.0) and gives the activity for power
``mixed``           25G and 10G channels side by side at full load
``reset_core``      ``rst_core_n`` in mid-traffic, an access in the first cycle
                    after it, ``cfg_clk`` high phases of at least 1 ns
``reset_cfg``       ``s_axil_aresetn`` alone, the same way
``reset_line``      ``rst_line_n[c]`` alone, the same way
``reset_mac``       ``rst_mac_n[c]`` alone with a codeword inside the decoder,
                    and once for longer than 3 us
``delimiter``       start and end delimiters with errors at and above the
                    threshold, several offsets in one word
``crc``             decoded codewords with a wrong CRC (not in sign-off's
                    list of twelve runs, since ``malformed`` flips the
                    same bits)
``backpressure``    ``dec_tx_ready`` low for long and short spells, one
                    channel
``latency_max``     decoder latency of 8,000 cycles, bursts on one channel
                    while the others go idle
``drain_flush``     a 10G channel's MAC reset released with three codewords
                    waiting in its codeword buffer
``drain_stall``     ``dec_tx_ready`` low once for 2 to 5 us under full load,
                    with four channels at 10G
``rate_switch``     one channel from 25G to 10G and back under traffic, with a
                    codeword inside the decoder, while the other seven pass
                    traffic without error
``golden``          channel 0 against the golden vectors
``malformed``       returned codewords with ``dec_rx_eof`` early, late or
                    missing, a ``dec_rx_sof`` inside a codeword, codewords
                    for channels with nothing in flight, stray beats and a
                    changed channel tag, payload, CRC and header bits
                    flipped, then well-framed codewords whole
==================  ==========================================================

The rate-switch run probes both muxes of the switched slice and fails on any
pulse shorter than 620.6 ps at the line mux or 1,280 ps at the MAC mux. Every
run checks that no ingress FIFO overflows and that no payload row is
overwritten before it is read.

The project's own scripts cover the rest: a scan shift simulation through
every chain, a short four-state simulation in which no control output is
unknown after reset, flat timing across the hierarchy, insertion delay and
skew in all three modes, the SLVT share and utilization. A check that cannot
run fails.
