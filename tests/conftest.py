"""Fixtures for the model's unit tests."""

import os
import sys

import pytest

sys.path.append(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from djtmodel.config import Config  # noqa: E402


def coded_tables():
    """Tables whose entries name their own table and code, so lookups are traceable."""
    return [[(7 * table + code) % 1024 for code in range(64)] for table in range(288)]


@pytest.fixture
def config():
    return Config(coded_tables(), deep_start=2, ratio_cut=128,
                  tclass=[code % 4 for code in range(16)], cand_cut=100,
                  weights=[[1, 1, 1, 1], [-2, -1, 1, 2], [0, 0, 1, 1]],
                  shifts=[0] * 16)
