"""Round-trip tests."""

import random

import pytest

from rxpcs_model.codeword import encode_codeword, payload_to_mac
from rxpcs_model.golden import build, check
from rxpcs_model.line import Burst, LineStream
from rxpcs_model.receiver import egress_words, payload_rows, run_channel
from rxpcs_model.xgmii import IDLE_WORD, pack_frames, strip_idles


def random_frames(rng, count):
    return [bytes(rng.getrandbits(8) for _ in range(rng.randint(64, 1518))) for _ in range(count)]


def make_bursts(rng, shape):
    stream = LineStream()
    sent = []
    codewords = []
    for count, offset in shape:
        words, _ = pack_frames(random_frames(rng, 40), 224 * count, gap_words=1)
        sent += words
        lines = []
        for number in range(count):
            codeword = encode_codeword(words[224 * number:224 * (number + 1)], rng=rng)
            codewords.append(codeword)
            lines.append(codeword.line_bits())
        stream.append_burst(Burst(lines), offset)
    return stream.serdes_words(), sent, codewords


@pytest.mark.parametrize("offset", [0, 1, 13, 31])
def test_single_codeword_round_trip(offset):
    rng = random.Random(offset)
    serdes, sent, codewords = make_bursts(rng, [(1, offset)])
    result = run_channel(serdes)
    assert result.hits[0][1] == offset
    assert result.ingress == codewords[0].line_words()
    assert result.mac_words == sent


def test_bursts_of_several_codewords_round_trip():
    rng = random.Random(5)
    serdes, sent, codewords = make_bursts(rng, [(3, 7), (1, 30), (2, 0)])
    result = run_channel(serdes)
    assert result.counters.DELIMITERS == 3
    assert result.counters.BURST_ENDS == 3
    assert result.counters.CODEWORDS == 6
    assert result.counters.PAYLOADS == 6
    assert result.mac_words == sent
    assert strip_idles(result.mac_words) == strip_idles(sent)


def test_payload_rows_and_egress_words():
    codeword = encode_codeword([IDLE_WORD] * 224, rng=random.Random(2))
    serdes, _, _ = make_bursts(random.Random(2), [(1, 4)])
    result = run_channel(serdes)
    beats = result.codewords[0]
    rows = payload_rows(beats)
    assert len(rows) == 57
    assert rows[0] >> 128 == 0
    words = egress_words(rows)
    assert len(words) == 113
    assert words[1] == beats[1] & (2**128 - 1)
    assert words[2] == beats[1] >> 128
    assert len(payload_to_mac(words)) == 224
    assert codeword.words()[0] >> 96 == 0


def test_frames_cross_codeword_boundaries():
    _, _, sent = build(1)
    crossings = 0
    inside = False
    for number, word in enumerate(sent):
        if number % 224 == 0 and inside:
            crossings += 1
        if word.rxc & 1 and word.rxd & 0xFF == 0xFB:
            inside = True
        if any(word.lane(lane) == (0xFD, 1) for lane in range(8)):
            inside = False
    assert crossings >= 2


def test_golden_build_checks_itself():
    serdes, codewords, sent = build(1)
    result = check(serdes, codewords, sent)
    assert result.counters.DELIMITERS == 2
