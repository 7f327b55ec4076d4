# ----------------------------------------------------------------------------
# spgemm_model.py  Bit-exact reference model of the slice
# ----------------------------------------------------------------------------
"""Reference results of the slice, row by row.

Values are carried as integer bit patterns (BF16 in 16 bits, FP32 in 32 bits)
so that flush to zero, rounding and NaN handling are under our own control.
Rows are computed without column windows, because windows never change a
result.
"""

from dataclasses import dataclass

CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
REGION_SIZES = (64, 128, 256)
PARTIAL = "partial"


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_infinity(bits):
    return (bits & 0x7FFFFFFF) == INFINITY


def fp32_flush(bits):
    if (bits & 0x7F800000) == 0:
        return bits & 0x80000000
    return bits


def bf16_mul(a, b):
    """Exact product of two BF16 values as FP32."""
    sign = ((a ^ b) >> 15) & 1
    a_exponent = (a >> 7) & 0xFF
    b_exponent = (b >> 7) & 0xFF
    a_fraction = a & 0x7F
    b_fraction = b & 0x7F

    # special operands, subnormals taken as zero
    if (a_exponent == 0xFF and a_fraction) or (b_exponent == 0xFF and b_fraction):
        return CANONICAL_NAN
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0
    if a_exponent == 0xFF or b_exponent == 0xFF:
        if a_zero or b_zero:
            return CANONICAL_NAN
        return sign << 31 | INFINITY
    if a_zero or b_zero:
        return sign << 31

    # 8 x 8 bit significands give 15 or 16 bits, so no rounding
    product = (0x80 | a_fraction) * (0x80 | b_fraction)
    length = product.bit_length()
    exponent = a_exponent + b_exponent - 142 + length
    if exponent <= 0:
        return sign << 31
    if exponent >= 0xFF:
        return sign << 31 | INFINITY
    fraction = (product << (24 - length)) & 0x7FFFFF
    return sign << 31 | exponent << 23 | fraction


def fp32_add(a, b):
    """FP32 sum, round to nearest even, subnormals flushed to zero."""
    a = fp32_flush(a)
    b = fp32_flush(b)

    # special operands
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    if fp32_is_infinity(a) and fp32_is_infinity(b) and a != b:
        return CANONICAL_NAN
    if fp32_is_infinity(a):
        return a
    if fp32_is_infinity(b):
        return b
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    if a_zero and b_zero:
        return a & b
    if a_zero:
        return b
    if b_zero:
        return a

    # exact sum in units of 2**(base - 150)
    a_exponent = (a >> 23) & 0xFF
    b_exponent = (b >> 23) & 0xFF
    base = min(a_exponent, b_exponent)
    a_value = (0x800000 | (a & 0x7FFFFF)) << (a_exponent - base)
    b_value = (0x800000 | (b & 0x7FFFFF)) << (b_exponent - base)
    if a >> 31:
        a_value = -a_value
    if b >> 31:
        b_value = -b_value
    total = a_value + b_value
    if total == 0:
        return 0

    # flush below the smallest normal, sign of the exact sum
    sign = int(total < 0)
    magnitude = abs(total)
    length = magnitude.bit_length()
    exponent = base + length - 24
    if exponent <= 0:
        return sign << 31

    # round to 24 significant bits, nearest even
    shift = length - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude - (significand << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand >> 24:
                significand >>= 1
                exponent += 1
    else:
        significand = magnitude << -shift
    if exponent >= 0xFF:
        return sign << 31 | INFINITY
    return sign << 31 | exponent << 23 | (significand & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Elements
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class AElement:
    row: int
    column: int
    value: int
    length: int

    @property
    def word(self):
        return self.row << 48 | self.column << 32 | self.value << 16 | self.length


@dataclass(frozen=True)
class RowResult:
    row: int
    elements: tuple
    abandoned: bool


def scale_b_row(element, b_rows):
    b_row = b_rows.get(element.column, ())
    if len(b_row) != element.length:
        raise ValueError(f"A element of row {element.row} gives length "
                         f"{element.length} for B row {element.column}, "
                         f"which holds {len(b_row)} elements")
    return [(column, bf16_mul(element.value, value)) for column, value in b_row]


# ----------------------------------------------------------------------------
# Pass grouping
# ----------------------------------------------------------------------------

def select_and_store(lengths, ways):
    """Running selection of a row longer than `ways` elements.

    Returns the selected elements in arrival order and the stored elements
    in the order in which they were stored.
    """
    selection = []
    stored = []
    for index, length in enumerate(lengths):
        if len(selection) < ways - 1:
            selection.append(index)
            continue
        shortest = min(selection, key=lambda chosen: (lengths[chosen], -chosen))
        if length > lengths[shortest]:
            selection.remove(shortest)
            stored.append(shortest)
            selection.append(index)
        else:
            stored.append(index)
    return selection, stored


def plan_passes(lengths, ways):
    """Way assignment of every pass, as lists of element indices.

    Entry w of a pass is the element on way w, or PARTIAL for the previous
    pass's partial row. Ways past the end of a list are empty.
    """
    if len(lengths) <= ways:
        return [list(range(len(lengths)))]

    selection, stored = select_and_store(lengths, ways)
    passes = [stored[:ways]]
    for start in range(ways, len(stored), ways - 1):
        passes.append([PARTIAL] + stored[start:start + ways - 1])
    passes.append([PARTIAL] + selection)
    return passes


def stored_count(element_count, ways):
    if element_count <= ways:
        return 0
    return element_count - (ways - 1)


def is_abandoned(element_count, ways, region_size):
    return element_count > ways and stored_count(element_count, ways) >= region_size


# ----------------------------------------------------------------------------
# Merge tree
# ----------------------------------------------------------------------------

def merge_pair(left, right):
    """One tree node: equal columns give left plus right."""
    merged = []
    i = 0
    j = 0
    while i < len(left) and j < len(right):
        left_column, left_value = left[i]
        right_column, right_value = right[j]
        if left_column < right_column:
            merged.append(left[i])
            i += 1
        elif right_column < left_column:
            merged.append(right[j])
            j += 1
        else:
            merged.append((left_column, fp32_add(left_value, right_value)))
            i += 1
            j += 1
    merged.extend(left[i:])
    merged.extend(right[j:])
    return merged


def merge_tree(streams):
    """Pairs inputs in way order, level by level; an odd last input moves up."""
    level = list(streams)
    while len(level) > 1:
        above = [merge_pair(level[i], level[i + 1]) for i in range(0, len(level) - 1, 2)]
        if len(level) % 2:
            above.append(level[-1])
        level = above
    return level[0]


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def compute_row(elements, b_rows, ways, region_size):
    """Result of one A row, given as its A elements in arrival order."""
    row = elements[0].row
    if any(element.row != row for element in elements):
        raise ValueError(f"A row {row} carries elements of another output row")
    if region_size not in REGION_SIZES:
        raise ValueError(f"region size {region_size} is not one of {REGION_SIZES}")
    if is_abandoned(len(elements), ways, region_size):
        return RowResult(row, (), True)

    scaled = [scale_b_row(element, b_rows) for element in elements]
    partial = []
    for assignment in plan_passes([element.length for element in elements], ways):
        streams = [partial if way is PARTIAL else scaled[way] for way in assignment]
        streams += [[]] * (ways - len(streams))
        partial = merge_tree(streams)
    return RowResult(row, tuple(partial), False)


def row_beats(result):
    """C lane beats of one row as (keep, last, data)."""
    if not result.elements:
        return [(0, 1, result.row << 48)]
    beats = []
    final = len(result.elements) - 1
    for index, (column, value) in enumerate(result.elements):
        beats.append((1, int(index == final), result.row << 48 | column << 32 | value))
    return beats
