#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass
from fractions import Fraction
from typing import NamedTuple

PLANE_SIZE = 2048
LANES = 8
GROUPS = PLANE_SIZE // LANES
TILE_WIDTH = 256
TILE_HEIGHT = 128
TILES = 128
WINDOW_ROWS = 4
WINDOW_COLUMNS = 32
LAST_ROW_BASE = PLANE_SIZE - WINDOW_ROWS
LAST_WORD_BASE = PLANE_SIZE // 16 - 2
SUPPORTED_TAPS = (2, 4, 6)

FLAG_SPAN = 1 << 0
FLAG_SCALE = 1 << 1
FLAG_OFFSET = 1 << 2
FLAG_WINDOW = 1 << 3
FLAG_VSPLIT = 1 << 4
FLAG_TAIL = 1 << 5

ROW_UNIT = 1 << 18
SPAN_LIMIT_ROWS = 7
SCALE_LOW = 15 << 14
SCALE_HIGH = 17 << 14
OFFSET_LIMIT_ROWS = -8
TAIL_ROW = PLANE_SIZE - 1 - TILE_HEIGHT

# field pacing: cycles of one output row of both eyes at a group a cycle,
# core cycles between row pairs at the link rate, and the latencies allowed
ROW_PAIR_CYCLES = 2 * GROUPS
ARRIVAL_CYCLES = 645
PACING_LATENCY = 300

STILL_VECTORS = [(0, 0)] * TILES

COEFFICIENT_WIDTHS = (("a0", 24), ("a1", 20), ("a2", 20), ("b0", 24), ("b1", 20), ("b2", 20))
TIME_WIDTH = 12


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


@dataclass(frozen=True)
class FieldCoefficients:
    a0: int
    a1: int
    a2: int
    b0: int
    b1: int
    b2: int
    t: int

    def __post_init__(self):
        for name, bits in COEFFICIENT_WIDTHS:
            if not fits_signed(getattr(self, name), bits):
                raise ValueError(f"{name} = {getattr(self, name)} does not fit {bits} signed bits")
        if not 0 <= self.t < (1 << TIME_WIDTH):
            raise ValueError(f"t = {self.t} does not fit {TIME_WIDTH} unsigned bits")


def pack_field_coefficients(coefficients):
    word = 0
    position = 0
    for name, bits in COEFFICIENT_WIDTHS:
        word |= to_unsigned(getattr(coefficients, name), bits) << position
        position += bits
    return word | coefficients.t << position


def unpack_field_coefficients(word):
    values = {}
    position = 0
    for name, bits in COEFFICIENT_WIDTHS:
        values[name] = to_signed(word >> position, bits)
        position += bits
    values["t"] = (word >> position) & ((1 << TIME_WIDTH) - 1)
    return FieldCoefficients(**values)


# source position

def tile_index(x, y):
    return 8 * (y // TILE_HEIGHT) + x // TILE_WIDTH


def position_sums(coefficients, x, y, mvx, mvy):
    u_sum = coefficients.a0 * 64 + coefficients.a1 * x + coefficients.a2 * y + coefficients.t * mvx
    v_sum = coefficients.b0 * 64 + coefficients.b1 * x + coefficients.b2 * y + coefficients.t * mvy
    assert fits_signed(u_sum, 34) and fits_signed(v_sum, 34)
    return u_sum, v_sum


def round_position(position_sum):
    rounded = (position_sum + 2048) >> 12
    return rounded >> 6, rounded & 63


def rounded_row(v_sum):
    return round_position(v_sum)[0]


# taps

def tap_columns(u_int, taps):
    return tuple(clamp(u_int - taps // 2 + 1 + j, 0, PLANE_SIZE - 1) for j in range(taps))


def tap_rows(v_int):
    return tuple(clamp(v_int - 1 + i, 0, PLANE_SIZE - 1) for i in range(4))


def row_base(v_int):
    return clamp(v_int - 1, 0, LAST_ROW_BASE)


class LanePosition(NamedTuple):
    x: int
    u_int: int
    u_phase: int
    v_int: int
    v_phase: int
    columns: tuple
    rows: tuple
    row_base: int


def lane_position(coefficients, vectors, x, y, taps):
    mvx, mvy = vectors[tile_index(x, y)]
    u_sum, v_sum = position_sums(coefficients, x, y, mvx, mvy)
    u_int, u_phase = round_position(u_sum)
    v_int, v_phase = round_position(v_sum)
    return LanePosition(x, u_int, u_phase, v_int, v_phase,
                        tap_columns(u_int, taps), tap_rows(v_int), row_base(v_int))


class GroupWindow(NamedTuple):
    word_base: int
    row_bases: tuple
    flags: int


def group_window(coefficients, vectors, group, y, taps):
    first = lane_position(coefficients, vectors, LANES * group, y, taps)
    last = lane_position(coefficients, vectors, LANES * group + LANES - 1, y, taps)
    column_min = min(first.columns[0], last.columns[0])
    column_max = max(first.columns[-1], last.columns[-1])
    word_base = min(column_min // 16, LAST_WORD_BASE)

    flags = 0
    if column_max > 16 * word_base + WINDOW_COLUMNS - 1:
        flags |= FLAG_WINDOW
    if first.row_base == last.row_base:
        row_bases = (first.row_base,)
    else:
        row_bases = (first.row_base, last.row_base)
        if abs(first.row_base - last.row_base) > 1:
            flags |= FLAG_VSPLIT
    return GroupWindow(word_base, row_bases, flags)


# weights

def cubic_weights(phase):
    p = phase
    w0 = (-p ** 3 + 128 * p ** 2 - 4096 * p + 1024) // 2048
    w2 = (-3 * p ** 3 + 256 * p ** 2 + 4096 * p + 1024) // 2048
    w3 = (p ** 3 - 64 * p ** 2 + 1024) // 2048
    w1 = 256 - w0 - w2 - w3
    return (w0, w1, w2, w3)


def linear_weights(phase):
    return (256 - 4 * phase, 4 * phase)


# six-point kernel of R. G. Keys, "Cubic convolution interpolation for digital
# image processing", IEEE Trans. ASSP 29(6), 1981
def keys_six_kernel(distance):
    s = abs(Fraction(distance))
    if s < 1:
        return Fraction(4, 3) * s ** 3 - Fraction(7, 3) * s ** 2 + 1
    if s < 2:
        return Fraction(-7, 12) * s ** 3 + 3 * s ** 2 - Fraction(59, 12) * s + Fraction(5, 2)
    if s < 3:
        return Fraction(1, 12) * s ** 3 - Fraction(2, 3) * s ** 2 + Fraction(7, 4) * s - Fraction(3, 2)
    return Fraction(0)


def keys_six_weights(phase):
    weights = [math.floor(256 * keys_six_kernel(Fraction(phase, 64) + 2 - j) + Fraction(1, 2))
               for j in range(6)]
    weights[2] = 256 - sum(weights) + weights[2]
    return tuple(weights)


def horizontal_weights(phase, taps):
    if taps == 2:
        return linear_weights(phase)
    if taps == 4:
        return cubic_weights(phase)
    if taps == 6:
        return keys_six_weights(phase)
    raise ValueError(f"H_TAPS = {taps} is not supported")


# filter

def filter_sample(source, rows, columns, vertical, horizontal):
    total = 0
    for column, horizontal_weight in zip(columns, horizontal):
        vertical_sum = sum(weight * source(row, column) for row, weight in zip(rows, vertical))
        total += horizontal_weight * ((vertical_sum + 8) >> 4)
    return clamp((total + 2048) >> 12, 0, 255)


def warp_sample(coefficients, vectors, source, x, y, taps, lost_rows=frozenset()):
    window = group_window(coefficients, vectors, x // LANES, y, taps)
    lane = lane_position(coefficients, vectors, x, y, taps)

    read_base = lane.row_base if lane.row_base in window.row_bases else window.row_bases[-1]
    column_base = 16 * window.word_base
    rows = tuple(read_base + clamp(row - read_base, 0, WINDOW_ROWS - 1) for row in lane.rows)
    columns = tuple(column_base + clamp(column - column_base, 0, WINDOW_COLUMNS - 1)
                    for column in lane.columns)

    if any(row in lost_rows for row in rows):
        return 0
    return filter_sample(source, rows, columns, cubic_weights(lane.v_phase),
                         horizontal_weights(lane.u_phase, taps))


def direct_sample(coefficients, vectors, source, x, y, taps):
    lane = lane_position(coefficients, vectors, x, y, taps)
    return filter_sample(source, lane.rows, lane.columns, cubic_weights(lane.v_phase),
                         horizontal_weights(lane.u_phase, taps))


# per-field checks and needed rows

def mvy_extremes(vectors):
    values = [mvy for _, mvy in vectors]
    return min(values), max(values)


def extreme_columns(coefficients):
    if coefficients.b1 >= 0:
        return 0, PLANE_SIZE - 1
    return PLANE_SIZE - 1, 0


def v_extremes(coefficients, vectors, y):
    low_x, high_x = extreme_columns(coefficients)
    mvy_low, mvy_high = mvy_extremes(vectors)
    v_low = position_sums(coefficients, low_x, y, 0, mvy_low)[1]
    v_high = position_sums(coefficients, high_x, y, 0, mvy_high)[1]
    return v_low, v_high


def field_flags(coefficients, vectors):
    v_low, v_high = v_extremes(coefficients, vectors, 0)
    flags = 0
    if v_high - v_low > SPAN_LIMIT_ROWS * ROW_UNIT:
        flags |= FLAG_SPAN
    if not SCALE_LOW <= coefficients.b2 <= SCALE_HIGH:
        flags |= FLAG_SCALE
    if v_low >> 18 < OFFSET_LIMIT_ROWS:
        flags |= FLAG_OFFSET
    if output_row_range(coefficients, vectors, TAIL_ROW)[1] == PLANE_SIZE - 1:
        flags |= FLAG_TAIL
    return flags


def group_flags(coefficients, vectors, taps, rows=range(PLANE_SIZE)):
    flags = 0
    for y in rows:
        for group in range(GROUPS):
            flags |= group_window(coefficients, vectors, group, y, taps).flags
    return flags


# the low bound is clamped to the last window row base (2044), not to 2047.
# a higher bound would release rows that the bottom groups still read, and
# their reads would never be issued.
def output_row_range(coefficients, vectors, y):
    v_low, v_high = v_extremes(coefficients, vectors, y)
    low = clamp(rounded_row(v_low) - 1, 0, LAST_ROW_BASE)
    high = clamp(rounded_row(v_high) + 2, 0, PLANE_SIZE - 1)
    return low, high


def needed_rows(coefficients, vectors):
    first = output_row_range(coefficients, vectors, 0)[0]
    last = output_row_range(coefficients, vectors, PLANE_SIZE - 1)[1]
    return first, last


def release_bound(coefficients, vectors, y):
    return output_row_range(coefficients, vectors, y)[0]


# output rows that wait on the plane's last row
def tail_rows(coefficients, vectors):
    return sum(1 for y in range(PLANE_SIZE)
               if output_row_range(coefficients, vectors, y)[1] == PLANE_SIZE - 1)


# output rows read before the released mark first rises
def head_rows(coefficients, vectors):
    first = needed_rows(coefficients, vectors)[0]
    return next(y for y in range(PLANE_SIZE) if release_bound(coefficients, vectors, y) > first)


def strip_occupancy(coefficients, vectors, row_cycles=585, arrival_cycles=645):
    first, last = needed_rows(coefficients, vectors)
    released = first
    time = 0
    peak = 0
    for y in range(PLANE_SIZE):
        low, high = output_row_range(coefficients, vectors, y)
        start = max(time, (max(high, first) - first) * arrival_cycles)
        arrived = min(last - first + 1, start // arrival_cycles + 1)
        peak = max(peak, first + arrived - released)
        released = max(released, low)
        time = start + row_cycles
    return peak


# header check byte and headers

CONTROL_BYTES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)
COMMA_BYTE = 0xBC
MARKER_BYTE = 0x7C
IDLE_WORD = ((COMMA_BYTE, True), (0x50, False))

PACKET_NULL = 0x00
PACKET_ROW = 0x01
PACKET_MOTION = 0x02


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


class Header(NamedTuple):
    packet_type: int
    eye: int
    color: int
    field: int
    parity: int
    row: int


def build_header(packet_type, eye=0, color=0, field=0, parity=0, row=0):
    body = bytes([packet_type,
                  eye | color << 1 | field << 3 | parity << 6,
                  row & 0xFF,
                  (row >> 8) & 0x07,
                  0, 0, 0])
    return body + bytes([crc8(body)])


def lane_word(first_byte, first_k, second_byte, second_k, error=False):
    return first_byte | int(first_k) << 8 | second_byte << 9 | int(second_k) << 17 | int(error) << 18


def split_lane_word(word):
    return (word & 0xFF, bool(word >> 8 & 1), word >> 9 & 0xFF, bool(word >> 17 & 1), bool(word >> 18 & 1))


def header_column(header):
    return [lane_word(MARKER_BYTE, True, header[lane], False) for lane in range(LANES)]


def check_header(words):
    header = bytes(split_lane_word(word)[2] for word in words)
    for word in words:
        _, _, _, second_k, error = split_lane_word(word)
        if second_k or error:
            return None
    if crc8(header[:7]) != header[7]:
        return None
    if header[0] not in (PACKET_NULL, PACKET_ROW, PACKET_MOTION):
        return None
    fields = Header(header[0], header[1] & 1, header[1] >> 1 & 3, header[1] >> 3 & 7,
                    header[1] >> 6 & 1, header[2] | (header[3] & 7) << 8)
    if fields.packet_type == PACKET_ROW and (fields.field > 5 or fields.color != fields.field % 3):
        return None
    return fields


# 8b/10b of IEEE 802.3 clause 36. sub-blocks are written abcdei and fghj, in
# pairs for negative and positive running disparity. a symbol value holds bit a
# in bit 0, since bit a is sent first.

SIX_BIT_DATA = (
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
)
SIX_BIT_K28 = ("001111", "110000")
FOUR_BIT_DATA = (
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
)
FOUR_BIT_ALTERNATE = ("0111", "1000")
FOUR_BIT_CONTROL = (
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
)


def _column(disparity):
    return 0 if disparity < 0 else 1


def _block_disparity(bits, disparity):
    ones = bits.count("1")
    half = len(bits) // 2
    if ones > half or bits in ("000111", "0011"):
        return 1
    if ones < half or bits in ("111000", "1100"):
        return -1
    return disparity


def _symbol_value(bits):
    return sum(int(bit) << position for position, bit in enumerate(bits))


def _symbol_bits(value):
    return "".join(str(value >> position & 1) for position in range(10))


def symbol_disparity(value, disparity):
    bits = _symbol_bits(value)
    return _block_disparity(bits[6:], _block_disparity(bits[:6], disparity))


def encode_symbol(byte, control, disparity):
    low = byte & 0x1F
    high = byte >> 5
    if control:
        if byte not in CONTROL_BYTES:
            raise ValueError(f"K{low}.{high} is not a control code")
        six = (SIX_BIT_K28 if low == 28 else SIX_BIT_DATA[low])[_column(disparity)]
        middle = _block_disparity(six, disparity)
        four = FOUR_BIT_CONTROL[high][_column(middle)]
    else:
        six = SIX_BIT_DATA[low][_column(disparity)]
        middle = _block_disparity(six, disparity)
        alternate = (middle < 0 and low in (17, 18, 20)) or (middle > 0 and low in (11, 13, 14))
        four = (FOUR_BIT_ALTERNATE if high == 7 and alternate else FOUR_BIT_DATA[high])[_column(middle)]
    return _symbol_value(six + four), _block_disparity(four, middle)


def _decode_tables():
    tables = ({}, {})
    for disparity in (-1, 1):
        table = tables[_column(disparity)]
        for byte in range(256):
            table[encode_symbol(byte, False, disparity)[0]] = (byte, False)
        for byte in CONTROL_BYTES:
            value = encode_symbol(byte, True, disparity)[0]
            assert value not in table
            table[value] = (byte, True)
    return tables


DECODE_TABLES = _decode_tables()


class Symbol(NamedTuple):
    byte: int
    control: bool
    code_error: bool
    disparity_error: bool


# the byte of a symbol with a code error is not defined, and is given as 0
def decode_symbol(value, disparity):
    own = DECODE_TABLES[_column(disparity)]
    other = DECODE_TABLES[_column(-disparity)]
    after = symbol_disparity(value, disparity)
    if value in own:
        return Symbol(*own[value], False, False), after
    if value in other:
        return Symbol(*other[value], False, True), after
    return Symbol(0, False, True, False), after


def encode_word(first, second, disparity):
    first_value, disparity = encode_symbol(*first, disparity)
    second_value, disparity = encode_symbol(*second, disparity)
    return first_value | second_value << 10, disparity


def decode_word(bits, disparity):
    first, disparity = decode_symbol(bits & 0x3FF, disparity)
    second, disparity = decode_symbol(bits >> 10 & 0x3FF, disparity)
    error = first.code_error or first.disparity_error or second.code_error or second.disparity_error
    return lane_word(first.byte, first.control, second.byte, second.control, error), disparity


# pose port

def pose_tag(eye, field, parity):
    return eye << 4 | field << 1 | parity


def pack_pose_set(eye, field, parity, coefficients):
    tag = pose_tag(eye, field, parity) << 90
    beat0 = (tag
             | to_unsigned(coefficients.a0, 24) << 64
             | to_unsigned(coefficients.a1, 20) << 44
             | to_unsigned(coefficients.a2, 20) << 24
             | to_unsigned(coefficients.b0, 24))
    beat1 = (1 << 95 | tag
             | to_unsigned(coefficients.b1, 20) << 44
             | to_unsigned(coefficients.b2, 20) << 24
             | coefficients.t)
    return beat0, beat1


def unpack_pose_set(beat0, beat1):
    if beat0 >> 95 & 1 or not beat1 >> 95 & 1:
        raise ValueError("beats out of order")
    tag = beat0 >> 90 & 0x1F
    if beat1 >> 90 & 0x1F != tag:
        raise ValueError("beats of different sets")
    coefficients = FieldCoefficients(
        a0=to_signed(beat0 >> 64, 24), a1=to_signed(beat0 >> 44, 20),
        a2=to_signed(beat0 >> 24, 20), b0=to_signed(beat0, 24),
        b1=to_signed(beat1 >> 44, 20), b2=to_signed(beat1 >> 24, 20), t=beat1 & 0xFFF)
    return tag >> 4, tag >> 1 & 7, tag & 1, coefficients


# limits of the supported warp

def _window_fits(a1, taps):
    # u at lane 0 runs through every phase of 16 columns, each with and without
    # a carry out of the dropped fraction bits, which covers every rounding
    vectors = [(0, 0)] * TILES
    for step in range(16 * 64):
        for fraction in (0, 4095):
            u_sum = (512 * 64 + step) * 4096 + fraction - 2048
            coefficients = FieldCoefficients(a0=u_sum >> 6, a1=a1, a2=u_sum & 63,
                                             b0=100 << 12, b1=0, b2=0, t=0)
            if group_window(coefficients, vectors, 0, 1, taps).flags & FLAG_WINDOW:
                return False
    return True


def largest_horizontal_scale(taps):
    low, high = ROW_UNIT, (1 << 19) - 1
    if _window_fits(high, taps):
        return high
    while high - low > 1:
        middle = (low + high) // 2
        if _window_fits(middle, taps):
            low = middle
        else:
            high = middle
    return low


def rows_at_span_limit():
    rows = 0
    for fraction in range(0, ROW_UNIT, 512):
        v_low = fraction + (100 << 18)
        v_high = v_low + SPAN_LIMIT_ROWS * ROW_UNIT
        rows = max(rows, rounded_row(v_high) + 2 - (rounded_row(v_low) - 1) + 1)
    return rows


def _occupancy_case(b0_rows, b2):
    coefficients = FieldCoefficients(a0=0, a1=ROW_UNIT, a2=0, b0=round(b0_rows * 4096),
                                     b1=round(SPAN_LIMIT_ROWS * ROW_UNIT / (PLANE_SIZE - 1)),
                                     b2=round(b2 * ROW_UNIT), t=0)
    return strip_occupancy(coefficients, [(0, 0)] * TILES)


def _plain_field(b0, b2):
    return FieldCoefficients(a0=0, a1=ROW_UNIT, a2=0, b0=b0, b1=0, b2=b2, t=0)


def tail_bound_b0(b2):
    low, high = -ROW_UNIT, 600 * 4096
    while high - low > 1:
        middle = (low + high) // 2
        if field_flags(_plain_field(middle, b2), STILL_VECTORS) & FLAG_TAIL:
            high = middle
        else:
            low = middle
    return low


def limit_report():
    lines = ["window: largest horizontal step a1 with every group inside 32 columns"]
    for taps in SUPPORTED_TAPS:
        a1 = largest_horizontal_scale(taps)
        note = " (largest Q2.18 value)" if a1 == (1 << 19) - 1 else ""
        lines.append(f"  H_TAPS {taps}: a1 = {a1} / 2^18 = {a1 / ROW_UNIT:.4f}{note}")
    lines.append("  specification: 1.85 at H_TAPS 4, 1.57 at H_TAPS 6")

    rows = rows_at_span_limit()
    lines.append("span: source rows that one output row needs at a span of 7 rows")
    lines.append(f"  {rows} rows, {16 - rows} slots free (specification: at most 12, 4 free)")

    lines.append("scale: 585 / b2 cycles per source row against 645 per arriving row")
    lines.append(f"  output keeps up while b2 >= 585 / 645 = {585 / 645:.4f}")
    lines.append(f"  at b2 = 15/16 it takes {585 * 16 / 15:.1f} cycles per source row")
    for b2 in (0.9, 15 / 16, 1.0, 17 / 16):
        lines.append(f"  peak strip rows, offset 0, span 7, b2 {b2:.4f}: {_occupancy_case(0.0, b2)}")

    lines.append("offset: peak strip rows with floor(Vlo) at y = 0 held at the top edge")
    for offset in (-8, -10, -12):
        for b2 in (15 / 16, 1.0, 17 / 16):
            lines.append(f"  floor(Vlo) {offset}, span 7, b2 {b2:.4f}: {_occupancy_case(float(offset), b2)}")
    lines.append("  specification: at most 12 slots at floor(Vlo) = -8")

    lines.append("tail: output rows that read row 2047 with b0 at the bound, then one unit past it")
    for b2 in (SCALE_LOW, ROW_UNIT, SCALE_HIGH):
        b0 = tail_bound_b0(b2)
        rows = [tail_rows(_plain_field(b0 + step, b2), STILL_VECTORS) for step in (0, 1)]
        lines.append(f"  b2 {b2 / ROW_UNIT:.4f}: b0 {b0 / 4096:.4f} rows, {rows[0]} rows; {rows[1]} rows")
    head = head_rows(_plain_field(OFFSET_LIMIT_ROWS * 4096, SCALE_LOW), STILL_VECTORS)
    lines.append(f"pacing: the next field's released mark first rises at output row {head}"
                 " (floor(Vlo) -8, b2 15/16)")
    gap = (TILE_HEIGHT + 1 + head) * ROW_PAIR_CYCLES + PACING_LATENCY - 16 * ARRIVAL_CYCLES
    lines.append(f"  least gap ({TILE_HEIGHT + 1} + {head}) x {ROW_PAIR_CYCLES} + {PACING_LATENCY}"
                 f" - 16 x {ARRIVAL_CYCLES} = {gap} ns (specification: 64 us)")
    period = 1e9 / 720
    lowest = PLANE_SIZE * ARRIVAL_CYCLES * (1 + 600e-6)
    lines.append(f"  720 fields/s: period {period:.0f} ns, rows {PLANE_SIZE * ARRIVAL_CYCLES} ns at the link rate,"
                 f" {lowest:.0f} ns at its lowest, gap left {period - lowest:.0f} ns")
    return lines


# command line

def _parse_number(text):
    return int(text, 0)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Reference model of the warp engine.")
    commands = parser.add_subparsers(dest="command", required=True)

    weights = commands.add_parser("weights", help="print the filter weights of every phase")
    weights.add_argument("--taps", type=int, default=4, choices=SUPPORTED_TAPS)

    header = commands.add_parser("header", help="print the eight bytes of a header column")
    header.add_argument("type", choices=("null", "row", "motion"))
    header.add_argument("--eye", type=int, default=0)
    header.add_argument("--color", type=int, default=0)
    header.add_argument("--field", type=int, default=0)
    header.add_argument("--parity", type=int, default=0)
    header.add_argument("--row", type=_parse_number, default=0)

    symbol = commands.add_parser("symbol", help="print the 10-bit codes of a byte")
    symbol.add_argument("byte", type=_parse_number)
    symbol.add_argument("--control", action="store_true")

    commands.add_parser("limits", help="print the supported-warp figures")

    options = parser.parse_args(arguments)

    if options.command == "weights":
        for phase in range(64):
            print(phase, " ".join(f"{w:4d}" for w in horizontal_weights(phase, options.taps)))
    elif options.command == "header":
        packet_type = {"null": PACKET_NULL, "row": PACKET_ROW, "motion": PACKET_MOTION}[options.type]
        data = build_header(packet_type, options.eye, options.color, options.field,
                            options.parity, options.row)
        print(" ".join(f"{byte:02x}" for byte in data))
    elif options.command == "symbol":
        for disparity in (-1, 1):
            value, after = encode_symbol(options.byte, options.control, disparity)
            bits = _symbol_bits(value)
            print(f"RD{'-+'[_column(disparity)]} {bits[:6]} {bits[6:]} RD{'-+'[_column(after)]}")
    elif options.command == "limits":
        print("\n".join(limit_report()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
