"""Tower decode: energies, totals, deep sum, ratio and timing class."""

from dataclasses import dataclass

from . import params as P

RECIP = [0] + [32768 // t for t in range(1, 128)]


def ratio(total, deep):
    """8-bit deep-to-total fraction through the reciprocal table."""
    if total == 0:
        return 0
    shift = max(0, total.bit_length() - 7)
    return min(255, ((deep >> shift) * RECIP[total >> shift]) >> 7)


@dataclass
class Tower:
    """Decoded tower."""
    energies: tuple
    total: int
    deep: int
    ratio: int
    tclass: int


def tower_codes(word):
    """(four energy codes, timing bits) of a 28-bit tower word."""
    return tuple((word >> (6 * d)) & 0x3F for d in range(P.DEPTHS)), (word >> 24) & 0xF


def decode_tower(config, row, column, word):
    """Decode one tower word with the config's tables and registers."""
    codes, timing = tower_codes(word)
    table_base = P.DEPTHS * (P.COLUMNS * row + column)
    energies = tuple(config.tables[table_base + d][codes[d]] for d in range(P.DEPTHS))
    total = sum(energies)
    deep = sum(energies[config.deep_start:])
    return Tower(energies, total, deep, ratio(total, deep), config.tclass[timing])


def decode_region(config, towers):
    """Decoded towers[r][c] of a region."""
    return [[decode_tower(config, r, c, towers[r][c]) for c in range(P.COLUMNS)]
            for r in range(P.ROWS)]
