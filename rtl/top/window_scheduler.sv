module window_scheduler #(
  parameter int H_TAPS = warp_pkg::HORIZONTAL_TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              set_arrive,
  input  logic              set_eye,
  input  logic [1:0]        next_valid,
  input  logic [1:0][3:0]   next_tag,
  input  logic [1:0][139:0] next_coef,
  input  logic [1:0][139:0] cur_coef,
  output logic [1:0]        set_take,
  output logic [1:0]        set_discard,

  input  logic [1:0][15:0]  mvy_min,
  input  logic [1:0][15:0]  mvy_max,
  output logic              mv_rd_en,
  output logic              mv_rd_parity,
  output logic [6:0]        mv_rd_tile,
  input  logic [31:0]       mv_rd_data,

  output logic [1:0]        need_valid,
  output logic [1:0][3:0]   need_tag,
  output logic [1:0][10:0]  need_lo,
  output logic [1:0][10:0]  need_hi,
  output logic [1:0]        field_valid,
  output logic [1:0][3:0]   field_tag,
  output logic [1:0][10:0]  field_lo,
  output logic [1:0][10:0]  field_hi,
  input  logic [5:0][3:0]   mark_tag,
  input  logic [5:0][11:0]  mark_rel,
  input  logic [5:0][11:0]  mark_wr,
  input  logic [5:0][15:0]  mark_lost,
  input  logic [5:0]        mark_done,
  output logic              rel_update,
  output logic [2:0]        rel_plane,
  output logic [11:0]       rel_value,
  output logic              field_done,
  output logic [2:0]        done_plane,
  input  logic              wr_urgent,
  input  logic [2:0]        wr_plane,

  output logic              fld_load,
  output logic              fld_eye,
  output logic [39:0]       fld_step,
  output logic              grp_valid,
  output logic              grp_eye,
  output logic [33:0]       grp_u,
  output logic [33:0]       grp_v,
  output logic [10:0]       grp_row_base,
  output logic [6:0]        grp_word_base,
  output logic [3:0]        grp_lost,
  output logic              grp_last,

  output logic              rd_req,
  output logic [2:0]        rd_plane,
  output logic [10:0]       rd_row_base,
  output logic [6:0]        rd_word_base,

  output logic              meta_push,
  output logic              meta_eye,
  output logic              meta_sol,
  output logic              meta_sof,
  input  logic              credit_return,

  output logic [15:0]       warp_status
);

  localparam int DEPTH = 4;
  localparam int CREDITS = 16;
  localparam logic signed [16:0] FIRST_TAP = 17'(1 - H_TAPS / 2);
  localparam logic signed [16:0] LAST_TAP = 17'(H_TAPS / 2);
  localparam logic signed [34:0] SPAN_LIMIT = 35'(7 * 262144);
  localparam logic signed [34:0] TAIL_LIMIT = 35'(2045 * 262144 - 2048);
  localparam logic signed [33:0] OFFSET_LIMIT = -34'(8 * 262144);
  localparam logic signed [19:0] SCALE_LOW = 20'(15 * 16384);
  localparam logic signed [19:0] SCALE_HIGH = 20'(17 * 16384);

  function automatic logic [10:0] clamp_index(input logic signed [16:0] value, input logic [10:0] upper);
    logic signed [16:0] limit;
    limit = $signed({6'd0, upper});
    if (value < 0) begin
      clamp_index = '0;
    end else if (value > limit) begin
      clamp_index = upper;
    end else begin
      clamp_index = value[10:0];
    end
  endfunction

  function automatic logic [3:0] next_field(input logic [3:0] tag);
    if (tag[3:1] == 3'd5) begin
      next_field = {3'd0, ~tag[0]};
    end else begin
      next_field = {tag[3:1] + 3'd1, tag[0]};
    end
  endfunction

  function automatic logic [2:0] tag_field(input logic [3:0] tag);
    tag_field = tag[3:1];
  endfunction

  function automatic logic tag_parity(input logic [3:0] tag);
    tag_parity = tag[0];
  endfunction

  function automatic logic [3:0] row_block(input logic [10:0] row);
    row_block = row[10:7];
  endfunction

  function automatic logic [2:0] field_plane(input logic eye, input logic [2:0] field);
    logic [1:0] color;
    color = (field >= 3'd3) ? 2'(field - 3'd3) : field[1:0];
    field_plane = eye ? 3'd3 + {1'b0, color} : {1'b0, color};
  endfunction

  // t times two factors, one bit of t a cycle from the top, for the tile
  // vectors (mvx, mvy) and for the setup (smallest and largest mvy)
  logic                product_start;
  logic                product_busy;
  logic                product_ready;
  logic [3:0]          product_count;
  logic                product_setup;
  logic                product_eye;
  logic [11:0]         product_scale;
  logic signed [15:0]  product_first_factor;
  logic signed [15:0]  product_second_factor;
  logic signed [27:0]  product_first;
  logic signed [27:0]  product_second;
  logic [11:0]         start_scale;
  logic signed [15:0]  start_first_factor;
  logic signed [15:0]  start_second_factor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_busy <= 1'b0;
      product_ready <= 1'b0;
      product_count <= '0;
    end else begin
      product_ready <= product_busy && product_count == 4'd11;
      if (product_start) begin
        product_busy <= 1'b1;
        product_count <= '0;
      end else if (product_busy) begin
        product_count <= product_count + 4'd1;
        if (product_count == 4'd11) begin
          product_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_start) begin
      product_scale <= start_scale;
      product_first_factor <= start_first_factor;
      product_second_factor <= start_second_factor;
      product_first <= '0;
      product_second <= '0;
    end else if (product_busy) begin
      product_scale <= {product_scale[10:0], 1'b0};
      product_first <= (product_first <<< 1) + (product_scale[11] ? 28'(product_first_factor) : 28'sd0);
      product_second <= (product_second <<< 1) + (product_scale[11] ? 28'(product_second_factor) : 28'sd0);
    end
  end

  // setup of an arriving set: V at (x low, 0) with the smallest mvy, at
  // (x high, 0) with the largest, and at (x high, 2047) from the latter
  logic [1:0]          setup_request;
  logic                setup_start;
  logic                setup_pick;
  logic                setup_active;
  logic                setup_eye;
  logic [2:0]          setup_early;
  logic [2:0]          setup_stage;
  logic signed [23:0]  setup_b0;
  logic signed [19:0]  setup_b1;
  logic signed [19:0]  setup_b2;
  logic signed [33:0]  row_zero;
  logic signed [33:0]  row_edge;
  logic signed [33:0]  row_bottom;
  logic signed [33:0]  low_sum;
  logic signed [33:0]  high_sum;
  logic                span_over;
  logic signed [15:0]  low_int;
  logic signed [15:0]  high_int;

  // Icarus takes no part-select after a variable index, so the eye's set is
  // picked whole first, here and below
  logic [139:0]        setup_coef;
  logic [139:0]        pick_coef;
  logic                pick_parity;

  assign setup_pick = !setup_request[0];
  assign setup_coef = setup_eye ? next_coef[1] : next_coef[0];
  assign setup_b0 = setup_coef[87:64];
  assign setup_b1 = setup_coef[107:88];
  assign setup_b2 = setup_coef[127:108];
  assign pick_coef = setup_pick ? next_coef[1] : next_coef[0];
  assign pick_parity = setup_pick ? next_tag[1][0] : next_tag[0][0];
  assign row_zero = 34'($signed({setup_b0, 6'd0}));
  assign low_int = low_sum[33:18] + 16'(&low_sum[17:11]);
  assign high_int = high_sum[33:18] + 16'(&high_sum[17:11]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_request <= '0;
      setup_active <= 1'b0;
      setup_early <= '0;
      setup_stage <= '0;
      setup_eye <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (set_arrive && set_eye == 1'(e)) begin
          setup_request[e] <= 1'b1;
        end else if (setup_start && setup_pick == 1'(e)) begin
          setup_request[e] <= 1'b0;
        end
      end
      if (setup_start) begin
        setup_active <= 1'b1;
        setup_eye <= setup_pick;
        setup_early <= 3'd1;
      end else if (setup_early != 3'd0) begin
        setup_early <= (setup_early == 3'd4) ? 3'd0 : setup_early + 3'd1;
      end
      if (product_ready && product_setup) begin
        setup_stage <= 3'd1;
      end else if (setup_stage != 3'd0) begin
        setup_stage <= setup_stage + 3'd1;
        if (setup_stage == 3'd5) begin
          setup_stage <= '0;
          setup_active <= 1'b0;
        end
      end
    end
  end

  // One adder makes every sum of the setup. Four steps run while the
  // products are made (2047 b = 2048 b - b), and five after them, the
  // needed rows first, then the span, and last V at (x high, 1919), the
  // bottom row's V less 128 b2.
  logic signed [34:0]  setup_left;
  logic signed [34:0]  setup_right;
  logic                setup_borrow;
  logic signed [34:0]  setup_sum;

  always_comb begin
    setup_left = 35'(row_edge);
    setup_right = 35'(product_first);
    setup_borrow = 1'b0;
    case (setup_early)
      3'd1: begin
        setup_left = 35'(row_zero);
        setup_right = 35'($signed({setup_b1, 11'd0}));
      end
      3'd2: begin
        setup_right = ~35'(setup_b1);
        setup_borrow = 1'b1;
      end
      3'd3: begin
        setup_left = (setup_b1 < 0) ? 35'(row_zero) : 35'(row_edge);
        setup_right = 35'($signed({setup_b2, 11'd0}));
      end
      3'd4: begin
        setup_left = 35'(row_bottom);
        setup_right = ~35'(setup_b2);
        setup_borrow = 1'b1;
      end
      default: begin
        if (product_ready && product_setup) begin
          setup_left = 35'(row_bottom);
          setup_right = 35'(product_second);
        end else if (setup_stage == 3'd1) begin
          setup_left = (setup_b1 < 0) ? 35'(row_edge) : 35'(row_zero);
          setup_right = 35'(product_first);
        end else if (setup_stage == 3'd2) begin
          setup_left = (setup_b1 < 0) ? 35'(row_zero) : 35'(row_edge);
          setup_right = 35'(product_second);
        end else if (setup_stage == 3'd4) begin
          setup_left = 35'(high_sum);
          setup_right = ~35'($signed({setup_b2, 7'd0}));
          setup_borrow = 1'b1;
        end else begin
          setup_left = 35'(row_bottom);
          setup_right = ~35'(low_sum);
          setup_borrow = 1'b1;
        end
      end
    endcase
    setup_sum = setup_left + setup_right + 35'(setup_borrow);
  end

  // row_edge holds b0 64 + 2047 b1. row_bottom holds the bottom row's V
  // less its t mvy term, and later the top row's largest V.
  always_ff @(posedge clk) begin
    if (setup_early == 3'd1 || setup_early == 3'd2) begin
      row_edge <= 34'(setup_sum);
    end
    if (setup_early == 3'd3 || setup_early == 3'd4 || setup_stage == 3'd2) begin
      row_bottom <= 34'(setup_sum);
    end
    if (product_ready && product_setup) begin
      high_sum <= 34'(setup_sum);
    end
    if (setup_stage == 3'd1) begin
      low_sum <= 34'(setup_sum);
    end
    if (setup_stage == 3'd3) begin
      span_over <= setup_sum > SPAN_LIMIT;
    end
  end

  // field state per eye
  logic [1:0]          active;
  logic [1:0]          started;
  logic [1:0]          issue_done;
  logic [1:0][2:0]     done_wait;
  logic [1:0][3:0]     cur_tag;
  logic [1:0][3:0]     expect_tag;
  logic [1:0][2:0]     cur_plane;
  logic [1:0][1:0]     cur_color;
  logic [1:0][10:0]    cur_need_lo;
  logic [1:0][10:0]    cur_need_hi;
  logic [1:0][11:0]    cur_rel;
  logic [1:0][33:0]    row_v;
  logic [1:0]          next_ready;
  logic [1:0][10:0]    next_need_lo;
  logic [1:0][10:0]    next_need_hi;
  logic [1:0][33:0]    next_v_low;

  logic [1:0]          want_start;
  logic                start_any;
  logic                start_eye;
  logic                start_accept;
  logic [1:0]          next_accepted;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      want_start[e] = !active[e] && next_valid[e] && next_ready[e];
      next_accepted[e] = (!started[e] || next_tag[e] == expect_tag[e]) && tag_field(next_tag[e]) <= 3'd5;
    end
    start_any = |want_start;
    start_eye = !want_start[0];
    start_accept = next_accepted[start_eye];
    set_take = '0;
    set_discard = '0;
    set_take[start_eye] = start_any && start_accept;
    set_discard[start_eye] = start_any && !start_accept;
  end

  // tile vector fetch, one tile at a time through the table and the product
  logic [1:0][10:0]    fetch_y;
  logic [1:0][2:0]     fetch_column;
  logic [1:0]          fetch_done;
  logic [55:0]         tile_product [4];
  logic [1:0]          tile_head;
  logic [1:0][1:0]     tile_count;
  logic                mv_rd_eye;
  logic                mv_pipe_valid;
  logic                mv_pipe_eye;
  logic [1:0]          fetch_want;
  logic                fetch_fire;
  logic                fetch_eye;
  logic                flight;
  logic                flight_eye;
  logic [1:0][1:0]     tile_pending;
  logic [1:0]          tile_slot;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      tile_pending[e] = tile_count[e] + 2'(flight && flight_eye == 1'(e));
      fetch_want[e] = active[e] && !fetch_done[e] && tile_pending[e] < 2'd2;
    end
    fetch_eye = !fetch_want[0];
    fetch_fire = |fetch_want && !flight && !setup_active && setup_request == 2'b00;
    setup_start = setup_request != 2'b00 && !flight && !setup_active;
    tile_slot = {product_eye, tile_head[product_eye] ^ (tile_count[product_eye] == 2'd1)};
  end

  // the setup takes the product unit only while no tile is in flight
  always_comb begin
    product_start = setup_start || mv_pipe_valid;
    if (setup_start) begin
      start_scale = pick_coef[139:128];
      start_first_factor = pick_parity ? mvy_min[1] : mvy_min[0];
      start_second_factor = pick_parity ? mvy_max[1] : mvy_max[0];
    end else begin
      start_scale = mv_pipe_eye ? cur_coef[1][139:128] : cur_coef[0][139:128];
      start_first_factor = mv_rd_data[15:0];
      start_second_factor = mv_rd_data[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_rd_en <= 1'b0;
      mv_rd_eye <= 1'b0;
      mv_rd_parity <= 1'b0;
      mv_rd_tile <= '0;
      mv_pipe_valid <= 1'b0;
      mv_pipe_eye <= 1'b0;
      flight <= 1'b0;
      flight_eye <= 1'b0;
      product_setup <= 1'b0;
      product_eye <= 1'b0;
    end else begin
      mv_rd_en <= fetch_fire;
      mv_rd_eye <= fetch_eye;
      mv_rd_parity <= tag_parity(cur_tag[fetch_eye]);
      mv_rd_tile <= {row_block(fetch_y[fetch_eye]), fetch_column[fetch_eye]};
      mv_pipe_valid <= mv_rd_en;
      mv_pipe_eye <= mv_rd_eye;
      if (fetch_fire) begin
        flight <= 1'b1;
        flight_eye <= fetch_eye;
      end else if (product_ready && !product_setup) begin
        flight <= 1'b0;
      end
      if (product_start) begin
        product_setup <= setup_start;
        product_eye <= setup_start ? setup_pick : mv_pipe_eye;
      end
    end
  end

  // two tile products per eye, each slot behind its own clock gate
  for (genvar slot = 0; slot < 4; slot++) begin : g_tile
    logic        slot_clk;
    logic [55:0] slot_product;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (product_ready && !product_setup && tile_slot == 2'(slot)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_product <= {product_second, product_first};
    end

    assign tile_product[slot] = slot_product;
  end

  // group evaluation
  logic [1:0][10:0]    eval_y;
  logic [1:0][7:0]     eval_g;
  logic [1:0]          eval_done;
  logic                eval_last_eye;
  logic [1:0]          eval_want;
  logic                eval_fire;
  logic                eval_eye;
  logic [1:0][2:0]     eval_pending;
  logic [1:0][2:0]     queue_count;

  logic                s1_valid;
  logic                s1_eye;
  logic signed [33:0]  s1_u_sum;
  logic signed [33:0]  s1_v_sum;
  logic [22:0]         s1_u_last_step;
  logic [22:0]         s1_v_last_step;
  logic                s2_valid;
  logic                s2_eye;
  logic signed [33:0]  s2_u_sum;
  logic signed [33:0]  s2_v_sum;
  logic signed [15:0]  s2_u_first;
  logic signed [15:0]  s2_u_last;
  logic signed [15:0]  s2_v_first;
  logic signed [15:0]  s2_v_last;
  logic                s3_valid;
  logic                s3_eye;
  logic signed [33:0]  s3_u_sum;
  logic signed [33:0]  s3_v_sum;
  logic [6:0]          s3_column_word;
  logic [10:0]         s3_column_max;
  logic [10:0]         s3_row_first;
  logic [10:0]         s3_row_last;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      eval_pending[e] = queue_count[e]
                      + 3'((s1_valid && s1_eye == 1'(e)) ? 1 : 0)
                      + 3'((s2_valid && s2_eye == 1'(e)) ? 1 : 0)
                      + 3'((s3_valid && s3_eye == 1'(e)) ? 1 : 0);
      eval_want[e] = active[e] && !eval_done[e] && tile_count[e] != 2'd0 && eval_pending[e] < 3'(DEPTH);
    end
    eval_fire = |eval_want;
    if (&eval_want) begin
      eval_eye = !eval_last_eye;
    end else begin
      eval_eye = !eval_want[0];
    end
  end

  // Lane 0 of group g in row y is the row term a0 64 + a2 y, stepped by a2
  // at each row, plus 8 a1 g, stepped at each group, plus the tile product.
  // All sums wrap at 34 bits, which holds U and V exactly.
  logic [33:0]         line_u [2];
  logic [33:0]         line_v [2];
  logic [33:0]         walk_u [2];
  logic [33:0]         walk_v [2];
  logic [55:0]         eval_tile;
  logic                eval_row_end;
  logic [19:0]         eval_a1;
  logic [19:0]         eval_a2;
  logic [19:0]         eval_b1;
  logic [19:0]         eval_b2;
  logic [139:0]        eval_coef;
  logic [33:0]         step_u;
  logic [33:0]         step_v;
  logic [33:0]         stepped_u;
  logic [33:0]         stepped_v;

  always_comb begin
    eval_tile = tile_product[{eval_eye, tile_head[eval_eye]}];
    eval_row_end = eval_g[eval_eye] == 8'd255;
    eval_coef = eval_eye ? cur_coef[1] : cur_coef[0];
    eval_a1 = eval_coef[43:24];
    eval_a2 = eval_coef[63:44];
    eval_b1 = eval_coef[107:88];
    eval_b2 = eval_coef[127:108];
    if (eval_row_end) begin
      step_u = 34'($signed(eval_a2));
      step_v = 34'($signed(eval_b2));
      stepped_u = line_u[eval_eye] + step_u;
      stepped_v = line_v[eval_eye] + step_v;
    end else begin
      step_u = 34'($signed({eval_a1, 3'd0}));
      step_v = 34'($signed({eval_b1, 3'd0}));
      stepped_u = walk_u[eval_eye] + step_u;
      stepped_v = walk_v[eval_eye] + step_v;
    end
  end

  logic [1:0][23:0]    start_u;
  logic [1:0][23:0]    start_v;

  for (genvar e = 0; e < 2; e++) begin : g_start
    assign start_u[e] = next_coef[e][23:0];
    assign start_v[e] = next_coef[e][87:64];
  end

  // the walk of each eye behind a clock gate, and the row start behind another
  for (genvar e = 0; e < 2; e++) begin : g_walk
    logic        walk_clk;
    logic        line_clk;
    logic        walk_step;
    logic [33:0] eye_walk_u;
    logic [33:0] eye_walk_v;
    logic [33:0] eye_line_u;
    logic [33:0] eye_line_v;

    assign walk_step = eval_fire && eval_eye == 1'(e);

    clock_gate u_walk_gate (
      .clk     (clk),
      .enable  (set_take[e] || walk_step),
      .scan_en (scan_en),
      .gclk    (walk_clk)
    );

    clock_gate u_line_gate (
      .clk     (clk),
      .enable  (set_take[e] || (walk_step && eval_row_end)),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge walk_clk) begin
      eye_walk_u <= set_take[e] ? 34'($signed({start_u[e], 6'd0})) : stepped_u;
      eye_walk_v <= set_take[e] ? 34'($signed({start_v[e], 6'd0})) : stepped_v;
    end

    always_ff @(posedge line_clk) begin
      eye_line_u <= set_take[e] ? 34'($signed({start_u[e], 6'd0})) : stepped_u;
      eye_line_v <= set_take[e] ? 34'($signed({start_v[e], 6'd0})) : stepped_v;
    end

    assign walk_u[e] = eye_walk_u;
    assign walk_v[e] = eye_walk_v;
    assign line_u[e] = eye_line_u;
    assign line_v[e] = eye_line_v;
  end

  logic signed [15:0]  lane_first_u;
  logic signed [15:0]  lane_first_v;
  logic signed [15:0]  lane_last_u;
  logic signed [15:0]  lane_last_v;

  // adding 2048 carries into bit 18 only when bits 17 to 11 are all ones
  assign lane_first_u = s1_u_sum[33:18] + 16'(&s1_u_sum[17:11]);
  assign lane_first_v = s1_v_sum[33:18] + 16'(&s1_v_sum[17:11]);
  assign lane_last_u = 16'((s1_u_sum + 34'($signed(s1_u_last_step))) >>> 18);
  assign lane_last_v = 16'((s1_v_sum + 34'($signed(s1_v_last_step))) >>> 18);

  logic [10:0]         s2_column_first [2];
  logic [10:0]         s2_column_last [2];

  always_comb begin
    s2_column_first[0] = clamp_index(17'(s2_u_first) + FIRST_TAP, 11'd2047);
    s2_column_first[1] = clamp_index(17'(s2_u_last) + FIRST_TAP, 11'd2047);
    s2_column_last[0] = clamp_index(17'(s2_u_first) + LAST_TAP, 11'd2047);
    s2_column_last[1] = clamp_index(17'(s2_u_last) + LAST_TAP, 11'd2047);
  end

  logic [6:0]          s3_word;
  logic [11:0]         s3_window_end;
  logic                s3_window_flag;
  logic                s3_split;
  logic                s3_vsplit_flag;
  logic [11:0]         s3_row_gap;

  always_comb begin
    s3_word = (s3_column_word > 7'd126) ? 7'd126 : s3_column_word;
    s3_window_end = {1'b0, s3_word, 4'd0} + 12'd31;
    s3_window_flag = {1'b0, s3_column_max} > s3_window_end;
    s3_split = s3_row_first != s3_row_last;
    s3_row_gap = {1'b0, s3_row_first} - {1'b0, s3_row_last};
    s3_vsplit_flag = s3_row_gap != 12'd0 && s3_row_gap != 12'd1 && s3_row_gap != 12'hFFF;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      eval_last_eye <= 1'b0;
    end else begin
      s1_valid <= eval_fire;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      if (eval_fire) begin
        eval_last_eye <= eval_eye;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_eye <= eval_eye;
    // lane 7 step 7 a1 + 2048, as 8 (a1 + 256) - a1
    s1_u_last_step <= {eval_a1 + 20'd256, 3'd0} - 23'($signed(eval_a1));
    s1_v_last_step <= {eval_b1 + 20'd256, 3'd0} - 23'($signed(eval_b1));
    s1_u_sum <= walk_u[eval_eye] + 34'($signed(eval_tile[27:0]));
    s1_v_sum <= walk_v[eval_eye] + 34'($signed(eval_tile[55:28]));

    s2_eye <= s1_eye;
    s2_u_sum <= s1_u_sum;
    s2_v_sum <= s1_v_sum;
    s2_u_first <= lane_first_u;
    s2_u_last <= lane_last_u;
    s2_v_first <= lane_first_v;
    s2_v_last <= lane_last_v;

    s3_eye <= s2_eye;
    s3_u_sum <= s2_u_sum;
    s3_v_sum <= s2_v_sum;
    s3_column_word <= (s2_column_first[0] < s2_column_first[1]) ? s2_column_first[0][10:4] : s2_column_first[1][10:4];
    s3_column_max <= (s2_column_last[0] > s2_column_last[1]) ? s2_column_last[0] : s2_column_last[1];
    s3_row_first <= clamp_index(17'(s2_v_first) - 17'sd1, 11'd2044);
    s3_row_last <= clamp_index(17'(s2_v_last) - 17'sd1, 11'd2044);
  end

  // evaluated groups per eye, four entries in a ring, each written behind its
  // own clock gate
  logic [33:0]         queue_u [2][DEPTH];
  logic [33:0]         queue_v [2][DEPTH];
  logic [10:0]         queue_row_first [2][DEPTH];
  logic [10:0]         queue_row_last [2][DEPTH];
  logic [6:0]          queue_word [2][DEPTH];
  logic                queue_split [2][DEPTH];
  logic [1:0][1:0]     queue_head;
  logic                issue_fire;
  logic                issue_eye;
  logic [1:0]          queue_pop;

  assign queue_pop[0] = issue_fire && !issue_eye;
  assign queue_pop[1] = issue_fire && issue_eye;

  for (genvar e = 0; e < 2; e++) begin : g_queue
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [33:0] entry_u;
      logic [33:0] entry_v;
      logic [10:0] entry_row_first;
      logic [10:0] entry_row_last;
      logic [6:0]  entry_word;
      logic        entry_split;

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (s3_valid && s3_eye == 1'(e) && 2'(queue_head[e] + queue_count[e][1:0]) == 2'(i)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_u <= s3_u_sum;
        entry_v <= s3_v_sum;
        entry_row_first <= s3_row_first;
        entry_row_last <= s3_row_last;
        entry_word <= s3_word;
        entry_split <= s3_split;
      end

      assign queue_u[e][i] = entry_u;
      assign queue_v[e][i] = entry_v;
      assign queue_row_first[e][i] = entry_row_first;
      assign queue_row_last[e][i] = entry_row_last;
      assign queue_word[e][i] = entry_word;
      assign queue_split[e][i] = entry_split;
    end
  end

  // strip marks of each eye's plane, one cycle old. Rows from eye_low up to
  // eye_bound are the only ones that are neither resolved nor lost: below
  // them rows are written or released, and above them rows have no slot or
  // lie past the field.
  logic [1:0]          mark_ok;
  logic [1:0][11:0]    eye_rel;
  logic [1:0][11:0]    eye_low;
  logic [1:0][11:0]    eye_bound;
  logic [1:0][15:0]    eye_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_ok <= '0;
      eye_rel <= '0;
      eye_low <= '0;
      eye_bound <= '0;
      eye_lost <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        logic [3:0]  tag;
        logic        done;
        logic [11:0] released;
        logic [11:0] written;
        logic [11:0] window_end;
        logic [11:0] field_end;

        tag = mark_tag[3 * e + 2];
        done = mark_done[3 * e + 2];
        released = mark_rel[3 * e + 2];
        written = mark_wr[3 * e + 2];
        eye_lost[e] <= mark_lost[3 * e + 2];
        for (int color = 1; color >= 0; color--) begin
          if (cur_color[e] == 2'(color)) begin
            tag = mark_tag[3 * e + color];
            done = mark_done[3 * e + color];
            released = mark_rel[3 * e + color];
            written = mark_wr[3 * e + color];
            eye_lost[e] <= mark_lost[3 * e + color];
          end
        end
        window_end = released + 12'd16;
        field_end = {1'b0, cur_need_hi[e]} + 12'd1;
        mark_ok[e] <= active[e] && tag == cur_tag[e] && !done;
        eye_rel[e] <= released;
        eye_low[e] <= (written > released) ? written : released;
        eye_bound[e] <= (window_end < field_end) ? window_end : field_end;
      end
    end
  end

  // readiness and lost rows of the group that heads the queue in the next
  // cycle, the second entry when the head leaves now
  logic [1:0]          head_ready;
  logic [1:0][3:0]     head_lost_first;
  logic [1:0][3:0]     head_lost_last;

  function automatic logic signed [12:0] row_offset(input logic [10:0] row, input logic [11:0] mark);
    row_offset = $signed({2'b00, row}) - $signed({1'b0, mark});
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        logic [1:0]  next_head;
        logic [10:0] row_first;
        logic [10:0] row_last;
        logic        split;
        logic        present;
        logic        clear;
        logic        first_ready;
        logic        last_ready;
        next_head = queue_head[e] + 2'(queue_pop[e]);
        row_first = queue_row_first[e][next_head];
        row_last = queue_row_last[e][next_head];
        split = queue_split[e][next_head];
        present = queue_pop[e] ? queue_count[e] >= 3'd2 : queue_count[e] >= 3'd1;
        clear = eye_low[e] >= eye_bound[e];
        first_ready = row_offset(row_first, eye_low[e]) < -13'sd3 || row_offset(row_first, eye_bound[e]) >= 13'sd0;
        last_ready = row_offset(row_last, eye_low[e]) < -13'sd3 || row_offset(row_last, eye_bound[e]) >= 13'sd0;
        head_ready[e] <= present && mark_ok[e] && (clear || (first_ready && (!split || last_ready)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      logic [1:0]         next_head;
      logic [10:0]        row_first;
      logic [10:0]        row_last;
      logic [15:0]        lost;
      logic signed [12:0] first_released;
      logic signed [12:0] first_bound;
      logic signed [12:0] last_released;
      logic signed [12:0] last_bound;
      logic [3:0]         first_lost;
      logic [3:0]         last_lost;
      next_head = queue_head[e] + 2'(queue_pop[e]);
      row_first = queue_row_first[e][next_head];
      row_last = queue_row_last[e][next_head];
      lost = eye_lost[e];
      first_released = row_offset(row_first, eye_rel[e]);
      first_bound = row_offset(row_first, eye_bound[e]);
      last_released = row_offset(row_last, eye_rel[e]);
      last_bound = row_offset(row_last, eye_bound[e]);
      for (int i = 0; i < 4; i++) begin
        first_lost[i] = first_released < -13'(i) || first_bound >= -13'(i) || lost[4'(row_first[3:0] + 4'(i))];
        last_lost[i] = last_released < -13'(i) || last_bound >= -13'(i) || lost[4'(row_last[3:0] + 4'(i))];
      end
      head_lost_first[e] <= first_lost;
      head_lost_last[e] <= last_lost;
    end
  end

  // issue
  logic [1:0][10:0]    issue_y;
  logic [1:0][7:0]     issue_g;
  logic [4:0]          credits;
  logic                issue_last_eye;
  logic                second_pending;
  logic [10:0]         second_row;
  logic [3:0]          second_lost;
  logic [1:0]          issue_ready;
  logic [10:0]         head_row_first [2];
  logic [10:0]         head_row_last [2];
  logic [6:0]          head_word [2];
  logic                head_split [2];
  logic [33:0]         head_u [2];
  logic [33:0]         head_v [2];
  logic                grp_sol;
  logic                grp_sof;

  // wr_urgent holds back the writer's plane from this decision on, whose read
  // is requested in the next cycle.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      head_row_first[e] = queue_row_first[e][queue_head[e]];
      head_row_last[e] = queue_row_last[e][queue_head[e]];
      head_word[e] = queue_word[e][queue_head[e]];
      head_split[e] = queue_split[e][queue_head[e]];
      head_u[e] = queue_u[e][queue_head[e]];
      head_v[e] = queue_v[e][queue_head[e]];
      issue_ready[e] = head_ready[e] && !(wr_urgent && wr_plane == cur_plane[e]);
    end
    issue_fire = |issue_ready && !second_pending && credits != 5'd0;
    if (&issue_ready) begin
      issue_eye = !issue_last_eye;
    end else begin
      issue_eye = !issue_ready[0];
    end
  end

  logic                issue_row_end;
  logic                issue_field_end;

  // The announced sums are held as their complement, since the kit's flops
  // have inverted outputs only, so that they leave without an inverter.
  logic [33:0]         grp_u_n;
  logic [33:0]         grp_v_n;

  assign grp_u = ~grp_u_n;
  assign grp_v = ~grp_v_n;

  assign issue_row_end = issue_g[issue_eye] == 8'd255;
  assign issue_field_end = issue_row_end && issue_y[issue_eye] == 11'd2047;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_eye <= 1'b0;
      grp_u_n <= '1;
      grp_v_n <= '1;
      grp_sol <= 1'b0;
      grp_sof <= 1'b0;
      rd_plane <= '0;
      grp_row_base <= '0;
      grp_word_base <= '0;
      grp_lost <= '0;
      grp_last <= 1'b0;
      second_pending <= 1'b0;
      second_row <= '0;
      second_lost <= '0;
      issue_last_eye <= 1'b0;
    end else if (second_pending) begin
      grp_valid <= 1'b1;
      grp_row_base <= second_row;
      grp_lost <= second_lost;
      grp_last <= 1'b1;
      second_pending <= 1'b0;
    end else if (issue_fire) begin
      grp_valid <= 1'b1;
      grp_eye <= issue_eye;
      grp_u_n <= ~head_u[issue_eye];
      grp_v_n <= ~head_v[issue_eye];
      grp_sol <= issue_g[issue_eye] == 8'd0;
      grp_sof <= issue_g[issue_eye] == 8'd0 && issue_y[issue_eye] == 11'd0;
      rd_plane <= cur_plane[issue_eye];
      grp_row_base <= head_row_first[issue_eye];
      grp_word_base <= head_word[issue_eye];
      grp_lost <= head_lost_first[issue_eye];
      grp_last <= !head_split[issue_eye];
      second_pending <= head_split[issue_eye];
      second_row <= head_row_last[issue_eye];
      second_lost <= head_lost_last[issue_eye];
      issue_last_eye <= issue_eye;
    end else begin
      grp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
    end else begin
      credits <= credits + 5'(credit_return) - 5'(issue_fire);
    end
  end

  // The partitions take the group from the register that requests its read.
  assign rd_req = grp_valid;
  assign rd_row_base = grp_row_base;
  assign rd_word_base = grp_word_base;

  // group metadata, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_push <= 1'b0;
      meta_eye <= 1'b0;
      meta_sol <= 1'b0;
      meta_sof <= 1'b0;
    end else begin
      meta_push <= grp_valid && grp_last;
      meta_eye <= grp_eye;
      meta_sol <= grp_sol;
      meta_sof <= grp_sof;
    end
  end

  // Released mark. At a row end the eye's row_v steps by b2 in the next
  // cycle, and once the last reads of the row are granted its release
  // candidate is formed. One adder and one candidate register serve both
  // eyes, since an eye's row ends come at most every 256 groups.
  logic                step_valid;
  logic                step_eye;
  logic [33:0]         row_v_stepped;
  logic [1:0]          rel_pending;
  logic [1:0][1:0]     rel_delay;
  logic [1:0]          rel_due;
  logic                rel_eye;
  logic signed [16:0]  rel_integer;
  logic                candidate_valid;
  logic                candidate_eye;
  logic [11:0]         candidate;
  logic                rel_raise;

  assign row_v_stepped = row_v[step_eye] + 34'($signed(step_eye ? cur_coef[1][127:108] : cur_coef[0][127:108]));

  // rel stops at the last window row base (2044), because the bottom groups
  // of a field still read rows 2044 and 2045
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      rel_due[e] = rel_pending[e] && rel_delay[e] == 2'd0;
    end
    rel_eye = !rel_due[0];
    rel_integer = 17'(($signed(row_v[rel_eye]) + 34'sd2048) >>> 18);
    rel_raise = candidate_valid && candidate > cur_rel[candidate_eye];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      candidate_valid <= 1'b0;
      rel_update <= 1'b0;
    end else begin
      step_valid <= issue_fire && issue_row_end;
      candidate_valid <= |rel_due;
      rel_update <= rel_raise;
    end
  end

  always_ff @(posedge clk) begin
    step_eye <= issue_eye;
    candidate_eye <= rel_eye;
    candidate <= {1'b0, clamp_index(rel_integer - 17'sd1, 11'd2044)};
    rel_plane <= cur_plane[candidate_eye];
    rel_value <= candidate;
  end

  // end of field
  logic [1:0]          done_ready;
  logic                done_eye;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      done_ready[e] = active[e] && issue_done[e] && done_wait[e] == 3'd0;
    end
    done_eye = !done_ready[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_done <= 1'b0;
      done_plane <= '0;
      fld_load <= 1'b0;
      fld_eye <= 1'b0;
    end else begin
      field_done <= |done_ready;
      done_plane <= cur_plane[done_eye];
      fld_load <= start_any && start_accept;
      fld_eye <= start_eye;
    end
  end

  // column steps {b1, a1} of the field being loaded
  logic [1:0][39:0] eye_step;

  for (genvar e = 0; e < 2; e++) begin : g_eye_step
    assign eye_step[e] = {cur_coef[e][107:88], cur_coef[e][43:24]};
  end

  assign fld_step = eye_step[fld_eye];

  // per-eye state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      started <= '0;
      issue_done <= '0;
      done_wait <= '0;
      cur_tag <= '0;
      expect_tag <= '0;
      cur_plane <= '0;
      cur_color <= '0;
      cur_need_lo <= '0;
      cur_need_hi <= '0;
      cur_rel <= '0;
      row_v <= '0;
      next_ready <= '0;
      next_need_lo <= '0;
      next_need_hi <= '0;
      next_v_low <= '0;
      fetch_y <= '0;
      fetch_column <= '0;
      fetch_done <= '0;
      tile_head <= '0;
      tile_count <= '0;
      eval_y <= '0;
      eval_g <= '0;
      eval_done <= '0;
      queue_count <= '0;
      queue_head <= '0;
      issue_y <= '0;
      issue_g <= '0;
      rel_pending <= '0;
      rel_delay <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        logic tile_push;
        logic tile_pop;
        logic queue_push;

        // setup result
        if (setup_stage == 3'd2 && setup_eye == 1'(e)) begin
          next_ready[e] <= 1'b1;
          next_need_lo[e] <= clamp_index(17'(low_int) - 17'sd1, 11'd2044);
          next_need_hi[e] <= clamp_index(17'(high_int) + 17'sd2, 11'd2047);
          next_v_low[e] <= low_sum;
        end

        // row step of the release walk
        if (step_valid && step_eye == 1'(e)) begin
          row_v[e] <= row_v_stepped;
        end

        // field start
        if (set_take[e]) begin
          active[e] <= 1'b1;
          started[e] <= 1'b1;
          issue_done[e] <= 1'b0;
          cur_tag[e] <= next_tag[e];
          expect_tag[e] <= next_field(next_tag[e]);
          cur_plane[e] <= field_plane(1'(e), tag_field(next_tag[e]));
          cur_color[e] <= 2'(field_plane(1'b0, tag_field(next_tag[e])));
          cur_need_lo[e] <= next_need_lo[e];
          cur_need_hi[e] <= next_need_hi[e];
          cur_rel[e] <= {1'b0, next_need_lo[e]};
          row_v[e] <= next_v_low[e];
          next_ready[e] <= 1'b0;
          fetch_y[e] <= '0;
          fetch_column[e] <= '0;
          fetch_done[e] <= 1'b0;
          eval_y[e] <= '0;
          eval_g[e] <= '0;
          eval_done[e] <= 1'b0;
          issue_y[e] <= '0;
          issue_g[e] <= '0;
        end
        if (set_discard[e]) begin
          next_ready[e] <= 1'b0;
        end

        // tile fetch pointer
        if (fetch_fire && fetch_eye == 1'(e)) begin
          fetch_column[e] <= fetch_column[e] + 3'd1;
          if (fetch_column[e] == 3'd7) begin
            fetch_y[e] <= fetch_y[e] + 11'd1;
            if (fetch_y[e] == 11'd2047) begin
              fetch_done[e] <= 1'b1;
            end
          end
        end

        // tile vectors
        tile_push = product_ready && !product_setup && product_eye == 1'(e);
        tile_pop = eval_fire && eval_eye == 1'(e) && (eval_g[e] & 8'd31) == 8'd31;
        tile_count[e] <= tile_count[e] + 2'(tile_push) - 2'(tile_pop);
        if (tile_pop) begin
          tile_head[e] <= !tile_head[e];
        end

        // evaluation walk
        if (eval_fire && eval_eye == 1'(e)) begin
          eval_g[e] <= eval_g[e] + 8'd1;
          if (eval_g[e] == 8'd255) begin
            eval_y[e] <= eval_y[e] + 11'd1;
            if (eval_y[e] == 11'd2047) begin
              eval_done[e] <= 1'b1;
            end
          end
        end

        // group queue
        queue_push = s3_valid && s3_eye == 1'(e);
        queue_count[e] <= queue_count[e] + 3'(queue_push) - 3'(queue_pop[e]);
        queue_head[e] <= queue_head[e] + 2'(queue_pop[e]);

        // released mark sent after the last reads of the previous row
        if (rel_delay[e] != 2'd0) begin
          rel_delay[e] <= rel_delay[e] - 2'd1;
        end
        if (rel_due[e] && rel_eye == 1'(e)) begin
          rel_pending[e] <= 1'b0;
        end
        if (rel_raise && candidate_eye == 1'(e)) begin
          cur_rel[e] <= candidate;
        end

        // issue walk and row start
        if (queue_pop[e]) begin
          issue_g[e] <= issue_g[e] + 8'd1;
          if (issue_g[e] == 8'd255) begin
            issue_y[e] <= issue_y[e] + 11'd1;
            rel_pending[e] <= !issue_field_end;
            rel_delay[e] <= 2'd2;
          end
          if (issue_field_end) begin
            issue_done[e] <= 1'b1;
            done_wait[e] <= 3'd5;
          end
        end

        if (issue_done[e] && done_wait[e] != 3'd0) begin
          done_wait[e] <= done_wait[e] - 3'd1;
        end
        if (done_ready[e] && done_eye == 1'(e)) begin
          active[e] <= 1'b0;
          issue_done[e] <= 1'b0;
        end
      end
    end
  end

  // needed rows of the next set and of the field in progress for the strip writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_valid <= '0;
      need_tag <= '0;
      need_lo <= '0;
      need_hi <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        need_valid[e] <= next_valid[e] && next_ready[e] && next_accepted[e];
        need_tag[e] <= next_tag[e];
        need_lo[e] <= next_need_lo[e];
        need_hi[e] <= next_need_hi[e];
      end
    end
  end

  assign field_valid = active;
  assign field_tag = cur_tag;
  assign field_lo = cur_need_lo;
  assign field_hi = cur_need_hi;

  // sticky warp flags
  logic [1:0][5:0] warp_flags;

  logic [5:0] setup_flags;
  logic [5:0] group_flags;
  logic       group_flags_valid;
  logic       group_flags_eye;

  always_ff @(posedge clk) begin
    if (setup_stage == 3'd4) begin
      setup_flags <= {setup_sum >= TAIL_LIMIT, 2'b00, low_sum < OFFSET_LIMIT, setup_b2 < SCALE_LOW || setup_b2 > SCALE_HIGH,
                      span_over};
    end
    group_flags <= {1'b0, s3_vsplit_flag, s3_window_flag, 3'b000};
    group_flags_eye <= s3_eye;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_flags_valid <= 1'b0;
      warp_flags[0] <= '0;
      warp_flags[1] <= '0;
    end else begin
      group_flags_valid <= s3_valid;
      for (int e = 0; e < 2; e++) begin
        logic [5:0] raised;
        raised = '0;
        if (setup_stage == 3'd5 && setup_eye == 1'(e)) begin
          raised = raised | setup_flags;
        end
        if (group_flags_valid && group_flags_eye == 1'(e)) begin
          raised = raised | group_flags;
        end
        warp_flags[e] <= warp_flags[e] | raised;
      end
    end
  end

  assign warp_status = {2'd0, warp_flags[1], 2'd0, warp_flags[0]};

endmodule
