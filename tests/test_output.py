"""Output payload fields, lane split and a hand-worked event."""

import random

import pytest

from djtmodel import output
from djtmodel.config import Config
from djtmodel.output import Candidate
from djtmodel.scorer import Bank, Tree, bank_words


def field(stream, low, width):
    return (stream >> low) & ((1 << width) - 1)


def test_header_bits():
    stream = output.output_payload(300, [], False, True, 1)
    assert field(stream, 0, 8) == 300 & 0xFF
    assert field(stream, 8, 1) == 0
    assert field(stream, 9, 1) == 1
    assert field(stream, 10, 1) == 1
    stream = output.output_payload(3563, [], True, False, 0)
    assert field(stream, 0, 11) == (3563 & 0xFF) | (1 << 8)


def test_candidate_fields():
    candidates = [Candidate(39, -32768, 255), Candidate(0, 32752, 1), Candidate(17, -1, 128)]
    stream = output.output_payload(0, candidates, False, False, 0)
    for q, candidate in enumerate(candidates):
        low = 11 + 38 * q
        assert field(stream, low, 6) == candidate.window
        assert field(stream, low + 6, 16) == candidate.score & 0xFFFF
        assert field(stream, low + 22, 8) == candidate.energy_bin
        assert field(stream, low + 30, 8) == 0
    for q in range(3, 8):
        assert field(stream, 11 + 38 * q, 38) == 63
    assert stream >> 315 == 0


def test_data_error_empties_every_slot():
    stream = output.output_payload(12, [Candidate(5, 100, 7)], True, False, 1)
    assert field(stream, 8, 1) == 1
    for q in range(8):
        assert field(stream, 11 + 38 * q, 38) == 63


def test_lane_split():
    rng = random.Random(41)
    stream = rng.getrandbits(315)
    lanes = output.split_output(stream)
    assert len(lanes) == 5
    for x in range(315):
        assert (lanes[x // 63] >> (x % 63)) & 1 == (stream >> x) & 1
    assert all(lane >> 63 == 0 for lane in lanes)


def test_parse_round_trip():
    candidates = [Candidate(9, -77, 42)]
    header, parsed = output.parse_output(output.output_payload(1000, candidates, False, True, 0))
    assert header == {"crossing": 1000 & 0xFF, "data_error": 0, "timing_error": 1, "bank": 0}
    assert parsed[0] == (9, -77, 42, 0)
    assert parsed[1] == (63, 0, 0, 0)


def test_event_by_hand():
    # One hot tower at (5, 2) with constant leaves: nine windows contain it,
    # all score 10 and overlap, so window 12 survives alone
    tables = [[code for code in range(64)] for _ in range(288)]
    config = Config(tables, cand_cut=40, shifts=[1] + [0] * 15)
    towers = [[0] * 6 for _ in range(12)]
    towers[5][2] = 10 | (10 << 6) | (10 << 12) | (10 << 18)
    tree = Tree([[0] * (1 << level) for level in range(5)],
                [[0] * (1 << level) for level in range(5)], [10] * 32)
    result = output.score_event(config, Bank(bank_words([tree])), towers)
    assert [c.window for c in result.candidates] == [12]
    assert result.candidates[0].score == 10
    assert result.candidates[0].energy_bin == 40 >> 1
    assert sum(result.features[w][2] for w in range(40)) == 9
