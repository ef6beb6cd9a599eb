`timescale 1ns/1ps

module window_path_tb;

  localparam int H_TAPS = warp_pkg::HORIZONTAL_TAPS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int fields = 4;
  int eyes = 2;
  int seed = 1;
  int stall_permille = 0;
  int lost_permille = 0;
  bit unsupported = 1'b0;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // source samples and vectors
  function automatic logic [7:0] source(input int plane, input int row, input int column);
    int mixed;
    mixed = plane * 40503 + row * 2654435 + column * 97 + (row * column) % 251;
    return 8'(mixed ^ (mixed >> 9));
  endfunction

  logic [31:0] vectors [256];

  function automatic longint sign_extend(input longint value, input int width);
    longint masked;
    masked = value & ((longint'(1) <<< width) - 1);
    if (masked[width - 1]) return masked - (longint'(1) <<< width);
    return masked;
  endfunction

  // field coefficient sets, by field number
  typedef struct {
    longint a0, a1, a2, b0, b1, b2, t;
  } coef_t;

  coef_t field_coef [64];

  function automatic logic [139:0] pack(input coef_t c);
    logic [23:0] a0;
    logic [19:0] a1;
    logic [19:0] a2;
    logic [23:0] b0;
    logic [19:0] b1;
    logic [19:0] b2;
    logic [11:0] t;
    a0 = 24'(c.a0);
    a1 = 20'(c.a1);
    a2 = 20'(c.a2);
    b0 = 24'(c.b0);
    b1 = 20'(c.b1);
    b2 = 20'(c.b2);
    t = 12'(c.t);
    return {t, b2, b1, b0, a2, a1, a0};
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic void position(input coef_t c, input int q, input int x, input int y,
                                   output longint u_int, output longint v_int);
    logic [31:0] entry;
    longint mvx;
    longint mvy;
    longint u_value;
    longint v_value;
    entry = vectors[128 * q + 8 * (y / 128) + x / 256];
    mvx = sign_extend(longint'(entry[15:0]), 16);
    mvy = sign_extend(longint'(entry[31:16]), 16);
    u_value = c.a0 * 64 + c.a1 * x + c.a2 * y + c.t * mvx;
    v_value = c.b0 * 64 + c.b1 * x + c.b2 * y + c.t * mvy;
    u_int = (u_value + 2048) >>> 18;
    v_int = (v_value + 2048) >>> 18;
  endfunction

  // exact sums U and V, which the scheduler announces for lane 0
  function automatic void sums(input coef_t c, input int q, input int x, input int y,
                               output longint u_value, output longint v_value);
    logic [31:0] entry;
    entry = vectors[128 * q + 8 * (y / 128) + x / 256];
    u_value = c.a0 * 64 + c.a1 * x + c.a2 * y + c.t * sign_extend(longint'(entry[15:0]), 16);
    v_value = c.b0 * 64 + c.b1 * x + c.b2 * y + c.t * sign_extend(longint'(entry[31:16]), 16);
  endfunction

  // device
  logic              pose_valid = 1'b0;
  logic [95:0]       pose_data = '0;
  logic              pose_ready;
  logic              set_arrive;
  logic              set_eye;
  logic [1:0]        next_valid;
  logic [1:0][3:0]   next_tag;
  logic [1:0][139:0] next_coef;
  logic [1:0][139:0] cur_coef;
  logic [1:0]        set_take;
  logic [1:0]        set_discard;
  logic [1:0]        pose_drops_add;

  logic [1:0][15:0]  mvy_min;
  logic [1:0][15:0]  mvy_max;
  logic              mv_rd_en;
  logic              mv_rd_parity;
  logic [6:0]        mv_rd_tile;
  logic [31:0]       mv_rd_data;

  logic [1:0]        need_valid;
  logic [1:0][3:0]   need_tag;
  logic [1:0][10:0]  need_lo;
  logic [1:0][10:0]  need_hi;
  logic [1:0]        field_valid;
  logic [1:0][3:0]   field_tag;
  logic [1:0][10:0]  field_lo;
  logic [1:0][10:0]  field_hi;
  logic [5:0][3:0]   mark_tag;
  logic [5:0][11:0]  mark_rel;
  logic [5:0][11:0]  mark_wr;
  logic [5:0][15:0]  mark_lost;
  logic [5:0]        mark_done;
  logic              rel_update;
  logic [2:0]        rel_plane;
  logic [11:0]       rel_value;
  logic              field_done;
  logic [2:0]        done_plane;
  logic              wr_urgent;
  logic [2:0]        wr_plane;

  logic              fld_load;
  logic              fld_eye;
  logic [39:0]       fld_step;
  logic              grp_valid;
  logic              grp_eye;
  logic [33:0]       grp_u;
  logic [33:0]       grp_v;
  logic [10:0]       grp_row_base;
  logic [6:0]        grp_word_base;
  logic [3:0]        grp_lost;
  logic              grp_last;
  logic              rd_req;
  logic [2:0]        rd_plane;
  logic [10:0]       rd_row_base;
  logic [6:0]        rd_word_base;
  logic              rd_grant;
  logic              meta_push;
  logic              meta_eye;
  logic              meta_sol;
  logic              meta_sof;
  logic              credit_return;
  logic [15:0]       warp_status;

  logic              wr_req;
  logic [2:0]        wr_bank;
  logic [7:0]        wr_addr;
  logic [127:0]      wr_data;
  logic              wr_grant;
  logic [47:0]       bank_ce;
  logic [47:0]       bank_we;
  logic [47:0][7:0]  bank_addr;
  logic [127:0]      bank_wdata;
  logic [1023:0]     win_data;

  logic [7:0]        smp_valid = '0;
  logic [7:0][7:0]   smp_data = '0;
  logic              sample_valid;
  logic [63:0]       sample_data;
  logic              sample_eye;
  logic              sample_sol;
  logic              sample_sof;
  logic              sample_ready = 1'b1;

  pose_buffer u_pose_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .pose_valid     (pose_valid),
    .pose_data      (pose_data),
    .pose_ready     (pose_ready),
    .set_arrive     (set_arrive),
    .set_eye        (set_eye),
    .next_valid     (next_valid),
    .next_tag       (next_tag),
    .next_coef      (next_coef),
    .cur_coef       (cur_coef),
    .set_take       (set_take),
    .set_discard    (set_discard),
    .pose_drops_add (pose_drops_add)
  );

  window_scheduler #(
    .H_TAPS (H_TAPS)
  ) u_window_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .set_arrive    (set_arrive),
    .set_eye       (set_eye),
    .next_valid    (next_valid),
    .next_tag      (next_tag),
    .next_coef     (next_coef),
    .cur_coef      (cur_coef),
    .set_take      (set_take),
    .set_discard   (set_discard),
    .mvy_min       (mvy_min),
    .mvy_max       (mvy_max),
    .mv_rd_en      (mv_rd_en),
    .mv_rd_parity  (mv_rd_parity),
    .mv_rd_tile    (mv_rd_tile),
    .mv_rd_data    (mv_rd_data),
    .need_valid    (need_valid),
    .need_tag      (need_tag),
    .need_lo       (need_lo),
    .need_hi       (need_hi),
    .field_valid   (field_valid),
    .field_tag     (field_tag),
    .field_lo      (field_lo),
    .field_hi      (field_hi),
    .mark_tag      (mark_tag),
    .mark_rel      (mark_rel),
    .mark_wr       (mark_wr),
    .mark_lost     (mark_lost),
    .mark_done     (mark_done),
    .rel_update    (rel_update),
    .rel_plane     (rel_plane),
    .rel_value     (rel_value),
    .field_done    (field_done),
    .done_plane    (done_plane),
    .wr_urgent     (wr_urgent),
    .wr_plane      (wr_plane),
    .fld_load      (fld_load),
    .fld_eye       (fld_eye),
    .fld_step      (fld_step),
    .grp_valid     (grp_valid),
    .grp_eye       (grp_eye),
    .grp_u         (grp_u),
    .grp_v         (grp_v),
    .grp_row_base  (grp_row_base),
    .grp_word_base (grp_word_base),
    .grp_lost      (grp_lost),
    .grp_last      (grp_last),
    .rd_req        (rd_req),
    .rd_plane      (rd_plane),
    .rd_row_base   (rd_row_base),
    .rd_word_base  (rd_word_base),
    .meta_push     (meta_push),
    .meta_eye      (meta_eye),
    .meta_sol      (meta_sol),
    .meta_sof      (meta_sof),
    .credit_return (credit_return),
    .warp_status   (warp_status)
  );

  bank_arbiter u_bank_arbiter (
    .rd_req       (rd_req),
    .rd_plane     (rd_plane),
    .rd_row_base  (rd_row_base),
    .rd_word_base (rd_word_base),
    .rd_grant     (rd_grant),
    .wr_req       (wr_req),
    .wr_plane     (wr_plane),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  bank_array u_bank_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .rd_req     (rd_req),
    .rd_plane   (rd_plane),
    .win_data   (win_data)
  );

  output_collector u_output_collector (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .meta_push     (meta_push),
    .meta_eye      (meta_eye),
    .meta_sol      (meta_sol),
    .meta_sof      (meta_sof),
    .credit_return (credit_return),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_eye    (sample_eye),
    .sample_sol    (sample_sol),
    .sample_sof    (sample_sof),
    .sample_ready  (sample_ready)
  );

  // motion-vector table
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic signed [15:0] low;
      logic signed [15:0] high;
      low = 16'sh7fff;
      high = -16'sh8000;
      for (int tile = 0; tile < 128; tile++) begin
        logic signed [15:0] mvy;
        mvy = vectors[128 * q + tile][31:16];
        if (mvy < low) low = mvy;
        if (mvy > high) high = mvy;
      end
      mvy_min[q] = low;
      mvy_max[q] = high;
    end
  end

  always @(posedge clk) begin
    if (mv_rd_en) mv_rd_data <= vectors[{mv_rd_parity, mv_rd_tile}];
  end

  // strip writer model
  logic [3:0]  plane_tag [6];
  int          plane_rel [6];
  int          plane_wr [6];
  logic [15:0] plane_lost [6];
  bit          plane_done [6];
  int          plane_lo [6];
  int          plane_hi [6];
  bit          row_lost [6][2048];

  typedef struct {
    int plane;
    int row;
    int word;
  } column_t;

  // the writer's queue depth and urgency level
  localparam int WRITER_DEPTH = 4;
  localparam int URGENT_LEVEL = 2;

  column_t queue [$];
  int      write_wait = 0;
  int      write_wait_max = 0;
  bit      urgent_q = 1'b0;

  function automatic logic [127:0] column_data(input int plane, input int row, input int word);
    logic [127:0] data;
    for (int b = 0; b < 16; b++) data[8 * b +: 8] = source(plane, row, 16 * word + b);
    return data;
  endfunction

  always_comb begin
    wr_req = queue.size() != 0;
    wr_plane = '0;
    wr_bank = '0;
    wr_addr = '0;
    wr_data = '0;
    if (wr_req) begin
      wr_plane = 3'(queue[0].plane);
      wr_bank = 3'(2 * (queue[0].row % 4) + queue[0].word % 2);
      wr_addr = {2'((queue[0].row % 16) / 4), 6'(queue[0].word / 2)};
      wr_data = column_data(queue[0].plane, queue[0].row, queue[0].word);
    end
    wr_urgent = urgent_q;
  end

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      mark_tag[p] = plane_tag[p];
      mark_rel[p] = 12'(plane_rel[p]);
      mark_wr[p] = 12'(plane_wr[p]);
      mark_lost[p] = plane_lost[p];
      mark_done[p] = plane_done[p];
    end
  end

  // a row whose last column is written commits at once
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 6; p++) begin
        plane_tag[p] <= '0;
        plane_rel[p] <= 0;
        plane_wr[p] <= 0;
        plane_lost[p] <= '0;
        plane_done[p] <= 1'b1;
      end
      urgent_q <= 1'b0;
    end else begin
      urgent_q <= queue.size() >= URGENT_LEVEL;
      if (wr_req && !wr_grant) begin
        write_wait++;
        if (write_wait > write_wait_max) write_wait_max = write_wait;
      end else begin
        write_wait = 0;
      end
      if (wr_grant) begin
        if (queue[0].word == 127) plane_wr[queue[0].plane] <= queue[0].row + 1;
        void'(queue.pop_front());
      end
      if (rel_update) begin
        if (rel_value < plane_rel[rel_plane]) fail($sformatf("rel of plane %0d lowered", rel_plane));
        for (int r = plane_rel[rel_plane]; r < rel_value; r++) plane_lost[rel_plane][r % 16] <= 1'b0;
        plane_rel[rel_plane] <= rel_value;
      end
      if (field_done) begin
        if (plane_done[done_plane]) fail($sformatf("field_done on free plane %0d", done_plane));
        plane_done[done_plane] <= 1'b1;
      end
    end
  end

  // needed rows of the next set, or of the field in progress
  function automatic logic needed(input int eye, input logic [3:0] tag);
    return (need_valid[eye] && need_tag[eye] == tag) || (field_valid[eye] && field_tag[eye] == tag);
  endfunction

  function automatic int first_needed(input int eye, input logic [3:0] tag);
    return (need_valid[eye] && need_tag[eye] == tag) ? int'(need_lo[eye]) : int'(field_lo[eye]);
  endfunction

  function automatic int last_needed(input int eye, input logic [3:0] tag);
    return (need_valid[eye] && need_tag[eye] == tag) ? int'(need_hi[eye]) : int'(field_hi[eye]);
  endfunction

  // the bench host waits for a slot instead of losing rows
  task automatic send_row(input int eye, input int number, input int row);
    int plane;
    logic [3:0] tag;
    plane = 3 * eye + number % 3;
    tag = {3'(number % 6), 1'((number / 6) % 2)};
    while (plane_tag[plane] != tag || plane_done[plane]) begin
      if (plane_done[plane] && needed(eye, tag)) begin
        plane_tag[plane] = tag;
        plane_rel[plane] = first_needed(eye, tag);
        plane_wr[plane] = first_needed(eye, tag);
        plane_lo[plane] = first_needed(eye, tag);
        plane_hi[plane] = last_needed(eye, tag);
        plane_lost[plane] = '0;
        plane_done[plane] = 1'b0;
        for (int r = 0; r < 2048; r++) row_lost[plane][r] = 1'b0;
      end else begin
        @(negedge clk);
      end
    end
    if (row < plane_lo[plane] || row > plane_hi[plane]) return;
    while (row >= plane_rel[plane] + 16) @(negedge clk);
    if ($urandom_range(999) < lost_permille) begin
      while (queue.size() != 0) @(negedge clk);
      row_lost[plane][row] = 1'b1;
      plane_lost[plane][row % 16] = 1'b1;
      plane_wr[plane] = row + 1;
      return;
    end
    // a column every 2.5 cycles, as the lanes deliver them, and the
    // writer has no way to hold the link back
    for (int word = 0; word < 128; word++) begin
      if (queue.size() >= WRITER_DEPTH) fail($sformatf("writer queue overflow at plane %0d row %0d", plane, row));
      queue.push_back('{plane, row, word});
      repeat (2) @(negedge clk);
      if (word % 2 == 1) @(negedge clk);
    end
  endtask

  task automatic send_field_rows(input int number);
    int next_row [2];
    int first [2];
    int last [2];
    bit busy [2];
    busy[1] = 1'b0;
    for (int eye = 0; eye < eyes; eye++) begin
      logic [3:0] tag;
      tag = {3'(number % 6), 1'((number / 6) % 2)};
      while (!needed(eye, tag)) @(negedge clk);
      first[eye] = first_needed(eye, tag);
      last[eye] = last_needed(eye, tag);
      next_row[eye] = first[eye];
    end
    busy[0] = 1'b1;
    busy[1] = eyes == 2;
    while (busy[0] || busy[1]) begin
      for (int eye = 0; eye < eyes; eye++) begin
        if (next_row[eye] <= last[eye]) begin
          send_row(eye, number, next_row[eye]);
          next_row[eye]++;
        end
        busy[eye] = next_row[eye] <= last[eye];
      end
    end
  endtask

  // pose port, driven on the falling edge
  task automatic send_beat(input logic [95:0] beat);
    @(negedge clk);
    pose_valid = 1'b1;
    pose_data = beat;
    #0.1;
    while (!pose_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
  endtask

  task automatic send_set(input int eye, input int number);
    coef_t c;
    logic [4:0] tag;
    c = field_coef[number];
    tag = {1'(eye), 3'(number % 6), 1'((number / 6) % 2)};
    send_beat({1'b0, tag, 2'b00, 24'(c.a0), 20'(c.a1), 20'(c.a2), 24'(c.b0)});
    send_beat({1'b1, tag, 2'b00, 24'd0, 20'(c.b1), 20'(c.b2), 12'd0, 12'(c.t)});
    @(negedge clk);
    pose_valid = 1'b0;
  endtask

  // partition model: check announcements, reads and windows, return samples
  typedef struct {
    bit valid;
    bit eye;
    int x;
    int y;
    int row_base;
    int word_base;
    logic [3:0] lost;
    bit last;
    int plane;
  } read_t;

  read_t pipe [12];
  int    field_number [2];
  int    expect_x [2];
  int    expect_y [2];
  bit    expect_second [2];
  int    groups_announced = 0;
  int    split_groups = 0;

  initial begin
    for (int i = 0; i < 12; i++) pipe[i].valid = 1'b0;
  end

  function automatic logic [7:0] group_sample(input int eye, input int x, input int y, input int lane);
    return 8'(eye * 131 + x * 7 + y * 3 + lane * 29);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      read_t current;
      if (fld_load) begin
        if (fld_step != {20'(field_coef[field_number[fld_eye] + 1].b1), 20'(field_coef[field_number[fld_eye] + 1].a1)})
          fail("fld_step differs from the set");
        field_number[fld_eye] = field_number[fld_eye] + 1;
        expect_x[fld_eye] = 0;
        expect_y[fld_eye] = 0;
      end
      current.valid = grp_valid;
      if (grp_valid) begin
        coef_t c;
        int number;
        int q;
        longint u0, v0, u7, v7;
        longint u_sum, v_sum;
        int x;
        int y;
        longint column_min, column_max, row_first, row_last, word;
        bit eye;
        eye = grp_eye;
        number = field_number[eye];
        q = (number / 6) % 2;
        c = field_coef[number];
        x = expect_x[eye];
        y = expect_y[eye];
        sums(c, q, 8 * x, y, u_sum, v_sum);
        if (grp_u != 34'(u_sum) || grp_v != 34'(v_sum))
          fail($sformatf("eye %0d group (%0d, %0d): sums %0d %0d, expected %0d %0d", eye, x, y, $signed(grp_u),
                         $signed(grp_v), u_sum, v_sum));
        position(c, q, 8 * x, y, u0, v0);
        position(c, q, 8 * x + 7, y, u7, v7);
        column_min = clamp(u0 - H_TAPS / 2 + 1, 0, 2047);
        if (clamp(u7 - H_TAPS / 2 + 1, 0, 2047) < column_min) column_min = clamp(u7 - H_TAPS / 2 + 1, 0, 2047);
        column_max = clamp(u0 + H_TAPS / 2, 0, 2047);
        if (clamp(u7 + H_TAPS / 2, 0, 2047) > column_max) column_max = clamp(u7 + H_TAPS / 2, 0, 2047);
        word = column_min / 16;
        if (word > 126) word = 126;
        row_first = clamp(v0 - 1, 0, 2044);
        row_last = clamp(v7 - 1, 0, 2044);
        if (grp_word_base != word) fail($sformatf("word base %0d, expected %0d", grp_word_base, word));
        if (expect_second[eye]) begin
          if (grp_row_base != row_last || !grp_last) fail("second read of a split group");
          expect_second[eye] = 1'b0;
        end else begin
          if (grp_row_base != row_first) fail($sformatf("row base %0d, expected %0d", grp_row_base, row_first));
          if (grp_last != (row_first == row_last)) fail("grp_last of a group");
          expect_second[eye] = !grp_last;
          if (!grp_last) split_groups++;
        end
        current.eye = eye;
        current.x = x;
        current.y = y;
        current.row_base = grp_row_base;
        current.word_base = grp_word_base;
        current.lost = grp_lost;
        current.last = grp_last;
        current.plane = 3 * eye + number % 3;
        for (int i = 0; i < 4; i++) begin
          if (grp_lost[i] != row_lost[current.plane][grp_row_base + i]) fail("grp_lost differs from the lost rows");
        end
        if (grp_last) begin
          groups_announced++;
          expect_x[eye] = (x + 1) % 256;
          if (x == 255) expect_y[eye] = y + 1;
        end
      end

      // read in the cycle of the announcement
      if (current.valid) begin
        if (!rd_req || rd_plane != current.plane || rd_row_base != current.row_base || rd_word_base != current.word_base)
          fail("read does not match its announcement");
        if (current.row_base < plane_rel[current.plane])
          fail($sformatf("read of released row %0d (rel %0d), eye %0d group (%0d, %0d)", current.row_base,
                         plane_rel[current.plane], current.eye, current.x, current.y));
        if (current.row_base + 3 >= plane_wr[current.plane] && current.row_base + 3 <= plane_hi[current.plane])
          fail("read of an unresolved row");
        if (current.plane == wr_plane && wr_req && wr_grant) fail("write granted on the read plane");
      end else if (rd_req) begin
        fail("read without announcement");
      end

      // window in the second cycle after the read
      if (pipe[1].valid) begin
        for (int k = 0; k < 4; k++) begin
          for (int p = 0; p < 2; p++) begin
            int row;
            int word;
            row = pipe[1].row_base + ((k - pipe[1].row_base % 4 + 4) % 4);
            word = pipe[1].word_base + ((p - pipe[1].word_base % 2 + 2) % 2);
            if (!row_lost[pipe[1].plane][row] && win_data[128 * (2 * k + p) +: 128] != column_data(pipe[1].plane, row, word))
              fail($sformatf("window slice %0d of plane %0d row %0d word %0d", 2 * k + p, pipe[1].plane, row, word));
          end
        end
      end

      // samples leave the partitions eleven cycles after the read
      smp_valid <= '0;
      if (pipe[9].valid && pipe[9].last) begin
        smp_valid <= '1;
        for (int lane = 0; lane < 8; lane++) smp_data[lane] <= group_sample(pipe[9].eye, pipe[9].x, pipe[9].y, lane);
      end

      for (int i = 11; i > 0; i--) pipe[i] = pipe[i - 1];
      pipe[0] = current;
    end
  end

  // output port
  int   out_x [2];
  int   out_y [2];
  int   groups_out = 0;
  int   first_group_cycle = -1;
  longint both_eyes_cycle = -1;
  bit   seen_eye [2];
  longint last_out_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stall_permille != 0) sample_ready <= $urandom_range(999) >= stall_permille;
      if (sample_valid && sample_ready) begin
        bit eye;
        logic [63:0] expected;
        eye = sample_eye;
        for (int lane = 0; lane < 8; lane++) expected[8 * lane +: 8] = group_sample(eye, out_x[eye], out_y[eye], lane);
        if (sample_data != expected) fail($sformatf("eye %0d output (%0d, %0d) data", eye, out_x[eye], out_y[eye]));
        if (sample_sol != (out_x[eye] == 0) || sample_sof != (out_x[eye] == 0 && out_y[eye] == 0)) fail("sol or sof");
        seen_eye[eye] = 1'b1;
        if (both_eyes_cycle < 0 && seen_eye[0] && seen_eye[1]) both_eyes_cycle = cycle;
        out_x[eye] = (out_x[eye] + 1) % 256;
        if (out_x[eye] == 0) out_y[eye] = (out_y[eye] + 1) % 2048;
        groups_out++;
        last_out_cycle = cycle;
      end
    end
  end

  // coefficient sets with offsets of up to 20 rows and small rotations
  task automatic make_fields();
    for (int n = 0; n < 64; n++) begin
      int offset_rows;
      int sine;
      offset_rows = (n % 4 == 1) ? 20 : ((n % 4 == 3) ? -8 : $urandom_range(6));
      sine = int'($urandom_range(800)) - 400;
      field_coef[n].a0 = 4096 * int'($urandom_range(8)) + int'($urandom_range(4095));
      field_coef[n].a1 = 262144 + int'($urandom_range(40000)) - 20000;
      field_coef[n].a2 = -sine;
      field_coef[n].b0 = 4096 * offset_rows + int'($urandom_range(4095));
      field_coef[n].b1 = sine;
      field_coef[n].b2 = 245760 + int'($urandom_range(32768));
      field_coef[n].t = $urandom_range(4095);
    end
    // field 1 breaks the window (at H_TAPS of 4 and more), scale, offset and span rules
    if (unsupported) begin
      field_coef[1].a1 = 498074;
      field_coef[1].b0 = -4096 * 10;
      field_coef[1].b1 = 1152;
      field_coef[1].b2 = 229376;
    end
    for (int i = 0; i < 256; i++) begin
      logic [15:0] mvx;
      logic [15:0] mvy;
      mvx = 16'(int'($urandom_range(256)) - 128);
      mvy = 16'(int'($urandom_range(128)) - 64);
      vectors[i] = {mvy, mvx};
    end
  endtask

  initial begin
    void'($value$plusargs("fields=%d", fields));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_permille));
    void'($value$plusargs("lost=%d", lost_permille));
    unsupported = $test$plusargs("unsupported");
    if ($test$plusargs("one_eye")) eyes = 1;
    void'($urandom(seed));
    make_fields();
    field_number[0] = -1;
    field_number[1] = -1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    fork
      begin
        for (int n = 0; n < fields; n++) begin
          send_set(0, n);
          if (eyes == 2) send_set(1, n);
        end
      end
      begin
        for (int n = 0; n < fields; n++) send_field_rows(n);
      end
    join_none
    while (groups_out < eyes * fields * 524288 && cycle - last_out_cycle < 20000) @(posedge clk);
    $display("groups out %0d, split groups %0d, cycles %0d, longest write wait %0d", groups_out, split_groups, cycle,
             write_wait_max);
    if (both_eyes_cycle >= 0)
      $display("FIGURE groups_per_cycle %0.3f", real'(groups_out) / real'(last_out_cycle - both_eyes_cycle));
    $display("warp_status %h", warp_status);
    if (groups_out != eyes * fields * 524288) fail("output stopped early");
    // at H_TAPS = 2 every a1 below 2 fits the window, so the window flag cannot rise
    if (warp_status != (((unsupported && fields > 1) ? ((H_TAPS == 2) ? 16'h0707 : 16'h0f0f) : 16'h0000)
                        & ((eyes == 2) ? 16'hffff : 16'h00ff)))
      fail("warp_status flags");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
