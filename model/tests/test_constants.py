"""Model constants against the RTL package."""

import re
from pathlib import Path

import pytest

from rxpcs_model import constants, flow, registers

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "rxpcs_pkg.sv"


def package_values():
    values = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    for name, text in pattern.findall(PACKAGE.read_text()):
        text = text.strip()
        if "'" in text:
            text = text.replace("_", "")
        if "'h" in text:
            values[name] = int(text.split("'h")[1], 16)
        elif "'d" in text:
            values[name] = int(text.split("'d")[1])
        else:
            expression = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda match: str(values[match.group(0)]), text)
            expression = expression.replace("/", "//")
            if "?" in expression:
                condition, choices = expression.split("?", 1)
                chosen, other = choices.split(":", 1)
                expression = f"({chosen}) if ({condition}) else ({other})"
            values[name] = eval(expression, {"__builtins__": {}})
    return values


@pytest.fixture(scope="module")
def package():
    if not PACKAGE.exists():
        pytest.fail(f"missing {PACKAGE}")
    return package_values()


NAMES = (
    "CHANNELS", "SERDES_WIDTH", "WORD_WIDTH", "BEAT_WIDTH", "BLOCKS", "BLOCK_BITS",
    "CRC_BITS", "PARITY_WORDS", "CODEWORD_BITS", "CODEWORD_WORDS", "CODEWORD_BEATS",
    "PAYLOAD_ROWS", "PAYLOAD_WORDS", "FIRST_LINE_WORD", "LAST_LINE_WORD",
    "START_DELIMITER", "END_DELIMITER", "CRC_POLY", "DRAIN_CYCLES_25G",
    "DRAIN_CYCLES_10G", "MAX_IN_FLIGHT", "XGMII_IDLE", "XGMII_START",
    "XGMII_TERMINATE", "XGMII_ERROR", "XGMII_SEQUENCE", "THRESHOLD_RESET",
)

FLOW_TERMS = (
    "GRANT_CYCLES", "READ_PAUSES", "RELEASE_CYCLES", "EGRESS_WRITE_CYCLES", "EGRESS_SYNC_MAC_CYCLES",
    "LAST_READ_CYCLES",
)


@pytest.mark.parametrize("name", NAMES)
def test_model_matches_package(package, name):
    assert getattr(constants, name) == package[name]


@pytest.mark.parametrize("name", FLOW_TERMS)
def test_last_row_terms_match_package(package, name):
    assert getattr(flow, name) == package[name]


def test_register_map_matches_package(package):
    assert registers.ID_VALUE == package["ID_VALUE"]
    assert registers.CHANNEL_BASE == package["REG_CHANNEL_BASE"]
    assert registers.CHANNEL_STRIDE == package["REG_CHANNEL_STRIDE"]
    for offset, name in registers.CHANNEL.items():
        assert package[f"REG_CH_{name}"] == offset
    for address, name in registers.GLOBAL.items():
        assert package[f"REG_{name}"] == address


def test_codeword_sizes_add_up():
    assert constants.BLOCKS * constants.BLOCK_BITS + constants.CRC_BITS + constants.PARITY_BITS == constants.CODEWORD_BITS
    assert constants.CODEWORD_BITS % constants.SERDES_WIDTH == 0
