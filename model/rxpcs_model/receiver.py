"""Receive side of one channel, without timing."""

from collections import deque
from dataclasses import dataclass, field

from .bits import from_bits, popcount, to_bits
from .codeword import (
    CRC_START,
    LINE_ORDER,
    PARITY_START,
    WORD_MASK,
    payload_to_mac,
    words_from_beats,
    beats_from_words,
)
from .constants import (
    BLOCKS,
    CHANNELS,
    CODEWORD_BEATS,
    CODEWORD_BITS,
    CODEWORD_SLOTS,
    CODEWORD_WORDS,
    CRC_BITS,
    DELIMITER_BITS,
    END_DELIMITER,
    FIRST_LINE_WORD,
    LAST_LINE_WORD,
    PAYLOAD_BITS,
    PAYLOAD_ROWS,
    SERDES_WIDTH,
    START_DELIMITER,
    THRESHOLD_MAX,
    THRESHOLD_RESET,
    WORD_WIDTH,
)
from .crc import crc40
from .line import bits_from_serdes
from .registers import COUNTER_NAMES, RELEASE, RELEASES, counter_after

DELIMITER_MASK = (1 << DELIMITER_BITS) - 1


def _word_end(index):
    """Codeword bit count after which word `index` is complete."""
    if index == 0:
        return CRC_START + CRC_BITS
    if index == 1:
        return PARITY_START + WORD_WIDTH
    if index >= 114:
        return PARITY_START + WORD_WIDTH * (index - 112)
    block, half = divmod(index - 2, 2)
    return 257 * block + 1 + WORD_WIDTH * (half + 1)


WORD_END = {index: _word_end(index) for index in LINE_ORDER}


def _words_of(bits):
    """The 134 words of a codeword's line bits (missing bits read as zero)."""
    bits = bits + [0] * (CODEWORD_BITS - len(bits))
    words = [0] * CODEWORD_WORDS
    headers = [bits[257 * i] for i in range(BLOCKS)]
    crc = from_bits(bits[CRC_START:PARITY_START])
    words[0] = from_bits(headers) | (crc << BLOCKS)
    for p in range(21):
        value = from_bits(bits[PARITY_START + WORD_WIDTH * p:PARITY_START + WORD_WIDTH * (p + 1)])
        words[1 if p == 0 else 113 + p] = value
    for i in range(BLOCKS):
        payload = from_bits(bits[257 * i + 1:257 * i + 257])
        words[2 + 2 * i] = payload & WORD_MASK
        words[3 + 2 * i] = payload >> WORD_WIDTH
    return words


@dataclass
class AlignResult:
    ingress: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    burst_ends: int = 0
    codewords: int = 0
    partial: bool = False


def find_delimiter(bits, pattern, threshold, start):
    """Lowest position p >= start where bits p-64 to p-1 match pattern within threshold.

    Scanning positions in order gives the earliest word and, within it, the
    lowest bit offset, which is the correlator's rule.
    """
    first = max(start, DELIMITER_BITS)
    if first > len(bits):
        return None
    window = from_bits(bits[first - DELIMITER_BITS:first])
    position = first
    while True:
        if popcount(window ^ pattern) <= threshold:
            return position
        if position >= len(bits):
            return None
        window = (window >> 1) | (bits[position] << (DELIMITER_BITS - 1))
        position += 1


def align(serdes_words, threshold=THRESHOLD_RESET, enable=True):
    """Correlator and aligner: SerDes words to ingress words in line order."""
    if not 0 <= threshold <= THRESHOLD_MAX:
        raise ValueError("threshold is 0 to 15")
    bits = bits_from_serdes(serdes_words)
    result = AlignResult()
    search_from = DELIMITER_BITS
    while enable:
        position = find_delimiter(bits, START_DELIMITER, threshold, search_from)
        if position is None:
            break
        result.hits.append((position // SERDES_WIDTH, position % SERDES_WIDTH))

        # take codewords until an end delimiter matches
        while True:
            available = len(bits) - position
            if available < CODEWORD_BITS:
                words = _words_of(bits[position:])
                for index in LINE_ORDER:
                    if WORD_END[index] <= available:
                        result.ingress.append((index, words[index]))
                result.partial = available >= WORD_END[FIRST_LINE_WORD]
                return result
            words = _words_of(bits[position:position + CODEWORD_BITS])
            result.ingress += [(index, words[index]) for index in LINE_ORDER]
            result.codewords += 1
            position += CODEWORD_BITS
            if position + DELIMITER_BITS > len(bits):
                return result
            window = from_bits(bits[position:position + DELIMITER_BITS])
            if popcount(window ^ END_DELIMITER) <= threshold:
                result.burst_ends += 1
                search_from = position + 2 * DELIMITER_BITS
                break
    return result


@dataclass
class Counters:
    """Per-channel event counters, 16 bits, by the counter rule of a release."""

    DELIMITERS: int = 0
    BURST_ENDS: int = 0
    CODEWORDS: int = 0
    CW_DROPPED: int = 0
    CRC_ERRORS: int = 0
    RET_DROPPED: int = 0
    PAYLOADS: int = 0
    OVERFLOWS: int = 0
    RET_MALFORMED: int = 0
    release: str = field(default=RELEASE, compare=False)

    def __post_init__(self):
        if self.release not in RELEASES:
            raise ValueError(f"unknown release {self.release!r}, expected one of {RELEASES}")

    def count(self, name, amount=1):
        setattr(self, name, counter_after(name, getattr(self, name), amount, self.release))

    def registers(self):
        """Counter values by register name, in register order."""
        return {name: getattr(self, name) for name in COUNTER_NAMES}

    def core_reset(self):
        for name in COUNTER_NAMES:
            setattr(self, name, 0)


class CodewordBuffer:
    """Slots of one channel's codeword buffer and its drop rule."""

    def __init__(self, counters, slots=CODEWORD_SLOTS):
        self.counters = counters
        self.slots = slots
        self.ready = deque()
        self.current = None
        self.dropping = False

    def occupied(self):
        return len(self.ready) + (self.current is not None)

    def write(self, index, data):
        if index == FIRST_LINE_WORD:
            if self.current is not None:
                self.current = None
                self.counters.count("CW_DROPPED")
            if self.occupied() < self.slots:
                self.current = {}
                self.dropping = False
            else:
                self.dropping = True
                self.counters.count("CW_DROPPED")

        if self.current is None:
            return
        self.current[index] = data
        if index == LAST_LINE_WORD:
            words = [self.current.get(i, 0) for i in range(CODEWORD_WORDS)]
            self.ready.append(beats_from_words(words))
            self.current = None
            self.counters.count("CODEWORDS")

    def line_ready_fell(self):
        if self.current is not None:
            self.current = None
            self.counters.count("CW_DROPPED")

    def take(self):
        """The oldest ready codeword as 67 beats; its slot is free afterwards."""
        return self.ready.popleft()


class DecoderModel:
    """Fixed-latency decoder stand-in: returns each beat unchanged."""

    def __init__(self, latency):
        self.pipeline = deque([None] * latency)

    def tick(self, beat):
        self.pipeline.append(beat)
        return self.pipeline.popleft()

    @staticmethod
    def decode(beats):
        return list(beats)


def check_crc(beats):
    words = words_from_beats(beats)
    headers = to_bits(words[0], BLOCKS)
    expected = (words[0] >> BLOCKS) & ((1 << CRC_BITS) - 1)
    bits = []
    for i in range(BLOCKS):
        bits.append(headers[i])
        bits += to_bits(beats[1 + i], PAYLOAD_BITS)
    return crc40(bits) == expected


def payload_rows(beats):
    """Rows 0 to 56 of the payload buffer."""
    return [beats[0] & WORD_MASK] + list(beats[1:PAYLOAD_ROWS])


def egress_words(rows):
    """The 113 words sent to the slice; the first goes with egr_first."""
    words = [rows[0] & WORD_MASK]
    for row in rows[1:]:
        words += [row & WORD_MASK, row >> WORD_WIDTH]
    return words


class ReturnPath:
    def __init__(self, counters):
        self.counters = counters

    def accept(self, beats, flushing=False):
        """Rows of a returned codeword, or None when it is dropped."""
        if len(beats) != CODEWORD_BEATS:
            raise ValueError("a codeword returns as 67 beats")
        if flushing:
            self.counters.count("RET_DROPPED")
            return None
        if not check_crc(beats):
            self.counters.count("CRC_ERRORS")
            return None
        return payload_rows(beats)


class ReturnPort:
    """The dec_rx_* beat stream of all channels, with its framing rules.

    A codeword is open from its sof to its eof or its beat 66. A beat without
    sof while no codeword is open is stray. Framing errors count once per
    codeword, or once per run of stray beats up to the next sof, in
    RET_MALFORMED. dec_rx_chan is read at the sof only, and for a stray run at
    its first beat.
    """

    def __init__(self, counters, in_flight, flushing=()):
        if len(counters) != CHANNELS or len(in_flight) != CHANNELS:
            raise ValueError("one counter set and one in-flight count per channel")
        self.counters = counters
        self.in_flight = list(in_flight)
        self.flushing = set(flushing)
        self.released = []
        self.open = False
        self.counted = False
        self.channel = 0
        self.refused = False
        self.index = 0
        self.rows = []

    def _malformed(self, channel):
        if not self.counted:
            self.counters[channel].count("RET_MALFORMED")
            self.counted = True

    def _start(self, chan):
        if self.open:
            self._malformed(self.channel)
        self.open = True
        self.counted = False
        self.channel = chan
        self.index = 0
        self.rows = []
        self.refused = chan in self.flushing or self.in_flight[chan] == 0
        if chan in self.flushing:
            self.counters[chan].count("RET_DROPPED")
        elif self.in_flight[chan] == 0:
            self._malformed(chan)
        if self.in_flight[chan]:
            self.in_flight[chan] -= 1

    def _check(self):
        if self.refused:
            return
        if self.channel in self.flushing:
            self.counters[self.channel].count("RET_DROPPED")
        elif check_crc(self.rows):
            self.released.append((self.channel, payload_rows(self.rows)))
        else:
            self.counters[self.channel].count("CRC_ERRORS")

    def beat(self, data, chan, sof=False, eof=False):
        """One beat taken from dec_rx_*."""
        if sof:
            self._start(chan)
        elif not self.open:
            self._malformed(chan)
            return
        else:
            self.index += 1

        # rows 0 to 56, judged at beat 56 unless the codeword ends there
        if self.index < PAYLOAD_ROWS:
            self.rows.append(data)
        last = self.index == CODEWORD_BEATS - 1
        if eof != last:
            self._malformed(self.channel)
        if self.index == PAYLOAD_ROWS - 1 and not eof:
            self._check()
        if eof or last:
            self.open = False

    def codeword(self, beats, chan):
        """Beats with sof on the first and eof on the last, all tagged chan."""
        for index, data in enumerate(beats):
            self.beat(data, chan, sof=index == 0, eof=index == len(beats) - 1)


@dataclass
class ChannelResult:
    ingress: list
    codewords: list
    payloads: list
    mac_words: list
    counters: Counters
    hits: list


def run_channel(serdes_words, threshold=THRESHOLD_RESET, enable=True, corrupt=None, release=RELEASE):
    """Whole channel with the decoder taking every codeword at once.

    corrupt maps a codeword number to a function applied to its beats on
    the way back from the decoder. release selects the counter rule.
    """
    counters = Counters(release=release)
    aligned = align(serdes_words, threshold, enable)
    counters.count("DELIMITERS", len(aligned.hits))
    counters.count("BURST_ENDS", aligned.burst_ends)

    buffer = CodewordBuffer(counters)
    return_path = ReturnPath(counters)
    codewords = []
    payloads = []
    mac_words = []
    for index, data in aligned.ingress:
        buffer.write(index, data)
        if not buffer.ready:
            continue
        beats = DecoderModel.decode(buffer.take())
        number = len(codewords)
        codewords.append(beats)
        if corrupt and number in corrupt:
            beats = corrupt[number](list(beats))
        rows = return_path.accept(beats)
        if rows is None:
            continue
        words = egress_words(rows)
        payloads.append(words)
        counters.count("PAYLOADS")
        mac_words += payload_to_mac(words)

    return ChannelResult(aligned.ingress, codewords, payloads, mac_words, counters, aligned.hits)
