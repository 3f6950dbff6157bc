#!/usr/bin/env python3
"""Tower rows, configurations and expected scorer entries for tb_window_summer."""

import argparse
import os
import random

PHASES = 16
EVENTS = 3
GAP = 40
START = 30
PIPELINE = 5

# Last nibble of each tower row in the frame
ROW_NIBBLE = [1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 15]

# Scorer entry table of the specification: windows and frame cycles
SCHEDULE = []
for s in range(3):
    SCHEDULE.append(([4 + s, 8 + s, 12 + s, 24 + s, 28 + s, 32 + s, 36 + s],
                     [6, 7, 8, 13, 14, 15, 16]))
SCHEDULE.append(([11, 15, 27, 31, 35, 39], [7, 8, 13, 14, 15, 16]))
SCHEDULE.append(([0, 1, 7, 16, 17, 20, 21], [6, 7, 8, 13, 14, 15, 16]))
SCHEDULE.append(([2, 3, 18, 19, 22, 23], [7, 8, 13, 14, 15, 16]))


def random_tower(rng):
    roll = rng.random()
    if roll < 0.15:
        energy = [0, 0, 0, 0]
    elif roll < 0.25:
        energy = [1023, 1023, 1023, 1023]
    elif roll < 0.4:
        energy = [rng.choice([0, 1023, rng.randrange(1024)]) for _ in range(4)]
    else:
        energy = [rng.randrange(1024) for _ in range(4)]
    return {
        "energy": energy,
        "total": sum(energy),
        "ratio": rng.choice([0, 255, rng.randrange(256)]),
        "pass": rng.randrange(2),
        "delayed": rng.randrange(2),
    }


def row_line(fn, r, towers, weights):
    """One row in the field order of tower_decode's outputs, first field at the top.
    The per-tower moments are the decode's share of M_k, and the expected M_k
    below is formed from the window sums S_d alone."""
    fields = {"energy": 0, "delayed": 0, "total": 0, "moment": 0, "ratio": 0, "pass": 0}
    for c, tower in enumerate(towers):
        moments = [sum(weights[k][d] * tower["energy"][d] for d in range(4)) for k in range(3)]
        fields["energy"] |= sum(tower["energy"][d] << (10 * d) for d in range(4)) << (40 * c)
        fields["delayed"] |= tower["delayed"] << c
        fields["total"] |= tower["total"] << (12 * c)
        fields["moment"] |= sum((m & 0xFFFFF) << (20 * k) for k, m in enumerate(moments)) << (60 * c)
        fields["ratio"] |= tower["ratio"] << (8 * c)
        fields["pass"] |= tower["pass"] << c
    line = fn
    for name, width in [("row", 4), ("energy", 240), ("delayed", 6), ("total", 72),
                        ("moment", 360), ("ratio", 48), ("pass", 6)]:
        line = (line << width) | (r if name == "row" else fields[name])
    return line


def bin_value(x, shift):
    return min(255, max(0, x >> shift))


def window_features(region, w, weights, shifts):
    i, j = divmod(w, 4)
    towers = [region[r][c] for r in range(i, i + 3) for c in range(j, j + 3)]
    sums = [sum(t["energy"][d] for t in towers) for d in range(4)]
    moments = [sum(weights[k][d] * sums[d] for d in range(4)) for k in range(3)]
    raw = [
        sum(sums),
        moments[0], moments[1], moments[2],
        region[i + 1][j + 1]["ratio"],
        sum(t["pass"] for t in towers),
        sum(t["delayed"] for t in towers),
        max(t["total"] for t in towers),
    ]
    bins = [bin_value(x, shifts[f]) for f, x in enumerate(raw)]
    return sum(sums), bins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=".", help="directory for the vector files")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    configs, rows, expect = [], [], []
    fn = 100
    for phase in range(PHASES):
        weights = [[rng.randrange(-128, 128) for _ in range(4)] for _ in range(3)]
        if phase % 4 == 1:
            weights = [[rng.choice([-128, 127]) for _ in range(4)] for _ in range(3)]
        shifts = [(phase + 5 * f) % 16 for f in range(16)]
        cand_cut = rng.choice([0, 0xFFFF, rng.randrange(40000) & 0xFFFF])

        word = cand_cut
        word = (word << 64) | sum(shifts[f] << (4 * f) for f in range(16))
        word = (word << 96) | sum((weights[k][d] & 0xFF) << (8 * (4 * k + d))
                                  for k in range(3) for d in range(4))
        configs.append(word)

        phase_start = START + phase * (EVENTS * 18 + GAP)
        for event in range(EVENTS):
            base = phase_start + 18 * event
            region = [[random_tower(rng) for _ in range(6)] for _ in range(12)]
            for r in range(12):
                rows.append(row_line(fn, r, region[r], weights))
            for scorer, (windows, entries) in enumerate(SCHEDULE):
                for w, entry in zip(windows, entries):
                    energy, bins = window_features(region, w, weights, shifts)
                    vector = sum(b << (8 * f) for f, b in enumerate(bins))
                    line = base + entry + PIPELINE
                    line = (line << 4) | scorer
                    line = (line << 6) | w
                    line = (line << 1) | int(energy >= cand_cut)
                    line = (line << 10) | fn
                    line = (line << 64) | vector
                    expect.append(line)
            fn = (fn + 1) % 594

    expect.sort(key=lambda x: x >> 85)
    with open(os.path.join(args.out, "summer_config.hex"), "w") as f:
        f.writelines("%044x\n" % x for x in configs)
    with open(os.path.join(args.out, "summer_rows.hex"), "w") as f:
        f.writelines("%0187x\n" % x for x in rows)
    with open(os.path.join(args.out, "summer_expect.hex"), "w") as f:
        f.writelines("%027x\n" % x for x in expect)
    with open(os.path.join(args.out, "summer_sizes.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n%08x\n%08x\n%08x\n" % (PHASES, EVENTS, GAP, START, len(expect), PIPELINE))


if __name__ == "__main__":
    main()
