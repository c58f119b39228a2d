Interface
=========

This page specifies what you see at the ports of ``rxpcs_top`` and at its
registers, and what happens wherever two requests meet on one address or
resource. Bit formats and the MAC word table are in :doc:`units`. Channel c
owns the bits of index c in every per-channel bus.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

All on the west edge.

==================  ===  =====  ============  ===============================================
port                dir  width  clock         reset behaviour
==================  ===  =====  ============  ===============================================
``clk_core``        in   1                    1.0 GHz, runs through every reset
``clk_l25``         in   1                    805.664 MHz line clock
``clk_l10``         in   1                    322.266 MHz line clock
``clk_m25``         in   1                    390.625 MHz MAC clock
``clk_m10``         in   1                    156.25 MHz MAC clock
``cfg_clk``         out  1                    ``clk_cfg`` forwarded, low while
                                              ``rst_core_n`` is low, the ``clk_core`` pin
                                              when ``test_mode`` is high
``rst_core_n``      in   1      async         core domain and divider
``test_mode``       in   1      static        0 in func25 and func10, 1 in shift
``scan_en``         in   1      ``clk_core``  0 except during scan shift
``scan_in_top``     in   4      ``clk_core``  chains 0 to 2 in ``clk_core``, chain 3 in
                                              ``clk_cfg``
``scan_out_top``    out  4      ``clk_core``  low in the RTL, stitched by the flow
==================  ===  =====  ============  ===============================================

AXI4-Lite
~~~~~~~~~

All on the west edge, timed against ``cfg_clk``. Reset is ``s_axil_aresetn``.

======================  ===  =====  =================================================
port                    dir  width  reset behaviour
======================  ===  =====  =================================================
``s_axil_aresetn``      in   1      asynchronous assert, released on ``clk_cfg``
``s_axil_awvalid``      in   1
``s_axil_awready``      out  1      low in reset
``s_axil_awaddr``       in   12     byte address, bits 1:0 ignored
``s_axil_wvalid``       in   1
``s_axil_wready``       out  1      low in reset
``s_axil_wdata``        in   32
``s_axil_wstrb``        in   4      a byte with strobe 0 is not written
``s_axil_bvalid``       out  1      low in reset
``s_axil_bready``       in   1
``s_axil_bresp``        out  2      OKAY (``2'b00``) or SLVERR (``2'b10``)
``s_axil_arvalid``      in   1
``s_axil_arready``      out  1      low in reset
``s_axil_araddr``       in   12     byte address, bits 1:0 ignored
``s_axil_rvalid``       out  1      low in reset
``s_axil_rready``       in   1
``s_axil_rdata``        out  32     zero with SLVERR
``s_axil_rresp``        out  2      OKAY or SLVERR
======================  ===  =====  =================================================

Decoder port
~~~~~~~~~~~~

All on the north edge, on ``clk_core``, reset by ``rst_core_n``.

==================  ===  =====  =============================================
port                dir  width  reset behaviour
==================  ===  =====  =============================================
``dec_tx_data``     out  256
``dec_tx_chan``     out  3
``dec_tx_sof``      out  1
``dec_tx_eof``      out  1
``dec_tx_valid``    out  1      low in reset
``dec_tx_ready``    in   1
``dec_rx_data``     in   256
``dec_rx_chan``     in   3
``dec_rx_sof``      in   1
``dec_rx_eof``      in   1
``dec_rx_valid``    in   1
``dec_rx_ready``    out  1      low in reset, high otherwise
==================  ===  =====  =============================================

Channels
~~~~~~~~

All on the south edge, channel c within the span of slice c. The line clock of
channel c is ``clk_l25`` or ``clk_l10`` and its MAC clock ``clk_m25`` or
``clk_m10``, as its ``RATE_10G`` bit selects.

==================  ===  =====  ====================  ================================
port                dir  width  clock                 reset behaviour
==================  ===  =====  ====================  ================================
``serdes_rxd``      in   256    line clock of c       ignored while ``rst_line_n[c]``
                                                      is low
``mac_rxd``         out  512    MAC clock of c        idle word while
                                                      ``rst_mac_n[c]`` is low
``mac_rxc``         out  64     MAC clock of c        as ``mac_rxd``
``rst_line_n``      in   8      async                 line domain of channel c
``rst_mac_n``       in   8      async                 MAC domain of channel c
``scan_in_ch``      in   24     ``clk_core``          bits 3c to 3c+2: line, MAC and
                                                      core chain of slice c
``scan_out_ch``     out  24     ``clk_core``          low in the RTL
==================  ===  =====  ====================  ================================

SerDes receive
--------------

Channel c's word is ``serdes_rxd[32c+31:32c]``, sampled at every rising edge
of its line clock. There is no valid signal, so every cycle carries 32 line
bits, and ``serdes_rxd[32c]`` is the first of them on the line. The input is
valid 560 ps after the clock at 25G and 1,400 ps after it at 10G.

MAC receive
-----------

Channel c's word is ``mac_rxd[64c+63:64c]`` with ``mac_rxc[8c+7:8c]``, one
word in every cycle of its MAC clock. Lane l is ``mac_rxd`` bits 8l+7:8l,
and ``mac_rxc`` bit l is high when lane l is a control character. The words
are launched by output registers in the slice and are valid 1,020 ps before
the next edge at 25G and 2,560 ps before it at 10G.

Each 257-bit block of a payload gives four MAC words in four consecutive
cycles, as the table in :doc:`units` gives them. In every other cycle the port
carries the idle word (``mac_rxd = 64'h0707070707070707``,
``mac_rxc = 8'hFF``). Ethernet frames are not aligned to codewords, so idle
words can fall between a frame's start and its terminate. These words are gap
fill, and the MAC's receive side must remove every idle word that it sees
inside a frame.

The stream can also carry these words, which the MAC treats as it does on any
XGMII:

* Error words (FE in every lane) for a block that does not decode.
* A frame cut short where a codeword was dropped (CRC error, full codeword
  buffer or flush), since its 224 words are missing from the stream.
* Data without a start after a MAC reset or a rate switch, since the first
  payload can begin inside a frame. The MAC discards it up to the next start.

Decoder port
------------

Both directions use valid and ready. A beat is transferred at a rising edge of
``clk_core`` where valid and ready are both high. While valid is high and
ready is low, the sender holds valid, data, channel, ``sof`` and ``eof``.

A codeword is 67 beats, sent as beat 0 to beat 66 in order, with the layout of
:doc:`units`. ``sof`` is high on beat 0 only and ``eof`` on beat 66 only.
``chan`` is the channel and does not change within a codeword. Valid may be
low between beats of a codeword, and the beats of two codewords never
interleave.

``dec_tx_*``
  The block sends codewords with these rules. ``dec_tx_ready`` may be low for
  any number of cycles. It is registered at the pins and stalls only the
  output stage, which holds every beat already read.

``dec_rx_*``
  The decoder returns every codeword with the same rules, corrected in place,
  in the order it received them. Each beat returns a fixed number of cycles
  after it was sent. Only the headers, the
  CRC and the payload (beats 0 to 56) are used, and beats 57 to 66 are
  dropped. ``dec_rx_ready`` is low only while the core domain is in reset,
  so the decoder is never stalled otherwise. The decoder must be reset with
  ``rst_core_n``. ``dec_rx_chan`` is read with ``dec_rx_sof`` only, and a
  change of it inside a codeword is ignored.

Malformed returns
~~~~~~~~~~~~~~~~~

The block checks the framing of every returned codeword against
``dec_rx_sof`` and ``dec_rx_eof``. A codeword is open from its ``dec_rx_sof``
until its ``dec_rx_eof`` or its beat 66, whichever comes first. A beat without
``dec_rx_sof`` while no codeword is open is stray. The payload is still checked
and released after beat 56, before the parity arrives, so an error that comes
later cannot hold the payload back. Each error is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - return
     - outcome
   * - ``dec_rx_eof`` on beat 0 to 56
     - The codeword is dropped without a CRC_ERRORS count. Beats that follow without ``dec_rx_sof`` are stray.
   * - ``dec_rx_eof`` on beat 57 to 65
     - The payload was already checked and is released or counted in CRC_ERRORS as usual. Beats that follow without ``dec_rx_sof`` are stray.
   * - No ``dec_rx_eof`` on beat 66
     - The payload is handled as usual. The codeword ends at beat 66, and the beats that follow without ``dec_rx_sof`` are stray.
   * - ``dec_rx_sof`` on beat 1 to 56 of a codeword
     - The codeword is dropped without a CRC_ERRORS count. The new ``dec_rx_sof`` starts the next codeword.
   * - ``dec_rx_sof`` on beat 57 to 66 of a codeword
     - The payload was already checked and is handled as usual. The new ``dec_rx_sof`` starts the next codeword.
   * - ``dec_rx_sof`` for a channel whose in-flight count is zero and which is not flushing
     - The whole codeword is dropped: no row is written and nothing is released. The in-flight count stays at zero.
   * - Stray beats
     - Ignored, whatever their flags and channel. Nothing is written.

Each of these errors counts in RET_MALFORMED, once per codeword however many
errors it has, in the channel that ``dec_rx_chan`` gave with its
``dec_rx_sof``. The stray beats up to the next ``dec_rx_sof`` form one run.
A run that follows a codeword already counted belongs to that count. Any
other run, after a well-framed codeword or after reset, counts once in the
channel on ``dec_rx_chan`` of its first beat. RET_MALFORMED counts framing
only, so a codeword can count there and in CRC_ERRORS (``dec_rx_eof`` on
beat 57 to 65 and a CRC mismatch) or in RET_DROPPED (a flushing channel).

A return for a channel that has codewords in flight is taken as that
channel's next codeword whatever its content, because the block cannot tell
it from the real one. Its rows land where the shadow expects the real
payload, so they can overwrite a payload that is still being read if it
comes earlier than the decoder's fixed latency allows.

AXI4-Lite
---------

The slave handles one write and one read at a time, and the two are
independent. It raises ``s_axil_awready`` and ``s_axil_wready`` together, for
one cycle, when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high and no
write response is waiting. It raises ``s_axil_arready`` for one cycle when
``s_axil_arvalid`` is high and no read response is waiting. A ready never
rises in the cycle in which the previous response of its channel is taken. A
response follows its address by at least one cycle and stays valid, with its
data and code unchanged, until it is taken. A master may raise the next
address before the response to the one before is taken; the address then
waits, and is taken after that response.

Addresses are 12-bit byte addresses and bits 1:0 are ignored. An unmapped
address answers SLVERR, writes nothing and reads zero. Every other access
answers OKAY. A write to a read-only register or to a bit without a field is
ignored, and such bits read zero. Counters are 16 bits wide in bits 15:0 and
clear with the core reset.

The five error counters stop at 65,535 and hold it until the next core
reset, while the four traffic counters wrap to 0, so that you can take the
difference of two reads modulo 65,536. An error counter holds because a
channel at 25G carries about 1.5 million codewords a second, so CW_DROPPED or
CRC_ERRORS could wrap in about 44 ms, and software that polls once a second
could read a small count after a long error burst.

========  ==================================================  ============
counters  registers                                           after 65,535
========  ==================================================  ============
traffic   DELIMITERS, BURST_ENDS, CODEWORDS, PAYLOADS         wrap to 0
error     CW_DROPPED, CRC_ERRORS, RET_DROPPED, OVERFLOWS,     hold 65,535
          RET_MALFORMED
========  ==================================================  ============

Register map
~~~~~~~~~~~~

Global registers:

=========  ===========  ======  ======  ==========  ==================================
address    register     bits    access  reset       content
=========  ===========  ======  ======  ==========  ==================================
0x000      ID           31:0    RO      0x52585043  block identifier
0x004      STATUS       7:0     RO      0           ``mac_ready`` of channels 7 to 0
                        15:8    RO      0           ``line_ready`` of channels 7 to 0
                        23:16   RO      0           flushing, channels 7 to 0
0x008      IN_FLIGHT    7:0     RO      0           codewords inside the decoder,
                                                    all channels
0x00C      SCRATCH      31:0    RW      0           free for software
=========  ===========  ======  ======  ==========  ==================================

Channel c's registers start at 0x100 + 0x40 c (0x100 to 0x2E4 in all):

=======  ==============  ======  ======  =====  ===============================================
offset   register        bits    access  reset  content
=======  ==============  ======  ======  =====  ===============================================
+0x00    CTRL            0       RW      0      ENABLE: a start delimiter starts a burst
                         1       RW      0      RATE_10G: 1 for 10G, 0 for 25G
                         11:8    RW      4      THRESHOLD: most bits that may differ in a
                                                delimiter, 0 to 15
+0x04    DELIMITERS      15:0    RO      0      start delimiters found
+0x08    BURST_ENDS      15:0    RO      0      end delimiters found
+0x0C    CODEWORDS       15:0    RO      0      codewords stored complete
+0x10    CW_DROPPED      15:0    RO      0      codewords dropped at the codeword buffer
+0x14    CRC_ERRORS      15:0    RO      0      returned codewords with a CRC mismatch
+0x18    RET_DROPPED     15:0    RO      0      returned codewords dropped while flushing
+0x1C    PAYLOADS        15:0    RO      0      payloads sent to the slice
+0x20    OVERFLOWS       15:0    RO      0      ingress FIFO overflows
+0x24    RET_MALFORMED   15:0    RO      0      returned codewords and stray runs with a
                                                framing error
=======  ==============  ======  ======  =====  ===============================================

``CTRL`` reaches the slice through a register in ``clk_core``. Clearing ENABLE
lets a burst in progress end normally and starts no new one. A write of
THRESHOLD while ENABLE is 1 is stored and reads back at once, but the channel
keeps judging start and end delimiters by the previous value until ENABLE is
next cleared or the channel's line domain next leaves reset, whichever comes
first. The line domain is in reset while ``rst_line_n[c]`` is low and during
a rate switch, and from its release the ENABLE and THRESHOLD that ``CTRL``
then holds apply, whatever was written during the reset or before it. A write
that sets ENABLE takes its own THRESHOLD. A THRESHOLD that takes effect while
ENABLE is 0 also judges the end delimiter of a burst in progress. A change of
RATE_10G switches both clock muxes of the channel. The line and MAC domains
of the channel are held in reset until both muxes run at the new rate, so a
burst in progress is lost and the channel flushes. Other channels are not
affected.

A write of ``CTRL`` reaches the slice's copy at X, the second ``clk_core``
edge after the ``clk_cfg`` edge that takes the write. The slice passes ENABLE
and THRESHOLD into the line domain as one word, which it updates at X+1, or 9
cycles after the word's last change if that is later (Clocks in
:doc:`specification`). Counting P1 as the first rising edge of the channel's
pin clock after that update, as in Resets in mid-traffic below, a start
delimiter that ends at P1 or later is judged by the new ENABLE, and one that
ends earlier by the old one. A delimiter whose last bit is bit 31 of its
``serdes_rxd`` word is judged as if it ended one edge later. These are the
RTL's edges, and in the cells the word can take one line edge more to cross.
The ``delimiter`` run of the top testbench checks them at 25G.

PAYLOADS counts a payload when the payload buffer hands its last word to the
slice. A payload that a MAC reset cuts before then counts in RET_DROPPED
instead, and one cut later counts in PAYLOADS although its end never reaches
the MAC. Resets in :doc:`specification` gives the MAC words between which this
happens, and Resets in mid-traffic below gives the cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - AXI write and read accepted in the same cycle
     - Both proceed. The read returns the value before the write, also when both address the same register.
   * - Counter incremented in the ``clk_core`` cycle in which it is sampled for a read
     - The read returns the value before the increment, and the increment is kept.
   * - Events of an error counter in consecutive ``clk_core`` cycles, the first of them taking it from 65,534 to 65,535
     - The first event counts and the second does not. The counter holds 65,535.
   * - Event of an error counter at 65,535 in the ``clk_core`` cycle in which it is sampled for a read
     - The read returns 65,535, and the event is not counted, so the counter stays at 65,535.
   * - Core reset while an error counter holds 65,535
     - The counter clears to 0 like every other counter, and counts again from the first event after the reset.
   * - Pair write and read of the same codeword buffer in one cycle
     - The write goes first. The read pauses for that cycle, with no beat on ``dec_tx_*``.
   * - Two or more channels eligible at once
     - Round robin: the next eligible channel after the last one granted, in rising channel order, 7 followed by 0. After reset the search starts at channel 0.
   * - Return path write and payload buffer read in one cycle
     - The write goes first, and the read waits while the egress FIFO covers it.
   * - Grant and returned ``dec_rx_sof`` of one channel in one cycle
     - The in-flight count is unchanged.
   * - Grant in the cycle in which ``mac_ready`` falls
     - The codeword counts in flight and is dropped when it returns.
   * - Codeword returns for a flushing channel
     - Not written and counted in RET_DROPPED, also with nothing in flight. The in-flight count is decremented at its ``dec_rx_sof`` if it is above zero.
   * - Return path drop and payload cut by a flush, of one channel in one ``clk_core`` cycle
     - RET_DROPPED counts both. From 65,534 it goes to 65,535 and holds there.
   * - Codeword returns for a channel that is not flushing and has nothing in flight
     - Not written and counted in RET_MALFORMED. The in-flight count stays at zero.
   * - ``dec_rx_sof`` of a channel in the cycle after another ``dec_rx_sof`` of that channel
     - The second is judged by the in-flight count that the first one left.
   * - Start delimiter matched at several offsets of one SerDes word
     - The lowest offset wins.
   * - Word 2 arrives while no slot is free
     - The whole codeword is dropped and counted in CW_DROPPED.
   * - Word 2 arrives while a codeword is partial, or ``line_ready`` falls
     - The partial codeword is dropped and counted in CW_DROPPED.
   * - Write to a read-only register
     - Ignored, answers OKAY.
   * - Write or read of an unmapped address
     - Nothing is written, a read gives zero, and the answer is SLVERR.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - in reset
   * - AXI4-Lite
     - No ready and no response while ``s_axil_aresetn`` is low or ``clk_cfg`` is stopped by ``rst_core_n``.
   * - ``dec_tx_*``
     - ``dec_tx_valid`` is low while the core domain is in reset.
   * - ``dec_rx_*``
     - ``dec_rx_ready`` is low while the core domain is in reset.
   * - ``serdes_rxd`` of channel c
     - Ignored while the line domain of c is in reset or switching.
   * - ``mac_rxd`` and ``mac_rxc`` of channel c
     - The idle word while the MAC domain of c is in reset or switching.

An access that starts in the first cycle after a reset ends completes
normally. A ready signal can stay low for up to three cycles of its clock
while the reset synchronizer releases, and the access then proceeds.

Resets in mid-traffic
---------------------

A reset cuts the transfers in flight at fixed cycles, which the table below
gives for each reset alone and for the corners where two resets meet. A
cycle is named by the edge that ends it. C1 is the first rising edge of
``clk_core`` after the reset's assertion or release at its pin, C2 the next,
and so on. L and M count the edges of the channel's line clock
(``clk_l25`` or ``clk_l10``) and MAC clock (``clk_m25`` or ``clk_m10``) in
the same way, as they run inside the slice. P counts the rising edges of the
channel's pin clock at the block's port, from P1, the first after the
release. A delimiter or codeword begins at the P edge that samples the
``serdes_rxd`` word holding its first bit, and ends at the one that samples
its last bit. The P figures and the delays between releases come from
``make line-release-figures``, which sweeps the phases of ``clk_core`` and
of the releases against the pin clock and the bit of its word at which a
delimiter begins, as run on the RTL of ``44976ad``. Each figure holds at
every bit and every phase that the sweep runs, with each delay rounded
outward to the half nanosecond. The figures are those
of the RTL, where every two-flop synchronizer takes exactly two edges. In the cells a
synchronizer can take one edge more, so you must allow one more edge for
each crossing that a figure passes.

Every transfer that a reset cuts ends in one of these ways:

* A codeword that the codeword buffer holds in part when ``line_ready`` falls
  is dropped and counts once in CW_DROPPED. A codeword whose word 2 the buffer
  has not taken by then is lost with the line domain and counts nowhere, like
  the rest of a burst that the line cuts.
* A returned codeword of a channel that flushes counts once, in PAYLOADS if
  the payload buffer has handed its last word to the slice and otherwise in
  RET_DROPPED. This holds whether the return path drops the codeword or the
  flush clears it from the payload buffer.
* A core reset clears every counter, so nothing that it cuts is counted. The
  decoder, which you reset with ``rst_core_n``, discards the beats that it
  took of a codeword that the reset cut on ``dec_tx_*``.

No codeword reaches the decoder in part otherwise, because the codeword
buffer reads only whole codewords. Words that the line side offers while a
FIFO flushes are never written, and a FIFO's read side takes nothing from the
cycle in which it sees the flush until the flush has ended.

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 14

   * - reset
     - ingress path (aligner, ingress FIFO, codeword buffer, ``dec_tx_*``)
     - return path (payload buffer, egress FIFO, reinserter, MAC port)
     - counted in
   * - ``rst_line_n[c]`` alone
     - The line clock of c stops at the assertion, after the high phase in
       progress. The word that the aligner took at the last line edge before
       the assertion is never written into the ingress FIFO. The core side
       goes on reading the FIFO, and the codeword buffer takes words from
       ``ing_*`` up to C3, where ``line_ready`` falls. At C4 it drops the
       partial codeword, and it ignores every word read after C3. Codewords
       stored before are sent whole. After the release the line clock
       restarts within three edges of its pin clock, the FIFO
       flushes, and ``line_ready`` rises at C9 at 25G. A start delimiter that
       begins at P6 or later is found (P4 at 10G). At 25G one that begins at
       P5 is found at some phases of ``clk_core`` only, and one that begins
       earlier is never found, as at 10G one that begins before P4.
     - Not affected.
     - CW_DROPPED at C5, for the partial codeword only. A delimiter that ends
       less than 8 pin clock cycles before the assertion (7 at 10G) can be
       left out of DELIMITERS, and an end delimiter that ends less than 10
       cycles before it (9 at 10G) out of BURST_ENDS.
   * - ``rst_mac_n[c]`` alone
     - Not affected. Codewords wait in the codeword buffer while the channel
       flushes. When all three slots are full, the next codeword is dropped
       whole at its word 2.
     - ``mac_rxd`` and ``mac_rxc`` carry the idle word from the assertion.
       The MAC clock stops, and the words in the egress FIFO and the
       reinserter are lost. ``mac_ready`` falls at C3, the channel flushes
       from C4 and the payload buffer is cleared at C5. The slice takes the
       words that the payload buffer hands it up to C5, and loses them. A
       codeword whose ``dec_rx_sof`` is taken at C4 or later is not written.
       A payload checked at C4 is released into the clear and never sent. A
       payload checked later while the channel flushes is not released and
       counts in RET_DROPPED, also with a CRC mismatch. One checked after the
       flush has ended is released. After the release the
       egress FIFO flushes with ``egr_ready`` low, and the channel's flush
       ends when ``mac_ready`` is high and no codeword of it is in flight.
     - PAYLOADS if the payload buffer handed the last word to the slice at
       C4 or before. Otherwise RET_DROPPED once, at C6 for a payload that
       the clear finds released and not wholly handed (its last word handed
       at C5 included), and for every other returned codeword when the
       return path drops it.
   * - ``rst_core_n`` alone
     - ``dec_tx_valid`` is low from the assertion, so a codeword can be cut
       on ``dec_tx_*``. The codeword buffers and the dispatcher are cleared
       at C1. The ingress FIFO's read side stops at the assertion and its
       write side flushes from the third line edge after C1, so the words in
       the FIFO and every word that the aligner offers until the flush ends
       are lost. After the release ``line_ready`` rises at C3, and the write
       side leaves the flush at the fourth line edge after C3 (L6 at 25G). A
       codeword whose word 2 comes before that is lost, and every codeword
       whose first bit reaches ``serdes_rxd`` after the release is received.
     - ``dec_rx_ready`` is low from the assertion, and returns in flight are
       lost with the decoder. The payload buffers are cleared at C1, and the
       word that one offers in the cycle before C1 is not taken. The egress
       FIFO flushes from C1, and its read side sees the flush at M2 after C1.
       The reinserter then drops the rest of the payload and ends only the
       block it has started, so the MAC port carries the idle word from M7
       after C1 at the latest, until the first payload after the reset.
     - Nothing. Every counter reads 0 from C1.
   * - ``s_axil_aresetn`` alone
     - AXI4-Lite ready and valid signals fall at the assertion, and a
       response that was not taken is lost. The ``clk_core`` copy of CTRL
       takes its reset values at C1, the slice's copy at C2 and the word
       that the slice takes into the line domain at C3. A channel at 25G
       stops finding start delimiters from the fourth line edge after C3, a
       burst in progress ends normally, and nothing is cut. A channel at 10G
       switches to 25G. Its ``line_ready`` falls at C3 and its line domain is
       reset while ``clk_l10`` still runs, which cuts the ingress path as a
       line reset does, with the codeword buffer taking words up to C3.
     - A channel at 25G is not affected. A channel at 10G is cut as by a MAC
       reset: the MAC port carries the idle word from C3, ``mac_ready`` falls
       at C3, the flush starts at C4 and the payload buffer is cleared at C5.
     - Counters keep their values. A channel at 10G counts as for a line
       and a MAC reset.
   * - A CTRL write that sets RATE_10G of a channel at 25G, followed by
       ``s_axil_aresetn`` one ``clk_core`` cycle or more after the
       ``clk_cfg`` edge that takes the write; an earlier reset leaves the
       channel at 25G
     - The slice's copy of RATE_10G rises at X, the second ``clk_core`` edge
       after the ``clk_cfg`` edge that takes the write, and falls at C2 of
       the configuration reset, so it is high for one cycle at least.
       ``line_ready`` falls at X+1, and the line domain
       is reset from X+1 while the line clock still runs, so it takes the
       reset at its own edges. The ingress path is cut as by a line reset,
       with the codeword buffer taking words up to X+1, and the word that
       the aligner offered at the last line edge before the reset is never
       written. After a pulse of one cycle ``line_ready`` is high once more
       from X+3 to X+4, while the line domain is still in reset, and the
       codeword buffer can take a word written before the reset in that
       cycle. If the reset ends while the ingress FIFO's write side waits for
       the read side to drop its acknowledge, the write side remembers it and
       flushes again once the acknowledge has fallen, and writes nothing
       until then. After ``line_ready`` has risen for good, no word
       written before the reset reaches the codeword buffer, and the first
       burst that starts after that is received.
     - Cut as by a MAC reset: ``mac_ready`` falls at X+1, the flush starts at
       X+2 and the payload buffer is cleared at X+3. After a pulse of one
       cycle ``mac_ready`` rises at X+3 and falls at X+4 as well, and the
       channel flushes a second time.
     - CW_DROPPED once for the partial codeword, and once more if the word
       taken at X+3 was a word 2. The counts of a MAC reset.
   * - Two ``rst_line_n[c]`` pulses less than 12 line cycles apart
     - The first pulse cuts as a line reset alone, and the second cuts
       nothing more. The aligner offers no word in the first 11 line edges
       after a release, so the second pulse finds none in the aligner or in
       flight. The word that the aligner took at the last line edge before
       the first pulse is never written, also when the pulse comes at the
       line edge where the FIFO's write side leaves a flush. The read side
       can resume between the pulses, but finds no word, so the codeword
       buffer takes nothing while ``line_ready`` is briefly high.
     - Not affected.
     - CW_DROPPED at C5 after the first pulse if the buffer held a partial
       codeword, and nothing more. No word 2 adds a second count.
   * - Two ``rst_mac_n[c]`` pulses a few MAC cycles apart
     - Not affected.
     - As one MAC reset from the first assertion to the last release. If
       ``mac_ready`` rises between the pulses (C15 after the first release
       at 25G), it falls again at C3 after the second, and the channel
       flushes again. A payload checked between the two flushes is released,
       and the second pulse cuts it.
     - As for one MAC reset. A return in either flush counts once in
       RET_DROPPED.
   * - Two ``rst_core_n`` pulses a few ``clk_core`` cycles apart
     - As one core reset from the first assertion to the last release. The
       ingress FIFO's write side leaves its last flush at the fourth line edge
       after C3 of the last release.
     - As one core reset from the first assertion. A second pulse that
       starts and ends while the egress FIFO's write side waits for the MAC
       side to drop its acknowledge gives the egress FIFO a second flush, in
       which ``egr_ready`` is low, from C1 of the second pulse to C15 to C19
       after its release in the runs at 25G. The payload buffer has nothing
       to send then, since every payload needs a grant after the reset, and
       the reinserter is already idle. The MAC port carries the idle word
       from M7 after C1 of the first pulse until the first payload after the
       second, whether the FIFO flushes once or twice.
     - Nothing. Every counter reads 0 from C1 of the second pulse.
   * - ``rst_line_n[c]`` released before ``rst_core_n``
     - The line reset cuts as alone, and the core reset clears the codeword
       buffer and the counters. A burst that starts between the two
       releases loses every codeword whose word 2 the aligner offers before
       the write side leaves the core reset's flush, at the fourth line edge
       after C3 of the core release. Those codewords count nowhere. Counted
       from the core release, the first codeword that begins at P8 or later
       is received (P6 at 10G), and with ``rst_core_n`` rising 6.5 ns or
       more after ``rst_line_n`` (16 ns at 10G), every codeword that begins
       after the core release is. A burst whose start delimiter begins at P6 of the
       line release (P4 at 10G) keeps its first codeword when ``rst_core_n``
       rises up to 13 ns after ``rst_line_n`` (31 ns at 10G) and loses it
       when it rises 15.5 ns or more after it (35.5 ns at 10G). Between those
       delays it can be kept or lost, as the two releases fall in the
       periods of the pin clock and of ``clk_core``.
     - As for the core reset alone.
     - Nothing counted before C1 of the core reset remains.
   * - ``rst_core_n`` released before ``rst_line_n[c]``
     - The core reset cuts as alone. The line reset cuts nothing more, since
       ``line_ready`` is already low and the codeword buffer is cleared. The
       aligner offers no word before the write side has left its flush, so
       a burst whose start delimiter begins at P6 of the line release or
       later (P4 at 10G) is received whole, as after a line reset alone.
     - As for the core reset alone.
     - Nothing from the cut. Counting restarts at the core release.

The orders that the table leaves free are these:

* In the cells ``line_ready`` can fall one ``clk_core`` cycle later than the
  table gives, so the codeword buffer can take one more word of the cut
  codeword. Which word that is depends on the phase of the line clock.
* When the line and core resets are released within a few cycles of each
  other, the later release decides as the last two rows give, and the bound
  is taken from the core release.
* After a RATE_10G pulse of one cycle, the codeword buffer may take a word
  written before the reset at X+3, or find none there.

The figures were read from the RTL. Those of the four resets alone were seen
in the ``reset_line``, ``reset_mac``, ``reset_core`` and ``reset_cfg`` runs of
the top testbench, and those of the corners in short runs of a copy of that
testbench with the resets placed at chosen phases on channel 0 at 25G, at
commit ``42ebb38`` with ``rtl/`` as frozen. That copy and its probes are not
kept in the repository, so those runs cannot be repeated from it. Of the
corners, the runs ``reset_line`` (two line resets and a core reset),
``reset_core`` and ``reset_cfg`` (the flush handshake phases) and
``reset_mac_counts`` (payloads cut by a MAC reset, by ``s_axil_aresetn`` at
10G and by a RATE_10G pulse) check some at the ports, as the testbench guide
describes.

Slice ports
-----------

``rxpcs_slice`` has pins on its north and south edges only. The south pins
face the die's south edge, and the north pins face the top. Pins are on M5.
The tables list them from west to east.

South edge:

==================  ===  =====  ==============  ===================================
pin                 dir  width  clock           note
==================  ===  =====  ==============  ===================================
``rst_line_n``      in   1      async
``serdes_rxd``      in   32     line            bit 0 westmost
``scan_in[0]``      in   1      ``clk_core``    line chain
``scan_out[0]``     out  1      ``clk_core``
``scan_in[2]``      in   1      ``clk_core``    core chain
``scan_out[2]``     out  1      ``clk_core``
``scan_in[1]``      in   1      ``clk_core``    MAC chain
``scan_out[1]``     out  1      ``clk_core``
``mac_rxc``         out  8      MAC             bit 0 westmost
``mac_rxd``         out  64     MAC             bit 0 westmost
``rst_mac_n``       in   1      async
==================  ===  =====  ==============  ===================================

North edge:

==================  ===  =====  ==============  ===================================
pin                 dir  width  clock           note
==================  ===  =====  ==============  ===================================
``ing_valid``       out  1      ``clk_core``    a word every cycle it is high
``ing_index``       out  8      ``clk_core``    word index, line order
``ing_data``        out  128    ``clk_core``    bit 0 westmost
``line_ready``      out  1      ``clk_core``
``evt_delimiter``   out  1      ``clk_core``    one cycle per event
``evt_burst_end``   out  1      ``clk_core``    one cycle per event
``evt_overflow``    out  1      ``clk_core``    one cycle per event
``cfg_enable``      in   1      ``clk_core``
``cfg_rate_10g``    in   1      ``clk_core``
``cfg_threshold``   in   4      ``clk_core``
``clk_l25``         in   1
``clk_l10``         in   1
``clk_core``        in   1
``clk_m25``         in   1
``clk_m10``         in   1
``rst_core_n``      in   1      async
``test_mode``       in   1      static
``scan_en``         in   1      ``clk_core``
``egr_valid``       in   1      ``clk_core``
``egr_first``       in   1      ``clk_core``    high with the first of 113 words
``egr_data``        in   128    ``clk_core``    bit 0 westmost
``egr_ready``       out  1      ``clk_core``    room for a word in this cycle
``mac_ready``       out  1      ``clk_core``
==================  ===  =====  ==============  ===================================

The slice's ``ing_*`` outputs carry a word in every cycle in which
``ing_valid`` is high, and the top always takes it. ``egr_valid`` is raised
only in a cycle in which ``egr_ready`` is high.
