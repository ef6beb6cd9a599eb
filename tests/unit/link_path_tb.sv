`timescale 1ns/1ps

module link_path_tb;

  logic             clk = 1'b0;
  logic             rst_n;
  logic [7:0][5:0]  lane_wptr_gray;
  logic [7:0]       lane_pop;
  logic [7:0][18:0] lane_word;
  logic [7:0]       lane_flush;
  logic [7:0]       lane_flush_req;
  logic [7:0]       lane_lock;
  logic [5:0]       skew_window;
  logic             col_valid;
  logic [127:0]     col_data;
  logic [15:0]      col_k;
  logic             col_err;
  logic             col_first;
  logic             aligned;
  logic             realign_pulse;
  logic             pkt_start;
  logic [1:0]       pkt_type;
  logic             pkt_eye;
  logic [1:0]       pkt_color;
  logic [2:0]       pkt_field;
  logic             pkt_parity;
  logic [10:0]      pkt_row;
  logic             pay_valid;
  logic [6:0]       pay_index;
  logic [127:0]     pay_data;
  logic             pkt_end;
  logic             pkt_good;
  logic             hdr_good;
  logic             header_error_pulse;

  always #0.5 clk = !clk;

  deskew_control u_deskew (.*);
  packet_parser  u_parser (.*);

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // host stream
  localparam int PACKETS = 420;

  int       packet_first  [PACKETS];
  int       packet_type   [PACKETS];
  int       packet_info   [PACKETS];
  bit       packet_damaged[PACKETS];
  bit       packet_excused[PACKETS];
  bit       packet_taken  [PACKETS];
  int       column_packet [PACKETS * 129];
  int       column_offset [PACKETS * 129];
  int       column_slot   [PACKETS * 129];
  int       total_columns;
  bit       bad_check     [PACKETS];
  bit       word_error    [PACKETS * 129];

  function automatic logic [7:0] crc8(logic [7:0] bytes [8]);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 0; index < 7; index++) begin
      crc ^= bytes[index];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] payload_byte(int column, int index);
    int mixed;
    mixed = column * 40503 + index * 2654435 + 977;
    return 8'(mixed ^ (mixed >>> 9));
  endfunction

  function automatic logic [18:0] host_word(int column, int lane);
    logic [7:0] header [8];
    int packet;
    packet = column_packet[column];
    if (column_offset[column] == 0) begin
      header[0] = 8'(packet_type[packet]);
      header[1] = 8'(packet_info[packet]);
      header[2] = 8'(packet);
      header[3] = 8'(packet >> 8);
      header[4] = 8'h00;
      header[5] = 8'h00;
      header[6] = 8'h00;
      header[7] = crc8(header) ^ (bad_check[packet] ? 8'h01 : 8'h00);
      return {1'b0, 1'b0, header[lane], 1'b1, 8'h7C};
    end
    return {word_error[column] && lane == 3, 1'b0, payload_byte(column, 2 * lane + 1), 1'b0, payload_byte(column, 2 * lane)};
  endfunction

  // A null header and 1,200 idle column periods (3 us) at PAUSE_PACKET, and
  // NULL_COUNT null headers from NULL_FIRST on, each followed by 25 idle
  // column periods, so that one comes every 65 ns.
  localparam int PAUSE_PACKET = 110;
  localparam int NULL_FIRST   = 130;
  localparam int NULL_COUNT   = 60;

  task automatic build_stream();
    int column;
    int slot;
    column = 0;
    slot = 0;
    for (int packet = 0; packet < PACKETS; packet++) begin
      int length;
      int field;
      bit null_run;
      null_run = packet >= NULL_FIRST && packet < NULL_FIRST + NULL_COUNT;
      packet_first[packet] = column;
      packet_type[packet] = (packet % 17 == 5) ? 0 : ((packet % 23 == 7) ? 2 : 1);
      if (packet == PAUSE_PACKET || null_run) begin
        packet_type[packet] = 0;
      end
      field = (packet / 40) % 6;
      packet_info[packet] = {1'b0, 1'((packet / 240) % 2), 3'(field), 2'(field % 3), 1'(packet % 2)};
      length = (packet_type[packet] == 0) ? 1 : 129;
      for (int offset = 0; offset < length; offset++) begin
        column_packet[column] = packet;
        column_offset[column] = offset;
        column_slot[column] = slot;
        column++;
        slot++;
      end
      if (packet == PAUSE_PACKET) begin
        slot += 1200;
      end else if (null_run) begin
        slot += 25;
      end
    end
    total_columns = column;
  endtask

  // lane models: elastic buffer delay, deskew buffer, Gray copy
  real         lane_skew_ns [8];
  int          lane_next    [8];
  int          lane_count   [8];
  int          lane_flush_cycles [8];
  logic [18:0] lane_fifo    [8][$];
  logic [18:0] lane_delay   [8][$];
  int          lane_delay_age [8][$];
  bit          lane_drop_next [8];
  bit          lane_mute    [8];
  int          lane_burst   [8];
  bit          allow_overflow = 0;
  real         start_ns = 40.0;
  int          cycle = 0;

  function automatic logic [5:0] gray(int count);
    logic [5:0] binary;
    binary = 6'(count);
    return binary ^ (binary >> 1);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 8; lane++) begin
      real arrival;
      if (lane_pop[lane] && rst_n) begin
        if (lane_fifo[lane].size() == 0) begin
          if (lane_flush_cycles[lane] == 0) begin
            fail($sformatf("lane %0d popped while empty", lane));
          end
          lane_word[lane] <= 19'h7_FFFF;
        end else begin
          lane_word[lane] <= lane_fifo[lane].pop_front();
        end
      end

      if (lane_flush_req[lane]) begin
        lane_flush_cycles[lane] = 12;
      end
      if (lane_flush_cycles[lane] > 0) begin
        lane_flush_cycles[lane]--;
        lane_flush[lane] <= 1'b1;
        lane_fifo[lane].delete();
        lane_delay[lane].delete();
        lane_delay_age[lane].delete();
        lane_count[lane] = 0;
      end else begin
        lane_flush[lane] <= 1'b0;
      end

      // a word reaches the elastic buffer every 2.5 ns, offset by the lane skew
      arrival = start_ns + lane_skew_ns[lane] + 2.5 * column_slot[lane_next[lane]];
      if (($realtime >= arrival || lane_burst[lane] > 0) && lane_next[lane] < total_columns) begin
        if (lane_burst[lane] > 0) begin
          lane_burst[lane]--;
        end else begin
          lane_next[lane]++;
        end
        if (lane_flush_cycles[lane] == 0 && !lane_drop_next[lane] && !lane_mute[lane]) begin
          lane_delay[lane].push_back(host_word(lane_next[lane] - 1, lane));
          lane_delay_age[lane].push_back(cycle);
          lane_count[lane]++;
        end
        lane_drop_next[lane] = 1'b0;
      end
      lane_wptr_gray[lane] <= gray(lane_count[lane]);

      // five core cycles from the write to the deskew buffer: synchronizer,
      // sampling uncertainty, elastic-buffer read and deskew-buffer write
      while (lane_delay[lane].size() > 0 && cycle - lane_delay_age[lane][0] >= 5) begin
        void'(lane_delay_age[lane].pop_front());
        lane_fifo[lane].push_back(lane_delay[lane].pop_front());
        if (lane_fifo[lane].size() > 32 && !allow_overflow) begin
          fail($sformatf("lane %0d deskew buffer overflow", lane));
        end
      end
    end
  end

  // column check
  int  expected_column = -1;
  int  first_aligned_packet = -1;
  bit  fault_window = 1'b0;
  int  alignments = 0;
  int  realigns = 0;
  int  header_errors = 0;
  int  columns_seen = 0;
  int  flush_requests = 0;
  int  mark_flush;
  int  mark_errors;

  always @(posedge clk) begin
    if (rst_n && col_valid) begin
      int column;
      int packet;
      columns_seen++;
      if (col_first) begin
        alignments++;
        packet = int'(col_data[47:40]) | (int'(col_data[58:56]) << 8);
        expected_column = packet_first[packet];
        fault_window = 1'b0;
        if (first_aligned_packet < 0) begin
          first_aligned_packet = packet;
        end
      end
      column = expected_column;
      if (!fault_window && column >= 0) begin
        checks++;
        for (int lane = 0; lane < 8; lane++) begin
          logic [18:0] word;
          word = host_word(column, lane);
          if ({col_k[2*lane+1], col_data[16*lane+8 +: 8], col_k[2*lane], col_data[16*lane +: 8]} !== word[17:0]) begin
            fail($sformatf("column %0d lane %0d is %h, expected %h", column, lane,
                           {col_k[2*lane+1], col_data[16*lane+8 +: 8], col_k[2*lane], col_data[16*lane +: 8]}, word[17:0]));
          end
        end
      end
      expected_column++;
    end
    if (rst_n) begin
      realigns += int'(realign_pulse);
      flush_requests += int'(lane_flush_req[0]);
      header_errors += int'(header_error_pulse);
    end
  end

  // parser check
  int  current_packet = -1;
  int  good_packets = 0;
  int  bad_ends = 0;
  int  last_good = -1;
  bit  current_mismatch = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (pkt_end) begin
        if (current_packet < 0) begin
          fail("packet end without a packet");
        end else if (pkt_good) begin
          good_packets++;
          if (packet_damaged[current_packet] || current_mismatch) begin
            fail($sformatf("damaged packet %0d judged good", current_packet));
          end
          packet_taken[current_packet] = 1'b1;
          last_good = current_packet;
        end else begin
          bad_ends++;
        end
        current_packet = -1;
      end
      if (pkt_start) begin
        int packet;
        packet = int'(pkt_row);
        current_packet = packet;
        current_mismatch = 1'b0;
        checks++;
        if (int'(pkt_type) != packet_type[packet] || {pkt_parity, pkt_field, pkt_color, pkt_eye} != 7'(packet_info[packet])) begin
          fail($sformatf("packet %0d header fields wrong", packet));
        end
      end
      if (pay_valid) begin
        if (current_packet < 0) begin
          fail("payload outside a packet");
        end else begin
          int column;
          column = packet_first[current_packet] + 1 + int'(pay_index);
          for (int index = 0; index < 16; index++) begin
            if (pay_data[8*index +: 8] !== payload_byte(column, index)) begin
              current_mismatch = 1'b1;
            end
          end
        end
      end
    end
  end

  task automatic wait_packets(int count);
    int target;
    target = good_packets + count;
    while (good_packets < target) begin
      @(posedge clk);
    end
  endtask

  // every packet between two points must arrive good, except null and damaged ones
  task automatic check_run(int first, int last, string what);
    for (int packet = first; packet <= last; packet++) begin
      if (packet_type[packet] != 0 && !packet_damaged[packet] && !packet_excused[packet] && !packet_taken[packet]) begin
        fail($sformatf("%s: packet %0d was not received", what, packet));
      end
    end
    checks++;
  endtask

  function automatic int packet_at(int column);
    return column_packet[column];
  endfunction

  int seed = 1;
  int latest_lane;
  int mark;
  int stage_packet;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    build_stream();
    rst_n = 1'b0;
    lane_lock = '1;
    lane_flush = '0;
    lane_word = '0;
    lane_wptr_gray = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_skew_ns[lane] = $urandom_range(0, 200) / 10.0;
      lane_next[lane] = 0;
      lane_count[lane] = 0;
      lane_flush_cycles[lane] = 0;
      lane_burst[lane] = 0;
      lane_drop_next[lane] = 1'b0;
      lane_mute[lane] = 1'b0;
    end
    lane_skew_ns[$urandom_range(0, 7)] = 0.0;
    latest_lane = $urandom_range(0, 7);
    lane_skew_ns[latest_lane] = 20.0;
    // deskew control leaves reset with the first header already buffered in
    // every lane, so hunting must stop on a header inside a backlog
    skew_window = 6'd24;
    repeat (80) @(posedge clk);
    rst_n <= 1'b1;

    // bring-up with full skew
    wait (col_first);
    repeat (2) @(posedge clk);
    skew_window = 6'd10;
    checks++;
    if (first_aligned_packet != 0) begin
      fail($sformatf("first alignment on packet %0d, expected the first header", first_aligned_packet));
    end
    wait_packets(12);
    check_run(last_good - 8, last_good, "bring-up");
    checks++;
    if (realigns != 0) begin
      fail($sformatf("%0d realignments during bring-up", realigns));
    end

    // a bad check byte loses the packet and the one before it
    stage_packet = last_good + 3;
    while (packet_type[stage_packet] == 0) stage_packet++;
    bad_check[stage_packet] = 1'b1;
    packet_damaged[stage_packet] = 1'b1;
    packet_damaged[stage_packet - 1] = 1'b1;
    mark = header_errors;
    wait_packets(6);
    checks++;
    if (header_errors != mark + 1) begin
      fail($sformatf("header errors %0d, expected %0d", header_errors, mark + 1));
    end
    check_run(stage_packet + 1, last_good, "after a bad header");

    // a code error in a payload word
    stage_packet = last_good + 3;
    while (packet_type[stage_packet] == 0) stage_packet++;
    word_error[packet_first[stage_packet] + 40] = 1'b1;
    packet_damaged[stage_packet] = 1'b1;
    mark = bad_ends;
    wait_packets(5);
    checks++;
    if (packet_taken[stage_packet] || bad_ends == mark) begin
      fail("packet with a code error was not judged bad");
    end
    check_run(stage_packet + 1, last_good, "after a code error");

    // one lane drops a word: the header check loses the alignment
    mark = realigns;
    wait (lane_next[2] > 0);
    stage_packet = packet_at(lane_next[2]);
    for (int packet = stage_packet - 1; packet < stage_packet + 3; packet++) packet_excused[packet] = 1'b1;
    lane_drop_next[2] = 1'b1;
    fault_window = 1'b1;
    wait_packets(6);
    checks++;
    if (realigns != mark + 1) begin
      fail($sformatf("realign count after a slipped word is %0d, expected %0d", realigns - mark, 1));
    end
    check_run(stage_packet + 4, last_good, "after a slipped word");

    // a lane reset: its buffer is cleared and the lanes realign
    mark = realigns;
    stage_packet = packet_at(lane_next[5]);
    for (int packet = stage_packet - 1; packet < stage_packet + 3; packet++) packet_excused[packet] = 1'b1;
    fault_window = 1'b1;
    lane_flush_cycles[5] = 30;
    wait_packets(6);
    checks++;
    if (realigns != mark + 1) begin
      fail($sformatf("realign count after a lane reset is %0d, expected 1", realigns - mark));
    end
    check_run(stage_packet + 4, last_good, "after a lane reset");

    // the latest lane resets just before a header, so the other lanes hunt
    // with that header already waiting in their buffers
    mark = realigns;
    wait (pay_valid && pay_index == 7'd118);
    stage_packet = current_packet;
    for (int packet = stage_packet - 1; packet < stage_packet + 3; packet++) packet_excused[packet] = 1'b1;
    fault_window = 1'b1;
    lane_flush_cycles[latest_lane] = 30;
    wait_packets(6);
    checks++;
    if (realigns != mark + 1) begin
      fail($sformatf("realign count after a late lane reset is %0d, expected 1", realigns - mark));
    end
    check_run(stage_packet + 4, last_good, "after a late lane reset");

    // lock loss: every lane is flushed
    mark = realigns;
    stage_packet = packet_at(lane_next[0]);
    for (int packet = stage_packet - 1; packet < stage_packet + 3; packet++) packet_excused[packet] = 1'b1;
    fault_window = 1'b1;
    lane_lock[6] <= 1'b0;
    mark_flush = flush_requests;
    repeat (40) @(posedge clk);
    checks++;
    if (flush_requests != mark_flush + 1) begin
      fail($sformatf("%0d flush requests after a lock loss, expected 1", flush_requests - mark_flush));
    end
    lane_lock[6] <= 1'b1;
    wait_packets(6);
    checks++;
    if (realigns != mark + 1) begin
      fail($sformatf("realign count after a lock loss is %0d, expected 1", realigns - mark));
    end
    check_run(stage_packet + 4, last_good, "after a lock loss");

    // a burst into one lane fills its deskew buffer
    mark = realigns;
    stage_packet = packet_at(lane_next[1]);
    for (int packet = stage_packet - 1; packet < stage_packet + 3; packet++) packet_excused[packet] = 1'b1;
    fault_window = 1'b1;
    allow_overflow = 1'b1;
    mark_flush = flush_requests;
    lane_burst[1] = 70;
    wait_packets(6);
    allow_overflow = 1'b0;
    checks++;
    if (flush_requests != mark_flush + 1 || realigns != mark + 1) begin
      fail($sformatf("a full deskew buffer gave %0d flush requests and %0d realignments, expected 1 and 1",
                     flush_requests - mark_flush, realigns - mark));
    end
    check_run(stage_packet + 4, last_good, "after a full buffer");

    // with a window narrower than the skew the lanes never align
    skew_window = 6'd2;
    mark = alignments;
    lane_flush_cycles[0] = 20;
    repeat (6000) @(posedge clk);
    checks++;
    if (alignments != mark) begin
      fail("aligned with a skew wider than the window");
    end
    skew_window = 6'd10;
    stage_packet = packet_at(lane_next[0]);
    wait_packets(4);
    check_run(stage_packet + 3, last_good, "after widening the window");

    // Lane 2 loses lock three packets before the pause and passes no word
    // until it locks again in the pause. Its first header is then the row
    // header after the pause, while the other lanes stop at the null header
    // that opens it.
    if (lane_next[0] >= packet_first[PAUSE_PACKET - 3]) begin
      fail("the stream passed the pause before its stage");
    end
    wait (lane_next[0] >= packet_first[PAUSE_PACKET - 3]);
    mark = realigns;
    mark_errors = header_errors;
    for (int packet = PAUSE_PACKET - 4; packet <= PAUSE_PACKET; packet++) packet_excused[packet] = 1'b1;
    fault_window = 1'b1;
    lane_lock[2] <= 1'b0;
    lane_mute[2] = 1'b1;
    wait (lane_next[2] > packet_first[PAUSE_PACKET]);
    repeat (1000) @(posedge clk);
    lane_lock[2] <= 1'b1;
    lane_mute[2] = 1'b0;
    wait_packets(5);
    checks++;
    if (realigns != mark + 1 || header_errors != mark_errors) begin
      fail($sformatf("%0d realignments and %0d header errors after lane 2 locked again in a pause, expected 1 and 0",
                     realigns - mark, header_errors - mark_errors));
    end
    check_run(PAUSE_PACKET + 1, last_good, "after a pause");

    // Lane 6 loses lock and comes back after 3 us, while null headers pass
    // 65 ns apart with idle words between them.
    wait (lane_next[0] >= packet_first[NULL_FIRST + 2]);
    mark = realigns;
    mark_errors = header_errors;
    for (int packet = NULL_FIRST - 1; packet < NULL_FIRST + NULL_COUNT; packet++) packet_excused[packet] = 1'b1;
    fault_window = 1'b1;
    lane_lock[6] <= 1'b0;
    lane_mute[6] = 1'b1;
    wait (lane_next[6] >= packet_first[NULL_FIRST + 48]);
    lane_lock[6] <= 1'b1;
    lane_mute[6] = 1'b0;
    wait_packets(5);
    checks++;
    if (realigns != mark + 1 || header_errors != mark_errors) begin
      fail($sformatf("%0d realignments and %0d header errors after lane 6 came back among null headers, expected 1 and 0",
                     realigns - mark, header_errors - mark_errors));
    end
    check_run(NULL_FIRST + NULL_COUNT, last_good, "after a late lane");

    $display("link_path_tb: %0d checks, %0d errors, %0d columns, %0d alignments, %0d realigns, %0d good packets",
             checks, errors, columns_seen, alignments, realigns, good_packets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #300us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
