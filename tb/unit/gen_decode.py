#!/usr/bin/env python3
"""Decode tables, lane nibbles, configurations and expected tower rows for tb_tower_decode."""

import argparse
import os
import random

PHASES = 4
EVENTS = 4
GAP = 30

ROW_NIBBLE = [1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 15]


def make_tables(rng):
    tables = []
    for t in range(288):
        entries = [rng.randrange(1024) for _ in range(64)]
        entries[0] = 0
        for code in range(1, 8):
            entries[code] = rng.randrange(12 * code)
        if t % 3 == 0:
            entries[63] = 1023
        if t % 11 == 5:
            entries = [min(1023, 16 * code) for code in range(64)]
        tables.append(entries)
    return tables


def random_codes(rng):
    roll = rng.random()
    if roll < 0.15:
        return [0, 0, 0, 0]
    if roll < 0.25:
        return [63, 63, 63, 63]
    if roll < 0.35:
        return [rng.choice([0, 63]) for _ in range(4)]
    if roll < 0.5:
        return [rng.randrange(8) for _ in range(4)]
    return [rng.randrange(64) for _ in range(4)]


def ratio_of(total, deep):
    if total == 0:
        return 0
    shift = max(0, total.bit_length() - 7)
    t = total >> shift
    u = deep >> shift
    return min(255, (u * (32768 // t)) >> 7)


def row_line(fn, row, fields):
    """One row in the field order of tower_decode's outputs, first field at the top."""
    line = fn
    for name, width in [("row", 4), ("energy", 240), ("delayed", 6), ("total", 72),
                        ("moment", 360), ("ratio", 48), ("pass", 6)]:
        line = (line << width) | (row if name == "row" else fields[name])
    return line


def lane_bit(s):
    """Side stream bit to (lane within the side, line bit)."""
    if s < 48:
        return s // 3, 1 + s % 3
    t = s - 48
    return (t % 64) // 4, 1 + 3 + 4 * (t // 64) + t % 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=".", help="directory for the vector files")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    tables = make_tables(rng)
    configs, nibbles, expect = [], [], []
    ranges = [0] * 7
    fn = 590
    for phase in range(PHASES):
        deep_start = phase
        ratio_cut = [0, 255, rng.randrange(256), rng.randrange(256)][phase]
        tclass = rng.getrandbits(32)
        weights = [[rng.randrange(-128, 128) for _ in range(4)] for _ in range(3)]
        if phase == 1:
            weights = [[rng.choice([-128, 127]) for _ in range(4)] for _ in range(3)]
        weight_word = sum((weights[k][d] & 0xFF) << (8 * (4 * k + d)) for k in range(3) for d in range(4))
        configs.append((weight_word << 42) | (deep_start << 40) | (ratio_cut << 32) | tclass)

        for _ in range(EVENTS):
            words = [[0] * 6 for _ in range(12)]
            for r in range(12):
                fields = {"energy": 0, "delayed": 0, "total": 0, "moment": 0, "ratio": 0, "pass": 0}
                for c in range(6):
                    codes = random_codes(rng)
                    timing = rng.randrange(16)
                    words[r][c] = sum(codes[d] << (6 * d) for d in range(4)) | (timing << 24)
                    energy = [tables[4 * (6 * r + c) + d][codes[d]] for d in range(4)]
                    total = sum(energy)
                    deep = sum(energy[d] for d in range(4) if d >= deep_start)
                    ratio = ratio_of(total, deep)
                    moments = [sum(weights[k][d] * energy[d] for d in range(4)) for k in range(3)]
                    fields["energy"] |= sum(energy[d] << (10 * d) for d in range(4)) << (40 * c)
                    fields["delayed"] |= int(((tclass >> (2 * timing)) & 3) >= 2) << c
                    fields["total"] |= total << (12 * c)
                    fields["moment"] |= sum((m & 0xFFFFF) << (20 * k) for k, m in enumerate(moments)) << (60 * c)
                    fields["ratio"] |= ratio << (8 * c)
                    fields["pass"] |= int(total > 0 and ratio >= ratio_cut) << c
                    ranges[min(6, max(0, total.bit_length() - 6))] += 1
                expect.append(row_line(fn, r, fields))

            # Line bits of every lane, marker and check bits random
            lines = [[rng.randrange(2) if b == 0 or b >= 64 else 0 for b in range(72)]
                     for _ in range(32)]
            for side in range(2):
                for s in range(1008):
                    r, rest = divmod(s, 84)
                    c, bit = divmod(rest, 28)
                    lane, line_bit = lane_bit(s)
                    lines[16 * side + lane][line_bit] = (words[r][c + 3 * side] >> bit) & 1
            for k in range(18):
                word = 0
                for lane in range(32):
                    nib = sum(lines[lane][4 * k + b] << b for b in range(4))
                    word |= nib << (4 * lane)
                nibbles.append(word)
            fn = (fn + 1) % 594

    # every normalising shift, and zero, must appear
    assert all(ranges), ranges

    with open(os.path.join(args.out, "decode_tables.hex"), "w") as f:
        for entries in tables:
            f.writelines("%03x\n" % e for e in entries)
    with open(os.path.join(args.out, "decode_config.hex"), "w") as f:
        f.writelines("%035x\n" % x for x in configs)
    with open(os.path.join(args.out, "decode_nibbles.hex"), "w") as f:
        f.writelines("%032x\n" % x for x in nibbles)
    with open(os.path.join(args.out, "decode_expect.hex"), "w") as f:
        f.writelines("%0187x\n" % x for x in expect)
    with open(os.path.join(args.out, "decode_sizes.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n%08x\n" % (PHASES, EVENTS, GAP, len(expect)))


if __name__ == "__main__":
    main()
