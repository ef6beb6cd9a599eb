`timescale 1ns/1ps

module lane_datapath_tb #(
  parameter int H_TAPS = 4
);
  import warp_pkg::*;

  // grp_ in cycle T gives smp_valid in cycle T + 10 and takes win_data in cycle T + 2
  localparam int SAMPLE_DELAY = 10;
  localparam int WINDOW_DELAY = 2;

  localparam int SUPPORTED = 0;
  localparam int STRETCHED = 1;
  localparam int WILD = 2;
  localparam int EDGE = 3;

  logic          clk = 1'b0;
  logic          rst_n;
  logic [2:0]    lane_id;
  logic          fld_load;
  logic          fld_eye;
  logic [39:0]   fld_step;
  logic          grp_valid;
  logic          grp_eye;
  logic [33:0]   grp_u;
  logic [33:0]   grp_v;
  logic [10:0]   grp_row_base;
  logic [6:0]    grp_word_base;
  logic [3:0]    grp_lost;
  logic          grp_last;
  logic [1023:0] win_data;
  logic          smp_valid;
  logic [7:0]    smp_data;

  lane_datapath #(
    .H_TAPS (H_TAPS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lane_id       (lane_id),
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
    .win_data      (win_data),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data)
  );

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;
  int samples_checked = 0;
  int split_groups = 0;
  int lost_samples = 0;
  int clamped_taps = 0;
  int unmatched_groups = 0;
  int edge_first_reads = 0;

  // source plane and its lost rows
  int plane_seed = 0;
  int lost_divisor = 0;

  function automatic logic [7:0] pixel(int row, int column);
    int mixed;
    mixed = row * 1103515 + column * 12345 + plane_seed * 7919;
    return 8'(mixed ^ (mixed >>> 9) ^ (mixed >>> 17));
  endfunction

  function automatic bit row_lost(int row);
    return lost_divisor != 0 && ((row * 37 + plane_seed) % lost_divisor == 0);
  endfunction

  function automatic logic [1023:0] window_of(int row_base, int word_base);
    logic [1023:0] window;
    int row;
    int word;
    for (int window_row = 0; window_row < 4; window_row++)
      for (int window_word = 0; window_word < 2; window_word++) begin
        row = row_base + window_row;
        word = word_base + window_word;
        for (int sample = 0; sample < 16; sample++)
          window[128 * (2 * (row % 4) + word % 2) + 8 * sample +: 8] = pixel(row, 16 * word + sample);
      end
    return window;
  endfunction

  // reference position of one sample
  function automatic longint field(logic [139:0] set, int low, int width, bit is_signed);
    longint value;
    value = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      value[bit_index] = set[low + bit_index];
    if (is_signed && value[width - 1])
      value = value - (longint'(1) <<< width);
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // exact sum U (or V) of one sample, in units of 2^-18
  function automatic longint lane_sum(logic [139:0] set, int x, int y, logic [31:0] mv, bit is_v);
    if (is_v)
      return field(set, 64, 24, 1) * 64 + field(set, 88, 20, 1) * x + field(set, 108, 20, 1) * y
             + field(set, 128, 12, 0) * longint'(signed'(mv[31:16]));
    return field(set, 0, 24, 1) * 64 + field(set, 24, 20, 1) * x + field(set, 44, 20, 1) * y
           + field(set, 128, 12, 0) * longint'(signed'(mv[15:0]));
  endfunction

  // the partitions hold only the column steps {b1, a1}
  function automatic logic [39:0] steps_of(logic [139:0] set);
    return {set[107:88], set[43:24]};
  endfunction

  task automatic position(logic [139:0] set, int x, int y, logic [31:0] mv, output int u_int, output int u_phase,
                          output int v_int, output int v_phase);
    longint u;
    longint v;
    u = (lane_sum(set, x, y, mv, 1'b0) + 2048) >>> 12;
    v = (lane_sum(set, x, y, mv, 1'b1) + 2048) >>> 12;
    u_int = int'(u >>> 6);
    u_phase = int'(u & 63);
    v_int = int'(v >>> 6);
    v_phase = int'(v & 63);
  endtask

  function automatic int filter(int samples [4][6], int row_phase, int column_phase);
    int column_value;
    int total;
    total = 0;
    for (int column = 0; column < H_TAPS; column++) begin
      column_value = 0;
      for (int row = 0; row < 4; row++)
        column_value += cubic_weight(row_phase, row) * samples[row][column];
      total += horizontal_weight(H_TAPS, column_phase, column) * ((column_value + 8) >>> 4);
    end
    total = (total + 2048) >>> 12;
    return clamp(total, 0, 255);
  endfunction

  // reads waiting to be announced
  typedef struct {
    bit          eye;
    int          group_x;
    int          y;
    logic [31:0] mv;
    int          row_base;
    int          word_base;
    bit          last;
    longint      u_sum;
    longint      v_sum;
    int          expected;
    string       note;
  } read_t;

  read_t pending [$];
  logic [139:0] eye_set [2];

  // scheduler model: lanes 0 and 7 set the window, one read per row base
  task automatic plan_group(bit eye, int group_x, int y, logic [31:0] mv, int own_lane);
    int u_int [8];
    int u_phase [8];
    int v_int [8];
    int v_phase [8];
    int column_low;
    int word_base;
    int row_base [2];
    int own_row_base;
    int read_count;
    int taken;
    int samples [4][6];
    int row_offset;
    bit lost;
    int result;
    read_t read;
    string note;

    for (int lane = 0; lane < 8; lane++)
      position(eye_set[eye], 8 * group_x + lane, y, mv, u_int[lane], u_phase[lane], v_int[lane], v_phase[lane]);
    column_low = clamp(u_int[0] - H_TAPS / 2 + 1, 0, 2047);
    if (clamp(u_int[7] - H_TAPS / 2 + 1, 0, 2047) < column_low)
      column_low = clamp(u_int[7] - H_TAPS / 2 + 1, 0, 2047);
    word_base = (column_low / 16 > 126) ? 126 : column_low / 16;
    row_base[0] = clamp(v_int[0] - 1, 0, 2044);
    row_base[1] = clamp(v_int[7] - 1, 0, 2044);
    read_count = (row_base[0] == row_base[1]) ? 1 : 2;
    split_groups += read_count - 1;

    // own sample, from the first read on its own row base, else the last
    own_row_base = clamp(v_int[own_lane] - 1, 0, 2044);
    taken = read_count - 1;
    for (int index = read_count - 1; index >= 0; index--)
      if (row_base[index] == own_row_base)
        taken = index;
    if (row_base[taken] != own_row_base)
      unmatched_groups++;
    if (taken != read_count - 1 && (own_row_base == 0 || own_row_base == 2044))
      edge_first_reads++;
    lost = 1'b0;
    for (int row = 0; row < 4; row++) begin
      row_offset = clamp(clamp(v_int[own_lane] - 1 + row, 0, 2047) - row_base[taken], 0, 3);
      lost |= row_lost(row_base[taken] + row_offset);
      for (int column = 0; column < H_TAPS; column++) begin
        samples[row][column] = int'(pixel(row_base[taken] + row_offset, 16 * word_base
                                    + clamp(clamp(u_int[own_lane] - H_TAPS / 2 + 1 + column, 0, 2047)
                                    - 16 * word_base, 0, 31)));
        if (clamp(u_int[own_lane] - H_TAPS / 2 + 1 + column, 0, 2047) - 16 * word_base > 31)
          clamped_taps++;
      end
    end
    result = lost ? 0 : filter(samples, v_phase[own_lane], u_phase[own_lane]);
    note = $sformatf("eye %0d x %0d y %0d: u %0d.%0d v %0d.%0d, rows %0d %0d, own %0d, taken %0d, word %0d, lost %0d",
                     eye, group_x, y, u_int[own_lane], u_phase[own_lane], v_int[own_lane], v_phase[own_lane],
                     row_base[0], row_base[1], own_row_base, taken, word_base, lost);
    lost_samples += lost;

    for (int index = 0; index < read_count; index++) begin
      read.eye = eye;
      read.group_x = group_x;
      read.y = y;
      read.mv = mv;
      read.row_base = row_base[index];
      read.word_base = word_base;
      read.last = (index == read_count - 1);
      read.u_sum = lane_sum(eye_set[eye], 8 * group_x, y, mv, 1'b0);
      read.v_sum = lane_sum(eye_set[eye], 8 * group_x, y, mv, 1'b1);
      read.expected = result;
      read.note = note;
      pending.push_back(read);
    end
  endtask

  // warp sets: near identity with a small rotation and scale, stretched past the window, or any value at all
  function automatic logic [139:0] random_set(int mode);
    longint a0;
    longint a1;
    longint a2;
    longint b0;
    longint b1;
    longint b2;
    longint t;
    if (mode == WILD)
      return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    a0 = longint'($urandom_range(0, 2200 * 4096)) - 80 * 4096;
    b0 = longint'($urandom_range(0, 2200 * 4096)) - 80 * 4096;
    a1 = 262144 + longint'($urandom_range(0, 52428)) - 26214;
    b1 = longint'($urandom_range(0, 26214)) - 13107;
    a2 = longint'($urandom_range(0, 26214)) - 13107;
    b2 = 262144 + longint'($urandom_range(0, 32768)) - 16384;
    t = longint'($urandom_range(0, 4095));
    if (mode == STRETCHED) begin
      a0 = longint'($urandom_range(0, 1000 * 4096));
      a1 = longint'($urandom_range(450000, 524287));
      b1 = longint'($urandom_range(0, 262144)) - 131072;
    end

    // steep rows across the top or bottom edge, for output rows 0 to 2
    if (mode == EDGE) begin
      b1 = longint'($urandom_range(78643, 117964));
      b0 = longint'($urandom_range(0, 2 * 4096)) - 6144;
      if ($urandom_range(0, 1) == 0) begin
        b1 = -b1;
        b0 = longint'($urandom_range(0, 3 * 4096 - 1)) + 2045 * 4096;
      end
      b2 = 262144;
      t = 0;
      return {t[11:0], b2[19:0], b1[19:0], b0[23:0], a2[19:0], a1[19:0], a0[23:0]};
    end

    // a third of the sets start at the top or bottom edge of the plane
    case ($urandom_range(0, 5))
      0: b0 = longint'($urandom_range(0, 8 * 4096)) - 4 * 4096;
      1: b0 = longint'($urandom_range(0, 8 * 4096 - 1)) + 2040 * 4096;
      default: ;
    endcase
    return {t[11:0], b2[19:0], b1[19:0], b0[23:0], a2[19:0], a1[19:0], a0[23:0]};
  endfunction

  // checks of the sample port
  int expected_at [int];
  int late [$];
  string note_at [int];
  bit check_ready = 1'b0;

  always @(negedge clk) begin
    if (check_ready) begin
      if (expected_at.exists(cycle)) begin
        samples_checked++;
        if (smp_valid !== 1'b1 || smp_data !== 8'(expected_at[cycle])) begin
          errors++;
          $display("BENCH FAIL cycle %0d: smp_valid %b smp_data %0d, expected %0d (%s)", cycle, smp_valid, smp_data,
                   expected_at[cycle], note_at[cycle]);
        end
        expected_at.delete(cycle);
      end else if (smp_valid !== 1'b0) begin
        errors++;
        $display("BENCH FAIL cycle %0d: smp_valid without a group", cycle);
      end
    end
  end

  // window bus: the announced read's window two cycles later, noise otherwise
  logic [1023:0] window_at [int];

  task automatic drive_cycle(bit allow_read, bit allow_load, int mode, bit force_read = 1'b0);
    bit load_eye;
    bit loaded;
    int traffic;

    fld_load = 1'b0;
    fld_eye = 1'($urandom());
    fld_step = {$urandom(), $urandom()};
    grp_valid = 1'b0;
    grp_eye = 1'($urandom());
    grp_u = {$urandom(), $urandom()};
    grp_v = {$urandom(), $urandom()};
    grp_row_base = 11'($urandom());
    grp_word_base = 7'($urandom());
    grp_lost = 4'($urandom());
    grp_last = 1'($urandom());

    // a new set only between groups, and the next group from the cycle after it
    loaded = 1'b0;
    if (allow_load && pending.size() == 0 && $urandom_range(0, 49) == 0) begin
      load_eye = 1'($urandom());
      eye_set[load_eye] = random_set(mode);
      fld_load = 1'b1;
      fld_eye = load_eye;
      fld_step = steps_of(eye_set[load_eye]);
      loaded = 1'b1;
    end

    if (allow_read && !loaded && pending.size() == 0 && (force_read || $urandom_range(0, 3) != 0)) begin
      traffic = $urandom_range(0, 9);
      if (mode == EDGE)
        traffic = 10;
      plan_group(1'($urandom()), (traffic == 10) ? 0 : $urandom_range(0, 255), (traffic == 10) ? $urandom_range(0, 2) : (traffic == 0) ? $urandom_range(0, 3) :
                 ((traffic == 1) ? $urandom_range(2040, 2047) : $urandom_range(0, 2047)),
                 {16'($urandom_range(0, 1024) - 512), 16'($urandom_range(0, 1024) - 512)}, int'(lane_id));
    end

    if (allow_read && pending.size() != 0 && (force_read || $urandom_range(0, 4) != 0)) begin
      grp_valid = 1'b1;
      grp_eye = pending[0].eye;
      grp_u = 34'(pending[0].u_sum);
      grp_v = 34'(pending[0].v_sum);
      grp_row_base = 11'(pending[0].row_base);
      grp_word_base = 7'(pending[0].word_base);
      for (int row = 0; row < 4; row++)
        grp_lost[row] = row_lost(pending[0].row_base + row);
      grp_last = pending[0].last;
      window_at[cycle + WINDOW_DELAY] = window_of(pending[0].row_base, pending[0].word_base);
      if (pending[0].last) begin
        expected_at[cycle + SAMPLE_DELAY] = pending[0].expected;
        note_at[cycle + SAMPLE_DELAY] = pending[0].note;
      end
      void'(pending.pop_front());
    end

    if (window_at.exists(cycle)) begin
      win_data = window_at[cycle];
      window_at.delete(cycle);
    end else
      win_data = {32{$urandom()}};
  endtask

  task automatic run(int cycles, int mode);
    for (int count = 0; count < cycles; count++) begin
      @(negedge clk);
      drive_cycle(1'b1, 1'b1, mode);
    end
  endtask

  // finish the group in progress, then empty the pipeline
  task automatic drain;
    while (pending.size() != 0) begin
      @(negedge clk);
      drive_cycle(1'b1, 1'b0, SUPPORTED);
    end
    repeat (SAMPLE_DELAY + 2) begin
      @(negedge clk);
      drive_cycle(1'b0, 1'b0, SUPPORTED);
    end
  endtask

  // both eyes' sets, loaded while idle
  task automatic load_both(int mode);
    for (int eye = 0; eye < 2; eye++) begin
      @(negedge clk);
      drive_cycle(1'b0, 1'b0, SUPPORTED);
      eye_set[eye] = random_set(mode);
      fld_load = 1'b1;
      fld_eye = 1'(eye);
      fld_step = steps_of(eye_set[eye]);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    lane_id = 3'd0;
    @(negedge clk);
    drive_cycle(1'b0, 1'b0, SUPPORTED);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_ready = 1'b1;

    // supported warps on every lane, then with lost rows
    for (int lane = 0; lane < 8; lane++) begin
      lane_id = 3'(lane);
      plane_seed = lane;
      lost_divisor = (lane >= 4) ? 5 : 0;
      load_both(SUPPORTED);
      run(800, SUPPORTED);
      drain();
    end

    // groups wider than the window or split by more than a row, any coefficient value, and the plane's edges
    for (int mode = STRETCHED; mode <= EDGE; mode++) begin
      lost_divisor = (mode == EDGE) ? 0 : 3;
      for (int lane = 0; lane < 3; lane++) begin
        lane_id = 3'(7 * lane / 2);
        load_both(mode);
        run(800, mode);
        drain();
      end
    end

    // reset in mid-traffic, a load refused in reset, and a group in the first cycle after it
    lane_id = 3'd5;
    lost_divisor = 0;
    load_both(SUPPORTED);
    run(200, SUPPORTED);
    @(negedge clk);
    rst_n = 1'b0;
    drive_cycle(1'b0, 1'b0, SUPPORTED);
    fld_load = 1'b1;
    fld_eye = 1'b0;
    fld_step = steps_of(random_set(WILD));
    pending.delete();
    window_at.delete();
    late.delete();
    foreach (expected_at[at])
      if (at > cycle)
        late.push_back(at);
    foreach (late[index])
      expected_at.delete(late[index]);
    repeat (3) begin
      @(negedge clk);
      drive_cycle(1'b0, 1'b0, SUPPORTED);
      fld_load = 1'b1;
      if (smp_valid !== 1'b0) begin
        errors++;
        $display("BENCH FAIL: smp_valid in reset");
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    drive_cycle(1'b1, 1'b0, SUPPORTED, 1'b1);
    run(300, SUPPORTED);
    drain();

    if (expected_at.size() != 0) begin
      errors++;
      $display("BENCH FAIL: %0d samples never appeared", expected_at.size());
    end
    $display("lane_datapath H_TAPS = %0d: %0d samples, %0d split groups, %0d on neither row base, %0d first reads at an edge, %0d lost, %0d clamped taps",
             H_TAPS, samples_checked, split_groups, unmatched_groups, edge_first_reads, lost_samples, clamped_taps);
    if (errors == 0 && samples_checked > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
