"""Tower decode: tables, totals, deep sum, ratio and timing class."""

import pytest

from djtmodel import decode
from djtmodel.config import Config


def word_of(codes, timing=0):
    return sum((code & 0x3F) << (6 * d) for d, code in enumerate(codes)) | (timing << 24)


# Ratio

@pytest.mark.parametrize("total, deep, expected", [
    (0, 0, 0),          # T = 0 gives 0
    (1, 0, 0),
    (1, 1, 255),        # 1 * 32768 >> 7 = 256, saturated
    (7, 1, 36),         # RECIP[7] = 4681, 4681 >> 7 = 36
    (64, 32, 128),      # 32 * 512 >> 7
    (100, 100, 255),    # deep = total
    (127, 127, 255),    # 127 * 258 >> 7 = 255
    (128, 64, 128),     # e = 1: 32 * RECIP[64] >> 7
    (128, 128, 255),    # e = 1: 64 * 512 >> 7 = 256, saturated
    (4092, 4092, 255),  # e = 5: t = 127, u = 127
    (4092, 2046, 126),  # u = 63, 63 * 258 >> 7 = 126
    (4092, 31, 0),      # u = 0 after the shift
    (4092, 0, 0),
])
def test_ratio_corners(total, deep, expected):
    assert decode.ratio(total, deep) == expected


def test_ratio_deep_equals_total_is_full_scale():
    for total in range(1, 4093):
        assert decode.ratio(total, total) >= 254


def test_ratio_rule_everywhere():
    recip = [0] + [32768 // t for t in range(1, 128)]
    for total in range(1, 4093, 7):
        e = max(0, total.bit_length() - 7)
        for deep in (0, 1, total // 3, total // 2, total - 1, total):
            expected = min(255, ((deep >> e) * recip[total >> e]) >> 7)
            assert decode.ratio(total, deep) == expected


# Tables and sums

def test_table_number_and_codes(config):
    row, column = 5, 4
    codes = (3, 17, 40, 63)
    tower = decode.decode_tower(config, row, column, word_of(codes, 9))
    base = 4 * (6 * row + column)
    expected = tuple((7 * (base + d) + codes[d]) % 1024 for d in range(4))
    assert tower.energies == expected
    assert tower.total == sum(expected)
    assert tower.deep == expected[2] + expected[3]
    assert tower.tclass == 9 % 4


@pytest.mark.parametrize("deep_start", [1, 2, 3])
def test_deep_sum_starts_at_register(deep_start):
    tables = [[code for code in range(64)] for _ in range(288)]
    config = Config(tables, deep_start=deep_start)
    tower = decode.decode_tower(config, 0, 0, word_of((1, 2, 4, 8)))
    assert tower.deep == sum((1, 2, 4, 8)[deep_start:])
    assert tower.total == 15


def test_saturated_tower_total_is_12_bits():
    tables = [[1023] * 64 for _ in range(288)]
    config = Config(tables, deep_start=1)
    tower = decode.decode_tower(config, 11, 5, word_of((63, 63, 63, 63), 15))
    assert tower.total == 4092
    assert tower.ratio == decode.ratio(4092, 3069) == min(255, ((3069 >> 5) * (32768 // 127)) >> 7)


def test_timing_class_from_register_table():
    tables = [[0] * 64 for _ in range(288)]
    config = Config(tables, tclass=[3, 0, 1, 2] * 4)
    for timing in range(16):
        assert decode.decode_tower(config, 1, 1, word_of((0, 0, 0, 0), timing)).tclass == [3, 0, 1, 2][timing % 4]


def test_tclass_register_words():
    config = Config([[0] * 64] * 288, tclass=list(range(4)) * 4)
    # Codes 7 to 0 in TCLASS_LO, two bits each, code 0 lowest
    assert config.tclass_words() == (0b11100100_11100100, 0b11100100_11100100)
