"""Bit-exact reference model of the displaced-jet tagger card."""

from .config import Config
from .scorer import Bank, Tree, expand
from .output import score_event, output_payload, split_output

__all__ = ["Config", "Bank", "Tree", "expand", "score_event", "output_payload", "split_output"]
