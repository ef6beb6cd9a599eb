import sys
from pathlib import Path

import pytest

import warp_model as model

ROOT = Path(__file__).resolve().parents[1]
ONE = model.ROW_UNIT
IDENTITY = model.FieldCoefficients(a0=0, a1=ONE, a2=0, b0=0, b1=0, b2=ONE, t=0)
STILL = [(0, 0)] * model.TILES


def image(row, col):
    return (7 * row + 3 * col + ((row * col) >> 3)) % 256


def shifted(columns=0.0, rows=0.0, **changes):
    values = dict(a0=round(columns * 4096), a1=ONE, a2=0, b0=round(rows * 4096), b1=0, b2=ONE, t=0)
    values.update(changes)
    return model.FieldCoefficients(**values)


# weights

@pytest.mark.parametrize("phase", [0, 16, 32, 48, 63])
@pytest.mark.parametrize("taps", model.SUPPORTED_TAPS)
def test_weights_sum_to_256(phase, taps):
    assert sum(model.cubic_weights(phase)) == 256
    assert sum(model.horizontal_weights(phase, taps)) == 256


def test_cubic_weights_by_hand():
    assert model.cubic_weights(0) == (0, 256, 0, 0)
    assert model.cubic_weights(32) == (-16, 144, 144, -16)
    assert model.cubic_weights(16) == (-18, 222, 58, -6)


def test_linear_weights_by_hand():
    assert model.horizontal_weights(0, 2) == (256, 0)
    assert model.horizontal_weights(16, 2) == (192, 64)


def test_keys_six_weights_by_hand():
    # k(0.5) = 7/12, k(1.5) = -3/32, k(2.5) = 1/96
    assert model.horizontal_weights(0, 6) == (0, 0, 256, 0, 0, 0)
    assert model.horizontal_weights(32, 6) == (3, -24, 149, 149, -24, 3)


def test_weights_fit_q2_8():
    for taps in model.SUPPORTED_TAPS:
        for phase in range(64):
            assert all(-512 <= weight < 512 for weight in model.horizontal_weights(phase, taps))


def test_unsupported_taps():
    with pytest.raises(ValueError):
        model.horizontal_weights(0, 3)


# coordinates

def test_round_position_by_hand():
    assert model.round_position(3 * ONE + ONE // 2) == (3, 32)
    assert model.round_position(2047) == (0, 0)
    assert model.round_position(2048) == (0, 1)
    assert model.round_position(-2048) == (0, 0)
    assert model.round_position(-2049) == (-1, 63)


def test_position_sum_terms():
    coefficients = model.FieldCoefficients(a0=4096, a1=ONE, a2=ONE // 2, b0=-4096, b1=0, b2=ONE, t=2048)
    u_sum, v_sum = model.position_sums(coefficients, 10, 4, 64, -128)
    assert u_sum == (1 + 10 + 2 + 0.5) * ONE
    assert v_sum == (-1 + 4 - 1) * ONE


def test_tile_index():
    assert model.tile_index(0, 0) == 0
    assert model.tile_index(255, 127) == 0
    assert model.tile_index(256, 0) == 1
    assert model.tile_index(2047, 2047) == 127


def test_tap_positions():
    assert model.tap_columns(100, 2) == (100, 101)
    assert model.tap_columns(100, 4) == (99, 100, 101, 102)
    assert model.tap_columns(100, 6) == (98, 99, 100, 101, 102, 103)
    assert model.tap_columns(-1, 4) == (0, 0, 0, 1)
    assert model.tap_rows(2047) == (2046, 2047, 2047, 2047)
    assert model.row_base(2047) == 2044
    assert model.row_base(-3) == 0


# samples

@pytest.mark.parametrize("taps", model.SUPPORTED_TAPS)
def test_identity_warp_returns_source(taps):
    for x, y in [(0, 0), (1, 0), (7, 3), (1000, 517), (2047, 0), (2040, 2047), (2047, 2047)]:
        assert model.warp_sample(IDENTITY, STILL, image, x, y, taps) == image(y, x)


def test_edges_clamp_to_edge_samples():
    left_above = shifted(columns=-20, rows=-20)
    right_below = shifted(columns=20, rows=20)
    for x in range(8):
        assert model.warp_sample(left_above, STILL, image, x, 3, 4) == image(0, 0)
    for x in range(2040, 2048):
        assert model.warp_sample(right_below, STILL, image, x, 2040, 4) == image(2047, 2047)


def test_output_clamps_to_byte_range():
    def ridge(row, col):
        return 255 if col in (1001, 1002) else 0

    def trough(row, col):
        return 255 - ridge(row, col)

    half = shifted(columns=1001.5)
    assert model.direct_sample(half, STILL, ridge, 0, 50, 4) == 255
    assert model.direct_sample(half, STILL, trough, 0, 50, 4) == 0


def test_motion_vector_scaled_by_time_offset():
    # t = 1/2 and mvx = 8 samples move the source by 4 columns
    coefficients = shifted(t=2048)
    vectors = [(8 * 64, 0)] * model.TILES
    assert model.warp_sample(coefficients, vectors, image, 300, 40, 4) == image(40, 304)


def test_lost_row_gives_zero():
    lost = frozenset([5])
    for y in (3, 4, 5, 6):
        assert model.warp_sample(IDENTITY, STILL, image, 10, y, 4, lost) == 0
    assert model.warp_sample(IDENTITY, STILL, image, 10, 2, 4, lost) == image(2, 10)
    assert model.warp_sample(IDENTITY, STILL, image, 10, 7, 4, lost) == image(7, 10)


def test_group_with_two_reads():
    # half a row per column gives lane row bases 10, 10, 11, 11, 12, 12, 13, 13
    coefficients = shifted(columns=500, rows=11, b1=ONE // 2)
    window = model.group_window(coefficients, STILL, 0, 0, 4)
    assert window.row_bases == (10, 13)
    assert window.flags == model.FLAG_VSPLIT

    lane = model.lane_position(coefficients, STILL, 2, 0, 4)
    assert lane.row_base == 11
    expected = model.filter_sample(image, (13, 13, 13, 14), lane.columns,
                                   model.cubic_weights(lane.v_phase),
                                   model.horizontal_weights(lane.u_phase, 4))
    assert model.warp_sample(coefficients, STILL, image, 2, 0, 4) == expected


def test_window_flag():
    assert model.group_window(shifted(columns=16), STILL, 0, 0, 4).flags == 0
    wide = shifted(columns=16, a1=2 * ONE - 1)
    assert model.group_window(wide, STILL, 0, 0, 4).flags == model.FLAG_WINDOW
    assert model.group_window(wide, STILL, 0, 0, 2).flags == 0


def test_last_word_base():
    window = model.group_window(shifted(columns=30), STILL, model.GROUPS - 1, 0, 4)
    assert window.word_base == 126
    assert window.flags == 0


# per-field checks

def test_field_flags():
    assert model.field_flags(IDENTITY, STILL) == 0
    assert model.field_flags(shifted(b2=15 << 14), STILL) == 0
    assert model.field_flags(shifted(b2=(15 << 14) - 1), STILL) == model.FLAG_SCALE
    assert model.field_flags(shifted(b2=(17 << 14) + 1), STILL) == model.FLAG_SCALE
    assert model.field_flags(shifted(rows=-8), STILL) == 0
    assert model.field_flags(shifted(b0=-8 * 4096 - 1), STILL) == model.FLAG_OFFSET

    # 7 rows across the plane from b1, then one raw unit more from a vector
    b1 = 7 * ONE // 2047
    assert model.field_flags(shifted(b1=b1), STILL) == 0
    vectors = list(STILL)
    vectors[5] = (0, 1)
    spare = 7 * ONE - 2047 * b1
    assert model.field_flags(shifted(b1=b1, t=spare + 1), vectors) == model.FLAG_SPAN


def test_tail_flag():
    # output row 1919 at rounded row 2044 reads up to row 2046
    bound = 126 * 4096 - 33
    assert model.field_flags(shifted(b0=bound), STILL) == 0
    assert model.field_flags(shifted(b0=bound + 1), STILL) == model.FLAG_TAIL
    assert model.tail_rows(shifted(b0=bound), STILL) == 128
    assert model.tail_rows(shifted(b0=bound + 1), STILL) == 129
    assert model.tail_bound_b0(ONE) == bound

    # fields of the field pacing's figures
    assert model.field_flags(shifted(rows=16, b2=17 << 14), STILL) == model.FLAG_TAIL
    assert model.field_flags(shifted(rows=5, b2=17 << 14), STILL) == 0
    assert model.field_flags(shifted(rows=245, b2=15 << 14), STILL) == 0

    # the column and the vector that give the largest row
    vectors = list(STILL)
    vectors[100] = (0, 128)
    assert model.field_flags(shifted(b0=bound - 4096, t=2049), vectors) == model.FLAG_TAIL
    assert model.field_flags(shifted(b0=bound - 4096, t=2048), vectors) == 0
    assert model.field_flags(shifted(b0=bound - 4096, b1=128), STILL) == 0
    assert model.field_flags(shifted(b0=bound - 4096, b1=129), STILL) == model.FLAG_TAIL
    assert model.field_flags(shifted(b0=bound - 4096, b1=-129), STILL) == 0


def test_head_rows():
    assert model.head_rows(shifted(rows=-8, b2=15 << 14), STILL) == 11
    assert model.head_rows(IDENTITY, STILL) == 2
    assert model.head_rows(shifted(rows=20), STILL) == 1


def test_needed_rows():
    assert model.needed_rows(IDENTITY, STILL) == (0, 2047)
    assert model.needed_rows(shifted(rows=20), STILL) == (19, 2047)
    assert model.needed_rows(shifted(rows=-20), STILL) == (0, 2029)
    assert model.needed_rows(shifted(rows=2.5, b2=ONE // 2), STILL) == (1, 1028)

    # fields of the bench's lost_field and stall_fields runs, whose rows are
    # all lost when none of them reaches the strip
    assert model.needed_rows(shifted(rows=1899.5, b2=15 << 14), STILL) == (1898, 2047)
    assert model.needed_rows(shifted(rows=1.5, b2=0), STILL) == (0, 3)
    assert model.needed_rows(shifted(rows=1.75, b2=0), STILL) == (0, 3)


def test_release_bound():
    assert model.release_bound(IDENTITY, STILL, 0) == 0
    assert model.release_bound(IDENTITY, STILL, 100) == 99
    assert model.release_bound(IDENTITY, STILL, 2047) == 2044
    assert model.release_bound(shifted(rows=-20), STILL, 100) == 79


def test_release_never_passes_a_row_base():
    coefficients = shifted(rows=4.5, b1=3, t=1000)
    vectors = [(0, (tile * 29) % 97 - 48) for tile in range(model.TILES)]
    for y in range(1900, 2048, 7):
        bound = model.release_bound(coefficients, vectors, y)
        for group in range(0, model.GROUPS, 17):
            window = model.group_window(coefficients, vectors, group, y, 4)
            assert min(window.row_bases) >= bound


# headers

def test_crc_by_hand():
    assert model.crc8(b"123456789") == 0xF4
    assert model.crc8(bytes([0x01])) == 0x07
    assert model.crc8(bytes(7)) == 0x00
    assert model.build_header(model.PACKET_ROW, row=5) == bytes([1, 0, 5, 0, 0, 0, 0, 0x32])


def test_header_round_trip():
    header = model.build_header(model.PACKET_ROW, eye=1, color=2, field=5, parity=1, row=1234)
    assert model.check_header(model.header_column(header)) == \
        model.Header(model.PACKET_ROW, 1, 2, 5, 1, 1234)


def test_bad_headers():
    good = model.build_header(model.PACKET_ROW, color=1, field=4, row=7)
    assert model.check_header(model.header_column(good)) is not None

    wrong_check = good[:7] + bytes([good[7] ^ 1])
    assert model.check_header(model.header_column(wrong_check)) is None
    assert model.check_header(model.header_column(model.build_header(3))) is None
    assert model.check_header(model.header_column(
        model.build_header(model.PACKET_ROW, color=2, field=4))) is None
    assert model.check_header(model.header_column(
        model.build_header(model.PACKET_ROW, color=0, field=6))) is None

    column = model.header_column(good)
    column[3] |= 1 << 17
    assert model.check_header(column) is None
    column = model.header_column(good)
    column[6] |= 1 << 18
    assert model.check_header(column) is None


def test_reserved_and_other_types_unchecked():
    motion = model.build_header(model.PACKET_MOTION, color=2, field=4, parity=1)
    assert model.check_header(model.header_column(motion)).parity == 1
    body = bytearray(model.build_header(model.PACKET_NULL)[:7])
    body[5] = 0xA5
    assert model.check_header(model.header_column(bytes(body) + bytes([model.crc8(body)]))) is not None


# 8b/10b

def code(text):
    return sum(int(bit) << position for position, bit in enumerate(text.replace(" ", "")))


def test_known_codes():
    assert model.encode_symbol(0xBC, True, -1) == (code("001111 1010"), 1)
    assert model.encode_symbol(0xBC, True, 1) == (code("110000 0101"), -1)
    assert model.encode_symbol(0x7C, True, -1) == (code("001111 0011"), 1)
    assert model.encode_symbol(0x7C, True, 1) == (code("110000 1100"), -1)
    assert model.encode_symbol(0x50, False, -1) == (code("011011 0101"), 1)
    assert model.encode_symbol(0x00, False, -1) == (code("100111 0100"), -1)
    assert model.encode_symbol(0xB5, False, 1) == (code("101010 1010"), 1)
    assert model.encode_symbol(0xF1, False, -1) == (code("100011 0111"), 1)


@pytest.mark.parametrize("disparity", [-1, 1])
def test_data_round_trip(disparity):
    for byte in range(256):
        value, after = model.encode_symbol(byte, False, disparity)
        assert bin(value).count("1") in (4, 5, 6)
        symbol, decoded_after = model.decode_symbol(value, disparity)
        assert symbol == model.Symbol(byte, False, False, False)
        assert decoded_after == after


@pytest.mark.parametrize("disparity", [-1, 1])
def test_control_round_trip(disparity):
    for byte in model.CONTROL_BYTES:
        value, after = model.encode_symbol(byte, True, disparity)
        symbol, decoded_after = model.decode_symbol(value, disparity)
        assert symbol == model.Symbol(byte, True, False, False)
        assert decoded_after == after


def test_no_comma_or_long_run_in_data():
    # a comma or a run of six can only span two symbols, so every pair is enough
    for disparity in (-1, 1):
        for first in range(256):
            first_value, middle = model.encode_symbol(first, False, disparity)
            for second in range(256):
                second_value, _ = model.encode_symbol(second, False, middle)
                bits = format(first_value | second_value << 10, "020b")[::-1]
                assert "0011111" not in bits and "1100000" not in bits
                assert "000000" not in bits and "111111" not in bits


def test_idle_and_marker_words():
    for disparity in (-1, 1):
        bits, after = model.encode_word(*model.IDLE_WORD, disparity)
        word, decoded_after = model.decode_word(bits, disparity)
        assert word == model.lane_word(0xBC, True, 0x50, False)
        assert decoded_after == after == disparity

        bits, after = model.encode_word((model.MARKER_BYTE, True), (0x2A, False), disparity)
        assert model.decode_word(bits, disparity) == (model.lane_word(0x7C, True, 0x2A, False), after)


def test_wrong_symbol_is_code_error():
    for text in ("000000 0000", "111111 1111", "001111 0000", "110000 1111", "111100 0101"):
        symbol, _ = model.decode_symbol(code(text), -1)
        assert symbol.code_error and not symbol.disparity_error
    word, _ = model.decode_word(code("000000 0000") << 10 | model.encode_symbol(0xBC, True, -1)[0], -1)
    assert word >> 18 & 1


def test_wrong_disparity():
    positive_comma = model.encode_symbol(0xBC, True, 1)[0]
    symbol, after = model.decode_symbol(positive_comma, -1)
    assert symbol == model.Symbol(0xBC, True, False, True)
    assert after == -1


# pose port and field coefficients

SET = model.FieldCoefficients(a0=-123456, a1=270000, a2=-1500, b0=654321, b1=-2000, b2=259000, t=1638)


def test_pose_beats():
    beat0, beat1 = model.pack_pose_set(1, 5, 1, SET)
    assert beat0 >> 95 == 0 and beat1 >> 95 == 1
    assert beat0 >> 90 & 0x1F == beat1 >> 90 & 0x1F == 0b11011
    assert model.to_signed(beat0 >> 64, 24) == SET.a0
    assert beat1 & 0xFFF == SET.t
    assert model.unpack_pose_set(beat0, beat1) == (1, 5, 1, SET)
    with pytest.raises(ValueError):
        model.unpack_pose_set(beat1, beat0)
    with pytest.raises(ValueError):
        model.unpack_pose_set(beat0, model.pack_pose_set(0, 5, 1, SET)[1])


def test_field_coefficient_word():
    word = model.pack_field_coefficients(SET)
    assert word < 1 << 140
    assert model.to_signed(word, 24) == SET.a0
    assert model.to_signed(word >> 108, 20) == SET.b2
    assert word >> 128 == SET.t
    assert model.unpack_field_coefficients(word) == SET


# supported-warp figures

def test_largest_horizontal_scale():
    assert model.largest_horizontal_scale(4) == 13 * ONE // 7
    assert model.largest_horizontal_scale(6) == 11 * ONE // 7


# testbench case

def test_case_file_is_current():
    sys.path.insert(0, str(ROOT / "tests" / "cases"))
    import gen_model_case as case

    words, _, _, points = case.build_case()
    lines = (ROOT / "tests" / "cases" / "model_case.memh").read_text().splitlines()
    assert lines == case.case_lines(words)
    assert lines[0].startswith("// generated by tests/cases/gen_model_case.py")
    assert int(lines[1], 16) == 0x5752504D
    assert int(lines[147], 16) == 2048 == len(points)
    assert len(lines) == 1 + 147 + 2 * 2048
