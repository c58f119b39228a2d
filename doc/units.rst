Formats and unit interfaces
===========================

This page fixes the bit-level formats and the signals between the units. The
RTL, the reference model and the testbench are written from it. Constants are
in ``rtl/rxpcs_pkg.sv``.

Bit order
---------

Every field is sent least significant bit first. In each SerDes word,
``serdes_rxd[32c]`` is the first bit of channel c on the line. A field ``f`` of
n bits therefore arrives as ``f[0]``, ``f[1]``, ... ``f[n-1]``.

Burst
-----

A burst on the line is:

1. any number of bits that are not a start delimiter (preamble, idle line);
2. the start delimiter ``START_DELIMITER`` (64 bits);
3. one or more codewords of 17,120 bits, back to back;
4. the end delimiter ``END_DELIMITER`` (64 bits), right after the last
   codeword.

The correlator declares a start delimiter where at most ``threshold``
(register field ``THRESHOLD``, 0 to 15) of the 64 bits differ from the
pattern. Of several offsets that match in the same word, the lowest wins.
After each codeword the aligner compares the next 64 bits with
``END_DELIMITER`` under the same threshold. A match ends the burst and the
aligner hunts again from the next bit. Otherwise those bits are the start of the next codeword.
A missed end delimiter keeps the aligner taking codewords until an end
delimiter matches or the line domain is reset.

Codeword on the line
--------------------

==========  ===========  ==============================================
bits        field        content
==========  ===========  ==============================================
257 x 56    block i      bit 0: header bit ``h[i]``; bits 1 to 256:
                         scrambled payload ``s_i[0]`` to ``s_i[255]``
40          CRC          ``crc[0]`` first
2,688       parity       parity words 0 to 20, 128 bits each, bit 0 first
==========  ===========  ==============================================

Scrambler
~~~~~~~~~

The payload bits of one codeword form one stream of 14,336 bits, block 0 first
(``n = 256 i + k`` for bit k of block i). The sender scrambles with
``s[n] = d[n] ^ s[n-39] ^ s[n-58]``, where ``s[n] = 0`` for ``n < 0``, so the
scrambler starts from zero at every codeword. The descrambler computes
``d[n] = s[n] ^ s[n-39] ^ s[n-58]`` with the same start. The header bits are
not scrambled.

CRC
~~~

The CRC covers the 14,392 line bits of blocks 0 to 55 in line order (header
bit, then the 256 scrambled payload bits, for each block). With ``c`` a 40-bit
register cleared at the start, each bit ``b`` does::

   feedback = b ^ c[39]
   c = {c[38:0], 1'b0} ^ (feedback ? CRC_POLY : 40'd0)

``CRC_POLY`` is 40'h00_0482_0009 (x^40 + x^26 + x^23 + x^17 + x^3 + 1). The CRC
field is ``crc[j] = c[j]`` after the last payload bit of block 55.

Words and beats
---------------

Inside the block a codeword is 134 words of 128 bits, numbered 0 to 133. Beat
k (0 to 66) is ``{word 2k+1, word 2k}``.

============  ==================================================
word          content
============  ==================================================
0             bits 55:0 ``h[55:0]``, bits 95:56 ``crc[39:0]``, bits 127:96 zero
1             parity word 0
2 + 2i        block i, ``s_i[127:0]`` (i = 0 to 55)
3 + 2i        block i, ``s_i[255:128]``
113 + p       parity word p (p = 1 to 20), words 114 to 133
============  ==================================================

The aligner writes the words in line order: 2 to 113, then 0 and 1, then 114
to 133. Word 2 is the first word of a codeword (``FIRST_LINE_WORD``) and word
133 the last (``LAST_LINE_WORD``). Every pair (2k, 2k+1) is written with the
even word first.

Payload
-------

The return path keeps 57 rows of a decoded codeword in the payload buffer:
row 0 holds word 0 in its low 128 bits (high bits zero), and row r (1 to 56)
holds beat r, the payload of block r-1. The payload buffer sends 113 words to
the slice: row 0's low word with ``egr_first`` high, then for r = 1 to 56 the
low word and the high word. The payload words are still scrambled.

Transcoding and XGMII
~~~~~~~~~~~~~~~~~~~~~

The idle reinserter descrambles the 256 payload bits of block i into
``d[255:0]`` and makes four 66b blocks ``B0`` to ``B3`` (64 bits each, bit 0 is
the first bit of the block type byte or the first data byte).

* ``h[i] = 1``: every block is a data block, ``Bk = d[64k+63:64k]``.
* ``h[i] = 0``: ``d[3:0]`` are the block flags ``f[3:0]`` (1 data, 0 control),
  and ``j`` is the lowest k with ``f[k] = 0``. Starting at ``pos = 4``, for k
  = 0 to 3: where ``k = j``, the next 60 bits hold the high nibble of the type
  byte in bits 3:0 and block bits 63:8 in bits 59:4, and the low nibble is
  restored from the table below (``pos += 60``); otherwise
  ``Bk = d[pos+63:pos]`` (``pos += 64``). With all four flags at 1 the block
  is invalid and gives four error words.

===========  ===========================
high nibble  restored type
===========  ===========================
1 to F       1E 2D 33 4B 55 66 78 87 99 AA B4 CC D2 E1 FF
0            invalid: error word
===========  ===========================

Each 66b block gives one MAC word (``mac_rxd`` lane l is bits 8l+7:8l,
``mac_rxc[l]`` its control flag):

==========================  ===============================================
block                       MAC word
==========================  ===============================================
data                        ``mac_rxd = B``, ``mac_rxc = 8'h00``
type 1E                     lane l from the 7-bit code at ``B[8+7l+6:8+7l]``:
                            code 00 gives idle 07, any other code error FE;
                            ``mac_rxc = 8'hFF``
type 78                     lane 0 start FB (control), lanes 1 to 7
                            ``B[63:8]`` (data)
type 4B                     lane 0 sequence 9C (control), lanes 1 to 3
                            ``B[31:8]`` (data), lanes 4 to 7 idle 07 (control)
type 87 99 AA B4 CC D2 E1   terminate in lane t = 0 to 7 in that order: lanes
FF                          below t data ``B[8(l+1)+7:8(l+1)]``, lane t FD,
                            lanes above t idle 07 (control)
any other type              every lane error FE (control)
==========================  ===============================================

The idle word is ``mac_rxd = 64'h0707070707070707``, ``mac_rxc = 8'hFF``. A
payload gives 224 MAC words: the four words of block 0, then block 1, and so
on.

Idle insertion
~~~~~~~~~~~~~~

The reinserter starts a 257b block only when both of its words are in the
egress FIFO, and then sends its four MAC words in four consecutive MAC
cycles. In every other MAC cycle it sends the idle word. By the flow control
below, a payload's 113 words reach the FIFO without a gap once its first word
is there, so idle words fall only between payloads. Ethernet frames are not
aligned to codewords, so an idle word can fall between a frame's start and
its terminate. These words are gap fill: the MAC's receive side removes idle
words that it sees inside a frame, and the MAC port's description in
:doc:`interface` states this.

Slice units
-----------

Line domain (the line mux output):

``delimiter_correlator``
  Inputs ``rxd[31:0]``, ``threshold[3:0]``. Outputs the input stream delayed
  by its pipeline (``data_out[31:0]``) with ``hit`` and ``hit_offset[4:0]``:
  in a cycle with ``hit`` high, bit ``hit_offset`` of ``data_out`` is the
  first bit after a start delimiter. Three pipeline stages.

``block_aligner``
  Inputs ``data_in[31:0]``, ``hit``, ``hit_offset[4:0]``, ``enable``,
  ``threshold[3:0]``. Outputs ``word_valid``, ``word_data[127:0]``,
  ``word_index[7:0]`` in the line order above, and one-cycle events
  ``evt_delimiter`` (a burst starts) and ``evt_burst_end`` (an end delimiter
  matched). A hit starts a burst only while ``enable`` is high; a burst in
  progress ends normally when ``enable`` falls.

``async_fifo`` (ingress)
  136 bits (word and index) from the line domain to ``clk_core``, depth
  ``FIFO_DEPTH``. The core side pops a word in every cycle that it has one,
  since the top always takes it. A write into a full FIFO is lost and gives
  ``evt_overflow``; the flow control makes this impossible, and an assertion
  says so.

Core domain, slice side: the ingress FIFO read side, the egress FIFO write
side, the synchronizers that make ``line_ready`` and ``mac_ready``, and the
event synchronizers (a toggle in the source domain, three flops and an edge
detector in ``clk_core``).

MAC domain (the MAC mux output):

``async_fifo`` (egress)
  129 bits (word and ``egr_first``) from ``clk_core`` to the MAC domain,
  depth ``FIFO_DEPTH``. ``egr_ready`` is high when the FIFO has room for a
  word in that cycle.

``idle_reinserter``
  Reads the egress FIFO and drives ``mac_rxd`` and ``mac_rxc`` from output
  registers, as above.

Clocks of the slice:

``glitch_free_clock_mux``
  Two per slice, line and MAC. Inputs ``clk_25``, ``clk_10``, ``clk_test``
  (the slice's ``clk_core`` pin), ``select_10g`` (``cfg_rate_10g``, clk_core
  domain), ``test_mode``, ``rst_n`` (the domain's raw reset, which clears the
  two enables asynchronously). Each input clock has a two-flop synchronizer of
  ``select_10g`` and the other side's enable, and an integrated clock gate;
  the two gated clocks are ORed, and a final cell picks ``clk_test`` when
  ``test_mode`` is high. Outputs ``clk_out`` and the two enables
  (``on_25``, ``on_10``), which the slice synchronizes to ``clk_core``. The
  slice's core clock passes one cell of the same type as the final cell, so
  its insertion delay matches the muxed clocks.

Resets of the slice: ``rst_core_n``, ``rst_line_n`` and ``rst_mac_n`` assert
asynchronously and release through a synchronizer in their domain. A line or
MAC domain is also held in reset while its mux is switching: from the change
of ``cfg_rate_10g`` until its mux's enables, synchronized to ``clk_core``,
show the new rate. An async FIFO side leaves reset only after the other
side's reset has been seen, so both pointers restart together.

``line_ready`` is high when the line domain is out of reset and not
switching. ``mac_ready`` is high when the MAC domain is out of reset and its
mux runs at the rate that ``cfg_rate_10g`` selects. Both are synchronized to
``clk_core``.

Top units
---------

``codeword_buffer`` (one per channel)
  Two ``sram_256x128`` wrappers, even words in A, odd words in B, one address
  for one beat. Three slots of 67 beats at addresses 0, 67 and 134. An even
  word waits in a register for its odd word, and the pair is written to both
  macros in one cycle; a write has priority over a read. A codeword starts at
  word 2, and only if a slot is free; otherwise the whole codeword is dropped
  and counted (``CW_DROPPED``). A codeword is ready when word 133 is written.
  A partial codeword is dropped and counted when ``line_ready`` falls or a new
  word 2 arrives. Words outside a started codeword are discarded. Reads give
  the 67 beats of the oldest ready codeword in order, one per cycle, with a
  cycle of pause whenever a pair is written or the dispatcher holds.

``decoder_dispatcher``
  Grants round robin over channels that are eligible: a ready codeword, a
  zero shadow, ``mac_ready`` high, not flushing, and fewer than
  ``MAX_IN_FLIGHT`` codewords in the decoder. Per channel it keeps:

  * the shadow, loaded at a grant with ``DRAIN_CYCLES_25G`` (597) or
    ``DRAIN_CYCLES_10G`` (1,446) for the channel's rate, and counted down by
    one in every cycle in which the registered ``dec_tx_ready`` is high;
  * the in-flight count, plus one at a grant and minus one at each returned
    ``dec_rx_sof`` of that channel;
  * the flush state, entered when ``mac_ready`` falls and left when
    ``mac_ready`` is high and the in-flight count is zero. On entry the
    channel's payload buffer is cleared.

  The read path from the SRAM read enable to the pins is four register
  stages: SRAM inputs, read register at the macro pins, half-field merge
  (channels 0 to 3 and 4 to 7), output register at the north edge. A beat is
  read only when the output stage has room for every beat in flight, so
  ``dec_tx_ready`` only stalls the output stage. ``dec_tx_chan`` is the
  channel, ``dec_tx_sof`` marks beat 0 and ``dec_tx_eof`` beat 66.

``return_path``
  Registers ``dec_rx_*`` at the pins. Beats of one codeword come in order,
  possibly with idle cycles between them, and never interleave with another
  codeword. Keeps beat 0, checks the CRC over beats 1 to 56 with the header
  bits of beat 0, writes rows 0 to 56 to the channel's payload buffer and
  drops beats 57 to 66. The payload is released to the reader only when the
  CRC matches; otherwise the buffer is marked empty and ``CRC_ERRORS``
  counts. A codeword that returns for a flushing channel is not written and
  counts in ``RET_DROPPED``. Framing errors of the returns are handled and
  counted in ``RET_MALFORMED`` as :doc:`interface` gives them.
  ``dec_rx_ready`` is low only while the core domain is in reset.

``payload_buffer`` (one per channel)
  One ``sram_64x256`` wrapper holding one payload at rows 0 to 56. After the
  release it reads the rows and sends the 113 words to the slice while
  ``egr_ready`` allows; each payload sent counts in ``PAYLOADS``. A clear by
  the channel's flush that finds a payload released and not wholly sent counts
  it in ``RET_DROPPED`` instead. A write of a new payload while rows of the
  previous one are unread is a design fault and trips an assertion.

``axil_registers``
  The AXI4-Lite slave on ``clk_cfg`` with the register map in
  :doc:`interface`. Counters live in the core domain and are read through the
  synchronous ``clk_cfg`` to ``clk_core`` relation. ``RET_DROPPED`` takes the
  return path's drops and the payload buffer's cuts and can add two in one
  cycle.

``clock_divider``
  Divides ``clk_core`` by two into ``clk_cfg`` with a flop whose reset is
  ``rst_core_n`` synchronized on both edges to ``clk_core``, so every high
  phase lasts a full ``clk_core`` period and a reset never cuts a pulse.
  While ``rst_core_n`` is low, ``clk_cfg`` stays low. With ``test_mode`` high,
  ``clk_cfg`` is the ``clk_core`` pin. ``cfg_clk`` forwards ``clk_cfg``.

Wrappers
--------

Kit cells and macros are used only inside these wrappers, one module each:
``sram_256x128`` (``fakeram_256x128``), ``sram_64x256`` (``fakeram7_64x256``,
whose model the project writes in ``models/``), ``clock_gate`` (ICG),
``clock_or`` and ``clock_select`` (the mux's cells), ``sync_cell`` (a
two-flop synchronizer of one bit, ports ``clk``, ``d``, ``q``, no reset),
``reset_synchronizer`` (ports ``clk``, ``rst_in_n``, ``rst_out_n``; asserts
asynchronously, releases after two flops).

Scan
----

Each slice has three chains (line, MAC and core flops), and the top four
(three in ``clk_core``, one in ``clk_cfg``). ``scan_in``, ``scan_out`` and
``scan_en`` stand in the RTL with the outputs tied low, and the flow swaps and
stitches the flops. The synchronizers, the mux internals and the divider stay
off the chains.

Register map
------------

AXI4-Lite on ``clk_cfg``, 12-bit byte addresses, 32-bit data, only whole
aligned words (``s_axil_wstrb`` bytes with a 0 strobe are not written). An
unmapped address answers SLVERR (``2'b10``) and writes nothing; every other
access answers OKAY. Writes to read-only registers are ignored. Counters are
16 bits wide in bits 15:0 and clear with the core reset. The five error
counters hold 65,535 until then, and the four traffic counters wrap
(:doc:`interface`).

==============  =============  ====  ================================================
address         name           type  content
==============  =============  ====  ================================================
0x000           ID             RO    ``32'h5258_5043``
0x004           STATUS         RO    7:0 ``mac_ready``, 15:8 ``line_ready``,
                                     23:16 flushing, bit c for channel c
0x008           IN_FLIGHT      RO    7:0 codewords inside the decoder, all channels
0x00C           SCRATCH        RW    32 bits, reset 0
0x100 + 0x40 c  CTRL           RW    bit 0 ENABLE (reset 0), bit 1 RATE_10G
                                     (reset 0), bits 11:8 THRESHOLD (reset 4)
+0x04           DELIMITERS     RO    start delimiters found
+0x08           BURST_ENDS     RO    end delimiters found
+0x0C           CODEWORDS      RO    codewords stored complete
+0x10           CW_DROPPED     RO    codewords dropped at the codeword buffer
+0x14           CRC_ERRORS     RO    returned codewords with a CRC mismatch
+0x18           RET_DROPPED    RO    returned codewords dropped while flushing
+0x1C           PAYLOADS       RO    payloads sent to the slice
+0x20           OVERFLOWS      RO    ingress FIFO overflows
+0x24           RET_MALFORMED  RO    returned codewords and stray runs with a framing
                                     error
==============  =============  ====  ================================================

``CTRL`` reaches the slices through a register in ``clk_core``. The Register
map in :doc:`interface` gives when a written ENABLE and THRESHOLD take effect
in the line domain. The reset of ``s_axil_aresetn`` returns every
register to its reset value, which disables the channels: bursts in progress
end normally and no new burst starts. The AXI4-Lite channels accept nothing
while ``s_axil_aresetn`` is low or ``clk_cfg`` is stopped by ``rst_core_n``.
