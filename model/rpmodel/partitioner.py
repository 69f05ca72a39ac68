"""Whole block at tuple level: lanes, markers, rebalancer and statistics."""

from collections import namedtuple

from .counters import LeafCounters
from .keys import KEY_UNSIGNED, normalize
from .rebalance import build_entries, merge_counts, uniform_entries
from .search import SPLITTERS, search, uniform_splitters
from .spray import Spray
from .stats import PartitionStats

LANES = 8

Tuple = namedtuple("Tuple", "lane key rid leaf partition count_select table_select clear")


class Lane:
    def __init__(self):
        self.counters = LeafCounters()
        self.spray = Spray()
        self.clear_pending = False
        self.accepted = 0


class Partitioner:
    """Tuple-level model; markers fall between the calls to send()."""

    def __init__(self, lanes=LANES, key_type=KEY_UNSIGNED):
        self.lanes = [Lane() for _ in range(lanes)]
        self.key_type = key_type
        self.splitters = uniform_splitters()
        self.tables = [uniform_entries(), uniform_entries()]
        self.count_select = 0
        self.table_select = 0
        self.swap_due = False
        self.stats = PartitionStats()
        self.epoch_count = 0
        self.swap_count = 0
        self.last_total = 0
        self.last_counts = None

    def write_splitter(self, index, value):
        if not 0 <= index < SPLITTERS:
            raise ValueError("heap index out of range")
        self.splitters[index] = value

    def send(self, lane_index, key, rid=0):
        lane = self.lanes[lane_index]
        clear = lane.clear_pending
        lane.clear_pending = False
        lane.accepted += 1

        leaf = search(normalize(key, self.key_type), self.splitters)
        lane.counters.count(self.count_select, leaf)
        entry = self.tables[self.table_select][leaf]
        partition = lane.spray.partition(entry, clear)
        self.stats.count(self.count_select, partition)
        return Tuple(lane_index, key, rid, leaf, partition, self.count_select, self.table_select, clear)

    def epoch_marker(self):
        """Close the epoch and run both rebalancer passes on the closed bank pair."""
        if self.swap_due:
            raise RuntimeError("epoch marker while a rebalance waits for its swap")
        closed = self.count_select
        self.count_select ^= 1
        self.epoch_count += 1
        self.stats.epoch()

        counts = merge_counts([lane.counters.read_and_clear(closed) for lane in self.lanes])
        self.last_counts = counts
        self.last_total = sum(counts)
        self.tables[self.table_select ^ 1] = build_entries(counts)
        self.swap_due = True

    def swap_marker(self):
        if not self.swap_due:
            raise RuntimeError("swap marker without a rebalance")
        self.table_select ^= 1
        self.swap_count += 1
        self.swap_due = False
        for lane in self.lanes:
            lane.clear_pending = True

    def active_entries(self):
        return list(self.tables[self.table_select])


def run_streams(streams, markers, key_type=KEY_UNSIGNED, model=None):
    """Run per-lane key streams with markers given as cut points.

    markers is a list of (kind, cuts) in issue order, kind "epoch" or "swap", and
    cuts[j] the index in lane j's stream of the first tuple that carries the new select.
    Returns the model and the per-lane lists of Tuple.
    """
    if model is None:
        model = Partitioner(len(streams), key_type)
    position = [0] * len(streams)
    results = [[] for _ in streams]

    def advance(limits):
        for j, stream in enumerate(streams):
            if limits[j] < position[j] or limits[j] > len(stream):
                raise ValueError(f"cut {limits[j]} of lane {j} out of order or beyond its stream")
            for key in stream[position[j]:limits[j]]:
                results[j].append(model.send(j, key))
            position[j] = limits[j]

    for kind, cuts in markers:
        advance(cuts)
        if kind == "epoch":
            model.epoch_marker()
        elif kind == "swap":
            model.swap_marker()
        else:
            raise ValueError(f"unknown marker {kind}")
    advance([len(stream) for stream in streams])
    return model, results
