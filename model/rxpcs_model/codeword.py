"""Codeword assembly, line layout, words and beats."""

import random
from dataclasses import dataclass

from .bits import from_bits, to_bits
from .constants import (
    BLOCKS,
    CODEWORD_BEATS,
    CODEWORD_BITS,
    CODEWORD_WORDS,
    CRC_BITS,
    MAC_WORDS_PER_PAYLOAD,
    PARITY_BITS,
    PARITY_WORDS,
    PAYLOAD_BITS,
    WORD_WIDTH,
)
from .crc import crc40
from .scrambler import descramble, scramble
from .transcode import decode_257, encode_257
from .xgmii import ERROR_WORD, decode_block, encode_block

WORD_MASK = (1 << WORD_WIDTH) - 1

# word indices in the order the aligner writes them
LINE_ORDER = list(range(2, 114)) + [0, 1] + list(range(114, 134))

PAYLOAD_START = 0
CRC_START = BLOCKS * 257
PARITY_START = CRC_START + CRC_BITS


@dataclass
class Codeword:
    """One codeword as fields: headers, scrambled payloads, CRC, parity."""

    headers: list
    scrambled: list
    crc: int
    parity: list

    def line_bits(self):
        bits = []
        for header, payload in zip(self.headers, self.scrambled):
            bits.append(header)
            bits += to_bits(payload, PAYLOAD_BITS)
        bits += to_bits(self.crc, CRC_BITS)
        for word in self.parity:
            bits += to_bits(word, WORD_WIDTH)
        return bits

    def words(self):
        """The 134 words by index."""
        words = [0] * CODEWORD_WORDS
        header_field = from_bits(self.headers)
        words[0] = header_field | (self.crc << BLOCKS)
        words[1] = self.parity[0]
        for i, payload in enumerate(self.scrambled):
            words[2 + 2 * i] = payload & WORD_MASK
            words[3 + 2 * i] = payload >> WORD_WIDTH
        for p in range(1, PARITY_WORDS):
            words[113 + p] = self.parity[p]
        return words

    def line_words(self):
        """(index, word) pairs in line order."""
        words = self.words()
        return [(index, words[index]) for index in LINE_ORDER]


def crc_of(headers, scrambled):
    bits = []
    for header, payload in zip(headers, scrambled):
        bits.append(header)
        bits += to_bits(payload, PAYLOAD_BITS)
    return crc40(bits)


def encode_codeword(xgmii_words, parity=None, rng=None):
    """Transcode, scramble and protect 224 XGMII words.

    The parity words are taken as given, or drawn from rng (zero without one).
    """
    if len(xgmii_words) != MAC_WORDS_PER_PAYLOAD:
        raise ValueError(f"a codeword carries {MAC_WORDS_PER_PAYLOAD} XGMII words")

    headers = []
    data_bits = []
    for i in range(BLOCKS):
        blocks = [encode_block(word) for word in xgmii_words[4 * i:4 * i + 4]]
        header, payload = encode_257(blocks)
        headers.append(header)
        data_bits += to_bits(payload, PAYLOAD_BITS)

    stream = scramble(data_bits)
    scrambled = [
        from_bits(stream[PAYLOAD_BITS * i:PAYLOAD_BITS * (i + 1)]) for i in range(BLOCKS)
    ]

    if parity is None:
        if rng is None:
            parity = [0] * PARITY_WORDS
        else:
            parity = [rng.getrandbits(WORD_WIDTH) for _ in range(PARITY_WORDS)]
    if len(parity) != PARITY_WORDS:
        raise ValueError(f"parity is {PARITY_WORDS} words")

    return Codeword(headers, scrambled, crc_of(headers, scrambled), list(parity))


def codeword_from_line_bits(bits):
    if len(bits) != CODEWORD_BITS:
        raise ValueError(f"a codeword is {CODEWORD_BITS} bits")
    headers = []
    scrambled = []
    for i in range(BLOCKS):
        base = 257 * i
        headers.append(bits[base])
        scrambled.append(from_bits(bits[base + 1:base + 257]))
    crc = from_bits(bits[CRC_START:PARITY_START])
    parity = [
        from_bits(bits[PARITY_START + WORD_WIDTH * p:PARITY_START + WORD_WIDTH * (p + 1)])
        for p in range(PARITY_WORDS)
    ]
    assert PARITY_START + PARITY_BITS == CODEWORD_BITS
    return Codeword(headers, scrambled, crc, parity)


def beats_from_words(words):
    """Beat k is {word 2k+1, word 2k}."""
    return [words[2 * k] | (words[2 * k + 1] << WORD_WIDTH) for k in range(CODEWORD_BEATS)]


def words_from_beats(beats):
    words = []
    for beat in beats:
        words += [beat & WORD_MASK, beat >> WORD_WIDTH]
    return words


def payload_to_mac(egress_words):
    """Reinserter: 113 egress words to 224 MAC words."""
    if len(egress_words) != 113:
        raise ValueError("a payload is 113 egress words")
    header_field = egress_words[0]
    headers = [(header_field >> i) & 1 for i in range(BLOCKS)]

    stream = []
    for i in range(BLOCKS):
        payload = egress_words[1 + 2 * i] | (egress_words[2 + 2 * i] << WORD_WIDTH)
        stream += to_bits(payload, PAYLOAD_BITS)
    data_bits = descramble(stream)

    mac_words = []
    for i in range(BLOCKS):
        payload = from_bits(data_bits[PAYLOAD_BITS * i:PAYLOAD_BITS * (i + 1)])
        for block in decode_257(headers[i], payload):
            mac_words.append(ERROR_WORD if block is None else decode_block(block))
    return mac_words


def random_parity(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(WORD_WIDTH) for _ in range(PARITY_WORDS)]
