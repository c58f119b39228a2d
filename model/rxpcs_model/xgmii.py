"""XGMII words, frames and 64b/66b blocks."""

from typing import NamedTuple

from .constants import (
    XGMII_ERROR,
    XGMII_IDLE,
    XGMII_SEQUENCE,
    XGMII_START,
    XGMII_TERMINATE,
)

TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_SEQUENCE = 0x4B
TYPE_TERMINATE = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
ERROR_CODE = 0x1E

PREAMBLE = bytes([0x55] * 6 + [0xD5])


class XgmiiWord(NamedTuple):
    rxd: int
    rxc: int

    def lane(self, index):
        return (self.rxd >> (8 * index)) & 0xFF, (self.rxc >> index) & 1

    def hex72(self):
        return f"{(self.rxc << 64) | self.rxd:018x}"


class Block66(NamedTuple):
    is_data: bool
    value: int


IDLE_WORD = XgmiiWord(0x0707070707070707, 0xFF)
ERROR_WORD = XgmiiWord(0xFEFEFEFEFEFEFEFE, 0xFF)


def word_from_lanes(lanes):
    """Build a word from eight (byte, is_control) pairs, lane 0 first."""
    rxd = 0
    rxc = 0
    for index, (byte, control) in enumerate(lanes):
        rxd |= byte << (8 * index)
        rxc |= int(control) << index
    return XgmiiWord(rxd, rxc)


def frame_words(frame):
    """Words of one frame: start and preamble, the frame bytes, terminate, idle fill."""
    lanes = [(XGMII_START, True)] + [(byte, False) for byte in PREAMBLE]
    lanes += [(byte, False) for byte in frame]
    lanes.append((XGMII_TERMINATE, True))
    while len(lanes) % 8:
        lanes.append((XGMII_IDLE, True))
    return [word_from_lanes(lanes[i:i + 8]) for i in range(0, len(lanes), 8)]


def pack_frames(frames, length, gap_words=1):
    """Lay frames into a stream of `length` words, each followed by idle words.

    Returns the words and the number of frames that fit.
    """
    words = []
    placed = 0
    for frame in frames:
        framed = frame_words(frame)
        if len(words) + len(framed) + gap_words > length:
            break
        words += framed
        words += [IDLE_WORD] * gap_words
        placed += 1
    words += [IDLE_WORD] * (length - len(words))
    return words, placed


def encode_block(word):
    """Encode one XGMII word as a 64b/66b block."""
    lanes = [word.lane(i) for i in range(8)]
    if word.rxc == 0:
        return Block66(True, word.rxd)

    # control word with every lane control
    if word.rxc == 0xFF and lanes[0][0] != XGMII_TERMINATE:
        value = TYPE_IDLE
        for index, (byte, _) in enumerate(lanes):
            code = 0 if byte == XGMII_IDLE else ERROR_CODE
            value |= code << (8 + 7 * index)
        return Block66(False, value)

    # start in lane 0
    if word.rxc == 0x01 and lanes[0][0] == XGMII_START:
        return Block66(False, TYPE_START | (word.rxd & ~0xFF))

    # sequence ordered set
    if (
        word.rxc == 0xF1
        and lanes[0][0] == XGMII_SEQUENCE
        and all(byte == XGMII_IDLE for byte, _ in lanes[4:])
    ):
        return Block66(False, TYPE_SEQUENCE | (word.rxd & 0xFFFFFF00))

    # terminate in lane t
    for t in range(8):
        data_mask = (1 << t) - 1
        if word.rxc != (0xFF & ~data_mask):
            continue
        if lanes[t][0] != XGMII_TERMINATE:
            continue
        if not all(byte == XGMII_IDLE for byte, _ in lanes[t + 1:]):
            continue
        data = word.rxd & ((1 << (8 * t)) - 1)
        return Block66(False, TYPE_TERMINATE[t] | (data << 8))

    # anything else is sent as an error block
    return encode_block(ERROR_WORD)


def decode_block(block):
    """Decode one 64b/66b block into the MAC word of the interface table."""
    if block.is_data:
        return XgmiiWord(block.value, 0x00)

    block_type = block.value & 0xFF
    if block_type == TYPE_IDLE:
        lanes = []
        for index in range(8):
            code = (block.value >> (8 + 7 * index)) & 0x7F
            lanes.append((XGMII_IDLE if code == 0 else XGMII_ERROR, True))
        return word_from_lanes(lanes)

    if block_type == TYPE_START:
        lanes = [(XGMII_START, True)]
        lanes += [((block.value >> (8 * i)) & 0xFF, False) for i in range(1, 8)]
        return word_from_lanes(lanes)

    if block_type == TYPE_SEQUENCE:
        lanes = [(XGMII_SEQUENCE, True)]
        lanes += [((block.value >> (8 * i)) & 0xFF, False) for i in range(1, 4)]
        lanes += [(XGMII_IDLE, True)] * 4
        return word_from_lanes(lanes)

    if block_type in TYPE_TERMINATE:
        t = TYPE_TERMINATE.index(block_type)
        lanes = [((block.value >> (8 * (i + 1))) & 0xFF, False) for i in range(t)]
        lanes.append((XGMII_TERMINATE, True))
        lanes += [(XGMII_IDLE, True)] * (7 - t)
        return word_from_lanes(lanes)

    return ERROR_WORD


def is_idle(word):
    return word == IDLE_WORD


def strip_idles(words):
    return [word for word in words if not is_idle(word)]
