`timescale 1ns/1ps

module tap_select_tb #(
  parameter int H_TAPS = 4
);

  logic [1023:0]                 window;
  logic [1:0]                    slice_row;
  logic                          slice_word;
  logic [3:0][1:0]               row_index;
  logic [H_TAPS-1:0][4:0]        column_index;
  logic [3:0][H_TAPS-1:0][7:0]   taps;

  tap_select #(
    .H_TAPS (H_TAPS)
  ) dut (
    .window       (window),
    .slice_row    (slice_row),
    .slice_word   (slice_word),
    .row_index    (row_index),
    .column_index (column_index),
    .taps         (taps)
  );

  int errors = 0;
  int checks = 0;
  int seed_offset = 0;

  // a plane whose samples differ in row and column
  function automatic logic [7:0] pixel(int row, int column);
    int mixed;
    mixed = row * 2654435 + column * 40503 + seed_offset;
    return 8'(mixed ^ (mixed >>> 11));
  endfunction

  // macro (k, p) drives slice 2k + p, with k = row mod 4 and p = word mod 2
  task automatic load_window(int row_base, int word_base);
    int row;
    int word;
    int slice;
    window = 'x;
    for (int window_row = 0; window_row < 4; window_row++) begin
      for (int window_word = 0; window_word < 2; window_word++) begin
        row = row_base + window_row;
        word = word_base + window_word;
        slice = 2 * (row % 4) + word % 2;
        for (int sample = 0; sample < 16; sample++)
          window[128 * slice + 8 * sample +: 8] = pixel(row, 16 * word + sample);
      end
    end
    slice_row = 2'(row_base);
    slice_word = 1'(word_base);
  endtask

  task automatic check_taps(string name, int row_base, int word_base);
    #0.1;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < H_TAPS; column++) begin
        checks++;
        if (taps[row][column] !== pixel(row_base + row_index[row], 16 * word_base + column_index[column])) begin
          errors++;
          $display("BENCH FAIL %s: base (%0d, %0d) tap (%0d, %0d) index (%0d, %0d) is %h, expected %h", name,
                   row_base, word_base, row, column, row_index[row], column_index[column], taps[row][column],
                   pixel(row_base + row_index[row], 16 * word_base + column_index[column]));
        end
      end
    end
  endtask

  initial begin
    int row_base;
    int word_base;
    int start;

    // every rotation, with every tap on one window row or word edge
    for (int row_phase = 0; row_phase < 4; row_phase++) begin
      for (int word_phase = 0; word_phase < 2; word_phase++) begin
        row_base = 100 + row_phase;
        word_base = 40 + word_phase;
        load_window(row_base, word_base);
        for (int row_start = 0; row_start < 4; row_start++) begin
          for (int column_start = 0; column_start <= 32 - H_TAPS; column_start++) begin
            for (int row = 0; row < 4; row++)
              row_index[row] = 2'((row_start + row > 3) ? 3 : row_start + row);
            for (int column = 0; column < H_TAPS; column++)
              column_index[column] = 5'(column_start + column);
            check_taps("sweep", row_base, word_base);
          end
        end
      end
    end

    // plane edges, all indices at one extreme
    load_window(0, 0);
    row_index = '0;
    column_index = '0;
    check_taps("top left", 0, 0);
    load_window(2044, 126);
    row_index = '1;
    column_index = '1;
    check_taps("bottom right", 2044, 126);

    // random bases, indices and planes
    for (int trial = 0; trial < 5000; trial++) begin
      seed_offset = trial;
      row_base = $urandom_range(0, 2044);
      word_base = $urandom_range(0, 126);
      load_window(row_base, word_base);
      start = $urandom_range(0, 3);
      for (int row = 0; row < 4; row++)
        row_index[row] = (trial % 2 == 0) ? 2'($urandom()) : 2'((start + row > 3) ? 3 : start + row);
      start = $urandom_range(0, 32 - H_TAPS);
      for (int column = 0; column < H_TAPS; column++)
        column_index[column] = (trial % 2 == 0) ? 5'($urandom()) : 5'(start + column);
      check_taps("random", row_base, word_base);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
