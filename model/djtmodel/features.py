"""Window sums, moments, features and bins."""

from . import params as P


def window_towers(w):
    """(row, column) of the nine towers of window w."""
    i, j = divmod(w, P.WINDOW_COLUMNS)
    return [(i + dr, j + dc) for dr in range(3) for dc in range(3)]


def window_raw_features(config, decoded, w):
    """Raw feature values x of window w, slots 0 to 15."""
    i, j = divmod(w, P.WINDOW_COLUMNS)
    towers = [decoded[r][c] for r, c in window_towers(w)]
    sums = [sum(t.energies[d] for t in towers) for d in range(P.DEPTHS)]
    moments = [sum(config.weights[k][d] * sums[d] for d in range(P.DEPTHS)) for k in range(3)]
    centre = decoded[i + 1][j + 1]
    raw = [0] * P.FEATURES
    raw[0] = sum(sums)
    raw[1:4] = moments
    raw[4] = centre.ratio
    raw[5] = sum(1 for t in towers if t.total > 0 and t.ratio >= config.ratio_cut)
    raw[6] = sum(1 for t in towers if t.tclass >= 2)
    raw[7] = max(t.total for t in towers)
    return raw


def bin_features(config, raw):
    """8-bit bins of raw features; slots beyond 7 read as 0."""
    bins = [0] * P.FEATURES
    for f in range(P.USED_FEATURES):
        bins[f] = min(255, max(0, raw[f] >> config.shifts[f]))
    return bins


def window_features(config, decoded):
    """Per window (raw, bins, candidate flag)."""
    out = []
    for w in range(P.WINDOWS):
        raw = window_raw_features(config, decoded, w)
        out.append((raw, bin_features(config, raw), raw[0] >= config.cand_cut))
    return out
