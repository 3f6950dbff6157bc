"""Tree ensemble: full-depth trees, bank memory words and scoring."""

from dataclasses import dataclass

from . import params as P


@dataclass
class Tree:
    """Depth-5 tree: features[L][j] and thresholds[L][j] for L = 0..4, 32 leaves."""
    features: list
    thresholds: list
    leaves: list


def expand(node, depth=P.DEPTH):
    """Full-depth Tree from a nested tree, by the loader rule."""
    # A nested node is a leaf value or (feature, threshold, left, right). Nodes
    # below a leaf get feature 0 and threshold 0, and the leaves below it its value.
    features = [[0] * (1 << level) for level in range(depth)]
    thresholds = [[0] * (1 << level) for level in range(depth)]
    leaves = [0] * (1 << depth)

    def fill(item, level, index):
        if isinstance(item, tuple):
            if level == depth:
                raise ValueError("tree deeper than 5 levels")
            feature, threshold, left, right = item
            features[level][index] = feature
            thresholds[level][index] = threshold
            fill(left, level + 1, 2 * index)
            fill(right, level + 1, 2 * index + 1)
        else:
            span = 1 << (depth - level)
            for k in range(index * span, (index + 1) * span):
                leaves[k] = int(item)

    fill(node, 0, 0)
    return Tree(features, thresholds, leaves)


def nested_score(node, bins):
    """Leaf reached by a nested tree, for checking the expansion."""
    while isinstance(node, tuple):
        feature, threshold, left, right = node
        node = right if bins[feature] > threshold else left
    return node


def tree_words(tree):
    """The 64 bank words of one tree."""
    words = [0] * P.WORDS_PER_TREE
    words[0] = (tree.thresholds[0][0] & 0xFF) | ((tree.features[0][0] & 0xF) << 8)
    words[1] = (tree.features[1][0] & 0xF) | ((tree.features[1][1] & 0xF) << 4)
    for level in range(1, P.DEPTH):
        for j in range(1 << level):
            record = tree.thresholds[level][j] & 0xFF
            if level + 1 < P.DEPTH:
                record |= (tree.features[level + 1][2 * j] & 0xF) << 8
                record |= (tree.features[level + 1][2 * j + 1] & 0xF) << 12
            words[2 + (1 << level) - 2 + j] = record
    for k in range(P.LEAVES):
        words[32 + k] = tree.leaves[k] & 0xFFF
    return words


def bank_words(trees):
    """Bank memory {word: value} for a list of trees, tree count included."""
    if not 1 <= len(trees) <= P.TREES:
        raise ValueError("tree count must be 1 to 16")
    memory = {}
    for index, tree in enumerate(trees):
        for word, value in enumerate(tree_words(tree)):
            memory[P.WORDS_PER_TREE * index + word] = value
    memory[P.TREE_COUNT_WORD] = len(trees)
    return memory


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tree_leaf(words, bins):
    """Leaf index and value reached in one tree given its 64 words."""
    threshold = words[0] & 0xFF
    feature = (words[0] >> 8) & 0xF
    child_features = (words[1] & 0xF, (words[1] >> 4) & 0xF)
    index = 0
    for level in range(P.DEPTH):
        branch = 1 if bins[feature] > threshold else 0
        index = 2 * index + branch
        if level + 1 == P.DEPTH:
            break
        feature = child_features[branch]
        record = words[2 + (1 << (level + 1)) - 2 + index]
        threshold = record & 0xFF
        child_features = ((record >> 8) & 0xF, (record >> 12) & 0xF)
    return index, _signed(words[32 + index], 12)


class Bank:
    """One ensemble bank as the scorer reads it."""

    def __init__(self, memory):
        self.memory = dict(memory)
        self.count = self.memory.get(P.TREE_COUNT_WORD, 0)
        self.trees = [[self.memory.get(P.WORDS_PER_TREE * t + w, 0) for w in range(P.WORDS_PER_TREE)]
                      for t in range(P.TREES)]

    def score(self, bins):
        """Signed 16-bit sum of the leaves of trees 0 to count-1."""
        total = sum(tree_leaf(self.trees[t], bins)[1] for t in range(min(self.count, P.TREES)))
        return _signed(total, 16)
