"""Per-lane round-robin spray over a heavy leaf's span."""

from .rebalance import PARTITIONS, unpack_entry


class Spray:
    def __init__(self):
        self.offsets = [0] * PARTITIONS

    def partition(self, entry, clear=False):
        # The clear bit empties every offset before this tuple uses one.
        if clear:
            self.offsets = [0] * PARTITIONS

        base, span = unpack_entry(entry)
        if span == 1:
            return base
        offset = self.offsets[base]
        self.offsets[base] = 0 if offset + 1 == span else (offset + 1) & 0x1F
        return (base + offset) & 0x1F
