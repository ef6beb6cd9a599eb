`timescale 1ns/1fs
module elastic_buffer_tb;

  // clocks: core at 1.000 ns, lane at 2.5 ns offset by +ppm
  real  ppm = 300.0;
  real  lane_half;
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  initial begin
    if (!$value$plusargs("ppm=%f", ppm)) begin
      ppm = 300.0;
    end
    lane_half = 1.25 * (1.0 + ppm * 1.0e-6);
  end

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.137;
    forever #(lane_half) lane_clk = ~lane_clk;
  end

  // design under test: elastic buffer feeding the deskew buffer
  logic        lane_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        write_valid = 1'b0;
  logic [18:0] write_word = '0;
  logic        lane_ready = 1'b1;
  logic [5:0]  dsk_wptr_gray;
  logic        overflow;
  logic        flush_req = 1'b0;
  logic        deskew_full;
  logic        dsk_flush;
  logic        read_valid;
  logic [18:0] read_word;
  logic        dsk_pop;
  logic [18:0] dsk_word;

  elastic_buffer dut_eb (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .write_valid (write_valid),
    .write_word  (write_word),
    .lane_ready  (lane_ready),
    .wptr_copy   (dsk_wptr_gray),
    .overflow    (overflow),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .flush_req   (flush_req),
    .deskew_full (deskew_full),
    .hold        (dsk_flush),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .scan_en     (1'b0)
  );

  deskew_buffer dut_dsk (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .clear       (dsk_flush),
    .write_valid (read_valid),
    .write_word  (read_word),
    .full        (deskew_full),
    .pop         (dsk_pop),
    .word        (dsk_word),
    .scan_en     (1'b0)
  );

  // lane stimulus: a running sequence number in every offered word
  int   sequence_number = 0;
  int   valid_percent = 85;

  always @(posedge lane_clk) begin
    if ($urandom_range(99) < valid_percent) begin
      write_valid <= 1'b1;
      write_word <= 19'(sequence_number + 1);
      sequence_number <= sequence_number + 1;
    end else begin
      write_valid <= 1'b0;
    end
  end

  // deskew control model: synchronizer, four-cycle delay, pops every counted
  // word, and holds its count at zero during dsk_flush and four cycles after
  logic [5:0] count_sync [2];
  logic [5:0] count_delay [4];
  logic [5:0] popped;
  logic [2:0] quiet;
  logic       stall = 1'b0;
  logic [5:0] available;

  function automatic logic [5:0] gray_to_bin(logic [5:0] gray);
    logic [5:0] value;
    for (int index = 0; index < 6; index++) begin
      value[index] = ^(gray >> index);
    end
    return value;
  endfunction

  assign available = count_delay[3] - popped - 6'(dsk_pop);

  always @(posedge core_clk) begin
    if (dsk_flush) begin
      quiet <= 3'd4;
    end else if (quiet != 3'd0) begin
      quiet <= quiet - 3'd1;
    end
    if (!core_rst_n || dsk_flush || quiet != 3'd0) begin
      count_sync[0] <= '0;
      count_sync[1] <= '0;
      count_delay[0] <= '0;
      count_delay[1] <= '0;
      count_delay[2] <= '0;
      count_delay[3] <= '0;
      popped <= '0;
      dsk_pop <= 1'b0;
    end else begin
      count_sync[0] <= dsk_wptr_gray;
      count_sync[1] <= count_sync[0];
      count_delay[0] <= gray_to_bin(count_sync[1]);
      count_delay[1] <= count_delay[0];
      count_delay[2] <= count_delay[1];
      count_delay[3] <= count_delay[2];
      popped <= popped + 6'(dsk_pop);
      dsk_pop <= (available != 6'd0) && !stall;
    end
  end

  // reference: words accepted by the lane side, dropped when its pointer is cleared
  int   expected [$];
  int   failures = 0;
  int   delivered = 0;
  int   overflows = 0;
  int   stale_floor = 0;
  int   pending_floor = 0;
  logic pop_taken = 1'b0;
  int   floor_at_pop = 0;

  always @(posedge lane_clk) begin
    if (dut_eb.hold_sync) begin
      expected.delete();
    end else if (dut_eb.write) begin
      expected.push_back(int'(write_word));
    end
    if (overflow) begin
      overflows++;
    end
  end

  always @(posedge core_clk) begin
    pop_taken <= dsk_pop && core_rst_n && !dsk_flush;
    floor_at_pop <= stale_floor;
    if (pop_taken) begin
      if (expected.size() == 0) begin
        $display("FAIL %t: word %0d delivered with nothing expected", $realtime, dsk_word);
        failures++;
      end else begin
        if (int'(dsk_word) != expected[0]) begin
          $display("FAIL %t: word %0d delivered, expected %0d", $realtime, dsk_word, expected[0]);
          failures++;
        end
        void'(expected.pop_front());
      end
      if (int'(dsk_word) <= floor_at_pop) begin
        $display("FAIL %t: stale word %0d after a reset or flush (floor %0d)", $realtime, dsk_word, floor_at_pop);
        failures++;
      end
      delivered++;
    end
    if (dsk_pop && core_rst_n && !dsk_flush && dut_dsk.level == 6'd0) begin
      $display("FAIL %t: pop of an empty deskew buffer", $realtime);
      failures++;
    end
  end

  // Gray checks: a pointer may change by more than one bit only while the
  // side that watches it ignores it
  logic [5:0] last_wptr_gray;
  logic [5:0] last_copy;
  logic [5:0] last_rptr_gray;
  realtime    wptr_jump_time = 0;
  realtime    copy_jump_time = 0;
  realtime    rptr_jump_time = 0;
  int         jumps = 0;

  function automatic int bit_changes(logic [5:0] old_value, logic [5:0] new_value);
    return $countones(old_value ^ new_value);
  endfunction

  always @(posedge lane_clk) begin
    #0.01;
    if (bit_changes(last_wptr_gray, dut_eb.wptr_gray) > 1) begin
      jumps++;
      wptr_jump_time = $realtime;
      if (!dsk_flush) begin
        $display("FAIL %t: write pointer jumps while the core side reads", $realtime);
        failures++;
      end
    end
    if (bit_changes(last_copy, dsk_wptr_gray) > 1) begin
      copy_jump_time = $realtime;
      if (!dsk_flush) begin
        $display("FAIL %t: dsk_wptr_gray jumps outside dsk_flush", $realtime);
        failures++;
      end
    end
    last_wptr_gray = dut_eb.wptr_gray;
    last_copy = dsk_wptr_gray;
  end

  always @(posedge core_clk) begin
    #0.01;
    if (bit_changes(last_rptr_gray, dut_eb.rptr_gray) > 1) begin
      jumps++;
      rptr_jump_time = $realtime;
      if (dut_eb.running || dut_eb.held !== 1'b1) begin
        $display("FAIL %t: read pointer jumps while the lane side writes", $realtime);
        failures++;
      end
    end
    last_rptr_gray = dut_eb.rptr_gray;
  end

  // the watching side must not look again until its synchronizer has settled
  always @(negedge dsk_flush) begin
    if ($realtime > 20.0 && $realtime - wptr_jump_time < 2.5 || $realtime - copy_jump_time < 2.5) begin
      $display("FAIL %t: hold dropped %0.3f ns after a write pointer jump", $realtime, $realtime - wptr_jump_time);
      failures++;
    end
  end

  always @(posedge dut_eb.running) begin
    if ($realtime > 20.0 && $realtime - rptr_jump_time < 5.0) begin
      $display("FAIL %t: lane resumed %0.3f ns after a read pointer jump", $realtime, $realtime - rptr_jump_time);
      failures++;
    end
  end

  // first word after each release: the lane side must write at once
  int first_write_gap_max = 0;
  realtime release_time = 0;
  logic    waiting_first = 1'b0;

  always @(negedge dsk_flush) begin
    release_time = $realtime;
    waiting_first = 1'b1;
  end

  always @(posedge lane_clk) begin
    if (!lane_ready) begin
      waiting_first = 1'b0;
    end
    if (waiting_first && dut_eb.write) begin
      waiting_first = 1'b0;
      if (int'(($realtime - release_time) / 2.5) > first_write_gap_max) begin
        first_write_gap_max = int'(($realtime - release_time) / 2.5);
      end
    end
  end

  // disturbances: words offered before one may be delivered until the hold
  // is raised, and never after it
  function automatic void arm_floor();
    pending_floor = sequence_number;
    if (dsk_flush) begin
      stale_floor = pending_floor;
    end
  endfunction

  always @(posedge dsk_flush) begin
    stale_floor = pending_floor;
  end

  task automatic lane_reset(int length);
    @(posedge lane_clk);
    arm_floor();
    lane_rst_n <= 1'b0;
    repeat (length) @(posedge lane_clk);
    lane_rst_n <= 1'b1;
  endtask

  task automatic core_reset(int length);
    @(posedge core_clk);
    arm_floor();
    core_rst_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic flush(int length);
    @(posedge core_clk);
    arm_floor();
    flush_req <= 1'b1;
    repeat (length) @(posedge core_clk);
    flush_req <= 1'b0;
  endtask

  int delivered_mark;
  int event_kind;

  initial begin
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    lane_rst_n <= 1'b1;
    repeat (3000) @(posedge core_clk);
    delivered_mark = delivered;

    // single resets and flushes in mid-traffic, at random phases
    for (int step = 0; step < 300; step++) begin
      event_kind = step % 3;
      if (event_kind == 0) begin
        lane_reset(1 + $urandom_range(12));
      end else if (event_kind == 1) begin
        core_reset(1 + $urandom_range(30));
      end else begin
        flush(1);
      end
      repeat (20 + $urandom_range(300)) @(posedge core_clk);
    end

    // overlapping causes, close together
    for (int step = 0; step < 200; step++) begin
      fork
        if ($urandom_range(1)) lane_reset(1 + $urandom_range(4));
        if ($urandom_range(1)) begin
          repeat ($urandom_range(12)) @(posedge core_clk);
          core_reset(1 + $urandom_range(6));
        end
        if ($urandom_range(1)) begin
          repeat ($urandom_range(40)) @(posedge core_clk);
          flush(1);
        end
      join
      repeat ($urandom_range(60)) @(posedge core_clk);
    end

    // a new cause 0 to 11 cycles after each release
    for (int step = 0; step < 240; step++) begin
      wait (dsk_flush == 1'b0);
      repeat (step % 12) @(posedge core_clk);
      if (step % 24 < 12) begin
        flush(1);
      end else begin
        core_reset(1);
      end
      wait (dsk_flush == 1'b1);
    end
    repeat (300) @(posedge core_clk);

    // deskew stall until the elastic buffer overflows
    repeat (500) @(posedge core_clk);
    stall = 1'b1;
    repeat (200) @(posedge core_clk);
    stall = 1'b0;
    repeat (500) @(posedge core_clk);

    // configuration not loaded: no writes
    lane_ready = 1'b0;
    flush(1);
    repeat (300) @(posedge core_clk);
    if (!expected.size() == 0 || dut_eb.wptr_bin != 6'd0) begin
      $display("FAIL: words written while the configuration is not loaded");
      failures++;
    end
    lane_ready = 1'b1;
    repeat (1000) @(posedge core_clk);

    #1;
    if (delivered_mark < 800 || delivered < 12000) begin
      $display("FAIL: only %0d words delivered (%0d before the disturbances)", delivered, delivered_mark);
      failures++;
    end
    if (jumps == 0 || overflows == 0) begin
      $display("FAIL: bench did not reach pointer clears (%0d) or overflow (%0d)", jumps, overflows);
      failures++;
    end
    if (first_write_gap_max > 8) begin
      $display("FAIL: lane side took %0d lane cycles to write after a release", first_write_gap_max);
      failures++;
    end
    $display("elastic buffer at %0.0f ppm: %0d words delivered, %0d pointer jumps, %0d overflows, first write within %0d lane cycles, %0d failures",
             ppm, delivered, jumps, overflows, first_write_gap_max, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
