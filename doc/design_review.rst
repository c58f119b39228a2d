Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Rows R1 to R7 were found before any design work. Rows S1 to S6
come from the same kind of review of later changes to the flow control,
the clocks and the FIFOs. The specification contains every fix. Runs are named
by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both ingress macros are single-port. While a channel's codeword is read
       as 67 back-to-back beats, 13.5 words of its next codeword arrive at
       25G, and an ingress FIFO of 8 or even 12 words overflows on every
       dispatch.
     - high
     - An even word waits for its odd word and the pair is written to both
       macros in one cycle. A write goes before a read, which pauses for that
       cycle. A read takes at most 75 cycles, eight of them 600 of the 664
       cycles of a codeword period.
     - ``sustained``: no ingress FIFO overflow, every codeword of long bursts
       reaches the MAC, ``FIGURE decoder_load_pct``
   * - R2
     - The payload credit looked only at the present fill and left out
       codewords inside the decoder. With a latency of 1,000 ns and a channel
       granted twice after a late turn, 95 rows must fit a 64-row buffer.
     - high
     - A shadow of the fill at return time per channel, loaded at each grant
       with the time the payload will occupy the SRAM, measured 1% slow, and
       counted down every cycle. A grant needs a zero shadow.
     - ``latency_max``: no payload row overwritten before it is read
   * - R3
     - The payload macro is single-port too. While the return path writes 57
       rows, the egress FIFO (41 ns at 25G) runs dry if rows of the previous
       payload are still unread, and idles land inside a payload.
     - medium
     - Follows from R2: grants of a channel are at least 599 cycles apart at
       25G (1,448 at 10G), inside the codeword periods of 664 and 1,660 ns.
     - ``sustained`` and ``mixed``: payload buffer assertion, MAC streams
       against the model
   * - R4
     - In shift mode every mux takes ``clk_core``. With 420 ps to the slice
       pin and 270 ps inside, line and MAC flops reached 690 ps (cap 600) and
       sat 120 ps from the core flops (cap 80).
     - high
     - ``clk_core`` gets 300 ps to the slice pin and 270 ps inside, through a
       cell matched to the mux delay. Every slice flop is near 570 ps in all
       three modes and top sinks are balanced to it.
     - insertion and skew script in all three modes on the routed databases,
       flat timing in shift mode
   * - R5
     - The pulse check used 620.6 ps for both muxes. A 900 ps pulse on the MAC
       mux, whose 25G period is 2,560 ps, would have passed.
     - medium
     - Each mux is held to half of its own 25G period: 620.6 ps for the line
       mux and 1,280 ps for the MAC mux.
     - ``rate_switch``: pulse check on both muxes of the switched slice
   * - R6
     - A rate switch or MAC reset after a grant stops or slows the drain that
       the credit counted on (25G to 10G with 55 rows held gives 36 + 57 rows
       at the return).
     - medium
     - Each slice reports ``mac_ready``. While it is low nothing is issued to
       the channel, and returns for it are dropped and counted, and its
       payload buffer is cleared.
     - ``rate_switch`` and ``reset_mac`` with a codeword inside the decoder,
       the other seven channels without error
   * - R7
     - The plan said that the top did not know a channel's rate, but the
       credit needs the drain rate. Assuming 25G overwrites rows at 10G, and
       assuming 10G starves 25G channels.
     - medium
     - The dispatcher takes each channel's rate from the register block,
       which is synchronous to ``clk_core``.
     - ``mixed``: 25G and 10G channels side by side at full load
   * - S1
     - A decoder stall delays the landing of the payload being sent, but the
       shadow ran on and expired early.
     - high
     - The countdown pauses in every cycle in which the registered
       ``dec_tx_ready`` is low.
     - ``backpressure`` with one channel
   * - S2
     - Frames are not aligned to codewords, so idles fall inside frames that
       cross a codeword boundary, which a MAC could take as an error.
     - medium
     - Fixed at the port: idle words inside a frame are specified as gap fill
       that the MAC removes.
     - ``sustained``: frames crossing codewords
   * - S3
     - Codewords in flight when a rate switch or MAC reset ends return into a
       payload buffer that has already taken new grants, and overrun it.
     - high
     - An in-flight count per channel. The flush lasts until ``mac_ready`` is
       high and the count is zero.
     - ``rate_switch`` and ``reset_mac`` with a codeword inside the decoder
   * - S4
     - ``rst_core_n`` asserted during a high phase of ``clk_cfg`` cuts the
       pulse short.
     - medium
     - The divider's reset is synchronized on both edges of ``clk_core``, so
       every high phase lasts a full ``clk_core`` period.
     - four-state reset check, and ``reset_core`` asserting ``rst_core_n`` in
       mid-traffic with ``cfg_clk`` high phases of at least 1 ns
   * - S5
     - For a ``FIFO_DEPTH`` that is not a power of two, a Gray pointer that
       counts from zero changes several bits at the wrap.
     - high
     - Pointers take the middle 2 x ``FIFO_DEPTH`` codes of the reflected
       Gray code.
     - ``make gray-check`` on the RTL's sequence for depths 4 to 12, which
       fails on plain Gray code at seven depths, and the model tests
   * - S6
     - A MAC reset blocks the reader of the codeword buffer, and the ingress
       side keeps writing until it overflows.
     - medium
     - A codeword takes a slot at its first word, and is dropped whole and
       counted when no slot is free.
     - ``reset_mac`` with a MAC reset longer than 3 us
   * - S7
     - A shadow load of 57 row times counts the drain from the landing, but
       the reader starts only after the 57 writes and the CRC check. At 25G
       with grants 590 cycles apart, the next payload landed 7 to 30 cycles
       before the last rows of the previous one were read, and its writes
       held those reads off, so idles fell inside the payload.
     - high
     - The load covers the span from a payload's landing until its last row is
       read, 74 core cycles and 203 MAC cycles at worst, and at least the MAC
       time of a whole payload, both 1% slow, less the 2 cycles from a grant
       to its shadow load: 597 cycles at 25G and 1,446 at 10G.
     - ``sustained``, ``backpressure`` and ``latency_max``, and at 10G
       ``drain_flush`` and ``drain_stall``: payload buffer assertion and
       idle-fill assertion
   * - S8
     - The return path counted beats from ``dec_rx_sof`` and never read
       ``dec_rx_eof``. A decoder that returned 66 or 68 beats, a
       ``dec_rx_sof`` inside a codeword or a codeword for a channel with
       nothing in flight was handled in no stated way, and the last case
       wrote rows into a payload buffer that could still be draining.
     - medium
     - The return path checks the framing and counts each error once in
       RET_MALFORMED. A payload is dropped only if its codeword ends before
       the check at beat 56. A codeword for a channel with nothing in flight
       is not written, from a registered flag of the dispatcher that covers
       every ``dec_rx_sof`` up to the cycle before.
     - ``malformed``: counters, no payload of a dropped codeword at the MAC,
       the codewords after them whole
