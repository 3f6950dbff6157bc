#!/usr/bin/env python3
"""Ensembles, windows and expected scores for the scorer unit testbench."""

import argparse
import os
import random
import sys

NFEAT = 8
TREES = 16
WORDS = 1025
NWIN = 420
ENTRIES = 7

# windows of scorer 0 in entry order
SCHEDULE = [4, 8, 12, 24, 28, 32, 36]


def random_bin(rng):
    roll = rng.random()
    if roll < 0.1:
        return 0
    if roll < 0.2:
        return 255
    return rng.randrange(256)


def random_threshold(rng):
    roll = rng.random()
    if roll < 0.1:
        return 0
    if roll < 0.2:
        return 255
    return rng.randrange(256)


def random_feature(rng):
    # mostly populated slots, sometimes one that reads as zero
    if rng.random() < 0.15:
        return rng.randrange(NFEAT, 16)
    return rng.randrange(NFEAT)


def random_leaf(rng):
    roll = rng.random()
    if roll < 0.1:
        return -2048
    if roll < 0.2:
        return 2047
    return rng.randrange(-2048, 2048)


def make_tree(rng, leaf_value=None):
    """Full-depth tree as per-level features and thresholds plus 32 leaves."""
    feature = [[random_feature(rng) for _ in range(2 ** level)] for level in range(5)]
    threshold = [[random_threshold(rng) for _ in range(2 ** level)] for level in range(5)]
    if leaf_value is None:
        leaves = [random_leaf(rng) for _ in range(32)]
    else:
        leaves = [leaf_value] * 32
    return {"feature": feature, "threshold": threshold, "leaves": leaves}


def make_ensemble(rng, count, leaf_value=None):
    return {"count": count,
            "trees": [make_tree(rng, leaf_value) for _ in range(TREES)]}


def image(ensemble):
    """Host view of one bank: 64 words per tree, word 1024 the tree count."""
    words = [0] * WORDS
    for index, tree in enumerate(ensemble["trees"]):
        base = 64 * index
        feature = tree["feature"]
        threshold = tree["threshold"]
        words[base] = threshold[0][0] | (feature[0][0] << 8)
        words[base + 1] = feature[1][0] | (feature[1][1] << 4)
        for level in range(1, 5):
            for node in range(2 ** level):
                if level < 4:
                    low = feature[level + 1][2 * node]
                    high = feature[level + 1][2 * node + 1]
                else:
                    # level-4 records carry child fields that must be ignored
                    low = (node * 5 + 3) & 15
                    high = (node * 7 + 1) & 15
                record = threshold[level][node] | (low << 8) | (high << 12)
                words[base + 2 + 2 ** level - 2 + node] = record
        for leaf in range(32):
            words[base + 32 + leaf] = tree["leaves"][leaf] & 0xFFF
    words[1024] = ensemble["count"]
    return words


def walk(tree, bins):
    node = 0
    for level in range(5):
        feature = tree["feature"][level][node]
        x = bins[feature] if feature < NFEAT else 0
        taken = 1 if x > tree["threshold"][level][node] else 0
        node = 2 * node + taken
    return tree["leaves"][node]


def score(ensemble, bins):
    total = sum(walk(tree, bins) for tree in ensemble["trees"][:ensemble["count"]])
    assert -32768 <= total <= 32767
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--seed", type=int, default=20240611)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    ensembles = [
        make_ensemble(rng, 16),
        make_ensemble(rng, 1),
        make_ensemble(rng, 7),
        make_ensemble(rng, 16, leaf_value=-2048),
        make_ensemble(rng, 16, leaf_value=2047),
    ]

    windows = []
    for index in range(NWIN):
        bins = [random_bin(rng) for _ in range(NFEAT)]
        windows.append({"bins": bins,
                        "win": SCHEDULE[index % ENTRIES],
                        "cand": rng.randrange(2)})

    scores = [[score(ensemble, w["bins"]) for w in windows] for ensemble in ensembles]

    # The two banks must be told apart by every event in the swap checks.
    # Events of six entries can start at any window, wrapping at the end.
    for first in range(len(ensembles)):
        for second in range(first + 1, len(ensembles)):
            for start in range(NWIN):
                span = [(start + k) % NWIN for k in range(ENTRIES - 1)]
                if all(scores[first][i] == scores[second][i] for i in span):
                    sys.exit(f"ensembles {first} and {second} agree on windows {span}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scorer_ens.hex"), "w") as handle:
        for ensemble in ensembles:
            for word in image(ensemble):
                handle.write(f"{word:04x}\n")
    with open(os.path.join(args.out, "scorer_win.hex"), "w") as handle:
        for w in windows:
            vector = 0
            for feature, value in enumerate(w["bins"]):
                vector |= value << (8 * feature)
            line = (w["cand"] << 70) | (w["win"] << 64) | vector
            handle.write(f"{line:018x}\n")
    with open(os.path.join(args.out, "scorer_exp.hex"), "w") as handle:
        for row in scores:
            for value in row:
                handle.write(f"{value & 0xFFFF:04x}\n")
    print(f"{len(ensembles)} ensembles, {NWIN} windows written to {args.out}")


if __name__ == "__main__":
    main()
