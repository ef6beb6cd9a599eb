`timescale 1ns/1ps

module weights_tb;
  import warp_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic expect_weights(string name, int taps, int phase, int w0, int w1, int w2 = 0, int w3 = 0,
                                int w4 = 0, int w5 = 0);
    int expected [6];
    expected = '{w0, w1, w2, w3, w4, w5};
    for (int tap = 0; tap < taps; tap++) begin
      checks++;
      if (horizontal_weight(taps, phase, tap) != expected[tap]) begin
        errors++;
        $display("BENCH FAIL %s: H = %0d, phase %0d, tap %0d is %0d, expected %0d", name, taps, phase, tap,
                 horizontal_weight(taps, phase, tap), expected[tap]);
      end
    end
  endtask

  // Keys' six-point kernel in floating point, for a cross-check of the exact integer form
  function automatic real keys_kernel(real s);
    real magnitude;
    magnitude = (s < 0.0) ? -s : s;
    if (magnitude < 1.0)
      return 4.0 / 3.0 * magnitude ** 3 - 7.0 / 3.0 * magnitude ** 2 + 1.0;
    else if (magnitude < 2.0)
      return -7.0 / 12.0 * magnitude ** 3 + 3.0 * magnitude ** 2 - 59.0 / 12.0 * magnitude + 2.5;
    else if (magnitude < 3.0)
      return 1.0 / 12.0 * magnitude ** 3 - 2.0 / 3.0 * magnitude ** 2 + 7.0 / 4.0 * magnitude - 1.5;
    else
      return 0.0;
  endfunction

  function automatic int signed_weight(logic [WEIGHT_WIDTH-1:0] value);
    logic signed [WEIGHT_WIDTH-1:0] signed_value;
    signed_value = value;
    return int'(signed_value);
  endfunction

  initial begin
    logic [PHASES-1:0][VERTICAL_TAPS-1:0][WEIGHT_WIDTH-1:0] vertical;
    logic [PHASES-1:0][MAX_TAPS-1:0][WEIGHT_WIDTH-1:0] horizontal;
    int sum;
    int positive;
    int negative;
    int largest_vertical_sum;
    int smallest_vertical_sum;
    int largest_column;
    int smallest_column;
    int largest_horizontal_sum;
    int smallest_horizontal_sum;
    real scaled;
    int floating_weight;

    // hand values of the cubic kernel, a = -0.5
    expect_weights("cubic", 4, 0, 0, 256, 0, 0);
    expect_weights("cubic", 4, 1, -2, 256, 2, 0);
    expect_weights("cubic", 4, 17, -18, 218, 63, -7);
    expect_weights("cubic", 4, 32, -16, 144, 144, -16);
    expect_weights("cubic", 4, 63, 0, 2, 256, -2);

    // hand values of the six-point kernel
    expect_weights("six", 6, 0, 0, 0, 256, 0, 0, 0);
    expect_weights("six", 6, 1, 0, -3, 256, 3, 0, 0);
    expect_weights("six", 6, 17, 3, -26, 221, 69, -12, 1);
    expect_weights("six", 6, 32, 3, -24, 149, 149, -24, 3);
    expect_weights("six", 6, 63, 0, 0, 3, 256, -3, 0);

    // linear
    expect_weights("linear", 2, 0, 256, 0);
    expect_weights("linear", 2, 17, 188, 68);
    expect_weights("linear", 2, 63, 4, 252);

    // every phase sums to 256, and the tables match the functions
    vertical = vertical_table();
    largest_vertical_sum = 0;
    smallest_vertical_sum = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      sum = 0;
      positive = 0;
      negative = 0;
      for (int tap = 0; tap < VERTICAL_TAPS; tap++) begin
        sum += cubic_weight(phase, tap);
        checks++;
        if (signed_weight(vertical[phase][tap]) != cubic_weight(phase, tap)) begin
          errors++;
          $display("BENCH FAIL vertical table: phase %0d tap %0d", phase, tap);
        end
        if (cubic_weight(phase, tap) > 0)
          positive += cubic_weight(phase, tap);
        else
          negative += cubic_weight(phase, tap);
      end
      checks++;
      if (sum != 256) begin
        errors++;
        $display("BENCH FAIL vertical sum: phase %0d sums to %0d", phase, sum);
      end
      largest_vertical_sum = (255 * positive > largest_vertical_sum) ? 255 * positive : largest_vertical_sum;
      smallest_vertical_sum = (255 * negative < smallest_vertical_sum) ? 255 * negative : smallest_vertical_sum;
    end

    // vertical sums and column values within the package widths
    largest_column = (largest_vertical_sum + 8) >>> 4;
    smallest_column = (smallest_vertical_sum + 8) >>> 4;
    checks++;
    if (largest_vertical_sum + 8 >= (1 <<< (VERTICAL_SUM_WIDTH - 1)) ||
        smallest_vertical_sum < -(1 <<< (VERTICAL_SUM_WIDTH - 1)) ||
        largest_column >= (1 <<< (COLUMN_WIDTH - 1)) || smallest_column < -(1 <<< (COLUMN_WIDTH - 1))) begin
      errors++;
      $display("BENCH FAIL vertical widths: sums %0d to %0d, columns %0d to %0d", smallest_vertical_sum,
               largest_vertical_sum, smallest_column, largest_column);
    end

    for (int taps = 2; taps <= 6; taps += 2) begin
      horizontal = horizontal_table(taps);
      largest_horizontal_sum = 0;
      smallest_horizontal_sum = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        sum = 0;
        positive = 0;
        negative = 0;
        for (int tap = 0; tap < MAX_TAPS; tap++) begin
          checks++;
          if (signed_weight(horizontal[phase][tap]) != ((tap < taps) ? horizontal_weight(taps, phase, tap) : 0)) begin
            errors++;
            $display("BENCH FAIL horizontal table: H = %0d phase %0d tap %0d", taps, phase, tap);
          end
          if (tap < taps) begin
            sum += horizontal_weight(taps, phase, tap);
            if (horizontal_weight(taps, phase, tap) > 0)
              positive += horizontal_weight(taps, phase, tap);
            else
              negative += horizontal_weight(taps, phase, tap);
          end
        end
        checks++;
        if (sum != 256) begin
          errors++;
          $display("BENCH FAIL horizontal sum: H = %0d phase %0d sums to %0d", taps, phase, sum);
        end
        if (positive * largest_column + negative * smallest_column > largest_horizontal_sum)
          largest_horizontal_sum = positive * largest_column + negative * smallest_column;
        if (positive * smallest_column + negative * largest_column < smallest_horizontal_sum)
          smallest_horizontal_sum = positive * smallest_column + negative * largest_column;
      end
      checks++;
      if (largest_horizontal_sum + 2048 >= (1 <<< (HORIZONTAL_SUM_WIDTH - 1)) ||
          smallest_horizontal_sum < -(1 <<< (HORIZONTAL_SUM_WIDTH - 1))) begin
        errors++;
        $display("BENCH FAIL horizontal width: H = %0d sums %0d to %0d", taps, smallest_horizontal_sum,
                 largest_horizontal_sum);
      end
      $display("H = %0d: horizontal sums %0d to %0d", taps, smallest_horizontal_sum, largest_horizontal_sum);
    end

    // six-point weights against floating point, away from rounding ties
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int tap = 0; tap < 6; tap++) begin
        if (tap == 2)
          continue;
        scaled = 256.0 * keys_kernel(real'(phase) / 64.0 + 2.0 - real'(tap)) + 0.5;
        floating_weight = int'($floor(scaled));
        if (scaled - $floor(scaled) < 1.0e-9 || scaled - $floor(scaled) > 1.0 - 1.0e-9)
          $display("six-point tie near phase %0d tap %0d skipped", phase, tap);
        else begin
          checks++;
          if (floating_weight != six_tap_weight(phase, tap)) begin
            errors++;
            $display("BENCH FAIL six-point: phase %0d tap %0d is %0d, floating point gives %0d", phase, tap,
                     six_tap_weight(phase, tap), floating_weight);
          end
        end
      end
    end

    $display("vertical sums %0d to %0d, columns %0d to %0d", smallest_vertical_sum, largest_vertical_sum,
             smallest_column, largest_column);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
