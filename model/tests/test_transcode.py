"""257b transcoding tests."""

import itertools
import random

import pytest

from rxpcs_model.transcode import RESTORED_TYPE, TranscodeError, decode_257, encode_257
from rxpcs_model.xgmii import Block66

TYPES = (0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)


def test_restore_table():
    for block_type in TYPES:
        assert RESTORED_TYPE[block_type >> 4] == block_type
    assert RESTORED_TYPE[0] is None


def test_all_data_sets_header():
    blocks = [Block66(True, 0x0123456789ABCDEF * (k + 1) & (2**64 - 1)) for k in range(4)]
    header, payload = encode_257(blocks)
    assert header == 1
    assert payload & (2**64 - 1) == blocks[0].value
    assert decode_257(header, payload) == blocks


def test_first_control_block_is_compressed():
    blocks = [Block66(True, 2**64 - 1), Block66(False, 0x1E), Block66(False, 0x87), Block66(True, 5)]
    header, payload = encode_257(blocks)
    assert header == 0
    assert payload & 0xF == 0b1001
    assert (payload >> 68) & 0xF == 0x1
    assert (payload >> 128) & 0xFF == 0x87
    assert decode_257(header, payload) == blocks


def test_every_flag_pattern_round_trips():
    rng = random.Random(11)
    for flags in itertools.product((True, False), repeat=4):
        for _ in range(20):
            blocks = []
            for is_data in flags:
                if is_data:
                    blocks.append(Block66(True, rng.getrandbits(64)))
                else:
                    value = (rng.getrandbits(56) << 8) | rng.choice(TYPES)
                    blocks.append(Block66(False, value))
            assert decode_257(*encode_257(blocks)) == blocks


def test_invalid_encodings_decode_to_errors():
    assert decode_257(0, 0xF) == [None] * 4
    blocks = decode_257(0, 0b1110)
    assert blocks[0] is None
    assert all(block.is_data for block in blocks[1:])


def test_type_without_compressed_form_is_refused():
    with pytest.raises(TranscodeError):
        encode_257([Block66(False, 0x1F)] + [Block66(True, 0)] * 3)
