"""Line bit streams and SerDes words."""

from dataclasses import dataclass, field

from .bits import to_bits
from .constants import DELIMITER_BITS, END_DELIMITER, SERDES_WIDTH, START_DELIMITER


def idle_bit(position):
    """Line idle and preamble: alternating ones and zeros."""
    return 1 - (position & 1)


@dataclass
class Burst:
    """A burst: codewords as line bits and the delimiter bits to flip."""

    codewords: list
    start_errors: tuple = ()
    end_errors: tuple = ()
    end_delimiter: bool = True

    def bits(self):
        start = to_bits(START_DELIMITER, DELIMITER_BITS)
        for position in self.start_errors:
            start[position] ^= 1
        bits = start
        for codeword in self.codewords:
            bits += codeword
        if self.end_delimiter:
            end = to_bits(END_DELIMITER, DELIMITER_BITS)
            for position in self.end_errors:
                end[position] ^= 1
            bits += end
        return bits


@dataclass
class LineStream:
    bits: list = field(default_factory=list)
    payload_starts: list = field(default_factory=list)

    def append_idle(self, count):
        base = len(self.bits)
        self.bits += [idle_bit(base + i) for i in range(count)]

    def append_burst(self, burst, offset, min_gap=64):
        """Place a burst so that its first codeword bit has the given bit offset in its word."""
        if not 0 <= offset < SERDES_WIDTH:
            raise ValueError("offset is 0 to 31")
        self.append_idle(min_gap)
        lead = (offset - DELIMITER_BITS - len(self.bits)) % SERDES_WIDTH
        self.append_idle(lead)
        self.payload_starts.append(len(self.bits) + DELIMITER_BITS)
        self.bits += burst.bits()

    def flip(self, positions):
        for position in positions:
            self.bits[position] ^= 1

    def serdes_words(self, tail=SERDES_WIDTH):
        """32-bit words, bit 0 first on the line, padded with idle bits."""
        count = len(self.bits)
        padding = tail + (-(count + tail)) % SERDES_WIDTH
        bits = self.bits + [idle_bit(count + i) for i in range(padding)]
        words = []
        for base in range(0, len(bits), SERDES_WIDTH):
            word = 0
            for i in range(SERDES_WIDTH):
                word |= bits[base + i] << i
            words.append(word)
        return words


def bits_from_serdes(words):
    bits = []
    for word in words:
        bits += to_bits(word, SERDES_WIDTH)
    return bits
