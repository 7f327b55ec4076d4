# ----------------------------------------------------------------------------
# test_spgemm_model.py  Tests of the reference model and vector generator
# ----------------------------------------------------------------------------

import random
import struct

import numpy as np
import pytest

import gen_cases
import rmat
import spgemm_model as model
from spgemm_model import CANONICAL_NAN, PARTIAL, AElement, bf16_mul, fp32_add

CASE_NAMES = ("smoke", "random", "multipass", "windows", "workload", "job2", "empty")
COMMITTED = gen_cases.REPOSITORY / "tests" / "cases"


def fp32(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def bf16(number):
    bits = fp32(number)
    assert bits & 0xFFFF == 0, f"{number} is not a BF16 value"
    return bits >> 16


def is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and (bits & 0x007FFFFF) != 0


# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------

PRODUCT_CORNERS = [
    (0x3F80, 0x3F80, 0x3F800000),   # 1 x 1
    (0x3FC0, 0x3FC0, 0x40100000),   # 1.5 x 1.5
    (0xC000, 0x4040, 0xC0C00000),   # -2 x 3
    (0x3FFF, 0x3FFF, 0x407E0100),   # 16-bit significand, exact
    (0x0000, 0xC040, 0x80000000),   # 0 x -3
    (0x8000, 0x8000, 0x00000000),   # -0 x -0
    (0x0001, 0x3F80, 0x00000000),   # subnormal input
    (0x807F, 0x3F80, 0x80000000),   # negative subnormal input
    (0x0080, 0x3F80, 0x00800000),   # smallest normal
    (0x0080, 0x3F00, 0x00000000),   # 2**-127 flushes
    (0x0080, 0xBF00, 0x80000000),   # with the product's sign
    (0x2000, 0x2000, 0x00800000),   # 2**-63 squared is the smallest normal
    (0x1F80, 0x2000, 0x00000000),   # 2**-64 x 2**-63 flushes
    (0x5F80, 0x5F00, 0x7F000000),   # 2**64 x 2**63
    (0x5F80, 0x5F80, 0x7F800000),   # 2**128 overflows
    (0x7F7F, 0xC000, 0xFF800000),   # negative overflow
    (0x7F80, 0xC000, 0xFF800000),   # inf x -2
    (0x7F80, 0x0000, CANONICAL_NAN),
    (0x8000, 0xFF80, CANONICAL_NAN),
    (0x7F80, 0x0001, CANONICAL_NAN),  # subnormal counts as zero
    (0x7F81, 0x3F80, CANONICAL_NAN),
    (0xFFC0, 0x3F80, CANONICAL_NAN),
    (0x3F80, 0xFFA5, CANONICAL_NAN),
]


@pytest.mark.parametrize("a, b, expected", PRODUCT_CORNERS)
def test_product_corners(a, b, expected):
    assert bf16_mul(a, b) == expected
    assert bf16_mul(b, a) == expected


def test_products_match_numpy():
    rng = np.random.default_rng(1)
    count = 20000
    a = (rng.integers(0, 2, count) << 15 | rng.integers(1, 255, count) << 7
         | rng.integers(0, 128, count)).astype(np.uint32)
    b = (rng.integers(0, 2, count) << 15 | rng.integers(1, 255, count) << 7
         | rng.integers(0, 128, count)).astype(np.uint32)

    exact = (a << 16).view(np.float32).astype(np.float64) * (b << 16).view(np.float32).astype(np.float64)
    with np.errstate(over="ignore"):
        expected = exact.astype(np.float32).view(np.uint32).copy()
    tiny = np.abs(exact) < 2.0 ** -126
    expected[tiny] = np.where(exact[tiny] < 0, 0x80000000, 0)
    assert np.count_nonzero(tiny) > 100
    assert np.count_nonzero(np.abs(exact) >= 2.0 ** 128) > 100

    for index in range(count):
        assert bf16_mul(int(a[index]), int(b[index])) == int(expected[index]), \
            f"{int(a[index]):04x} x {int(b[index]):04x}"


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

ADD_CORNERS = [
    (0x3F800000, 0x3F800000, 0x40000000),   # 1 + 1
    (0x3F800000, 0x33800000, 0x3F800000),   # 1 + half ulp, tie to even (down)
    (0x3F800001, 0x33800000, 0x3F800002),   # tie to even (up)
    (0x3F800000, 0x33800001, 0x3F800001),   # just above half ulp
    (0x3F800000, 0xB3000000, 0x3F800000),   # 1 - 2**-25, tie across the binade
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),   # 1 - 2**-24, exact
    (0x3F800001, 0xBF800000, 0x34000000),   # cancellation to 2**-23
    (0x71800000, 0x3F800000, 0x71800000),   # 2**100 + 1
    (0x71800000, 0xBF800000, 0x71800000),   # 2**100 - 1
    (0x40490FDB, 0xC0490FDB, 0x00000000),   # x - x is +0
    (0xC0490FDB, 0x40490FDB, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),   # +0 + -0
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),   # -0 + -0
    (0x80000000, 0x40A00000, 0x40A00000),   # -0 + 5
    (0x00800000, 0x80800001, 0x80000000),   # -2**-149 flushes to -0
    (0x00800001, 0x80800000, 0x00000000),   # +2**-149 flushes to +0
    (0x00C00000, 0x80800000, 0x00000000),   # 2**-127 flushes
    (0x00E00000, 0x80800000, 0x00000000),   # 1.5 x 2**-127 flushes
    (0x80E00000, 0x00800000, 0x80000000),
    (0x00800000, 0x00800000, 0x01000000),   # smallest normals add up
    (0x00000001, 0x3F800000, 0x3F800000),   # subnormal input
    (0x00400000, 0x00400000, 0x00000000),   # subnormals are zeros, not 2**-126
    (0x80400000, 0x80000001, 0x80000000),   # negative subnormals give -0
    (0x80400000, 0x00400000, 0x00000000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),   # overflow
    (0x7F7FFFFF, 0x73000000, 0x7F800000),   # half ulp above the largest, odd: up
    (0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),   # quarter ulp: down
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F800000, 0xFF800000, CANONICAL_NAN),  # inf - inf
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0x7F800000, 0xFF7FFFFF, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7FC00001, 0x3F800000, CANONICAL_NAN),
    (0xFFFFFFFF, 0x3F800000, CANONICAL_NAN),
    (0x7F800001, 0x7F800000, CANONICAL_NAN),
    (0xFFC00000, 0x00000000, CANONICAL_NAN),
]


@pytest.mark.parametrize("a, b, expected", ADD_CORNERS)
def test_add_corners(a, b, expected):
    assert fp32_add(a, b) == expected
    assert fp32_add(b, a) == expected

    # where no subnormal and no NaN is involved, IEEE arithmetic agrees
    with np.errstate(over="ignore", invalid="ignore"):
        ieee = int((np.array([a], np.uint32).view(np.float32)
                    + np.array([b], np.uint32).view(np.float32)).view(np.uint32)[0])
    if not (is_subnormal(a) or is_subnormal(b) or is_subnormal(ieee)
            or model.fp32_is_nan(ieee)):
        assert expected == ieee


@pytest.mark.parametrize("spread", [2, 30, 200])
def test_add_matches_numpy(spread):
    # Exponents from 30 to 254 keep every nonzero sum normal.
    rng = np.random.default_rng(spread)
    count = 20000
    a_exponent = rng.integers(30, 255, count)
    b_exponent = np.clip(a_exponent + rng.integers(-spread, spread + 1, count), 30, 254)
    a = (rng.integers(0, 2, count) << 31 | a_exponent << 23
         | rng.integers(0, 1 << 23, count)).astype(np.uint32)
    b = (rng.integers(0, 2, count) << 31 | b_exponent << 23
         | rng.integers(0, 1 << 23, count)).astype(np.uint32)
    if spread == 2:
        b[: count // 4] = a[: count // 4] ^ np.uint32(0x80000000) ^ rng.integers(0, 4, count // 4).astype(np.uint32)

    with np.errstate(over="ignore"):
        expected = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    assert not any(is_subnormal(int(bits)) for bits in expected)

    for index in range(count):
        assert fp32_add(int(a[index]), int(b[index])) == int(expected[index]), \
            f"{int(a[index]):08x} + {int(b[index]):08x}"


# ----------------------------------------------------------------------------
# Pass grouping and tree
# ----------------------------------------------------------------------------

def test_selection_worked_examples():
    assert model.select_and_store([5, 3, 3, 7, 2, 3, 9], 4) == ([0, 3, 6], [2, 4, 5, 1])
    assert model.plan_passes([5, 3, 3, 7, 2, 3, 9], 4) == [[2, 4, 5, 1], [PARTIAL, 0, 3, 6]]
    assert model.plan_passes([1, 2, 3, 4, 5, 6, 7], 3) == [
        [0, 1, 2], [PARTIAL, 3, 4], [PARTIAL, 5, 6]]
    assert model.plan_passes([4] * 5, 4) == [[3, 4], [PARTIAL, 0, 1, 2]]
    assert model.plan_passes([4] * 4, 4) == [[0, 1, 2, 3]]


def reference_passes(lengths, ways):
    """Pass plan restated through ranks: longer B row first, then earlier."""
    count = len(lengths)
    if count <= ways:
        return [list(range(count))]

    def top(pool):
        return sorted(pool, key=lambda index: (-lengths[index], index))[:ways - 1]

    stored = []
    for index in range(ways - 1, count):
        contenders = top(range(index)) + [index]
        stored.append(max(contenders, key=lambda item: (-lengths[item], item)))
    assert len(stored) == count - (ways - 1)

    passes = [stored[:ways]]
    remaining = stored[ways:]
    while remaining:
        passes.append([PARTIAL] + remaining[:ways - 1])
        remaining = remaining[ways - 1:]
    passes.append([PARTIAL] + sorted(top(range(count))))
    return passes


@pytest.mark.parametrize("ways", [3, 6, 8, 10])
def test_selection_matches_ranking(ways):
    rng = random.Random(ways)
    for _ in range(400):
        lengths = [rng.randint(0, 6) for _ in range(rng.randint(1, 6 * ways))]
        assert model.plan_passes(lengths, ways) == reference_passes(lengths, ways), lengths


TREE_SHAPES = {
    6: (((0, 1), (2, 3)), (4, 5)),
    7: (((0, 1), (2, 3)), ((4, 5), 6)),
    8: (((0, 1), (2, 3)), ((4, 5), (6, 7))),
    9: ((((0, 1), (2, 3)), ((4, 5), (6, 7))), 8),
    10: ((((0, 1), (2, 3)), ((4, 5), (6, 7))), (8, 9)),
}


def tree_sum(shape, terms):
    if isinstance(shape, int):
        return terms.get(shape)
    left = tree_sum(shape[0], terms)
    right = tree_sum(shape[1], terms)
    if left is None:
        return right
    if right is None:
        return left
    return fp32_add(left, right)


def direct_row(elements, b_rows, ways):
    """Each column summed on its own, in pass and tree order."""
    passes = reference_passes([item.length for item in elements], ways)
    rows = [dict(b_rows[item.column]) for item in elements]
    columns = sorted(set().union(*rows))
    result = []
    for column in columns:
        partial = None
        for assignment in passes:
            terms = {}
            for way, index in enumerate(assignment):
                if index is PARTIAL:
                    if partial is not None:
                        terms[way] = partial
                elif column in rows[index]:
                    terms[way] = bf16_mul(elements[index].value, rows[index][column])
            partial = tree_sum(TREE_SHAPES[ways], terms)
        result.append((column, partial))
    return tuple(result)


def random_row(rng, ways, special_rate):
    count = rng.randint(1, 3 * ways + 2)
    b_rows = {}
    elements = []
    for key in range(count):
        length = rng.randint(0, 5)
        b_rows[key] = gen_cases.random_b_row(rng, length, range(10), special_rate)
        value = gen_cases.random_value(rng, special_rate)
        elements.append(AElement(7, key, value, length))
    return elements, b_rows


@pytest.mark.parametrize("ways", sorted(TREE_SHAPES))
def test_rows_match_direct_sums(ways):
    rng = random.Random(100 + ways)
    for trial in range(300):
        elements, b_rows = random_row(rng, ways, 0.05 if trial % 3 == 0 else 0.0)
        result = model.compute_row(elements, b_rows, ways, 256)
        assert result.elements == direct_row(elements, b_rows, ways), (trial, elements)


def test_tree_order_shows_in_results():
    # (2**24 + 1) + (-2**24 + 1) is 1, but (2**24 - 2**24) + (1 + 1) is 2.
    big = AElement(1, 0, 0x4B80, 1)
    minus_big = AElement(1, 0, 0xCB80, 1)
    one = AElement(1, 0, 0x3F80, 1)
    b_rows = {0: [(5, 0x3F80)]}
    result = model.compute_row([big, one, minus_big, one], b_rows, 8, 256)
    assert result.elements == ((5, 0x3F800000),)
    result = model.compute_row([big, minus_big, one, one], b_rows, 8, 256)
    assert result.elements == ((5, 0x40000000),)


@pytest.mark.parametrize("ways", [6, 8, 10])
def test_rows_exact_on_small_integers(ways):
    rng = random.Random(ways)
    for _ in range(100):
        count = rng.randint(1, 4 * ways)
        b_rows = {}
        elements = []
        exact = {}
        for key in range(count):
            columns = sorted(rng.sample(range(40), rng.randint(0, 12)))
            b_rows[key] = [(column, bf16(rng.randint(-8, 8))) for column in columns]
            a_value = rng.randint(-8, 8)
            elements.append(AElement(3, key, bf16(a_value), len(columns)))
            for column, value in b_rows[key]:
                exact[column] = exact.get(column, 0) + a_value * struct.unpack(
                    "<f", struct.pack("<I", value << 16))[0]
        result = model.compute_row(elements, b_rows, ways, 256)
        assert [column for column, _ in result.elements] == sorted(exact)
        for column, value in result.elements:
            if exact[column]:
                assert value == fp32(exact[column]), column
            else:
                assert value in (0, 0x80000000), column


# ----------------------------------------------------------------------------
# Abandonment and row ends
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("region_size", model.REGION_SIZES)
@pytest.mark.parametrize("ways", [6, 8, 10])
def test_abandonment_follows_stored_count(region_size, ways):
    b_rows = {0: [(9, 0x3F80)]}
    for count, abandoned in [(ways, False), (region_size + ways - 2, False),
                             (region_size + ways - 1, True), (region_size + ways, True)]:
        elements = [AElement(0x1234, 0, 0x3F80, 1)] * count
        result = model.compute_row(elements, b_rows, ways, region_size)
        assert result.abandoned == abandoned, count
        assert model.is_abandoned(count, ways, region_size) == abandoned
        if abandoned:
            assert model.row_beats(result) == [(0, 1, 0x1234 << 48)]
        else:
            assert len(result.elements) == 1


def test_row_ends():
    b_rows = {0: [], 1: [], 2: [(3, 0x3F80), (0xFFFF, 0xBF80)]}
    empty = model.compute_row([AElement(0xABCD, 0, 0x3F80, 0)], b_rows, 8, 64)
    assert model.row_beats(empty) == [(0, 1, 0xABCD << 48)]
    full = model.compute_row([AElement(5, 1, 0x3F80, 0), AElement(5, 2, 0x4000, 2)], b_rows, 8, 64)
    assert model.row_beats(full) == [(1, 0, 5 << 48 | 3 << 32 | 0x40000000),
                                     (1, 1, 5 << 48 | 0xFFFF << 32 | 0xC0000000)]
    with pytest.raises(ValueError):
        model.compute_row([AElement(5, 2, 0x3F80, 3)], b_rows, 8, 64)


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith(f"// {path.name}  written by model/gen_cases.py"), path
    return [line for line in lines if not line.startswith("//")]


def test_generator_is_deterministic(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    gen_cases.main(["--out", str(first), "--quiet"])
    gen_cases.main(["--out", str(second), "--quiet"])
    names = sorted(path.name for path in first.iterdir())
    assert names == sorted(f"{case}.{kind}.hex" for case in CASE_NAMES
                           for kind in ("meta", "a", "b", "c"))
    assert names == sorted(path.name for path in second.iterdir())
    for name in names:
        assert (first / name).read_bytes() == (second / name).read_bytes(), name


def test_committed_cases_are_current(tmp_path):
    ways = int(read_hex(COMMITTED / "smoke.meta.hex")[5], 16)
    gen_cases.main(["--out", str(tmp_path), "--ways", str(ways), "--quiet"])
    for path in sorted(tmp_path.iterdir()):
        committed = COMMITTED / path.name
        assert committed.read_bytes() == path.read_bytes(), f"{committed} is stale"


@pytest.mark.parametrize("case", CASE_NAMES)
def test_committed_case_format(case):
    meta = [int(word, 16) for word in read_hex(COMMITTED / f"{case}.meta.hex")]
    a_lines = read_hex(COMMITTED / f"{case}.a.hex")
    b_lines = read_hex(COMMITTED / f"{case}.b.hex")
    c_lines = read_hex(COMMITTED / f"{case}.c.hex")
    assert len(meta) == 8
    assert meta[:3] == [len(a_lines), len(b_lines), len(c_lines)]
    assert meta[3] in (0, 1, 2)
    assert all(len(line) == 17 and int(line[0], 16) <= 1 for line in a_lines)
    assert all(len(line) == 40 and int(line[0], 16) <= 3 for line in b_lines)
    assert all(len(line) == 17 and int(line[0], 16) <= 3 for line in c_lines)
    assert sum(int(line[0], 16) for line in a_lines) == meta[6]
    assert sum(int(line[0], 16) & 1 for line in c_lines) == meta[6]
    assert all(path.stat().st_size < 2_000_000 for path in COMMITTED.glob(f"{case}.*.hex"))

    # every row ends once, in A order, with rising columns
    row_order = [int(line[1:5], 16) for line in a_lines if line[0] == "1"]
    ends = [int(line[1:5], 16) for line in c_lines if int(line[0], 16) & 1]
    assert ends == row_order
    previous = None
    for line in c_lines:
        column = int(line[5:9], 16)
        if previous is not None:
            assert column > previous
        previous = None if int(line[0], 16) & 1 else column


def test_windows_case_takes_several_windows():
    case = gen_cases.windows_case(8)
    bounds = [gen_cases.minimum_windows(elements, case.b_rows, 8, 64) for elements in case.a_rows]
    counts = [len(elements) for elements in case.a_rows]
    assert 71 in counts and 70 in counts and 100 in counts
    assert bounds[counts.index(71)] == 0 and bounds[counts.index(100)] == 0
    assert bounds[counts.index(70)] >= 2
    assert sum(bound >= 2 for bound in bounds) >= 5
    assert sum(bound >= 3 for bound in bounds) >= 3


def test_multipass_case_puts_new_columns_first():
    case = gen_cases.multipass_case(8)
    counts = [len(elements) for elements in case.a_rows]
    assert counts == [9, 15, 16, 60, 300, 200]
    for elements in case.a_rows[2:4]:
        lengths = [item.length for item in elements]
        passes = model.plan_passes(lengths, 8)
        lowest = [min(column for index in assignment if index is not PARTIAL
                      for column, _ in case.b_rows[elements[index].column])
                  for assignment in passes]
        assert lowest == sorted(lowest, reverse=True) and len(set(lowest)) == len(lowest)
        _, stored = model.select_and_store(lengths, 8)
        assert stored != sorted(stored)


def test_workload_graph():
    matrix = rmat.symmetric_matrix(8, 4, (0.57, 0.19, 0.19, 0.05), 1)
    for row, entries in matrix.items():
        for column, value in entries:
            assert column != row
            assert (row, value) in matrix[column]
            assert 0x3F00 <= value <= 0x3FFF
    assert sum(len(entries) for entries in matrix.values()) == 1518
