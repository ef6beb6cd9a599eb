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
  // (the last word is held while too few bits are queued), and flip_words
  // sends K28.5 D21.5, which turns the running disparity; line_offset is the
  // bit of lane_data at which a word begins
  localparam int SKEW = 11;
  bit   disparity = 1'b1;
  bit   line_bits [$];
  int   sent [$];
  int   word_count = 0;
  bit   invert_line = 1'b0;
  int   idle_words = 0;
  int   plain_words = 0;
  int   slip_bits = 0;
  int   flip_words = 0;
  int   line_offset = (20 - SKEW) % 20;

  always @(posedge lane_clk) begin
    int first;
    int second;
    int first_code;
    int second_code;
    logic [19:0] value;
    if (flip_words > 0) begin
      first = 9'h1BC;
      second = 8'hB5;
      flip_words--;
    end else if (idle_words > 0 || (plain_words == 0 && (word_count < 40 || word_count % 7 == 0))) begin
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
    if (line_bits.size() >= 20 + SKEW + slip_bits) begin
      for (int index = 0; index < SKEW; index++) begin
        if (word_count == 2) void'(line_bits.pop_front());
      end
      for (int index = 0; index < slip_bits; index++) void'(line_bits.pop_front());
      line_offset = (line_offset + 20 - slip_bits % 20) % 20;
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

  int   errored_pops = 0;

  always @(posedge core_clk) begin
    pop_taken <= dsk_pop && !dsk_flush && core_rst_n;
    if (pop_taken) begin
      if (dsk_word[18]) errored_pops++;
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

  // lane node register, low byte first, -1 when not executed
  task automatic read_register(input byte unsigned address, input int width, output int value);
    byte unsigned frame [$];
    frame = '{8'h43, address};
    repeat (width) frame.push_back(8'h00);
    ring_frame(frame);
    value = -1;
    if (reply.size() == width + 2 && reply[0] == 8'hC3 && reply[1] == address) begin
      value = 0;
      for (int index = 0; index < width; index++) value |= int'(reply[2 + index]) << (8 * index);
    end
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

  // unlocks and counted errors while lock_watch is set
  bit       lock_watch = 1'b0;
  bit       was_locked = 1'b0;
  int       unlocks = 0;
  int       counted_code = 0;
  int       counted_disparity = 0;

  always @(negedge lane_clk) begin
    if (lock_watch) begin
      if (was_locked && !dut.locked) unlocks++;
      counted_code += int'(dut.code_error[0]) + int'(dut.code_error[1]);
      counted_disparity += int'(dut.disparity_error[0]) + int'(dut.disparity_error[1]);
    end
    was_locked = dut.locked;
  end

  int       offset_failures = 0;
  int       relock_failures = 0;
  int       lane_status;
  int       code_count;
  int       disparity_count;
  int       trial_delivered;
  int       slip_amounts [12] = '{3, 10, 7, 13, 1, 16, 9, 4, 18, 11, 6, 15};
  int       expected_offset;
  bit       relocked;
  int       slip_errored;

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

    // lock hits 1 on a line of idle words: each lane reset locks on the first
    // comma, at each of the 20 bit offsets and in both running disparities of
    // the line, with unlock errors 4 (0x0410) and then 1 (0x0110)
    checking = 1'b0;
    idle_words = 1000000;
    #1000;
    for (int pass = 0; pass < 4; pass++) begin
      @(negedge lane_clk);
      lane_rst_n = 1'b0;
      invert_line = 1'b0;
      if (pass % 2 == 1) flip_words = 1;
      ring_frame('{8'h03, 8'h10, 8'h10, (pass < 2) ? 8'h04 : 8'h01});
      for (int target = 0; target < 20; target++) begin
        @(negedge lane_clk);
        lane_rst_n = 1'b0;
        slip_bits = (line_offset + 20 - target) % 20;
        repeat (8) @(negedge lane_clk);
        trial_delivered = delivered;
        unlocks = 0;
        counted_code = 0;
        counted_disparity = 0;
        lane_rst_n = 1'b1;
        lock_watch = 1'b1;
        #450;
        read_register(8'h01, 1, lane_status);
        read_register(8'h02, 2, code_count);
        read_register(8'h03, 2, disparity_count);
        lock_watch = 1'b0;
        if (lane_status != ((target << 1) | 1) || code_count != 0 || disparity_count != 0 ||
            delivered != trial_delivered || unlocks != 0) begin
          $display("FAIL %t: lock hits 1, unlock errors %0d, bit offset %0d, running disparity %s: lane_status 0x%02h, code_errors %0d, disparity_errors %0d, %0d words delivered, %0d unlocks",
                   $realtime, (pass < 2) ? 4 : 1, target, (pass == 1 || pass == 2) ? "turned" : "as sent", lane_status,
                   code_count, disparity_count, delivered - trial_delivered, unlocks);
          offset_failures++;
        end
      end
    end
    failures += offset_failures;
    $display("lane link: %0d of 80 lane resets at lock hits 1 failed", offset_failures);

    // lock hits 1 in traffic, at 0x0110 from the last pass: the line slips by
    // other bit counts, and from the lock at the new offset on no error may be
    // counted
    idle_words = 0;
    plain_words = 0;
    #1000;
    for (int slip = 0; slip < 12; slip++) begin
      checking = 1'b0;
      @(negedge lane_clk);
      expected_offset = (line_offset + 20 - slip_amounts[slip]) % 20;
      slip_errored = errored_pops;
      slip_bits = slip_amounts[slip];
      relocked = 1'b0;
      slip_unlocked = 1'b0;
      repeat (400) begin
        @(negedge lane_clk);
        if (!dut.locked) slip_unlocked = 1'b1;
        if (slip_unlocked && dut.locked && dut.comma_offset == 5'(expected_offset)) begin
          relocked = 1'b1;
          break;
        end
      end
      unlocks = 0;
      counted_code = 0;
      counted_disparity = 0;
      lock_watch = 1'b1;
      #200;
      synced = 1'b0;
      checking = 1'b1;
      slip_skipped = skipped;
      slip_delivered = delivered;
      #800;
      read_register(8'h01, 1, lane_status);
      lock_watch = 1'b0;
      // only the word that unlocks the lane may carry the error bit
      if (!relocked || lane_status != ((expected_offset << 1) | 1) || counted_code != 0 ||
          counted_disparity != 0 || unlocks != 0 || errored_pops - slip_errored != 1 ||
          delivered - slip_delivered < 200 || skipped - slip_skipped > 20) begin
        $display("FAIL %t: slip of %0d bits in traffic at lock hits 1: locked again %b, lane_status 0x%02h, expected 0x%02h, %0d code and %0d disparity errors and %0d unlocks from the lock on, %0d words with the error bit, %0d delivered and %0d skipped after it",
                 $realtime, slip_amounts[slip], relocked, lane_status, (expected_offset << 1) | 1, counted_code,
                 counted_disparity, unlocks, errored_pops - slip_errored, delivered - slip_delivered,
                 skipped - slip_skipped);
        relock_failures++;
      end
    end
    failures += relock_failures;
    $display("lane link: %0d of 12 slips in traffic at lock hits 1 failed, %0d failures in all", relock_failures,
             failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #150us;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
