"""Per-partition tuple statistics, current and last closed epoch."""

from .rebalance import PARTITIONS

STAT_MAX = (1 << 48) - 1


class PartitionStats:
    def __init__(self):
        self.banks = [[0] * PARTITIONS for _ in range(2)]
        self.select = 0
        self.latched = {}

    def count(self, select, partition, amount=1):
        bank = self.banks[select]
        bank[partition] = min(STAT_MAX, bank[partition] + amount)

    def epoch(self):
        # The new select's bank held the epoch before last.
        self.select ^= 1
        self.banks[self.select] = [0] * PARTITIONS

    def current(self):
        return list(self.banks[self.select])

    def last(self):
        return list(self.banks[self.select ^ 1])

    def preset(self, select, partition, value):
        if not 0 <= value <= STAT_MAX:
            raise ValueError("statistic out of range")
        self.banks[select][partition] = value

    # Register view: reading the lower word latches the upper 16 bits
    def read_low(self, partition, last=False):
        value = self.banks[self.select ^ int(last)][partition]
        self.latched[(partition, last)] = value >> 32
        return value & 0xFFFFFFFF

    def read_high(self, partition, last=False):
        return self.latched.get((partition, last), 0)
