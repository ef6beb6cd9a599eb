module deskew_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][5:0]  lane_wptr_gray,
  output logic [7:0]       lane_pop,
  input  logic [7:0][18:0] lane_word,
  input  logic [7:0]       lane_flush,
  output logic [7:0]       lane_flush_req,
  input  logic [7:0]       lane_lock,
  input  logic [5:0]       skew_window,
  output logic             col_valid,
  output logic [127:0]     col_data,
  output logic [15:0]      col_k,
  output logic             col_err,
  output logic             col_first,
  output logic             aligned,
  output logic             realign_pulse
);

  localparam logic [7:0] K28_3 = 8'h7C;

  // per-lane state is kept in packed arrays, because synthesis widens an
  // unpacked array written at constant indices into rows of two or four
  // lanes, and the netlist's register names then no longer follow the lanes
  logic [7:0][5:0]  wptr_sync;
  logic [7:0][5:0]  wptr_bin;
  logic [7:0][3:0][5:0] written_delay;
  logic [7:0][5:0]  written;
  logic [7:0][5:0]  popped;
  logic [7:0][5:0]  waiting;
  logic [7:0][2:0]  hold_timer;
  logic [7:0][5:0]  popped_plus;
  logic [7:0]       hold;
  logic [7:0]       hold_next;
  logic [7:0]       available;
  logic [7:0]       available_next;
  logic [7:0]       count_one;
  logic [7:0]       count_two;
  logic [7:0]       header_now;
  logic [7:0]       header_word;
  logic [7:0]       header_next;
  logic [7:0]       stopped;
  logic [7:0]       stopped_next;
  logic [7:0]       stop_held;
  logic [7:0]       over_window_next;
  logic [7:0]       waiting_top;
  logic [7:0]       hunt_pop;
  logic [7:0]       hunt_pop_next;
  logic [7:0]       hunt_seen;
  logic [7:0]       word_seen;
  logic [7:0]       pop_next;
  logic [7:0]       lock_q;
  logic [7:0]       flush_seen;
  logic [7:0][18:0] held_word;
  logic [7:0]       held_header;
  logic             flush_wait;
  logic             flush_request;
  logic             column_go;
  logic             column_pop;
  logic             column_seen;
  logic             column_held;
  logic             hunting;
  logic             fault;
  logic             misaligned;
  logic             lose;
  logic             restart;
  logic             align;
  logic             aligned_next;
  logic             column_error;
  logic             settle;
  logic             link_fault;
  logic             restart_cause;
  logic             all_stopped;
  logic             any_stopped;
  logic [7:0]       stop_cycles;
  logic [8:0]       window_halves;
  logic [7:0]       stop_limit;
  logic             stop_late;
  logic             any_hold;
  logic             any_header;
  logic             all_header;

  // per-lane count path
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    cdc_sync #(.WIDTH(6)) u_wptr_sync (
      .clk (clk),
      .d   (lane_wptr_gray[lane]),
      .q   (wptr_sync[lane])
    );

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bin
      assign wptr_bin[lane][bit_index] = ^wptr_sync[lane][5:bit_index];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_timer[lane] <= '0;
      end else if (lane_flush[lane]) begin
        hold_timer[lane] <= 3'd4;
      end else if (hold_timer[lane] != 3'd0) begin
        hold_timer[lane] <= hold_timer[lane] - 3'd1;
      end
    end

    assign hold[lane]      = hold_timer[lane] != 3'd0;
    assign hold_next[lane] = lane_flush[lane] || (hold_timer[lane] > 3'd1);

    // the count lags the synchronizer by four cycles so that every counted
    // word has already passed the elastic buffer into the deskew buffer
    always_ff @(posedge clk) begin
      if (!rst_n || hold[lane]) begin
        written_delay[lane][0] <= '0;
        written_delay[lane][1] <= '0;
        written_delay[lane][2] <= '0;
        written_delay[lane][3] <= '0;
      end else begin
        written_delay[lane][0] <= wptr_bin[lane];
        written_delay[lane][1] <= written_delay[lane][0];
        written_delay[lane][2] <= written_delay[lane][1];
        written_delay[lane][3] <= written_delay[lane][2];
      end
    end

    assign written[lane]     = written_delay[lane][3];
    assign waiting[lane]     = written[lane] - popped[lane];
    assign popped_plus[lane] = popped[lane] + 6'd1;
    assign header_word[lane] = lane_word[lane][8] && (lane_word[lane][7:0] == K28_3);
    assign header_now[lane]  = hunt_seen[lane] && header_word[lane];
    assign header_next[lane] = word_seen[lane] ? header_word[lane] : held_header[lane];
    assign stop_held[lane]   = !hold[lane] && (stopped[lane] || header_now[lane]);

    // words that the lane holds in the next cycle, with and without a pop now
    assign count_one[lane] = !hold[lane] && !hold_next[lane] && (written_delay[lane][2] != popped[lane]);
    assign count_two[lane] = !hold[lane] && !hold_next[lane] && (written_delay[lane][2] != popped_plus[lane]);
    assign available_next[lane] = pop_next[lane] ? count_two[lane] : count_one[lane];

    assign over_window_next[lane] = waiting[lane] > skew_window;
    // a flushed lane's count clears a cycle after its hold starts
    assign waiting_top[lane]      = waiting[lane][5] && !hold[lane];
  end

  // alignment state
  assign hunting    = !aligned && !flush_wait;
  assign fault      = !flush_wait && link_fault;
  assign misaligned = column_held && any_header && !all_header;
  assign lose       = aligned && (any_hold || misaligned);
  assign restart    = hunting && restart_cause;
  assign align      = hunting && !restart && all_stopped && !any_hold;
  assign settle     = fault || flush_wait || aligned || align || restart;

  always_comb begin
    if (fault) begin
      aligned_next = 1'b0;
    end else if (aligned) begin
      aligned_next = !lose;
    end else begin
      aligned_next = align;
    end
  end

  // hunting pops each lane every other cycle so that a header word is seen
  // before the word behind it is popped
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      stopped_next[lane] = !settle && stop_held[lane];
      hunt_pop_next[lane] = hunting && !align && !fault && !lane_pop[lane] && !stopped_next[lane] && available[lane];
    end
  end

  // column_go is aligned && &available, registered. When it is set every
  // lane pops, and otherwise none pops into an aligned cycle, so the next
  // value takes count_two or count_one of all lanes.
  assign pop_next = column_go ? 8'hFF : hunt_pop_next;

  // Every reduction over the eight lanes is registered, one cycle ahead of
  // the cycle that uses it, so that a decision crosses the row of
  // partitions once a cycle and not there and back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available     <= '0;
      column_go     <= 1'b0;
      link_fault    <= 1'b0;
      restart_cause <= 1'b0;
      all_stopped   <= 1'b0;
      any_stopped   <= 1'b0;
      any_hold      <= 1'b0;
    end else begin
      available     <= available_next;
      column_go     <= aligned_next && (column_go ? (&count_two) : (&count_one));
      link_fault    <= (|(lock_q & ~lane_lock)) || (|waiting_top);
      restart_cause <= !settle && ((|(stop_held & over_window_next)) || stop_late);
      all_stopped   <= !settle && (&stop_held);
      any_stopped   <= !settle && (|stop_held);
      any_hold      <= |hold_next;
    end
  end

  // idle words never reach the counts, so the last lane must also stop
  // within the skew window's words of the first, at 2.5 cycles a word
  assign window_halves = {1'b0, skew_window, 2'b00} + {3'b000, skew_window} + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_limit  <= '0;
      stop_cycles <= 8'd1;
      stop_late   <= 1'b0;
    end else begin
      stop_limit  <= window_halves[8:1];
      stop_cycles <= any_stopped ? stop_cycles + 8'd1 : 8'd1;
      stop_late   <= !settle && any_stopped && (stop_cycles >= stop_limit);
    end
  end

  always_ff @(posedge clk) begin
    any_header <= |header_next;
    all_header <= &header_next;
  end

  // pop side
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n || hold[lane]) begin
        popped[lane] <= '0;
      end else if (pop_next[lane]) begin
        popped[lane] <= popped_plus[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pop    <= '0;
      hunt_pop    <= '0;
      hunt_seen   <= '0;
      word_seen   <= '0;
      column_pop  <= 1'b0;
      column_seen <= 1'b0;
      column_held <= 1'b0;
      stopped     <= '0;
    end else begin
      lane_pop    <= pop_next;
      hunt_pop    <= hunt_pop_next;
      hunt_seen   <= hunt_pop;
      word_seen   <= lane_pop;
      column_pop  <= column_go;
      column_seen <= column_pop;
      column_held <= column_seen;
      stopped     <= stopped_next;
    end
  end

  // popped words
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (word_seen[lane]) begin
        held_word[lane]   <= lane_word[lane];
        held_header[lane] <= header_word[lane];
      end
    end
  end

  // link faults
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q     <= '0;
      flush_wait <= 1'b0;
      flush_seen <= '0;
    end else begin
      lock_q    <= lane_lock;
      if (fault) begin
        flush_wait <= 1'b1;
        flush_seen <= '0;
      end else if (flush_wait) begin
        flush_wait <= !(&flush_seen);
        flush_seen <= flush_seen | lane_flush;
      end
    end
  end

  // column out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned        <= 1'b0;
      col_valid      <= 1'b0;
      col_first      <= 1'b0;
      realign_pulse  <= 1'b0;
      flush_request  <= 1'b0;
    end else begin
      aligned        <= aligned_next;
      col_valid      <= align || (aligned && column_held && !lose);
      col_first      <= align;
      realign_pulse  <= fault || lose;
      flush_request  <= fault;
    end
  end

  assign lane_flush_req = {8{flush_request}};

  // column out of the held words
  logic [18:0]  column_word;
  logic [127:0] column_data;
  logic [15:0]  column_k;

  always_comb begin
    column_error = 1'b0;
    column_data  = '0;
    column_k     = '0;
    for (int lane = 0; lane < 8; lane++) begin
      column_word = held_word[lane];
      column_error = column_error || column_word[18];
      column_data[16*lane +: 8]     = column_word[7:0];
      column_data[16*lane + 8 +: 8] = column_word[16:9];
      column_k[2*lane]              = column_word[8];
      column_k[2*lane + 1]          = column_word[17];
    end
  end

  always_ff @(posedge clk) begin
    col_err  <= column_error;
    col_data <= column_data;
    col_k    <= column_k;
  end

endmodule
