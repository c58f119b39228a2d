"""CRC-40 tests."""

import random

from rxpcs_model.bits import to_bits
from rxpcs_model.codeword import encode_codeword
from rxpcs_model.constants import CRC_POLY
from rxpcs_model.crc import crc40, crc40_serial
from rxpcs_model.xgmii import IDLE_WORD


def test_polynomial_terms():
    terms = (26, 23, 17, 3, 0)
    assert CRC_POLY == sum(1 << term for term in terms)


def test_single_bit_loads_polynomial():
    assert crc40_serial([1]) == CRC_POLY
    assert crc40_serial([0] * 100) == 0


def test_table_matches_serial():
    rng = random.Random(7)
    for length in (0, 1, 7, 8, 9, 63, 64, 65, 1000, 14392):
        bits = [rng.getrandbits(1) for _ in range(length)]
        assert crc40(bits) == crc40_serial(bits)


def test_codeword_field_is_serial_crc_of_line_bits():
    codeword = encode_codeword([IDLE_WORD] * 224, rng=random.Random(3))
    bits = codeword.line_bits()
    assert crc40_serial(bits[:56 * 257]) == codeword.crc
    assert bits[56 * 257:56 * 257 + 40] == to_bits(codeword.crc, 40)
