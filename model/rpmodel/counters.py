"""Per-lane leaf load counters, double-buffered by count select."""

from .search import LEAVES

COUNT_MAX = (1 << 32) - 1


class LeafCounters:
    def __init__(self):
        self.banks = [[0] * LEAVES for _ in range(2)]

    def count(self, select, leaf):
        bank = self.banks[select]
        if bank[leaf] < COUNT_MAX:
            bank[leaf] += 1

    def preset(self, select, leaf, value):
        if not 0 <= value <= COUNT_MAX:
            raise ValueError("count out of range")
        self.banks[select][leaf] = value

    def read(self, select, leaf):
        return self.banks[select][leaf]

    def read_word(self, select, address):
        # address {leaf[8], leaf[7:1]} is leaf >> 1; even leaf in the low half
        even = self.banks[select][2 * address]
        odd = self.banks[select][2 * address + 1]
        return (odd << 32) | even

    def read_and_clear(self, select):
        values = self.banks[select]
        self.banks[select] = [0] * LEAVES
        return values
