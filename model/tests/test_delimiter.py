"""Delimiter search tests."""

import random

import pytest

from rxpcs_model.codeword import encode_codeword
from rxpcs_model.line import Burst, LineStream
from rxpcs_model.receiver import align, find_delimiter
from rxpcs_model.xgmii import IDLE_WORD

ERROR_BITS = (0, 9, 17, 22, 31, 38, 40, 47, 50, 55, 58, 60, 61, 62, 63, 1)


def serdes_with(start_errors=0, end_errors=0, offset=11, count=1, tail=32):
    codeword = encode_codeword([IDLE_WORD] * 224, rng=random.Random(9)).line_bits()
    stream = LineStream()
    stream.append_burst(
        Burst([codeword] * count, ERROR_BITS[:start_errors], ERROR_BITS[:end_errors]), offset
    )
    return stream.serdes_words(tail)


@pytest.mark.parametrize("threshold", [0, 3, 4, 15])
def test_start_delimiter_at_threshold_is_found(threshold):
    result = align(serdes_with(start_errors=threshold), threshold)
    assert len(result.hits) == 1
    assert result.hits[0][1] == 11
    assert result.codewords == 1


@pytest.mark.parametrize("threshold", [0, 3, 4, 14])
def test_start_delimiter_above_threshold_is_missed(threshold):
    result = align(serdes_with(start_errors=threshold + 1), threshold)
    assert result.hits == []
    assert result.ingress == []


def test_end_delimiter_at_threshold_ends_the_burst():
    result = align(serdes_with(end_errors=4), 4)
    assert result.burst_ends == 1
    assert not result.partial


def test_missed_end_delimiter_keeps_taking_codewords():
    result = align(serdes_with(end_errors=5, tail=400), 4)
    assert result.burst_ends == 0
    assert result.codewords == 1
    assert result.partial
    assert result.ingress[134][0] == 2


def test_lowest_offset_in_a_word_wins():
    bits = [0] * 200
    assert find_delimiter(bits, 0, 0, 64) == 64
    assert find_delimiter(bits, 0, 0, 70) == 70
    bits = [1] * 200
    assert find_delimiter(bits, 0, 0, 64) is None


def test_disabled_channel_takes_nothing():
    result = align(serdes_with(), 4, enable=False)
    assert result.hits == [] and result.ingress == []


def test_threshold_range_is_checked():
    with pytest.raises(ValueError):
        align([0] * 10, 16)
