`timescale 1ns/1ps

module coord_unit_tb;

  logic               clk = 1'b0;
  logic [139:0]       coef;
  logic [10:0]        x;
  logic [10:0]        y;
  logic signed [15:0] mvx;
  logic signed [15:0] mvy;
  logic signed [33:0] u_sum;
  logic signed [33:0] v_sum;
  logic signed [15:0] u_int;
  logic signed [15:0] v_int;
  logic [5:0]         u_phase;
  logic [5:0]         v_phase;

  coord_unit dut (
    .clk     (clk),
    .coef    (coef),
    .x       (x),
    .y       (y),
    .mvx     (mvx),
    .mvy     (mvy),
    .u_sum   (u_sum),
    .v_sum   (v_sum),
    .u_int   (u_int),
    .v_int   (v_int),
    .u_phase (u_phase),
    .v_phase (v_phase)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  function automatic logic [139:0] pack_set(longint a0, longint a1, longint a2, longint b0, longint b1,
                                            longint b2, longint t);
    return {t[11:0], b2[19:0], b1[19:0], b0[23:0], a2[19:0], a1[19:0], a0[23:0]};
  endfunction

  function automatic longint field(logic [139:0] set, int low, int width, bit is_signed);
    longint value;
    value = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      value[bit_index] = set[low + bit_index];
    if (is_signed && value[width - 1])
      value = value - (longint'(1) <<< width);
    return value;
  endfunction

  // U = a0 64 + a1 x + a2 y + t mv, then u = floor((U + 2048) / 4096)
  task automatic expect_position(string name, longint got_sum, logic signed [15:0] got_int, logic [5:0] got_phase,
                                 longint base, longint column_step, longint row_step, longint time_offset,
                                 longint motion, longint column, longint row);
    longint sum;
    longint rounded;
    sum = base * 64 + column_step * column + row_step * row + time_offset * motion;
    rounded = (sum + 2048) >>> 12;
    checks++;
    if (got_sum != sum || longint'(got_int) != (rounded >>> 6) || longint'(got_phase) != (rounded & 63)) begin
      errors++;
      $display("BENCH FAIL %s: sum %0d int %0d phase %0d, expected %0d %0d %0d", name, got_sum, got_int, got_phase,
               sum, rounded >>> 6, rounded & 63);
    end
  endtask

  task automatic apply(logic [139:0] set, int column, int row, int motion_x, int motion_y);
    coef = set;
    x = 11'(column);
    y = 11'(row);
    mvx = 16'(motion_x);
    mvy = 16'(motion_y);
  endtask

  // inputs of the cycle before, which the two stages deliver now
  logic [139:0]       held_coef;
  logic [10:0]        held_x;
  logic [10:0]        held_y;
  logic signed [15:0] held_mvx;
  logic signed [15:0] held_mvy;

  task automatic check_reference(string name);
    expect_position({name, " u"}, u_sum, u_int, u_phase, field(held_coef, 0, 24, 1), field(held_coef, 24, 20, 1),
                    field(held_coef, 44, 20, 1), field(held_coef, 128, 12, 0), longint'(held_mvx), longint'(held_x),
                    longint'(held_y));
    expect_position({name, " v"}, v_sum, v_int, v_phase, field(held_coef, 64, 24, 1), field(held_coef, 88, 20, 1),
                    field(held_coef, 108, 20, 1), field(held_coef, 128, 12, 0), longint'(held_mvy), longint'(held_x),
                    longint'(held_y));
  endtask

  task automatic check_hand(string name, longint sum, int integer_part, int phase, bit is_v);
    checks++;
    if (is_v ? (v_sum != sum || v_int != 16'(integer_part) || v_phase != 6'(phase))
             : (u_sum != sum || u_int != 16'(integer_part) || u_phase != 6'(phase))) begin
      errors++;
      $display("BENCH FAIL %s: got %0d %0d %0d", name, is_v ? v_sum : u_sum, is_v ? v_int : u_int,
               is_v ? v_phase : u_phase);
    end
  endtask

  initial begin
    logic [139:0] set;

    // a0 = 100.5, a1 = 1, b0 = 20.25, b2 = 1, t = 0.5, mv = (2, -1.5) at (10, 3): u = 111.5, v = 22.5
    apply(pack_set(411648, 262144, 0, 82944, 0, 262144, 2048), 10, 3, 128, -96);
    repeat (2) @(posedge clk);
    #0.1;
    check_hand("identity u", 29229056, 111, 32, 0);
    check_hand("identity v", 5898240, 22, 32, 1);

    // a0 = -3.125, a1 = -0.5, a2 = 26214 / 2^18, t = 4095 / 4096, mvx = -512 at (2047, 2047)
    apply(pack_set(-12800, -131072, 26214, 0, 0, 0, 4095), 2047, 2047, -32768, 0);
    repeat (2) @(posedge clk);
    #0.1;
    check_hand("negative u", -349648486, -1334, 13, 0);

    // rounding boundary: U = -2048 rounds to 0, U = -2049 to -1/64
    apply(pack_set(0, 0, 0, 0, 0, 0, 2048), 0, 0, -1, -1);
    repeat (2) @(posedge clk);
    #0.1;
    check_hand("boundary -2048", -2048, 0, 0, 0);
    apply(pack_set(0, 0, 0, 0, 0, 0, 2049), 0, 0, -1, -1);
    repeat (2) @(posedge clk);
    #0.1;
    check_hand("boundary -2049", -2049, -1, 63, 0);

    // extremes of every field
    apply(pack_set(8388607, 524287, 524287, -8388608, -524288, -524288, 4095), 2047, 2047, 32767, -32768);
    repeat (2) @(posedge clk);
    #0.1;
    check_hand("largest u", 64'sd2817482691, 10747, 54, 0);
    check_hand("smallest v", -64'sd2817490944, -10748, 8, 1);

    // random sets, one a cycle, each checked two edges after it is applied
    for (int trial = 0; trial <= 20000; trial++) begin
      held_coef = coef;
      held_x = x;
      held_y = y;
      held_mvx = mvx;
      held_mvy = mvy;
      set = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      if (trial % 4 == 1)
        set[139:128] = 12'hfff;
      apply(set, $urandom_range(0, 2047), $urandom_range(0, 2047), int'($urandom()), int'($urandom()));
      @(posedge clk);
      #0.1;
      if (trial > 0)
        check_reference($sformatf("random %0d", trial - 1));
    end

    if (errors == 0)
      $display("coord_unit: %0d checks", checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
