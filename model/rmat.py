# ----------------------------------------------------------------------------
# rmat.py  Symmetric R-MAT graph with BF16 edge weights
# ----------------------------------------------------------------------------

import random


def rmat_edges(scale, edge_factor, probabilities, rng):
    """Directed R-MAT edges, one quadrant draw per level, no noise."""
    a, b, c, _ = probabilities
    edges = []
    for _ in range(edge_factor << scale):
        row = 0
        column = 0
        for level in range(scale):
            bit = 1 << (scale - 1 - level)
            draw = rng.random()
            if draw < a:
                pass
            elif draw < a + b:
                column |= bit
            elif draw < a + b + c:
                row |= bit
            else:
                row |= bit
                column |= bit
        edges.append((row, column))
    return edges


def symmetric_matrix(scale, edge_factor, probabilities, seed):
    """Sparse symmetric matrix as {row: [(column, BF16 weight), ...]}.

    Self loops are dropped and duplicate edges merged. Each undirected edge
    gets one weight, uniform over the 256 BF16 codes in [0.5, 2), drawn in
    order of (lower vertex, higher vertex) after all edges are drawn.
    Vertices without edges have no row.
    """
    rng = random.Random(seed)
    pairs = set()
    for row, column in rmat_edges(scale, edge_factor, probabilities, rng):
        if row != column:
            pairs.add((min(row, column), max(row, column)))

    rows = {}
    for low, high in sorted(pairs):
        weight = 0x3F00 | rng.getrandbits(8)
        rows.setdefault(low, []).append((high, weight))
        rows.setdefault(high, []).append((low, weight))
    return {row: sorted(entries) for row, entries in sorted(rows.items())}
