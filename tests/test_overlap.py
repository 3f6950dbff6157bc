"""Overlap pairs, survivors, block winners and ranking."""

import itertools
import random

from djtmodel import overlap


def centre(w):
    return divmod(w, 4)


def block_by_rule(w):
    i, j = centre(w)
    return (0 if i <= 2 else 1 if i <= 5 else 2 if i <= 8 else 3, 0 if j <= 2 else 1)


def test_288_pairs():
    pairs = [(a, b) for a, b in itertools.combinations(range(40), 2)
             if abs(centre(a)[0] - centre(b)[0]) <= 2 and abs(centre(a)[1] - centre(b)[1]) <= 2]
    assert len(pairs) == 288
    assert sorted(tuple(sorted(pair)) for pair in overlap.overlap_pairs()) == pairs


def test_blocks():
    blocks = {}
    for w in range(40):
        blocks.setdefault(block_by_rule(w), []).append(w)
        assert overlap.block_of(w) == 2 * block_by_rule(w)[0] + block_by_rule(w)[1]
    assert len(blocks) == 8
    pairs = set(overlap.overlap_pairs())
    for members in blocks.values():
        for a, b in itertools.combinations(members, 2):
            assert (a, b) in pairs


def test_one_survivor_per_block():
    rng = random.Random(31)
    for trial in range(500):
        scores = [rng.randrange(-40, 40) if trial % 2 else rng.randrange(-32768, 32753) for _ in range(40)]
        candidate = [rng.random() < 0.7 for _ in range(40)]
        alive = overlap.survivors(scores, candidate)
        assert len({block_by_rule(w) for w in alive}) == len(alive)
        for a, b in itertools.combinations(alive, 2):
            (ia, ja), (ib, jb) = centre(a), centre(b)
            assert abs(ia - ib) >= 3 or abs(ja - jb) >= 3
        winners = overlap.ranked_winners(scores, candidate)
        assert sorted(winners) == sorted(alive)
        assert winners == sorted(alive, key=lambda w: (-scores[w], w))


def test_survivor_rule_by_hand():
    scores = [0] * 40
    candidate = [False] * 40
    candidate[5] = candidate[6] = candidate[30] = True
    scores[5], scores[6], scores[30] = 100, 100, -5
    # Equal scores: the lower window index survives
    assert overlap.survivors(scores, candidate) == [5, 30]
    scores[6] = 101
    assert overlap.survivors(scores, candidate) == [6, 30]
    # A non-candidate never suppresses
    candidate[6] = False
    assert overlap.survivors(scores, candidate) == [5, 30]


def test_no_candidates():
    assert overlap.ranked_winners([0] * 40, [False] * 40) == []


def test_ranking_ties_by_window_index():
    scores = [0] * 40
    candidate = [False] * 40
    for w in (0, 3, 24, 39):
        candidate[w] = True
        scores[w] = 7
    scores[39] = 8
    assert overlap.ranked_winners(scores, candidate) == [39, 0, 3, 24]


def test_suppression_is_not_transitive():
    # With equal scores every window except 0 has an overlapping window of lower
    # index, which suppresses it even when that window is itself suppressed
    assert overlap.ranked_winners([0] * 40, [True] * 40) == [0]
