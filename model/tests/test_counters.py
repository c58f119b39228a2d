"""Counter rules of releases 1.0 and 1.1."""

import pytest

from rxpcs_model.constants import CHANNELS
from rxpcs_model.receiver import CodewordBuffer, Counters, ReturnPort
from rxpcs_model.registers import (
    COUNTER_NAMES,
    COUNTER_TOP,
    ERROR_COUNTERS,
    OKAY,
    TRAFFIC_COUNTERS,
    RegisterFile,
    address_of,
    counter_after,
)
from test_buffer import line_words


def test_every_counter_has_one_kind():
    assert sorted(ERROR_COUNTERS + TRAFFIC_COUNTERS) == sorted(COUNTER_NAMES)
    assert len(COUNTER_NAMES) == 9
    assert COUNTER_TOP == 65535


@pytest.mark.parametrize("name", ERROR_COUNTERS)
def test_error_counters_hold_at_the_top(name):
    counters = Counters()
    counters.count(name, COUNTER_TOP - 1)
    assert getattr(counters, name) == 65534
    counters.count(name)
    assert getattr(counters, name) == 65535
    counters.count(name)
    counters.count(name, 1000)
    assert getattr(counters, name) == 65535


@pytest.mark.parametrize("name", TRAFFIC_COUNTERS)
def test_traffic_counters_wrap(name):
    counters = Counters()
    counters.count(name, COUNTER_TOP)
    assert getattr(counters, name) == 65535
    counters.count(name)
    assert getattr(counters, name) == 0
    counters.count(name, 3)
    assert getattr(counters, name) == 3


@pytest.mark.parametrize("name", COUNTER_NAMES)
def test_release_1_0_wraps_every_counter(name):
    counters = Counters(release="1.0")
    counters.count(name, COUNTER_TOP)
    counters.count(name, 2)
    assert getattr(counters, name) == 1


def test_one_step_over_the_top():
    assert counter_after("CRC_ERRORS", 65534, 2) == 65535
    assert counter_after("CRC_ERRORS", 65534, 2, release="1.0") == 0
    assert counter_after("CODEWORDS", 65534, 2) == 0
    assert counter_after("OVERFLOWS", 65535, 0) == 65535


def test_core_reset_clears_a_held_counter():
    counters = Counters()
    counters.count("CW_DROPPED", 70000)
    counters.count("PAYLOADS", 5)
    assert counters.CW_DROPPED == 65535
    counters.core_reset()
    assert counters.registers() == dict.fromkeys(COUNTER_NAMES, 0)
    counters.count("CW_DROPPED")
    assert counters.CW_DROPPED == 1


def test_registers_come_in_register_order():
    counters = Counters(release="1.0")
    assert list(counters.registers()) == list(COUNTER_NAMES)
    assert "release" not in counters.registers()


def test_unknown_release_or_counter_is_refused():
    with pytest.raises(ValueError):
        Counters(release="1.2")
    with pytest.raises(ValueError):
        RegisterFile(release="2.0")
    with pytest.raises(ValueError):
        counter_after("SCRATCH", 0)


@pytest.mark.parametrize("release, expected", [("1.1", 65535), ("1.0", 2)])
def test_malformed_returns_past_the_top(release, expected):
    counters = [Counters(release=release) for _ in range(CHANNELS)]
    counters[6].count("RET_MALFORMED", COUNTER_TOP - 1)
    port = ReturnPort(counters, [0] * CHANNELS)
    for _ in range(4):
        port.beat(0, 6, sof=True, eof=True)
    assert counters[6].RET_MALFORMED == expected
    assert all(c.RET_MALFORMED == 0 for n, c in enumerate(counters) if n != 6)


@pytest.mark.parametrize("release, dropped", [("1.1", 65535), ("1.0", 0)])
def test_partial_codeword_drops_past_the_top(release, dropped):
    counters = Counters(release=release)
    counters.count("CW_DROPPED", COUNTER_TOP)
    counters.count("CODEWORDS", COUNTER_TOP)
    buffer = CodewordBuffer(counters)
    for index, data in line_words(0)[:50]:
        buffer.write(index, data)
    for index, data in line_words(1):
        buffer.write(index, data)
    assert counters.CW_DROPPED == dropped
    assert counters.CODEWORDS == 0


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_register_file_reads_by_release(release):
    registers = RegisterFile(release=release)
    for name in COUNTER_NAMES:
        registers.count(3, name, 65537)
    for name in COUNTER_NAMES:
        held = release == "1.1" and name in ERROR_COUNTERS
        assert registers.read(address_of(name, 3)) == (65535 if held else 1, OKAY)
        assert registers.read(address_of(name, 2)) == (0, OKAY)

    registers.core_reset()
    registers.count(3, "RET_DROPPED")
    assert registers.read(address_of("RET_DROPPED", 3)) == (1, OKAY)
    assert registers.read(address_of("CTRL", 3)) == (0x400, OKAY)
