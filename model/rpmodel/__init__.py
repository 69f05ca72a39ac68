"""Tuple-level reference model of the Subiaco-RP range partitioner."""

from .keys import KEY_UNSIGNED, KEY_SIGNED, KEY_FLOAT, KEY_STRING, normalize
from .search import LEAVES, SPLITTERS, uniform_splitters, search, in_order_tree
from .counters import LeafCounters
from .rebalance import (PARTITIONS, build_entries, build_entries_stepping, uniform_entries,
                        pack_entry, unpack_entry, pack_words, merge_counts)
from .spray import Spray
from .stats import PartitionStats
from .partitioner import Partitioner, Tuple, run_streams

__all__ = [
    "KEY_UNSIGNED", "KEY_SIGNED", "KEY_FLOAT", "KEY_STRING", "normalize",
    "LEAVES", "SPLITTERS", "uniform_splitters", "search", "in_order_tree",
    "LeafCounters",
    "PARTITIONS", "build_entries", "build_entries_stepping", "uniform_entries",
    "pack_entry", "unpack_entry", "pack_words", "merge_counts",
    "Spray", "PartitionStats", "Partitioner", "Tuple", "run_streams",
]
