`timescale 1ns/1ps

module bicubic_filter_tb #(
  parameter int H_TAPS = 4
);
  import warp_pkg::*;

  localparam int LATENCY = 6;

  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          capture;
  logic [3:0][H_TAPS-1:0][7:0]   taps;
  logic [5:0]                    vertical_phase;
  logic [5:0]                    horizontal_phase;
  logic                          lost;
  logic [7:0]                    sample;

  bicubic_filter #(
    .H_TAPS (H_TAPS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .capture          (capture),
    .taps             (taps),
    .vertical_phase   (vertical_phase),
    .horizontal_phase (horizontal_phase),
    .lost             (lost),
    .sample           (sample)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // out = clamp(floor((sum wh_j Vj + 2048) / 4096), 0, 255), Vj = floor((sum wv_i S(i, j) + 8) / 16)
  function automatic int reference(logic [3:0][H_TAPS-1:0][7:0] samples, int row_phase, int column_phase,
                                   bit row_lost);
    int column_value;
    int total;
    int result;
    if (row_lost)
      return 0;
    total = 0;
    for (int column = 0; column < H_TAPS; column++) begin
      column_value = 0;
      for (int row = 0; row < 4; row++)
        column_value += cubic_weight(row_phase, row) * int'(samples[row][column]);
      column_value = (column_value + 8) >>> 4;
      total += horizontal_weight(H_TAPS, column_phase, column) * column_value;
    end
    result = (total + 2048) >>> 12;
    return (result < 0) ? 0 : ((result > 255) ? 255 : result);
  endfunction

  // state of the tap register after each edge, for the check LATENCY edges later
  int expected_after [$];
  bit reset_after [$];
  logic [3:0][H_TAPS-1:0][7:0] held_taps;
  int held_vertical;
  int held_horizontal;
  bit held_lost;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_taps = '0;
      held_vertical = 0;
      held_horizontal = 0;
      held_lost = 1'b0;
    end else if (capture) begin
      held_taps = taps;
      held_vertical = int'(vertical_phase);
      held_horizontal = int'(horizontal_phase);
      held_lost = lost;
    end
    expected_after.push_back(reference(held_taps, held_vertical, held_horizontal, held_lost));
    reset_after.push_back(!rst_n);
  end

  bit checking = 1'b0;

  always @(negedge clk) begin
    int count;
    bit recent_reset;
    count = expected_after.size();
    if (checking && count > LATENCY) begin
      recent_reset = 1'b0;
      for (int back = 0; back <= LATENCY; back++)
        recent_reset |= reset_after[count - 1 - back];
      checks++;
      if (recent_reset ? (sample !== 8'd0) : (sample !== 8'(expected_after[count - 1 - LATENCY]))) begin
        errors++;
        $display("BENCH FAIL stream at %0t: sample %0d, expected %0d", $time, sample,
                 recent_reset ? 0 : expected_after[count - 1 - LATENCY]);
      end
    end
  end

  function automatic logic [3:0][H_TAPS-1:0][7:0] uniform(int value);
    logic [3:0][H_TAPS-1:0][7:0] result;
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < H_TAPS; column++)
        result[row][column] = 8'(value);
    return result;
  endfunction

  // a set of column values, every row alike
  function automatic logic [3:0][H_TAPS-1:0][7:0] columns(int c0, int c1, int c2 = 0, int c3 = 0, int c4 = 0,
                                                           int c5 = 0);
    logic [3:0][H_TAPS-1:0][7:0] result;
    int value [6];
    value = '{c0, c1, c2, c3, c4, c5};
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < H_TAPS; column++)
        result[row][column] = 8'(value[column]);
    return result;
  endfunction

  function automatic logic [3:0][H_TAPS-1:0][7:0] rows(int r0, int r1, int r2, int r3);
    logic [3:0][H_TAPS-1:0][7:0] result;
    int value [4];
    value = '{r0, r1, r2, r3};
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < H_TAPS; column++)
        result[row][column] = 8'(value[row]);
    return result;
  endfunction

  // one capture, then other inputs without capture while the result comes out
  task automatic hand_case(string name, logic [3:0][H_TAPS-1:0][7:0] samples, int row_phase, int column_phase,
                           bit row_lost, int expected);
    @(negedge clk);
    capture = 1'b1;
    taps = samples;
    vertical_phase = 6'(row_phase);
    horizontal_phase = 6'(column_phase);
    lost = row_lost;
    @(negedge clk);
    capture = 1'b0;
    for (int cycle = 0; cycle < LATENCY; cycle++) begin
      taps = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      vertical_phase = 6'($urandom());
      horizontal_phase = 6'($urandom());
      lost = 1'($urandom());
      @(negedge clk);
    end
    checks++;
    if (sample !== 8'(expected) || reference(samples, row_phase, column_phase, row_lost) != expected) begin
      errors++;
      $display("BENCH FAIL %s: sample %0d, reference %0d, hand value %0d", name, sample,
               reference(samples, row_phase, column_phase, row_lost), expected);
    end
  endtask

  initial begin
    logic [3:0][H_TAPS-1:0][7:0] centre;

    rst_n = 1'b0;
    capture = 1'b0;
    taps = '0;
    vertical_phase = '0;
    horizontal_phase = '0;
    lost = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // flat input passes at every phase
    hand_case("flat", uniform(100), 0, 0, 0, 100);
    hand_case("flat", uniform(100), 17, 45, 0, 100);
    hand_case("flat", uniform(255), 32, 32, 0, 255);

    // phase 0 picks tap (1, H/2 - 1)
    centre = uniform(0);
    centre[1][H_TAPS / 2 - 1] = 8'd77;
    hand_case("centre", centre, 0, 0, 0, 77);

    // lost row
    hand_case("lost", uniform(200), 10, 20, 1, 0);

    // a step across the centre is halfway at phase 32
    if (H_TAPS == 2)
      hand_case("step", columns(0, 255), 0, 32, 0, 128);
    if (H_TAPS == 4)
      hand_case("step", columns(0, 0, 255, 255), 0, 32, 0, 128);
    if (H_TAPS == 6)
      hand_case("step", columns(0, 0, 0, 255, 255, 255), 0, 32, 0, 128);

    // overshoot and undershoot clamp
    if (H_TAPS == 4) begin
      hand_case("overshoot", columns(0, 255, 255, 0), 0, 32, 0, 255);
      hand_case("undershoot", columns(255, 0, 0, 255), 0, 32, 0, 0);
    end
    if (H_TAPS == 6) begin
      hand_case("overshoot", columns(0, 0, 255, 255, 0, 0), 0, 32, 0, 255);
      hand_case("undershoot", columns(255, 255, 0, 0, 255, 255), 0, 32, 0, 0);
    end

    // vertical pass at phase 32: (144 100 + 144 200 + 8) / 16 = 2700, then 2700 / 16 rounds to 169
    hand_case("vertical", rows(0, 100, 200, 0), 32, 0, 0, 169);

    // random stream, with a reset in the middle
    checking = 1'b1;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      rst_n = !(cycle >= 9000 && cycle < 9003);
      capture = ($urandom_range(0, 9) < 7);
      taps = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      if (cycle % 3 == 0)
        taps = (cycle % 2 == 0) ? columns(255, 0, 255, 0, 255, 0) : columns(0, 255, 0, 255, 0, 255);
      vertical_phase = 6'($urandom());
      horizontal_phase = 6'($urandom());
      lost = ($urandom_range(0, 9) == 0);
    end
    checking = 1'b0;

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
