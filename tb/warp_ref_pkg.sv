package warp_ref_pkg;

  localparam int PLANE_SIZE = 2048;
  localparam int GROUPS = 256;
  // last output row above the bottom tile row
  localparam int TAIL_ROW = 1919;

  typedef enum logic [1:0] {UNSENT, GOOD, LOST, MAYBE} row_state_t;

  typedef logic [7:0] ring_frame_t [$];

  typedef struct {
    longint a0;
    longint a1;
    longint a2;
    longint b0;
    longint b1;
    longint b2;
    longint t;
  } coef_t;

  typedef struct {
    int     eye;
    int     field;
    int     parity;
    coef_t  coef;
  } field_set_t;

  typedef struct {
    longint whole;
    longint phase;
  } position_t;

  function automatic logic [7:0] source_sample(input int eye, input int field, input int parity,
                                               input int row, input int col);
    int value;
    value = 3 * col + 5 * row + 17 * field + 53 * parity + 101 * eye + ((row * col) >> 4) +
            ((col ^ (row << 1)) & 31);
    return 8'(value % 256);
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    longint quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint sign_extend(input longint value, input int width);
    longint mask = (longint'(1) << width) - 1;
    longint field = value & mask;
    if (field >= (longint'(1) << (width - 1)))
      field = field - (longint'(1) << width);
    return field;
  endfunction

  // fixed-point helpers in real units, for readable test setup
  function automatic longint q12_12(input real value);
    return longint'($floor(value * 4096.0 + 0.5));
  endfunction

  function automatic longint q2_18(input real value);
    return longint'($floor(value * 262144.0 + 0.5));
  endfunction

  function automatic longint q0_12(input real value);
    return longint'($floor(value * 4096.0 + 0.5));
  endfunction

  function automatic logic [31:0] vector_entry(input real mvx, input real mvy);
    logic [15:0] x = 16'(longint'($floor(mvx * 64.0 + 0.5)));
    logic [15:0] y = 16'(longint'($floor(mvy * 64.0 + 0.5)));
    return {y, x};
  endfunction

  function automatic longint entry_mvx(input logic [31:0] entry);
    return sign_extend(longint'(entry[15:0]), 16);
  endfunction

  function automatic longint entry_mvy(input logic [31:0] entry);
    return sign_extend(longint'(entry[31:16]), 16);
  endfunction

  // pose beats
  function automatic logic [95:0] pose_beat(input field_set_t set, input int beat);
    logic [95:0] data = '0;
    data[95] = 1'(beat);
    data[94] = 1'(set.eye);
    data[93:91] = 3'(set.field);
    data[90] = 1'(set.parity);
    if (beat == 0) begin
      data[87:64] = 24'(set.coef.a0);
      data[63:44] = 20'(set.coef.a1);
      data[43:24] = 20'(set.coef.a2);
      data[23:0] = 24'(set.coef.b0);
    end else begin
      data[63:44] = 20'(set.coef.b1);
      data[43:24] = 20'(set.coef.b2);
      data[11:0] = 12'(set.coef.t);
    end
    return data;
  endfunction

  // sums in units of 2^-18
  function automatic longint sum_u(input coef_t coef, input longint x, input longint y, input longint mvx);
    return coef.a0 * 64 + coef.a1 * x + coef.a2 * y + coef.t * mvx;
  endfunction

  function automatic longint sum_v(input coef_t coef, input longint x, input longint y, input longint mvy);
    return coef.b0 * 64 + coef.b1 * x + coef.b2 * y + coef.t * mvy;
  endfunction

  function automatic position_t round_position(input longint sum);
    longint rounded = (sum + 2048) >>> 12;
    position_t result;
    result.whole = rounded >>> 6;
    result.phase = rounded & 63;
    return result;
  endfunction

  // cubic convolution, a = -0.5
  function automatic void cubic_weights(input longint p, output longint weight [6]);
    weight[0] = floor_div(-p * p * p + 128 * p * p - 4096 * p + 1024, 2048);
    weight[2] = floor_div(-3 * p * p * p + 256 * p * p + 4096 * p + 1024, 2048);
    weight[3] = floor_div(p * p * p - 64 * p * p + 1024, 2048);
    weight[1] = 256 - weight[0] - weight[2] - weight[3];
    weight[4] = 0;
    weight[5] = 0;
  endfunction

  // 12 * 2^18 * k(n / 64) for Keys' six-point kernel, exact
  function automatic longint keys6_scaled(input longint n);
    longint m = (n < 0) ? -n : n;
    if (m < 64)
      return 16 * m * m * m - 28 * 64 * m * m + 12 * 262144;
    if (m < 128)
      return -7 * m * m * m + 36 * 64 * m * m - 59 * 4096 * m + 30 * 262144;
    if (m < 192)
      return m * m * m - 8 * 64 * m * m + 21 * 4096 * m - 18 * 262144;
    return 0;
  endfunction

  function automatic void keys6_weights(input longint p, output longint weight [6]);
    longint denominator = 12 * 262144;
    longint sum = 0;
    for (int j = 0; j < 6; j++) begin
      // floor(256 k + 1/2) = floor((512 K + D) / 2D) with K = D k
      weight[j] = floor_div(512 * keys6_scaled(p + 128 - 64 * j) + denominator, 2 * denominator);
      if (j != 2)
        sum += weight[j];
    end
    weight[2] = 256 - sum;
  endfunction

  function automatic void horizontal_weights(input int taps, input longint p, output longint weight [6]);
    if (taps == 2) begin
      weight = '{256 - 4 * p, 4 * p, 0, 0, 0, 0};
    end else if (taps == 6) begin
      keys6_weights(p, weight);
    end else begin
      cubic_weights(p, weight);
    end
  endfunction

  // field flags of warp_status, bits 2 to 0 and 5
  function automatic logic [5:0] field_flags(input coef_t coef, input longint mvy_min, input longint mvy_max);
    longint high_x = (coef.b1 > 0) ? 2047 : 0;
    longint low_x = (coef.b1 > 0) ? 0 : 2047;
    longint v_high = sum_v(coef, high_x, 0, mvy_max);
    longint v_low = sum_v(coef, low_x, 0, mvy_min);
    longint v_tail = sum_v(coef, high_x, TAIL_ROW, mvy_max);
    logic [5:0] flags = '0;
    flags[0] = (v_high - v_low) > (longint'(7) << 18);
    flags[1] = (coef.b2 < 245760) || (coef.b2 > 278528);
    flags[2] = (v_low >>> 18) < -8;
    flags[5] = round_position(v_tail).whole > 2044;
    return flags;
  endfunction

  // first and last needed row of a field
  function automatic void needed_rows(input coef_t coef, input longint mvy_min, input longint mvy_max,
                                      output int first, output int last);
    longint high_x = (coef.b1 > 0) ? 2047 : 0;
    longint low_x = (coef.b1 > 0) ? 0 : 2047;
    position_t v_low = round_position(sum_v(coef, low_x, 0, mvy_min));
    position_t v_high = round_position(sum_v(coef, high_x, 2047, mvy_max));
    first = int'(clamp(v_low.whole - 1, 0, 2044));
    last = int'(clamp(v_high.whole + 2, 0, 2047));
  endfunction

endpackage
