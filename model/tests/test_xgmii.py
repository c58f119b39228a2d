"""XGMII and 64b/66b tests."""

from rxpcs_model.constants import XGMII_IDLE, XGMII_SEQUENCE, XGMII_TERMINATE
from rxpcs_model.xgmii import (
    ERROR_WORD,
    IDLE_WORD,
    decode_block,
    encode_block,
    frame_words,
    word_from_lanes,
)


def round_trip(word):
    return decode_block(encode_block(word))


def test_idle_and_error_words():
    assert encode_block(IDLE_WORD).value == 0x1E
    assert round_trip(IDLE_WORD) == IDLE_WORD
    assert round_trip(ERROR_WORD) == ERROR_WORD


def test_start_data_and_sequence():
    start = frame_words(bytes(range(1, 9)))[0]
    assert start.rxc == 0x01
    assert round_trip(start) == start
    data = word_from_lanes([(i * 17, False) for i in range(8)])
    assert round_trip(data) == data
    sequence = word_from_lanes(
        [(XGMII_SEQUENCE, True), (1, False), (2, False), (3, False)] + [(XGMII_IDLE, True)] * 4
    )
    assert encode_block(sequence).value & 0xFF == 0x4B
    assert round_trip(sequence) == sequence


def test_terminate_in_every_lane():
    for t in range(8):
        lanes = [(0xA0 + i, False) for i in range(t)]
        lanes += [(XGMII_TERMINATE, True)] + [(XGMII_IDLE, True)] * (7 - t)
        word = word_from_lanes(lanes)
        assert round_trip(word) == word


def test_unsupported_word_becomes_error():
    word = word_from_lanes([(0x55, False)] * 4 + [(XGMII_IDLE, True)] * 4)
    assert round_trip(word) == ERROR_WORD


def test_frame_length_sets_terminate_lane():
    for length in range(64, 72):
        words = frame_words(bytes(length))
        last = words[-1]
        t = (length + 8) % 8
        assert last.lane(t) == (XGMII_TERMINATE, 1)
