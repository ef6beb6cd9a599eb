module output_monitor (
  input logic        clk,
  input logic        core_rst_n,
  input logic        sample_valid,
  input logic [63:0] sample_data,
  input logic        sample_eye,
  input logic        sample_sol,
  input logic        sample_sof,
  input logic        sample_ready,
  input logic        pose_ready
);
  import warp_ref_pkg::*;

  // row states by eye, field, parity and row
  row_state_t  row_state [2][6][2][2048];
  logic [31:0] vectors [2][128];
  field_set_t  fields [2][$];
  int          taps;

  int          position_y [2];
  int          position_g [2];
  longint      groups [2];
  longint      zero_samples [2];
  longint      first_cycle [2];
  longint      last_cycle [2];
  logic [4:0]  flags_seen [2];
  int          rows_found_lost;
  int          mismatches [8];
  longint      first_mismatch_ns;
  int          errors;
  int          printed;
  int          print_limit;
  longint      cycle;

  // throughput window
  longint      window_cycles;
  longint      window_start;
  longint      window_samples;
  logic        window_done;

  // points of the reference model's case
  typedef struct {
    int         eye;
    int         y;
    int         x;
    logic [7:0] model;
    logic       seen;
    logic [7:0] value;
    longint     bench;
  } point_t;

  point_t      points [$];
  int          point_index [longint];

  logic        held_valid;
  logic [66:0] held_group;
  logic        reset_seen;

  initial begin
    taps = 4;
    errors = 0;
    printed = 0;
    if (!$value$plusargs("fail_print=%d", print_limit))
      print_limit = 40;
    cycle = 0;
    rows_found_lost = 0;
    first_mismatch_ns = -1;
    for (int lane = 0; lane < 8; lane++)
      mismatches[lane] = 0;
    window_cycles = 40000;
    window_start = -1;
    window_samples = 0;
    window_done = 1'b0;
    held_valid = 1'b0;
    held_group = '0;
    reset_seen = 1'b0;
    clear_rows();
    for (int q = 0; q < 2; q++)
      for (int tile = 0; tile < 128; tile++)
        vectors[q][tile] = '0;
    clear_fields();
  end

  function automatic void fail(input string message);
    errors++;
    if (printed < print_limit) begin
      $display("BENCH FAIL t=%0.3f ns: %s", $realtime / 1ns, message);
      printed++;
    end
  endfunction

  // sample x takes its row byte from link lane (x mod 16) / 2
  function automatic void count_mismatch(input int x);
    mismatches[(x % 16) / 2]++;
    if (first_mismatch_ns < 0)
      first_mismatch_ns = longint'($realtime / 1ns);
  endfunction

  function automatic void clear_rows();
    rows_found_lost = 0;
    for (int eye = 0; eye < 2; eye++)
      for (int f = 0; f < 6; f++)
        for (int q = 0; q < 2; q++)
          for (int row = 0; row < 2048; row++)
            row_state[eye][f][q][row] = UNSENT;
  endfunction

  function automatic void clear_fields();
    for (int eye = 0; eye < 2; eye++) begin
      fields[eye].delete();
      position_y[eye] = 0;
      position_g[eye] = 0;
      groups[eye] = 0;
      zero_samples[eye] = 0;
      first_cycle[eye] = -1;
      last_cycle[eye] = -1;
      flags_seen[eye] = '0;
    end
    window_start = -1;
    window_samples = 0;
    window_done = 1'b0;
  endfunction

  function automatic void add_field(input field_set_t set);
    fields[set.eye].push_back(set);
  endfunction

  function automatic void set_row(input int eye, input int field, input int parity, input int row,
                                  input row_state_t state);
    if (row >= 0 && row < 2048)
      row_state[eye][field][parity][row] = state;
  endfunction

  function automatic void mvy_range(input int parity, output longint low, output longint high);
    low = 0;
    high = 0;
    for (int tile = 0; tile < 128; tile++) begin
      longint mvy = entry_mvy(vectors[parity][tile]);
      if (tile == 0 || mvy < low)
        low = mvy;
      if (tile == 0 || mvy > high)
        high = mvy;
    end
  endfunction

  function automatic logic [5:0] expected_field_flags(input field_set_t set);
    longint low;
    longint high;
    mvy_range(set.parity, low, high);
    return field_flags(set.coef, low, high);
  endfunction

  function automatic longint point_key(input int eye, input int y, input int x);
    return (longint'(eye) << 22) | (longint'(y) << 11) | longint'(x);
  endfunction

  function automatic void clear_points();
    points.delete();
    point_index.delete();
  endfunction

  function automatic void add_point(input int eye, input int y, input int x, input logic [7:0] model);
    point_t point;
    point.eye = eye;
    point.y = y;
    point.x = x;
    point.model = model;
    point.seen = 1'b0;
    point.value = '0;
    point.bench = -1;
    point_index[point_key(eye, y, x)] = points.size();
    points.push_back(point);
  endfunction

  function automatic void check_points();
    int matched = 0;
    foreach (points[p]) begin
      if (!points[p].seen)
        fail($sformatf("model point eye %0d y %0d x %0d never output", points[p].eye, points[p].y, points[p].x));
      else if (points[p].value != points[p].model)
        fail($sformatf("model point eye %0d y %0d x %0d: model %0d, design %0d, bench %0d", points[p].eye,
                       points[p].y, points[p].x, points[p].model, points[p].value, points[p].bench));
      else if (points[p].bench != longint'(points[p].model))
        fail($sformatf("model point eye %0d y %0d x %0d: model and design %0d, bench %0d", points[p].eye,
                       points[p].y, points[p].x, points[p].model, points[p].bench));
      else
        matched++;
    end
    $display("model points: %0d of %0d match", matched, points.size());
  endfunction

  // expected samples of one group, and the four rows that each sample reads
  function automatic void expected_group(input int eye, input field_set_t set, input int y, input int g,
                                         output longint full [8], output longint rows [8][4]);
    int         tile;
    longint     mvx;
    longint     mvy;
    position_t  u [8];
    position_t  v [8];
    longint     first_col [2];
    longint     last_col [2];
    longint     cmin;
    longint     cmax;
    longint     word_base;
    longint     row_base [8];
    longint     wv [6];
    longint     wh [6];

    tile = 8 * (y / 128) + (8 * g) / 256;
    mvx = entry_mvx(vectors[set.parity][tile]);
    mvy = entry_mvy(vectors[set.parity][tile]);
    for (int lane = 0; lane < 8; lane++) begin
      u[lane] = round_position(sum_u(set.coef, 8 * g + lane, y, mvx));
      v[lane] = round_position(sum_v(set.coef, 8 * g + lane, y, mvy));
      row_base[lane] = clamp(v[lane].whole - 1, 0, 2044);
    end

    // window of the group from lanes 0 and 7
    first_col[0] = clamp(u[0].whole - taps / 2 + 1, 0, 2047);
    first_col[1] = clamp(u[7].whole - taps / 2 + 1, 0, 2047);
    last_col[0] = clamp(u[0].whole - taps / 2 + taps, 0, 2047);
    last_col[1] = clamp(u[7].whole - taps / 2 + taps, 0, 2047);
    cmin = (first_col[0] < first_col[1]) ? first_col[0] : first_col[1];
    cmax = (last_col[0] > last_col[1]) ? last_col[0] : last_col[1];
    word_base = cmin / 16;
    if (word_base > 126)
      word_base = 126;
    if (cmax > 16 * word_base + 31)
      flags_seen[eye][3] = 1'b1;
    if (row_base[0] - row_base[7] > 1 || row_base[7] - row_base[0] > 1)
      flags_seen[eye][4] = 1'b1;

    for (int lane = 0; lane < 8; lane++) begin
      longint read_base = (row_base[lane] == row_base[0]) ? row_base[0] : row_base[7];
      longint cols [6];
      longint total = 0;

      for (int i = 0; i < 4; i++)
        rows[lane][i] = read_base + clamp(clamp(v[lane].whole - 1 + i, 0, 2047) - read_base, 0, 3);
      for (int j = 0; j < taps; j++)
        cols[j] = 16 * word_base + clamp(clamp(u[lane].whole - taps / 2 + 1 + j, 0, 2047) - 16 * word_base, 0, 31);

      cubic_weights(v[lane].phase, wv);
      horizontal_weights(taps, u[lane].phase, wh);
      for (int j = 0; j < taps; j++) begin
        longint column_sum = 0;
        for (int i = 0; i < 4; i++)
          column_sum += wv[i] * longint'(source_sample(eye, set.field, set.parity, int'(rows[lane][i]), int'(cols[j])));
        total += wh[j] * ((column_sum + 8) >>> 4);
      end
      full[lane] = clamp((total + 2048) >>> 12, 0, 255);
    end
  endfunction

  // one group against the scoreboard, with lost and uncertain rows
  function automatic void check_group(input int eye, input logic [63:0] data);
    field_set_t set = fields[eye][0];
    int         y = position_y[eye];
    int         g = position_g[eye];
    longint     full [8];
    longint     rows [8][4];
    logic       undecided = 1'b0;

    // with no lane_info, the tap count is found from the first groups that only
    // one of 2, 4 and 6 explains, among groups whose rows were all sent intact
    if (taps == 0) begin
      int   found = 0;
      int   matching = 0;
      logic clean = 1'b1;
      for (int candidate = 2; candidate <= 6; candidate += 2) begin
        logic match = 1'b1;
        taps = candidate;
        expected_group(eye, set, y, g, full, rows);
        for (int lane = 0; lane < 8; lane++) begin
          if (data[8 * lane +: 8] != 8'(full[lane]))
            match = 1'b0;
          for (int i = 0; i < 4; i++)
            if (row_state[eye][set.field][set.parity][rows[lane][i]] != GOOD)
              clean = 1'b0;
        end
        if (match) begin
          matching++;
          found = candidate;
        end
      end
      taps = found;
      if (matching == 1 && clean) begin
        $display("t=%0.3f ns: H_TAPS %0d found from the output", $realtime / 1ns, taps);
      end else if (matching == 0) begin
        taps = 0;
        if (clean) begin
          for (int lane = 0; lane < 8; lane++)
            count_mismatch(8 * g + lane);
          fail($sformatf("eye %0d y %0d g %0d: no tap count of 2, 4 or 6 explains the group (seen %016h)", eye, y, g,
                         data));
        end
        return;
      end else begin
        undecided = 1'b1;
      end
    end

    expected_group(eye, set, y, g, full, rows);
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] seen = data[8 * lane +: 8];
      logic       lost = 1'b0;
      logic       maybe = 1'b0;
      int         maybe_rows = 0;
      longint     maybe_row = -1;

      for (int i = 0; i < 4; i++) begin
        row_state_t state = row_state[eye][set.field][set.parity][rows[lane][i]];
        if (state == LOST || state == UNSENT)
          lost = 1'b1;
        if (state == MAYBE) begin
          maybe = 1'b1;
          if (rows[lane][i] != maybe_row) begin
            maybe_rows++;
            maybe_row = rows[lane][i];
          end
        end
      end

      if (point_index.exists(point_key(eye, y, 8 * g + lane))) begin
        int p = point_index[point_key(eye, y, 8 * g + lane)];
        points[p].seen = 1'b1;
        points[p].value = seen;
        points[p].bench = lost ? 0 : full[lane];
      end
      if (seen == 8'd0)
        zero_samples[eye]++;

      if (lost) begin
        if (seen != 8'd0) begin
          count_mismatch(8 * g + lane);
          fail($sformatf("eye %0d y %0d x %0d: rows %0d..%0d include a lost row, expected 0, seen %0d (full value %0d)",
                         eye, y, 8 * g + lane, rows[lane][0], rows[lane][3], seen, full[lane]));
        end
      end else if (maybe) begin
        if (seen == 8'(full[lane]) && full[lane] != 0) begin
          for (int i = 0; i < 4; i++)
            if (row_state[eye][set.field][set.parity][rows[lane][i]] == MAYBE)
              row_state[eye][set.field][set.parity][rows[lane][i]] = GOOD;
        end else if (seen == 8'd0 && full[lane] != 0) begin
          if (maybe_rows == 1) begin
            row_state[eye][set.field][set.parity][maybe_row] = LOST;
            rows_found_lost++;
          end
        end else if (seen != 8'(full[lane])) begin
          count_mismatch(8 * g + lane);
          fail($sformatf("eye %0d y %0d x %0d: expected %0d or 0 (rows %0d..%0d uncertain), seen %0d",
                         eye, y, 8 * g + lane, full[lane], rows[lane][0], rows[lane][3], seen));
        end
      end else if (seen != 8'(full[lane])) begin
        count_mismatch(8 * g + lane);
        fail($sformatf("eye %0d y %0d x %0d: expected %0d, seen %0d (rows %0d..%0d)", eye, y, 8 * g + lane,
                       full[lane], seen, rows[lane][0], rows[lane][3]));
      end
    end
    if (undecided)
      taps = 0;
  endfunction

  // groups taken at the port
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (reset_seen && !core_rst_n && (sample_valid || pose_ready))
      fail($sformatf("sample_valid %0d pose_ready %0d during a core reset", sample_valid, pose_ready));

    if (held_valid && core_rst_n && !reset_seen) begin
      if (!sample_valid || {sample_eye, sample_sol, sample_sof, sample_data} != held_group)
        fail("group changed or withdrawn before sample_ready");
    end
    held_valid <= sample_valid && !sample_ready;
    held_group <= {sample_eye, sample_sol, sample_sof, sample_data};

    if (sample_valid && sample_ready && !reset_seen) begin
      int eye;
      eye = int'(sample_eye);
      if (fields[eye].size() == 0) begin
        fail($sformatf("group for eye %0d without a field", eye));
      end else begin
        if (sample_sol != (position_g[eye] == 0) || sample_sof != (position_g[eye] == 0 && position_y[eye] == 0))
          fail($sformatf("eye %0d y %0d g %0d: sol %0d sof %0d", eye, position_y[eye], position_g[eye],
                         sample_sol, sample_sof));
        check_group(eye, sample_data);
        groups[eye]++;
        if (first_cycle[eye] < 0)
          first_cycle[eye] = cycle;
        last_cycle[eye] = cycle;
        position_g[eye]++;
        if (position_g[eye] == GROUPS) begin
          position_g[eye] = 0;
          position_y[eye]++;
          if (position_y[eye] == PLANE_SIZE) begin
            position_y[eye] = 0;
            void'(fields[eye].pop_front());
          end
        end
      end
      if (window_start >= 0 && !window_done)
        window_samples += 8;
    end

    if (window_start < 0 && first_cycle[0] >= 0 && first_cycle[1] >= 0) begin
      window_start = cycle;
      window_samples = 8;
    end
    if (window_start >= 0 && !window_done && cycle - window_start + 1 >= window_cycles)
      window_done = 1'b1;

    reset_seen <= !core_rst_n;
    if (!core_rst_n)
      clear_fields();
  end

endmodule
