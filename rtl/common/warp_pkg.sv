package warp_pkg;

  // horizontal taps of every partition, chosen to bring warp_lane nearest its
  // cell estimate
  localparam int HORIZONTAL_TAPS = 2;

  // filter
  localparam int PHASES = 64;
  localparam int WEIGHT_WIDTH = 10;
  localparam int VERTICAL_TAPS = 4;
  localparam int MAX_TAPS = 6;

  // These widths hold the extreme sums of the weight tables below with
  // samples in 0 to 255. Vertical sums lie in -8160 to 73440, column values in
  // -510 to 4590, and horizontal sums within -375360 to 1419840 at any H_TAPS.
  localparam int VERTICAL_SUM_WIDTH = 18;
  localparam int COLUMN_WIDTH = 14;
  localparam int HORIZONTAL_SUM_WIDTH = 22;

  function automatic int floor_div(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  // cubic convolution, a = -0.5
  function automatic int cubic_weight(int phase, int tap);
    int square;
    int cube;
    int outer_low;
    int inner_high;
    int outer_high;
    square = phase * phase;
    cube = square * phase;
    outer_low = floor_div(-cube + 128 * square - 4096 * phase + 1024, 2048);
    inner_high = floor_div(-3 * cube + 256 * square + 4096 * phase + 1024, 2048);
    outer_high = floor_div(cube - 64 * square + 1024, 2048);
    case (tap)
      0: return outer_low;
      2: return inner_high;
      3: return outer_high;
      default: return 256 - outer_low - inner_high - outer_high;
    endcase
  endfunction

  // Keys' six-point kernel at s = distance / 64, scaled by 12 * 64^3 so that
  // every term is an integer
  function automatic int keys_kernel_scaled(int distance);
    int magnitude;
    int square;
    int cube;
    magnitude = (distance < 0) ? -distance : distance;
    square = magnitude * magnitude;
    cube = square * magnitude;
    if (magnitude < 64)
      return 16 * cube - 1792 * square + 3145728;
    else if (magnitude < 128)
      return -7 * cube + 2304 * square - 241664 * magnitude + 7864320;
    else if (magnitude < 192)
      return cube - 512 * square + 86016 * magnitude - 4718592;
    else
      return 0;
  endfunction

  // floor(256 k + 1/2) is floor((2 K + 12288) / 24576) for the scaled kernel K
  function automatic int six_tap_weight(int phase, int tap);
    int sum;
    if (tap != 2)
      return floor_div(2 * keys_kernel_scaled(phase + 64 * (2 - tap)) + 12288, 24576);
    sum = 0;
    for (int other = 0; other < 6; other++)
      if (other != 2)
        sum = sum + floor_div(2 * keys_kernel_scaled(phase + 64 * (2 - other)) + 12288, 24576);
    return 256 - sum;
  endfunction

  function automatic int horizontal_weight(int taps, int phase, int tap);
    if (taps == 2)
      return (tap == 0) ? 256 - 4 * phase : 4 * phase;
    else if (taps == 6)
      return six_tap_weight(phase, tap);
    else
      return cubic_weight(phase, tap);
  endfunction

  // Lookup tables are flat vectors, entry (phase, tap) at bit
  // WEIGHT_WIDTH (taps phase + tap), because Icarus takes packed arrays
  // neither as parameters nor indexed by a variable in a constant function.
  function automatic logic [PHASES*VERTICAL_TAPS*WEIGHT_WIDTH-1:0] vertical_table();
    logic [PHASES*VERTICAL_TAPS*WEIGHT_WIDTH-1:0] table_value;
    for (int phase = 0; phase < PHASES; phase++)
      for (int tap = 0; tap < VERTICAL_TAPS; tap++)
        table_value[WEIGHT_WIDTH * (VERTICAL_TAPS * phase + tap) +: WEIGHT_WIDTH] = WEIGHT_WIDTH'(cubic_weight(phase, tap));
    return table_value;
  endfunction

  // taps beyond H_TAPS read as zero
  function automatic logic [PHASES*MAX_TAPS*WEIGHT_WIDTH-1:0] horizontal_table(int taps);
    logic [PHASES*MAX_TAPS*WEIGHT_WIDTH-1:0] table_value;
    for (int phase = 0; phase < PHASES; phase++)
      for (int tap = 0; tap < MAX_TAPS; tap++)
        table_value[WEIGHT_WIDTH * (MAX_TAPS * phase + tap) +: WEIGHT_WIDTH] =
          (tap < taps) ? WEIGHT_WIDTH'(horizontal_weight(taps, phase, tap)) : '0;
    return table_value;
  endfunction

endpackage
