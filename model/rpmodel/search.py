"""Splitter tree of 511 nodes and its 512 leaves."""

import bisect

LEVELS = 9
LEAVES = 1 << LEVELS
SPLITTERS = LEAVES - 1


def heap_index(level, node):
    return (1 << level) - 1 + node


def uniform_splitters():
    splitters = [0] * SPLITTERS
    for level in range(LEVELS):
        for node in range(1 << level):
            splitters[heap_index(level, node)] = (2 * node + 1) << (63 - level)
    return splitters


def search(normalized, splitters):
    node = 0
    for level in range(LEVELS):
        right = normalized >= splitters[heap_index(level, node)]
        node = 2 * node + int(right)
    return node


def in_order_tree(values):
    """Place 511 ascending values so that the heap is a valid search tree."""
    if len(values) != SPLITTERS or list(values) != sorted(values):
        raise ValueError("need 511 ascending values")
    splitters = [0] * SPLITTERS
    for level in range(LEVELS):
        for node in range(1 << level):
            rank = (2 * node + 1) * (1 << (LEVELS - 1 - level)) - 1
            splitters[heap_index(level, node)] = values[rank]
    return splitters


def search_sorted(normalized, values):
    """Leaf of a valid search tree, from its ascending splitter list."""
    return bisect.bisect_right(values, normalized)
