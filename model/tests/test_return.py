"""Return path framing tests."""

import random

import pytest

from rxpcs_model.constants import CHANNELS
from rxpcs_model.receiver import Counters, ReturnPort, payload_rows, run_channel
from test_roundtrip import make_bursts


@pytest.fixture(scope="module")
def codewords():
    serdes, _, _ = make_bursts(random.Random(4), [(4, 3)])
    return run_channel(serdes).codewords


def port(in_flight=1, flushing=()):
    counts = in_flight if isinstance(in_flight, list) else [in_flight] * CHANNELS
    return ReturnPort([Counters() for _ in range(CHANNELS)], counts, flushing)


def malformed(returns):
    return [counters.RET_MALFORMED for counters in returns.counters]


def test_well_formed_codewords_are_released(codewords):
    returns = port()
    returns.codeword(codewords[0], 2)
    returns.codeword(codewords[1], 5)
    assert returns.released == [(2, payload_rows(codewords[0])), (5, payload_rows(codewords[1]))]
    assert malformed(returns) == [0] * CHANNELS
    assert returns.in_flight[2] == 0 and returns.in_flight[5] == 0


@pytest.mark.parametrize("last", [0, 20, 56])
def test_early_eof_drops_the_codeword(codewords, last):
    returns = port(2)
    returns.codeword(codewords[0][:last + 1], 1)
    returns.codeword(codewords[1], 1)
    assert returns.released == [(1, payload_rows(codewords[1]))]
    assert returns.counters[1].RET_MALFORMED == 1
    assert returns.counters[1].CRC_ERRORS == 0


def test_stray_beats_after_an_early_eof_belong_to_it(codewords):
    returns = port()
    for index, data in enumerate(codewords[0]):
        returns.beat(data, 1 if index < 40 else 6, sof=index == 0, eof=index in (56, 66))
    assert returns.released == []
    assert malformed(returns) == [0, 1, 0, 0, 0, 0, 0, 0]


@pytest.mark.parametrize("last", [57, 65])
def test_late_eof_is_counted_after_the_check(codewords, last):
    returns = port()
    returns.codeword(codewords[0][:last + 1], 3)
    assert returns.released == [(3, payload_rows(codewords[0]))]
    assert returns.counters[3].RET_MALFORMED == 1


def test_late_eof_and_crc_error_count_both(codewords):
    beats = list(codewords[0])
    beats[30] ^= 1 << 9
    returns = port()
    returns.codeword(beats[:61], 3)
    assert returns.released == []
    assert returns.counters[3].CRC_ERRORS == 1
    assert returns.counters[3].RET_MALFORMED == 1


def test_missing_eof_on_beat_66_counts_once(codewords):
    returns = port(2)
    beats = list(codewords[0]) + [codewords[0][-1]]
    returns.codeword(beats, 4)
    returns.codeword(codewords[1], 4)
    assert returns.released == [(4, payload_rows(codewords[0])), (4, payload_rows(codewords[1]))]
    assert returns.counters[4].RET_MALFORMED == 1


@pytest.mark.parametrize("cut", [1, 30, 56])
def test_sof_before_the_check_drops_the_codeword(codewords, cut):
    returns = port([1, 1, 0, 0, 0, 0, 0, 0])
    for index, data in enumerate(codewords[0][:cut]):
        returns.beat(data, 0, sof=index == 0)
    returns.codeword(codewords[1], 1)
    assert returns.released == [(1, payload_rows(codewords[1]))]
    assert malformed(returns) == [1, 0, 0, 0, 0, 0, 0, 0]
    assert returns.counters[0].CRC_ERRORS == 0


@pytest.mark.parametrize("cut", [57, 66])
def test_sof_after_the_check_counts_only(codewords, cut):
    returns = port([1, 1, 0, 0, 0, 0, 0, 0])
    for index, data in enumerate(codewords[0][:cut]):
        returns.beat(data, 0, sof=index == 0)
    returns.codeword(codewords[1], 1)
    assert returns.released == [(0, payload_rows(codewords[0])), (1, payload_rows(codewords[1]))]
    assert malformed(returns) == [1, 0, 0, 0, 0, 0, 0, 0]


def test_return_with_nothing_in_flight_is_dropped_whole(codewords):
    returns = port([0, 1, 0, 0, 0, 0, 0, 0])
    returns.codeword(codewords[0], 0)
    returns.codeword(codewords[1][:20], 0)
    returns.codeword(codewords[2], 1)
    assert returns.released == [(1, payload_rows(codewords[2]))]
    assert malformed(returns) == [2, 0, 0, 0, 0, 0, 0, 0]
    assert returns.in_flight == [0] * CHANNELS


def test_sof_right_after_a_sof_sees_the_count_it_left(codewords):
    returns = port([1, 0, 0, 0, 0, 0, 0, 0])
    returns.beat(codewords[0][0], 0, sof=True)
    returns.codeword(codewords[1], 0)
    assert returns.released == []
    assert malformed(returns) == [2, 0, 0, 0, 0, 0, 0, 0]


def test_flushing_channel_counts_in_ret_dropped(codewords):
    returns = port([0, 1, 0, 0, 0, 0, 0, 0], flushing={0, 1})
    returns.codeword(codewords[0], 0)
    returns.codeword(codewords[1], 1)
    assert returns.released == []
    assert [counters.RET_DROPPED for counters in returns.counters][:2] == [1, 1]
    assert malformed(returns) == [0] * CHANNELS
    assert returns.in_flight[1] == 0


def test_stray_runs_count_once_each(codewords):
    returns = port()
    for chan in (5, 6, 7):
        returns.beat(codewords[0][3], chan)
    returns.codeword(codewords[1], 2)
    returns.beat(codewords[0][4], 3, eof=True)
    returns.beat(codewords[0][5], 4)
    assert returns.released == [(2, payload_rows(codewords[1]))]
    assert malformed(returns) == [0, 0, 0, 1, 0, 1, 0, 0]


def test_channel_is_read_at_the_sof_only(codewords):
    returns = port()
    for index, data in enumerate(codewords[0]):
        returns.beat(data, 6 if index == 0 else index % CHANNELS, sof=index == 0, eof=index == 66)
    assert returns.released == [(6, payload_rows(codewords[0]))]
    assert malformed(returns) == [0] * CHANNELS
