`timescale 1ns/1ps
module symbol_aligner_tb;

  logic clk = 1'b0;
  always #1.25 clk = ~clk;

  logic        rst_n = 1'b0;
  logic [19:0] word = '0;
  logic [3:0]  lock_hits = 4'd4;
  logic [3:0]  unlock_errors = 4'd4;
  logic        word_error;
  logic [19:0] aligned;
  logic        aligned_valid;
  logic        locked;
  logic [4:0]  offset;

  symbol_aligner dut (
    .lane_clk      (clk),
    .lane_rst_n    (rst_n),
    .word          (word),
    .lock_hits     (lock_hits),
    .unlock_errors (unlock_errors),
    .word_error    (word_error),
    .aligned       (aligned),
    .aligned_valid (aligned_valid),
    .locked        (locked),
    .offset        (offset)
  );

  // decoders as in the lane link
  logic       rd = 1'b0;
  logic [7:0] first_data;
  logic       first_control;
  logic       first_code_error;
  logic       first_disparity_error;
  logic       first_rd;
  logic [7:0] second_data;
  logic       second_control;
  logic       second_code_error;
  logic       second_disparity_error;
  logic       second_rd;

  decoder_8b10b u_first (
    .code (aligned[9:0]), .rd_in (rd), .data (first_data), .control (first_control),
    .code_error (first_code_error), .disparity_error (first_disparity_error), .rd_out (first_rd));

  decoder_8b10b u_second (
    .code (aligned[19:10]), .rd_in (first_rd), .data (second_data), .control (second_control),
    .code_error (second_code_error), .disparity_error (second_disparity_error), .rd_out (second_rd));

  assign word_error = first_code_error | first_disparity_error | second_code_error | second_disparity_error;

  always @(posedge clk) begin
    rd <= rst_n ? second_rd : 1'b0;
  end

  // encoder written from the clause 36 tables (negative column, bit a first)
  string six_minus_text [32] = '{
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};
  string four_minus_text [8] = '{"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};

  function automatic int text_to_code(string text);
    int value = 0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == "1") value |= 1 << index;
    end
    return value;
  endfunction

  function automatic int ones(int value, int bits);
    int count = 0;
    for (int index = 0; index < bits; index++) count += (value >> index) & 1;
    return count;
  endfunction

  // symbol 0x1BC is K28.5, anything below 0x100 is data
  function automatic int encode(int symbol, ref bit disparity);
    int six;
    int four;
    int x = symbol & 31;
    int y = (symbol >> 5) & 7;
    bit mid;
    bit alternate;
    if (symbol == 9'h1BC) begin
      six = text_to_code("001111");
      four = text_to_code("1010");
      if (disparity) begin
        six = (~six) & 63;
        four = (~four) & 15;
      end
      disparity = ~disparity;
      return six | (four << 6);
    end
    six = text_to_code(six_minus_text[x]);
    if (disparity && (ones(six, 6) != 3 || x == 7)) six = (~six) & 63;
    mid = (ones(six, 6) == 3) ? disparity : ~disparity;
    if (y < 7) begin
      four = text_to_code(four_minus_text[y]);
      if (mid && (ones(four, 4) != 2 || y == 3)) four = (~four) & 15;
    end else begin
      alternate = (!mid && (x == 17 || x == 18 || x == 20)) || (mid && (x == 11 || x == 13 || x == 14));
      four = alternate ? text_to_code("0111") : text_to_code("1110");
      if (mid) four = (~four) & 15;
    end
    disparity = (ones(four, 4) == 2) ? mid : ~mid;
    return six | (four << 6);
  endfunction

  // transmitted words: idles, then data with an idle every sixth word
  localparam int WORDS = 400;
  int  sent_first [WORDS];
  int  sent_second [WORDS];
  bit  tx_bits [];
  bit  disparity;
  int  failures = 0;
  int  cases = 0;
  int  checked_words = 0;

  task automatic build_stream(bit start_disparity);
    disparity = start_disparity;
    tx_bits = new[WORDS * 20];
    for (int index = 0; index < WORDS; index++) begin
      int first_code;
      int second_code;
      if (index < 8 || index % 6 == 0) begin
        sent_first[index] = 9'h1BC;
        sent_second[index] = 8'h50;
      end else begin
        sent_first[index] = $urandom_range(255);
        sent_second[index] = $urandom_range(255);
      end
      first_code = encode(sent_first[index], disparity);
      second_code = encode(sent_second[index], disparity);
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        tx_bits[20 * index + bit_index] = 1'((first_code >> bit_index) & 1);
        tx_bits[20 * index + 10 + bit_index] = 1'((second_code >> bit_index) & 1);
      end
    end
  endtask

  // received word j bit i is transmitted bit 20j + i + skew
  function automatic logic [19:0] received(int word_index, int skew);
    logic [19:0] value = '0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      int position = 20 * word_index + bit_index + skew;
      if (position < WORDS * 20) value[bit_index] = tx_bits[position];
    end
    return value;
  endfunction

  // decoded words against the stream once locked
  int  match_index = -1;
  int  lock_cycle;
  bit  corrupt = 1'b0;
  int  error_words = 0;

  always @(posedge clk) begin
    if (rst_n && aligned_valid) begin
      int first_symbol;
      int second_symbol;
      first_symbol = {first_control, first_data};
      second_symbol = {second_control, second_data};
      // the stream is found again at the first data word, since the idles at its start are alike
      if (match_index < 0 && first_symbol != 9'h1BC) begin
        for (int index = 8; index < WORDS; index++) begin
          if (match_index < 0 && sent_first[index] == first_symbol && sent_second[index] == second_symbol) begin
            match_index = index;
          end
        end
        if (match_index < 0) match_index = WORDS;
      end else if (match_index >= 0) begin
        match_index++;
      end
      if (match_index < 0 && !word_error && first_symbol == 9'h1BC && second_symbol == 8'h50) begin
        // idle before the first data word
      end else if (corrupt) begin
        // errored stretch: the stream advances unchecked
      end else if (match_index < 0 || match_index >= WORDS || word_error ||
          sent_first[match_index] != first_symbol || sent_second[match_index] != second_symbol) begin
        if (failures < 10) begin
          $display("FAIL %t: word %h %h error %b at stream word %0d", $realtime, first_symbol, second_symbol, word_error, match_index);
        end
        failures++;
      end
      checked_words++;
    end
  end

  always @(posedge clk) begin
    if (corrupt && aligned_valid && word_error) error_words++;
  end

  // after a loss of lock the stream is found again
  always @(posedge clk) begin
    if (!aligned_valid) match_index = -1;
  end

  int step_skew;
  int step_disparity;
  int feed_index;
  int expected_offset;
  int unlocked_at;

  initial begin
    // every offset in both disparities, one flat loop
    for (int step = 0; step < 40; step++) begin
      step_skew = step % 20;
      step_disparity = step / 20;
      build_stream(1'(step_disparity));
      expected_offset = (20 - step_skew) % 20;
      rst_n = 1'b0;
      match_index = -1;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      for (feed_index = 0; feed_index < WORDS - 2; feed_index++) begin
        word <= received(feed_index, step_skew);
        @(posedge clk);
        if (feed_index == 40 && (!locked || offset != 5'(expected_offset))) begin
          $display("FAIL skew %0d disparity %0d: locked %b offset %0d, expected %0d", step_skew, step_disparity,
                   locked, offset, expected_offset);
          failures++;
        end
      end
      cases++;
    end

    // unlock after unlock_errors errored words, and not before
    build_stream(1'b0);
    rst_n = 1'b0;
    match_index = -1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (feed_index = 0; feed_index < 200; feed_index++) begin
      corrupt <= (feed_index >= 98 && feed_index < 150);
      if ((feed_index >= 100 && feed_index < 103) || (feed_index >= 130 && feed_index < 140)) begin
        word <= '0;
      end else begin
        word <= received(feed_index, 7);
      end
      @(posedge clk);
      if (feed_index == 129 && !locked) begin
        $display("FAIL: unlocked after three errored words");
        failures++;
      end
      if (feed_index == 140 && locked) begin
        $display("FAIL: still locked after ten errored words");
        failures++;
      end
      if (feed_index == 199 && !locked) begin
        $display("FAIL: no lock again after the errors");
        failures++;
      end
    end
    #1;
    if (cases != 40 || checked_words < 40 * 300) begin
      $display("FAIL bench: %0d cases, %0d words checked", cases, checked_words);
      failures++;
    end
    $display("aligner: %0d cases, %0d words checked, %0d errored words seen, %0d failures", cases, checked_words,
             error_words, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
