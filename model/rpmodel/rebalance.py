"""Rebalancer: merged leaf counts to remap entries."""

from .search import LEAVES

PARTITIONS = 32
ENTRIES_PER_WORD = 4
WORDS = LEAVES // ENTRIES_PER_WORD


def merge_counts(lane_counts):
    return [sum(column) for column in zip(*lane_counts)]


def pack_entry(base, span):
    if not 0 <= base < PARTITIONS or not 1 <= span <= PARTITIONS:
        raise ValueError(f"bad entry base {base} span {span}")
    return base | ((span - 1) << 5)


def unpack_entry(entry):
    return entry & 0x1F, ((entry >> 5) & 0x1F) + 1


def uniform_entries():
    return [pack_entry(leaf >> 4, 1) for leaf in range(LEAVES)]


def build_entries(counts):
    if len(counts) != LEAVES:
        raise ValueError("need 512 counts")
    total = sum(counts)
    if total == 0:
        return uniform_entries()

    entries = []
    prefix = 0
    for count in counts:
        base = min(PARTITIONS - 1, PARTITIONS * prefix // total)
        if count > 0:
            last = min(PARTITIONS - 1, PARTITIONS * (prefix + count - 1) // total)
        else:
            last = base
        entries.append(pack_entry(base, last - base + 1))
        prefix += count
    return entries


def build_entries_stepping(counts):
    """Same cut without division: step a partition index k while (k+1)*T <= 32*x."""
    total = sum(counts)
    if total == 0:
        return uniform_entries()

    def step(index, threshold, scaled):
        while index < PARTITIONS - 1 and threshold + total <= scaled:
            index += 1
            threshold += total
        return index, threshold

    entries = []
    prefix = 0
    base_index, base_threshold = 0, 0
    last_index, last_threshold = 0, 0
    for count in counts:
        base_index, base_threshold = step(base_index, base_threshold, PARTITIONS * prefix)
        if count > 0:
            last_index, last_threshold = step(last_index, last_threshold,
                                              PARTITIONS * (prefix + count - 1))
            last = last_index
        else:
            last = base_index
        entries.append(pack_entry(base_index, last - base_index + 1))
        prefix += count
    return entries


def pack_words(entries):
    words = []
    for word in range(WORDS):
        value = 0
        for e in range(ENTRIES_PER_WORD):
            value |= entries[ENTRIES_PER_WORD * word + e] << (16 * e)
        words.append(value)
    return words


def unpack_words(words):
    return [(word >> (16 * e)) & 0xFFFF for word in words for e in range(ENTRIES_PER_WORD)]


def deal_to_lanes(counts, lanes=8):
    """Lane j takes tuples t = j, j+8, ... of every leaf: ceil((c - j) / lanes) each."""
    return [[max(0, -(-(count - j) // lanes)) for count in counts] for j in range(lanes)]


def spread_loads(entries, lane_counts):
    """Per-partition load of lanes whose offsets start at zero, from per-lane leaf counts."""
    loads = [0] * PARTITIONS
    for counts in lane_counts:
        for leaf, count in enumerate(counts):
            base, span = unpack_entry(entries[leaf])
            for offset in range(span):
                loads[base + offset] += count // span + (1 if offset < count % span else 0)
    return loads
