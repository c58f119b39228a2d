"""Codeword buffer and return path tests."""

import random

from rxpcs_model.codeword import encode_codeword
from rxpcs_model.receiver import CodewordBuffer, Counters, ReturnPath, run_channel
from rxpcs_model.xgmii import IDLE_WORD
from test_roundtrip import make_bursts


def line_words(seed):
    return encode_codeword([IDLE_WORD] * 224, rng=random.Random(seed)).line_words()


def test_fourth_codeword_is_dropped_whole():
    counters = Counters()
    buffer = CodewordBuffer(counters)
    for seed in range(4):
        for index, data in line_words(seed):
            buffer.write(index, data)
    assert counters.CODEWORDS == 3
    assert counters.CW_DROPPED == 1
    assert len(buffer.ready) == 3

    buffer.take()
    for index, data in line_words(9):
        buffer.write(index, data)
    assert counters.CODEWORDS == 4
    assert counters.CW_DROPPED == 1


def test_partial_codeword_is_dropped():
    counters = Counters()
    buffer = CodewordBuffer(counters)
    for index, data in line_words(0)[:50]:
        buffer.write(index, data)
    for index, data in line_words(1):
        buffer.write(index, data)
    assert counters.CW_DROPPED == 1
    assert counters.CODEWORDS == 1

    for index, data in line_words(2)[:10]:
        buffer.write(index, data)
    buffer.line_ready_fell()
    assert counters.CW_DROPPED == 2


def test_words_outside_a_codeword_are_discarded():
    counters = Counters()
    buffer = CodewordBuffer(counters)
    for index, data in line_words(0)[1:]:
        buffer.write(index, data)
    assert counters.CODEWORDS == 0 and counters.CW_DROPPED == 0


def test_crc_error_drops_the_payload():
    serdes, sent, _ = make_bursts(random.Random(4), [(2, 3)])

    def flip(beats):
        beats[20] ^= 1 << 77
        return beats

    result = run_channel(serdes, corrupt={1: flip})
    assert result.counters.CRC_ERRORS == 1
    assert result.counters.PAYLOADS == 1
    assert result.mac_words == sent[:224]


def test_return_while_flushing_is_dropped():
    counters = Counters()
    serdes, _, _ = make_bursts(random.Random(4), [(1, 3)])
    beats = run_channel(serdes).codewords[0]
    assert ReturnPath(counters).accept(beats, flushing=True) is None
    assert counters.RET_DROPPED == 1


def test_counters_wrap_at_16_bits():
    counters = Counters()
    counters.count("PAYLOADS", 0xFFFF)
    counters.count("PAYLOADS")
    assert counters.PAYLOADS == 0
