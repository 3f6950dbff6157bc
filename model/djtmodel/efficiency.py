"""Tagging efficiency of displaced-like showers with a generated ensemble.

Run as ``python3 -m djtmodel.efficiency [--seed S] [--events N]``.
"""

import argparse

import numpy as np

from . import params as P
from .decode import decode_region
from .features import bin_features, window_raw_features
from .output import score_event
from .samples import make_config, noise_region, add_shower, rng_for
from .scorer import Bank, bank_words, expand

LEAF_SCALE = 1024
LEARNING_RATE = 0.5


def sample(seed, kind, index, config):
    """(region, bins of the shower's centre window) for one generated event."""
    rng = rng_for(seed, kind, index)
    region = noise_region(rng)
    row, column = rng.randint(1, 10), rng.randint(1, 4)
    add_shower(rng, region, kind, row, column)
    window = P.WINDOW_COLUMNS * (row - 1) + (column - 1)
    raw = window_raw_features(config, decode_region(config, region), window)
    return region, bin_features(config, raw)[:P.USED_FEATURES]


def grow(bins, residual, rows, depth, max_depth):
    """Greedy least-squares split of the residuals, as a nested tree."""
    if depth == max_depth or len(rows) < 20:
        value = residual[rows].mean() if len(rows) else 0.0
        return int(np.clip(round(LEARNING_RATE * value * LEAF_SCALE), -2048, 2047))
    best = None
    for feature in range(P.USED_FEATURES):
        column = bins[rows, feature]
        for threshold in np.unique(np.percentile(column, np.arange(5, 100, 5)).astype(int)):
            right = column > threshold
            count = right.sum()
            if count in (0, len(rows)):
                continue
            gain = (residual[rows][right].sum() ** 2 / count
                    + residual[rows][~right].sum() ** 2 / (len(rows) - count))
            if best is None or gain > best[0]:
                best = (gain, feature, int(threshold), right)
    if best is None:
        return grow(bins, residual, rows, max_depth, max_depth)
    _, feature, threshold, right = best
    return (feature, threshold,
            grow(bins, residual, rows[~right], depth + 1, max_depth),
            grow(bins, residual, rows[right], depth + 1, max_depth))


def predict(node, bins):
    """Leaf values reached by a nested tree for every row of bins."""
    out = np.zeros(len(bins))
    for index, row in enumerate(bins):
        item = node
        while isinstance(item, tuple):
            item = item[3] if row[item[0]] > item[1] else item[2]
        out[index] = item
    return out


def train(bins, labels, trees, depth):
    """Boosted nested trees on (bins, labels of +1 and -1)."""
    score = np.zeros(len(labels))
    ensemble = []
    for _ in range(trees):
        residual = labels - score
        node = grow(bins, residual, np.arange(len(labels)), 0, depth)
        ensemble.append(node)
        score += predict(node, bins) / LEAF_SCALE
    return ensemble


def tagged_fraction(config, bank, regions, cuts):
    """Fraction of events whose best candidate scores at or above each cut."""
    best = []
    for region in regions:
        result = score_event(config, bank, region)
        best.append(result.candidates[0].score if result.candidates else None)
    return [sum(1 for s in best if s is not None and s >= cut) / len(best) for cut in cuts], \
        sum(1 for s in best if s is not None) / len(best)


def main(argv=None):
    """Train on one sample, measure on another, print the table."""
    parser = argparse.ArgumentParser(description="Tagging efficiency from the bit-exact model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=1000, help="events per class in each sample")
    parser.add_argument("--trees", type=int, default=8)
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args(argv)

    config = make_config(rng_for(args.seed, "config"), "realistic")
    train_bins, labels = [], []
    for kind, label in (("prompt", -1.0), ("displaced", 1.0)):
        for index in range(args.events):
            train_bins.append(sample(args.seed, kind, index, config)[1])
            labels.append(label)
    nested = train(np.array(train_bins), np.array(labels), args.trees, args.depth)
    bank = Bank(bank_words([expand(node) for node in nested]))

    test = {kind: [sample(args.seed + 1000, kind, index, config)[0] for index in range(args.events)]
            for kind in ("prompt", "displaced")}
    cuts = [-512, -256, 0, 256, 512, 768]
    displaced, found_displaced = tagged_fraction(config, bank, test["displaced"], cuts)
    prompt, found_prompt = tagged_fraction(config, bank, test["prompt"], cuts)
    print(f"ensemble: {args.trees} trees of depth {args.depth} expanded to 5, seed {args.seed}, "
          f"{args.events} training and {args.events} test events per class")
    print(f"events with a candidate: displaced {found_displaced:.3f}, prompt {found_prompt:.3f}")
    print(f"{'score cut':>10s} {'displaced efficiency':>21s} {'prompt acceptance':>18s}")
    for cut, d, p in zip(cuts, displaced, prompt):
        print(f"{cut:>10d} {d:>21.3f} {p:>18.3f}")


if __name__ == "__main__":
    main()
