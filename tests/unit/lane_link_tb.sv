`timescale 1ns/1ps
module lane_link_tb;

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;
  always #1.25075 lane_clk = ~lane_clk;
  always #5 ring_clk = ~ring_clk;

  logic        lane_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [19:0] lane_data = '0;
  logic [5:0]  dsk_wptr_gray;
  logic        dsk_pop;
  logic [18:0] dsk_word;
  logic        dsk_flush;
  logic        dsk_lock;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  lane_link #(.H_TAPS(4)) dut (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .lane_data       (lane_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_core_rst_n (core_rst_n),
    .scan_en         (1'b0),
    .lane_id         (3'd2),
    .dsk_wptr_gray   (dsk_wptr_gray),
    .dsk_pop         (dsk_pop),
    .dsk_word        (dsk_word),
    .dsk_flush       (dsk_flush),
    .dsk_flush_req   (1'b0),
    .dsk_lock        (dsk_lock),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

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

  function automatic int encode(int symbol, ref bit disparity);
    int six;
    int four;
    int x = symbol & 31;
    int y = (symbol >> 5) & 7;
    bit mid;
    bit alternate;
    if (symbol >= 256) begin
      six = text_to_code("001111");
      four = (symbol == 9'h1BC) ? text_to_code("1010") : text_to_code("0011");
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

  // host: idles at first, then data words (K28.3 in some first symbols) with
  // an idle every seventh word, sent with a skew of 11 bits; idle_words forces
  // idles, plain_words data without idles, slip_bits drops bits from the line
  localparam int SKEW = 11;
  bit   disparity = 1'b1;
  bit   line_bits [$];
  int   sent [$];
  int   word_count = 0;
  bit   invert_line = 1'b0;
  int   idle_words = 0;
  int   plain_words = 0;
  int   slip_bits = 0;

  always @(posedge lane_clk) begin
    int first;
    int second;
    int first_code;
    int second_code;
    logic [19:0] value;
    if (idle_words > 0 || (plain_words == 0 && (word_count < 40 || word_count % 7 == 0))) begin
      first = 9'h1BC;
      second = 8'h50;
      if (idle_words > 0) idle_words--;
    end else begin
      first = ($urandom_range(15) == 0) ? 9'h17C : $urandom_range(255);
      second = $urandom_range(255);
      if (plain_words > 0) plain_words--;
      if (dsk_lock && dut.config_loaded) begin
        sent.push_back({1'b0, 1'b0, 8'(second), first[8:0]});
      end
    end
    word_count++;
    first_code = encode(first, disparity);
    second_code = encode(second, disparity);
    for (int index = 0; index < 10; index++) line_bits.push_back(1'((first_code >> index) & 1));
    for (int index = 0; index < 10; index++) line_bits.push_back(1'((second_code >> index) & 1));
    if (line_bits.size() >= 20 + SKEW) begin
      for (int index = 0; index < SKEW; index++) begin
        if (word_count == 2) void'(line_bits.pop_front());
      end
      for (int index = 0; index < slip_bits; index++) void'(line_bits.pop_front());
      slip_bits = 0;
      for (int index = 0; index < 20; index++) value[index] = line_bits.pop_front();
      lane_data <= #0.2 (invert_line ? ~value : value);
    end
  end

  // deskew control model: four cycles behind the synchronized count
  logic [5:0] sync0;
  logic [5:0] sync1;
  logic [5:0] delayed [4];
  logic [5:0] popped;
  logic [5:0] available;

  function automatic logic [5:0] gray_to_bin(logic [5:0] gray);
    logic [5:0] value;
    for (int index = 0; index < 6; index++) value[index] = ^(gray >> index);
    return value;
  endfunction

  assign available = delayed[3] - popped - 6'(dsk_pop);

  always @(posedge core_clk) begin
    if (!core_rst_n || dsk_flush) begin
      sync0 <= '0;
      sync1 <= '0;
      delayed <= '{default: '0};
      popped <= '0;
      dsk_pop <= 1'b0;
    end else begin
      sync0 <= dsk_wptr_gray;
      sync1 <= sync0;
      delayed[0] <= gray_to_bin(sync1);
      delayed[1] <= delayed[0];
      delayed[2] <= delayed[1];
      delayed[3] <= delayed[2];
      popped <= popped + 6'(dsk_pop);
      dsk_pop <= available != 6'd0;
    end
  end

  // delivered words against the sent data, found at the first delivered word
  logic pop_taken = 1'b0;
  int   delivered = 0;
  int   failures = 0;
  bit   synced = 1'b0;
  int   skipped = 0;
  bit   checking = 1'b1;
  int   errored = 0;

  always @(posedge core_clk) begin
    pop_taken <= dsk_pop && !dsk_flush && core_rst_n;
    if (pop_taken) begin
      // after a change of line polarity or a reset, words are skipped until one matches
      if (!checking) begin
        synced = 1'b0;
      end else if (!synced) begin
        for (int index = 0; index < sent.size(); index++) begin
          if (!synced && sent[index] == int'(dsk_word)) begin
            synced = 1'b1;
            repeat (index) void'(sent.pop_front());
          end
        end
      end
      if (!checking || !synced) begin
        skipped++;
      end else if (sent.size() == 0) begin
        $display("FAIL %t: word %h delivered with nothing sent", $realtime, dsk_word);
        failures++;
      end else begin
        if (dsk_word[18] && dsk_word[8:0] == 9'(sent[0])) begin
          errored++;
        end else if (int'(dsk_word) != sent[0]) begin
          if (failures < 8) $display("FAIL %t: word %h delivered, expected %h", $realtime, dsk_word, sent[0]);
          failures++;
        end
        void'(sent.pop_front());
      end
      delivered++;
    end
  end

  // ring access
  byte unsigned reply [$];
  byte unsigned expected_reply [$];

  always @(posedge ring_clk) begin
    if (ring_out_frame) reply.push_back(ring_out_data);
  end

  task automatic ring_frame(input byte unsigned frame [$]);
    reply.delete();
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_data = frame[index];
      ring_in_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  int       reset_locks = 0;
  logic [4:0] slip_offset;
  bit       slip_watch = 1'b0;
  bit       slip_unlocked = 1'b0;
  int       slip_skipped;
  int       slip_delivered;

  always @(negedge lane_clk) begin
    if (slip_watch && !dut.locked) slip_unlocked = 1'b1;
  end

  initial begin
    repeat (5) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    #3000;
    if (!dsk_lock || delivered < 500) begin
      $display("FAIL: lock %b, %0d words delivered", dsk_lock, delivered);
      failures++;
    end
    ring_frame('{8'h43, 8'h01, 8'h00});
    expected_reply = '{8'hC3, 8'h01, 8'h13};
    if (reply != expected_reply) begin
      $display("FAIL: lane_status read %p", reply);
      failures++;
    end

    // invert the line and the received bits together, then a lane reset
    ring_frame('{8'h03, 8'h10, 8'h41, 8'h04});
    // inverted code groups of neutral symbols decode as other valid symbols,
    // so words are not checked for a while after the change
    invert_line = 1'b1;
    checking = 1'b0;
    #300;
    checking = 1'b1;
    #1700;
    @(negedge lane_clk);
    lane_rst_n = 1'b0;
    repeat (4) @(negedge lane_clk);
    lane_rst_n = 1'b1;
    synced = 1'b0;
    #3000;
    if (!dsk_lock || delivered < 2000) begin
      $display("FAIL: after the lane reset lock %b, %0d words delivered", dsk_lock, delivered);
      failures++;
    end
    #10;
    if (skipped > 200 || errored > 40) begin
      $display("FAIL: %0d words skipped", skipped);
      failures++;
    end
    $display("lane link: %0d words delivered, %0d skipped and %0d errored at the polarity change and the reset",
             delivered, skipped, errored);

    // lock hits 15; each lane reset ends a number of lane cycles after the
    // working copy took a load in reset, and six idles follow its release
    ring_frame('{8'h03, 8'h10, 8'hF1, 8'h04});
    #200;
    checking = 1'b0;
    for (int trial = 0; trial < 12; trial++) begin
      @(negedge lane_clk);
      plain_words = 1000;
      repeat (4) @(negedge lane_clk);
      lane_rst_n = 1'b0;
      repeat (20) @(negedge lane_clk);
      @(posedge lane_clk iff dut.u_ring_regs.u_config.toggle_sync != dut.u_ring_regs.u_config.toggle_seen);
      repeat (trial) @(posedge lane_clk);
      @(negedge lane_clk);
      lane_rst_n = 1'b1;
      idle_words = 6;
      plain_words = 60;
      repeat (70) begin
        @(negedge lane_clk);
        if (dut.locked) begin
          reset_locks++;
          $display("FAIL %t: lane reset %0d locked on six commas at lock hits 15", $realtime, trial);
          break;
        end
      end
    end
    failures += reset_locks;

    // default lane_config again, then a pause in which the line slips by one
    // symbol; the lane must lock again a symbol later and carry data
    ring_frame('{8'h03, 8'h10, 8'h41, 8'h04});
    plain_words = 0;
    #200;
    @(negedge lane_clk);
    lane_rst_n = 1'b0;
    repeat (4) @(negedge lane_clk);
    lane_rst_n = 1'b1;
    synced = 1'b0;
    checking = 1'b1;
    #3000;
    slip_offset = dut.comma_offset;
    if (!dut.locked) begin
      $display("FAIL: no lock before the slip");
      failures++;
    end
    checking = 1'b0;
    idle_words = 200;
    #50;
    slip_bits = 10;
    slip_watch = 1'b1;
    wait (idle_words == 0);
    slip_watch = 1'b0;
    slip_skipped = skipped;
    slip_delivered = delivered;
    synced = 1'b0;
    checking = 1'b1;
    #1500;
    ring_frame('{8'h43, 8'h01, 8'h00});
    expected_reply = '{8'hC3, 8'h01, 8'({(slip_offset + 5'd10) % 5'd20, 1'b1})};
    if (!slip_unlocked || reply != expected_reply) begin
      $display("FAIL: after a slip of 10 bits unlocked %b, lane_status read %p, expected %p", slip_unlocked, reply,
               expected_reply);
      failures++;
    end
    if (delivered - slip_delivered < 300 || skipped - slip_skipped > 20) begin
      $display("FAIL: after the slip %0d words delivered, %0d skipped", delivered - slip_delivered,
               skipped - slip_skipped);
      failures++;
    end
    $display("lane link: %0d of 12 lane resets locked at lock hits 15; slip from offset %0d, unlocked %b, %0d words delivered and %0d skipped after it, %0d failures",
             reset_locks, slip_offset, slip_unlocked, delivered - slip_delivered, skipped - slip_skipped, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #50us;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
