"""Dispatcher bookkeeping of one channel, cycle by cycle in clk_core."""

from .constants import (
    CODEWORD_BITS,
    DRAIN_CYCLES_10G,
    FIFO_DEPTH,
    DRAIN_CYCLES_25G,
    LINE_PERIOD_NS,
    MAC_PERIOD_NS,
    MAC_WORDS_PER_PAYLOAD,
    MAX_IN_FLIGHT,
    PAYLOAD_ROWS,
    SERDES_WIDTH,
)

DRAIN_MARGIN_PER_MILLE = 1010
MAC_WORDS_PER_WORD = 2
PAYLOAD_WORDS = 113

# Last row span, as counted in the RTL package
GRANT_CYCLES = 2
READ_PAUSES = 7
RELEASE_CYCLES = PAYLOAD_ROWS - 1 + READ_PAUSES + 2
EGRESS_WRITE_CYCLES = 5
EGRESS_SYNC_MAC_CYCLES = 3
LAST_READ_CYCLES = 4


def slow_mac_period_ps(rate):
    return -(-round(MAC_PERIOD_NS[rate] * 1000) * DRAIN_MARGIN_PER_MILLE // 1000)


def payload_cycles(rate):
    """A whole payload at the MAC, 1% slow."""
    return -(-MAC_WORDS_PER_PAYLOAD * slow_mac_period_ps(rate) // 1000)


def last_row_ps(rate, fifo_depth=FIFO_DEPTH):
    """From the landing to the end of the last row's read, with the MAC 1% slow."""
    core_cycles = RELEASE_CYCLES + EGRESS_WRITE_CYCLES + LAST_READ_CYCLES
    mac_cycles = EGRESS_SYNC_MAC_CYCLES + MAC_WORDS_PER_WORD * (PAYLOAD_WORDS - 1 - fifo_depth)
    return core_cycles * 1000 + mac_cycles * slow_mac_period_ps(rate)


def last_row_cycles(rate, fifo_depth=FIFO_DEPTH):
    return -(-last_row_ps(rate, fifo_depth) // 1000)


def drain_cycles(rate, fifo_depth=FIFO_DEPTH):
    """Shadow load: the longer span, less the cycles from a grant to its shadow load."""
    return max(payload_cycles(rate), last_row_cycles(rate, fifo_depth)) - GRANT_CYCLES


def codeword_period_ns(rate):
    return CODEWORD_BITS // SERDES_WIDTH * LINE_PERIOD_NS[rate]


DRAIN_CYCLES = {"25g": DRAIN_CYCLES_25G, "10g": DRAIN_CYCLES_10G}


class ChannelFlow:
    """Shadow, in-flight count and flush state of one channel."""

    def __init__(self):
        self.shadow = 0
        self.in_flight = 0
        self.flushing = False
        self.mac_ready = False

    def eligible(self, codeword_ready):
        return (
            codeword_ready
            and self.shadow == 0
            and self.mac_ready
            and not self.flushing
            and self.in_flight < MAX_IN_FLIGHT
        )

    def grant(self, rate):
        if not self.eligible(True):
            raise RuntimeError("grant to a channel that is not eligible")
        self.shadow = DRAIN_CYCLES[rate]
        self.in_flight += 1

    def returned(self):
        """A dec_rx_sof of this channel; True when its payload is to be dropped."""
        if self.in_flight == 0:
            raise RuntimeError("return without a codeword in flight")
        self.in_flight -= 1
        return self.flushing

    def tick(self, dec_tx_ready, mac_ready):
        """One core cycle; returns True in the cycle the payload buffer is cleared."""
        if dec_tx_ready and self.shadow:
            self.shadow -= 1
        cleared = False
        if self.mac_ready and not mac_ready:
            self.flushing = True
            cleared = True
        elif self.flushing and mac_ready and self.in_flight == 0:
            self.flushing = False
        self.mac_ready = mac_ready
        return cleared
