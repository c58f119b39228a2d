"""Flow control and Gray pointer tests."""

import pytest

from rxpcs_model.constants import DRAIN_CYCLES_10G, DRAIN_CYCLES_25G, MAC_PERIOD_NS, MAC_WORDS_PER_PAYLOAD
from rxpcs_model.flow import (
    GRANT_CYCLES,
    ChannelFlow,
    codeword_period_ns,
    drain_cycles,
    last_row_cycles,
    last_row_ps,
    payload_cycles,
)
from rxpcs_model.gray import gray_sequence, single_bit_steps
from rxpcs_model.receiver import DecoderModel


def test_drain_cycles_derivation():
    assert drain_cycles("25g") == DRAIN_CYCLES_25G == 597
    assert drain_cycles("10g") == DRAIN_CYCLES_10G == 1446


def test_last_row_bounds_25g_and_payload_bounds_10g():
    assert payload_cycles("25g") == 580 < last_row_cycles("25g") == 599
    assert last_row_cycles("10g") == 1387 < payload_cycles("10g") == 1448


def test_last_row_span_is_74_core_and_203_mac_cycles():
    assert last_row_ps("25g") == 74 * 1000 + 203 * 2586
    assert last_row_ps("10g") == 74 * 1000 + 203 * 6464


@pytest.mark.parametrize("rate", ["25g", "10g"])
def test_grants_a_load_apart_keep_up_with_a_slow_mac(rate):
    load = {"25g": DRAIN_CYCLES_25G, "10g": DRAIN_CYCLES_10G}[rate]
    assert load + GRANT_CYCLES >= MAC_WORDS_PER_PAYLOAD * MAC_PERIOD_NS[rate] * 1.01


def test_issue_spacing_is_below_codeword_period():
    assert DRAIN_CYCLES_25G + GRANT_CYCLES < codeword_period_ns("25g") == pytest.approx(664.05, abs=0.01)
    assert DRAIN_CYCLES_10G + GRANT_CYCLES < codeword_period_ns("10g") == pytest.approx(1660.12, abs=0.01)


def test_shadow_pauses_while_decoder_stalls():
    flow = ChannelFlow()
    flow.tick(True, True)
    flow.grant("25g")
    for _ in range(100):
        flow.tick(False, True)
    assert flow.shadow == DRAIN_CYCLES_25G
    for _ in range(DRAIN_CYCLES_25G - 1):
        flow.tick(True, True)
    assert not flow.eligible(True)
    flow.tick(True, True)
    assert flow.eligible(True)


def test_flush_holds_until_in_flight_returns():
    flow = ChannelFlow()
    flow.tick(True, True)
    flow.grant("10g")
    assert flow.tick(True, False)
    assert flow.flushing
    flow.tick(True, True)
    assert flow.flushing
    assert flow.returned()
    flow.tick(True, True)
    assert not flow.flushing


def test_grant_needs_eligibility():
    flow = ChannelFlow()
    with pytest.raises(RuntimeError):
        flow.grant("25g")


def test_decoder_latency():
    decoder = DecoderModel(3)
    outputs = [decoder.tick(beat) for beat in (1, 2, None, None, None)]
    assert outputs == [None, None, None, 1, 2]


@pytest.mark.parametrize("depth", range(4, 13))
def test_gray_sequence_steps_one_bit(depth):
    sequence = gray_sequence(depth)
    assert len(set(sequence)) == 2 * depth
    assert single_bit_steps(sequence)


def test_plain_gray_prefix_fails_at_the_wrap():
    prefix = [value ^ (value >> 1) for value in range(12)]
    assert not single_bit_steps(prefix)
