#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the testbench vector files
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import rmat
import spgemm_model as model
from spgemm_model import PARTIAL, AElement

REPOSITORY = Path(__file__).resolve().parent.parent
REGION_CODES = {64: 0, 128: 1, 256: 2}

SEEDS = {
    "smoke": 11,
    "job2": 12,
    "random": 13,
    "multipass": 14,
    "windows": 15,
    "empty": 16,
    "corners": 17,
}

RMAT_SCALE = 8
RMAT_EDGE_FACTOR = 4
RMAT_PROBABILITIES = (0.57, 0.19, 0.19, 0.05)
RMAT_SEED = 1

SPECIAL_BF16 = (
    0x0000,  # +0
    0x8000,  # -0
    0x0001,  # subnormal
    0x807F,  # negative subnormal
    0x7F80,  # +inf
    0xFF80,  # -inf
    0x7FC0,  # quiet NaN
    0xFFA5,  # NaN with sign and payload
    0x7F7F,  # largest finite
    0x0080,  # smallest normal
    0x7D00,  # 2**123, products overflow
    0x0280,  # 2**-122, products flush
)


@dataclass
class Case:
    name: str
    title: str
    region_size: int
    a_rows: list
    b_rows: dict


# ----------------------------------------------------------------------------
# Value helpers
# ----------------------------------------------------------------------------

def random_bf16(rng, low=120, high=134):
    """Normal BF16 with an exponent field in [low, high] and a random sign."""
    return rng.getrandbits(1) << 15 | rng.randint(low, high) << 7 | rng.getrandbits(7)


def random_value(rng, special_rate):
    if rng.random() < special_rate:
        return SPECIAL_BF16[rng.randrange(len(SPECIAL_BF16))]
    return random_bf16(rng)


def random_b_row(rng, length, columns, special_rate=0.0):
    chosen = sorted(rng.sample(columns, length))
    return [(column, random_value(rng, special_rate)) for column in chosen]


def element(row, key, value, b_rows):
    return AElement(row, key, value, len(b_rows.get(key, ())))


def banded_b_rows(rng, keys, lengths, ways, band_width, b_rows):
    """B rows whose columns fall lower with every later pass of the row."""
    passes = model.plan_passes(lengths, ways)
    for number, assignment in enumerate(passes):
        low = (len(passes) - 1 - number) * band_width
        for way in assignment:
            if way is not PARTIAL:
                b_rows[keys[way]] = random_b_row(rng, lengths[way], range(low, low + band_width))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def smoke_like_case(name, title, b_seed):
    keys = [3, 7, 12, 20, 33, 41, 58, 64]
    lengths = [1, 4, 5, 2, 6, 3, 8, 7]
    rng = random.Random(b_seed)
    b_rows = {key: random_b_row(rng, length, range(32)) for key, length in zip(keys, lengths)}

    rng = random.Random(SEEDS["smoke"])
    shapes = [[3], [7, 12], [20, 33, 41], [58, 64, 3, 7], [12, 41, 58]]
    a_rows = []
    for index, shape in enumerate(shapes):
        a_rows.append([element(0x10 + index, key, random_bf16(rng), b_rows) for key in shape])
    return Case(name, title, 256, a_rows, b_rows)


def smoke_case(ways):
    return smoke_like_case("smoke", "five short rows, small B rows", SEEDS["smoke"])


def job2_case(ways):
    # Same A rows and line addresses as smoke, new columns and values.
    return smoke_like_case("job2", "smoke A rows on a new B matrix, run after a flush",
                           SEEDS["job2"])


def random_case(ways):
    rng = random.Random(SEEDS["random"])
    columns = list(range(0, 384)) + list(range(0xFF80, 0x10000))
    keys = rng.sample(range(0x10000), 101)
    big_key = keys.pop()

    # B rows, with negated copies of the first six
    b_rows = {}
    for index, key in enumerate(keys):
        if index < 6:
            length = rng.randint(1, 20)
        elif rng.random() < 0.1:
            length = 0
        else:
            length = rng.randint(1, 20)
        b_rows[key] = random_b_row(rng, length, columns, special_rate=0.03)
    for source, copy in zip(keys[:6], keys[6:12]):
        b_rows[copy] = [(column, value ^ 0x8000) for column, value in b_rows[source]]

    missing = rng.randrange(0x10000)
    b_rows[big_key] = [(column, random_bf16(rng)) for column in range(0x10000) if column != missing]

    row_numbers = rng.sample(range(0x10000), 61)
    a_rows = []

    # pairs that cancel exactly on ways 0 and 1
    for index in range(6):
        pair = [keys[index], keys[6 + index]]
        if index >= 3:
            pair.reverse()
        value = random_bf16(rng)
        a_rows.append([element(row_numbers[index], key, value, b_rows) for key in pair])

    for index in range(6, 60):
        chosen = rng.sample(keys, rng.randint(1, 12))
        row = row_numbers[index]
        a_rows.append([element(row, key, random_value(rng, 0.03), b_rows) for key in chosen])

    long_row = [big_key] + rng.sample(keys[12:], 2)
    a_rows.insert(30, [element(row_numbers[60], key, random_bf16(rng), b_rows) for key in long_row])
    return Case("random", "60 random rows and one B row of 65,535 elements", 256, a_rows, b_rows)


def multipass_case(ways):
    rng = random.Random(SEEDS["multipass"])
    b_rows = {}
    a_rows = []
    next_key = 0x100

    def add_row(lengths, band_width=None, column_count=64):
        nonlocal next_key
        keys = list(range(next_key, next_key + len(lengths)))
        next_key += len(lengths)
        if band_width:
            banded_b_rows(rng, keys, lengths, ways, band_width, b_rows)
        else:
            for key, length in zip(keys, lengths):
                b_rows[key] = random_b_row(rng, length, range(column_count))
        row = 0x40 + len(a_rows)
        a_rows.append([element(row, key, random_bf16(rng), b_rows) for key in keys])

    # equal lengths, so ties decide the selection
    add_row([rng.choice((2, 3, 5)) for _ in range(ways + 1)])

    # growing lengths, every late element evicts
    add_row(list(range(1, 2 * ways)))

    # later passes bring columns below the partial row
    add_row([rng.randint(1, 24) for _ in range(2 * ways)], band_width=24)
    add_row([rng.randint(1, 16) for _ in range(60)], band_width=18)

    # 300 elements are abandoned at 256 entries, 200 are not
    add_row([rng.randint(1, 4) for _ in range(300)])
    add_row([rng.randint(1, 3) for _ in range(200)], column_count=48)
    return Case("multipass", "rows of W+1, 2W-1, 2W, 60, 300 and 200 elements",
                256, a_rows, b_rows)


def windows_case(ways):
    rng = random.Random(SEEDS["windows"])
    region_size = 64
    b_rows = {}
    a_rows = []
    next_key = 0x800

    # (elements, shortest and longest B row, column range)
    shapes = [
        (ways + 1, 40, 48, 128),
        (ways + 4, 40, 44, 96),
        (2 * ways, 40, 56, 160),
        (24, 40, 40, 100),
        (40, 40, 44, 72),
        (100, 1, 4, 64),
        (region_size + ways - 1, 1, 4, 64),
        (region_size + ways - 2, 1, 2, 3),
    ]
    for count, shortest, longest, column_count in shapes:
        keys = list(range(next_key, next_key + count))
        next_key += count
        for key in keys:
            b_rows[key] = random_b_row(rng, rng.randint(shortest, longest), range(column_count))
        row = 0x200 + len(a_rows)
        a_rows.append([element(row, key, random_bf16(rng), b_rows) for key in keys])
    return Case("windows", "R 64, rows of two and more column windows, abandoned rows",
                region_size, a_rows, b_rows)


def workload_case(ways):
    matrix = rmat.symmetric_matrix(RMAT_SCALE, RMAT_EDGE_FACTOR, RMAT_PROBABILITIES, RMAT_SEED)
    a_rows = []
    for row, entries in matrix.items():
        a_rows.append([element(row, column, value, matrix) for column, value in entries])
    title = (f"C = A x A, symmetric R-MAT scale {RMAT_SCALE}, edge factor "
             f"{RMAT_EDGE_FACTOR}, a b c d {' '.join(map(str, RMAT_PROBABILITIES))}, "
             f"seed {RMAT_SEED}, no self loops, weights uniform over BF16 codes in [0.5, 2)")
    # 128-entry regions give each group two rows in passes, and the longest
    # row stores 73 elements, so none is abandoned
    return Case("workload", title, 128, a_rows, matrix)


def empty_case(ways):
    rng = random.Random(SEEDS["empty"])
    empty_keys = list(range(0x30, 0x30 + ways + 8))
    b_rows = {key: [] for key in empty_keys}
    b_rows[0x20] = random_b_row(rng, 3, range(16))
    b_rows[0x21] = random_b_row(rng, 5, range(16))
    shapes = [
        [(empty_keys[0], random_bf16(rng))],
        [(key, random_bf16(rng)) for key in empty_keys[1:4]],
        [(0x20, random_bf16(rng)), (0x21, random_bf16(rng))],
        [(key, random_bf16(rng)) for key in empty_keys[4:ways + 8]],
        [(empty_keys[0], 0x7FC0)],
    ]
    a_rows = []
    for index, shape in enumerate(shapes):
        row = 0x300 + index
        a_rows.append([element(row, key, value, b_rows) for key, value in shape])
    a_rows += corner_rows(ways, b_rows)
    return Case("empty", "rows whose B rows are all empty, one normal row, "
                "then blocks of single-pass rows on arithmetic corners", 256, a_rows, b_rows)


def corner_rows(ways, b_rows):
    """Blocks of 16 rows of exactly W elements, so element i is on way i.

    The dispatcher deals a block over the tiles, and every row of a block
    repeats its layout with new A values, so every tree node meets it.
    """
    rng = random.Random(SEEDS["corners"])
    a_rows = []
    next_key = 0x5000

    def new_b_row(entries):
        nonlocal next_key
        b_rows[next_key] = entries
        next_key += 1
        return next_key - 1

    def wide_row(length):
        return [(column, random_bf16(rng, 112, 142))
                for column in sorted(rng.sample(range(12), length))]

    def add_block(make_row):
        for _ in range(16):
            row = 0x8000 + len(a_rows)
            a_rows.append([element(row, key, value, b_rows) for key, value in make_row()])

    # Exponents over 60 binades, so products and sums round at every node
    for _ in range(2):
        keys = [new_b_row(wide_row(rng.randint(3, 10))) for _ in range(ways)]
        add_block(lambda keys=keys: [(key, random_bf16(rng, 112, 142)) for key in keys])

    # Special operands: NaN and infinite products on ways 0 and 1, sums past
    # the largest finite number on ways 2 and 3, infinity minus infinity on
    # ways 4 and 5, product overflow on way 6 and underflow on way 7
    special = new_b_row(random_b_row(rng, 6, range(12), special_rate=0.5))
    normal = new_b_row(wide_row(6))
    largest = [new_b_row([(column, 0x7F7F) for column in range(2, 8)]) for _ in range(2)]
    positive = new_b_row([(column, random_bf16(rng, 120, 134) & 0x7FFF) for column in range(4, 10)]
                         + [(10, 0x0000)])
    huge = new_b_row([(column, rng.choice((0x7D00, 0x7F00, 0x4000))) for column in range(0, 12, 2)])
    tiny = new_b_row([(column, rng.choice((0x0280, 0x0100, 0x0001, 0x807F))) for column in range(1, 12, 2)])
    number = 0

    def special_row():
        nonlocal number
        number += 1
        return [(special, random_bf16(rng)),
                (normal, SPECIAL_BF16[number % len(SPECIAL_BF16)]),
                (largest[0], 0x3F80),
                (largest[1], 0x3F80 if number % 2 else 0xBF80),
                (positive, 0x7F80),
                (positive, 0xFF80 if number % 4 else 0x7F80),
                (huge, rng.choice((0x7D00, 0x7F7F, 0x4000))),
                (tiny, rng.choice((0x0280, 0x0080, 0x3F80)))]

    if ways >= 8:
        add_block(special_row)
    return a_rows


CASES = (smoke_case, random_case, multipass_case, windows_case, workload_case,
         job2_case, empty_case)


# ----------------------------------------------------------------------------
# Column windows
# ----------------------------------------------------------------------------

def minimum_windows(elements, b_rows, ways, region_size):
    """Lower bound on the column windows that a row takes.

    Pass p of a window writes all of its partial row into the ring before
    pass p+1 reads it, so one window covers at most R-S columns of the
    partial row of every pass before the final one.
    """
    count = len(elements)
    if model.is_abandoned(count, ways, region_size):
        return 0
    if count <= ways:
        return 1
    ring = region_size - model.stored_count(count, ways)
    columns = set()
    windows = 1
    for assignment in model.plan_passes([item.length for item in elements], ways)[:-1]:
        for way in assignment:
            if way is not PARTIAL:
                columns.update(column for column, _ in b_rows.get(elements[way].column, ()))
        windows = max(windows, -(-len(columns) // ring))
    return windows


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def case_lines(case, ways):
    """Lines of the four files of one case, and its figures."""
    row_numbers = [elements[0].row for elements in case.a_rows]
    if len(set(row_numbers)) != len(row_numbers):
        raise ValueError(f"case {case.name} repeats an output row number")

    results = [model.compute_row(elements, case.b_rows, ways, case.region_size)
               for elements in case.a_rows]

    a_lines = []
    for elements in case.a_rows:
        for index, item in enumerate(elements):
            last = int(index == len(elements) - 1)
            a_lines.append(f"{last:01x}{item.word:016x}")

    lines = set()
    for elements in case.a_rows:
        for item in elements:
            lines.update((item.column, segment) for segment in range((item.length + 3) // 4))
    b_lines = []
    for key, segment in sorted(lines):
        words = case.b_rows[key][4 * segment:4 * segment + 4]
        fill = 0
        for index, (column, value) in enumerate(words):
            fill |= (column << 16 | value) << (32 * index)
        b_lines.append(f"{key << 14 | segment:08x}{fill:032x}")

    c_lines = []
    for result in results:
        for keep, last, data in model.row_beats(result):
            c_lines.append(f"{keep << 1 | last:01x}{data:016x}")

    merged = sum(item.length
                 for elements, result in zip(case.a_rows, results) if not result.abandoned
                 for item in elements)
    abandoned = sum(result.abandoned for result in results)
    meta = [len(a_lines), len(b_lines), len(c_lines), REGION_CODES[case.region_size],
            merged, ways, len(case.a_rows), abandoned]
    figures = {
        "rows": len(case.a_rows),
        "a": len(a_lines),
        "b": len(b_lines),
        "c": len(c_lines),
        "products": merged,
        "abandoned": abandoned,
        "windows": max(minimum_windows(elements, case.b_rows, ways, case.region_size)
                       for elements in case.a_rows),
    }
    files = {
        "meta": [f"{word:08x}" for word in meta],
        "a": a_lines,
        "b": b_lines,
        "c": c_lines,
    }
    return files, figures


def write_case(case, ways, directory):
    files, figures = case_lines(case, ways)
    for kind, lines in files.items():
        header = [f"// {case.name}.{kind}.hex  written by model/gen_cases.py, MERGE_WAYS {ways}",
                  f"// {case.title}"]
        text = "\n".join(header + lines) + "\n"
        (directory / f"{case.name}.{kind}.hex").write_text(text)
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--ways", type=int, default=8, help="MERGE_WAYS (default 8)")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases",
                        help="output folder (default tests/cases)")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args(argv)
    if not 2 <= arguments.ways <= 16:
        parser.error("--ways must be 2 to 16")

    arguments.out.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        case = build(arguments.ways)
        figures = write_case(case, arguments.ways, arguments.out)
        if arguments.quiet:
            continue
        print(f"{case.name:10s} R {case.region_size:3d}  rows {figures['rows']:4d}  "
              f"A {figures['a']:5d}  B lines {figures['b']:5d}  C {figures['c']:6d}  "
              f"products {figures['products']:6d}  abandoned {figures['abandoned']}  "
              f"windows >= {figures['windows']}")
        if case.name == "workload":
            nonzeros = sum(len(entries) for entries in case.b_rows.values())
            print(f"{'':10s} nonzeros {nonzeros}, rows {len(case.a_rows)}, "
                  f"products {figures['products']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
