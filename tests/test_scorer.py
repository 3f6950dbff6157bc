"""Tree traversal, node memory words, shallow-tree expansion and the score sum."""

import random

import pytest

from djtmodel import params
from djtmodel.scorer import Bank, Tree, bank_words, expand, tree_words


def random_tree(rng):
    features = [[rng.randrange(8) for _ in range(1 << level)] for level in range(5)]
    thresholds = [[rng.randrange(256) for _ in range(1 << level)] for level in range(5)]
    leaves = [rng.randrange(-2048, 2048) for _ in range(32)]
    return Tree(features, thresholds, leaves)


def walk(tree, bins):
    j = 0
    for level in range(5):
        b = 1 if bins[tree.features[level][j]] > tree.thresholds[level][j] else 0
        j = 2 * j + b
    return j


def bins_of(rng):
    return [rng.randrange(256) for _ in range(8)] + [0] * 8


def test_traversal_matches_rule():
    rng = random.Random(21)
    for _ in range(50):
        tree = random_tree(rng)
        bank = Bank(bank_words([tree]))
        for _ in range(20):
            bins = bins_of(rng)
            assert bank.score(bins) == tree.leaves[walk(tree, bins)]


def test_equal_bin_goes_left():
    leaves = list(range(32))
    tree = Tree([[0] * (1 << level) for level in range(5)],
                [[100] * (1 << level) for level in range(5)], leaves)
    bank = Bank(bank_words([tree]))
    assert bank.score([100] + [0] * 15) == 0
    assert bank.score([101] + [0] * 15) == 31


def test_path_by_hand():
    # Root tests feature 2 > 10, node (1,1) feature 5 > 200, then all thresholds 255
    features = [[2], [0, 5], [0] * 4, [0] * 8, [0] * 16]
    thresholds = [[10], [0, 200], [255] * 4, [255] * 8, [255] * 16]
    leaves = [k * 10 for k in range(32)]
    bank = Bank(bank_words([Tree(features, thresholds, leaves)]))
    bins = [0, 0, 11, 0, 0, 201, 0, 0] + [0] * 8
    # b = 1, 1, 0, 0, 0 gives leaf 0b11000 = 24
    assert bank.score(bins) == 240
    bins[5] = 200
    assert bank.score(bins) == 160


def test_node_words():
    rng = random.Random(22)
    tree = random_tree(rng)
    words = tree_words(tree)
    assert words[0] == tree.thresholds[0][0] | (tree.features[0][0] << 8)
    assert words[1] == tree.features[1][0] | (tree.features[1][1] << 4)
    for level in range(1, 5):
        for j in range(1 << level):
            record = words[2 + (1 << level) - 2 + j]
            assert record & 0xFF == tree.thresholds[level][j]
            if level < 4:
                assert (record >> 8) & 0xF == tree.features[level + 1][2 * j]
                assert (record >> 12) & 0xF == tree.features[level + 1][2 * j + 1]
    for k in range(32):
        assert words[32 + k] == tree.leaves[k] & 0xFFF


def test_tree_count_word_and_limits():
    rng = random.Random(23)
    trees = [random_tree(rng) for _ in range(3)]
    memory = bank_words(trees)
    assert memory[1024] == 3
    assert memory[64 * 2 + 32] == trees[2].leaves[0] & 0xFFF
    with pytest.raises(ValueError):
        bank_words([])
    with pytest.raises(ValueError):
        bank_words([trees[0]] * 17)


def test_tree_count_limits_the_sum():
    rng = random.Random(24)
    trees = [random_tree(rng) for _ in range(16)]
    memory = bank_words(trees)
    bins = bins_of(rng)
    for count in (1, 7, 16):
        memory[1024] = count
        expected = sum(tree.leaves[walk(tree, bins)] for tree in trees[:count])
        assert Bank(memory).score(bins) == expected


@pytest.mark.parametrize("leaf, total", [(-2048, -32768), (2047, 32752)])
def test_score_extremes_without_saturation(leaf, total):
    tree = Tree([[0] * (1 << level) for level in range(5)],
                [[0] * (1 << level) for level in range(5)], [leaf] * 32)
    bank = Bank(bank_words([tree] * 16))
    assert bank.score([0] * 16) == total


def test_expand_leaf_only_tree():
    tree = expand(-7)
    assert tree.leaves == [-7] * 32


def test_expand_depth_one():
    tree = expand((3, 50, 11, -22))
    assert tree.features[0][0] == 3 and tree.thresholds[0][0] == 50
    assert tree.leaves == [11] * 16 + [-22] * 16
    bank = Bank(bank_words([tree]))
    assert bank.score([0, 0, 0, 50] + [0] * 12) == 11
    assert bank.score([0, 0, 0, 51] + [0] * 12) == -22


def test_expand_uneven_tree():
    nested = (0, 100, (1, 20, 5, 6), (2, 30, 7, (3, 40, 8, 9)))
    tree = expand(nested)
    # Left subtree is depth 2: each of its four leaves fills 8 leaves
    assert tree.leaves[:8] == [5] * 8 and tree.leaves[8:16] == [6] * 8
    assert tree.leaves[16:24] == [7] * 8
    assert tree.leaves[24:28] == [8] * 4 and tree.leaves[28:32] == [9] * 4

    def nested_leaf(node, bins):
        while isinstance(node, tuple):
            feature, threshold, left, right = node
            node = right if bins[feature] > threshold else left
        return node

    rng = random.Random(25)
    bank = Bank(bank_words([tree]))
    for _ in range(200):
        bins = bins_of(rng)
        assert bank.score(bins) == nested_leaf(nested, bins)


def test_expand_rejects_six_levels():
    node = 1
    for _ in range(6):
        node = (0, 0, node, node)
    with pytest.raises(ValueError):
        expand(node)


# Scorer entry table

ENTRY_TABLE = [((4 + s, 8 + s, 12 + s, 24 + s, 28 + s, 32 + s, 36 + s), (6, 7, 8, 13, 14, 15, 16))
                 for s in range(3)]
ENTRY_TABLE += [((11, 15, 27, 31, 35, 39), (7, 8, 13, 14, 15, 16)),
                  ((0, 1, 7, 16, 17, 20, 21), (6, 7, 8, 13, 14, 15, 16)),
                  ((2, 3, 18, 19, 22, 23), (7, 8, 13, 14, 15, 16))]
WINDOW_ROW_COMPLETE = (4, 5, 6, 8, 9, 10, 12, 13, 14, 15)


def test_schedule_matches_table():
    assert [tuple(map(tuple, entry)) for entry in params.ENTRY_SCHEDULE] == ENTRY_TABLE


def test_schedule_covers_every_window_once():
    windows = [w for entries, _ in ENTRY_TABLE for w in entries]
    assert sorted(windows) == list(range(40))
    assert sum(len(cycles) for _, cycles in ENTRY_TABLE) == 40


def test_schedule_entries_after_row_completes():
    for entries, cycles in ENTRY_TABLE:
        for w, cycle in zip(entries, cycles):
            assert cycle >= WINDOW_ROW_COMPLETE[w // 4]


def test_schedule_ports_free_of_conflicts():
    for _, cycles in ENTRY_TABLE:
        for a in cycles:
            for b in cycles:
                assert a == b or (a - b) % 18 != 4
