`timescale 1ns/1ps

module pose_buffer_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              pose_valid = 1'b0;
  logic [95:0]       pose_data = '0;
  logic              pose_ready;
  logic              set_arrive;
  logic              set_eye;
  logic [1:0]        next_valid;
  logic [1:0][3:0]   next_tag;
  logic [1:0][139:0] next_coef;
  logic [1:0][139:0] cur_coef;
  logic [1:0]        set_take = '0;
  logic [1:0]        set_discard = '0;
  logic [1:0]        pose_drops_add;

  pose_buffer dut (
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

  always #0.5 clk = ~clk;

  int errors = 0;
  int drops = 0;
  int arrivals = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    drops += int'(pose_drops_add);
    arrivals += int'(set_arrive);
  end

  function automatic logic [95:0] first_beat(input logic [4:0] tag, input logic [87:0] fields);
    return {1'b0, tag, 2'b11, fields};
  endfunction

  function automatic logic [95:0] second_beat(input logic [4:0] tag, input logic [63:0] fields);
    return {1'b1, tag, 2'b11, 24'hffffff, fields[63:12], fields[11:0]};
  endfunction

  function automatic logic [139:0] expected_set(input logic [95:0] first, input logic [95:0] second);
    return {second[11:0], second[43:24], second[63:44], first[23:0], first[43:24], first[63:44], first[87:64]};
  endfunction

  // one beat offered on the falling edge until it is taken
  task automatic offer(input logic [95:0] beat);
    @(negedge clk);
    pose_valid = 1'b1;
    pose_data = beat;
    #0.1;
    while (!pose_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
    @(negedge clk);
    pose_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pulse_take(input int eye, input bit discard);
    @(negedge clk);
    if (discard) set_discard[eye] = 1'b1;
    else set_take[eye] = 1'b1;
    @(negedge clk);
    set_take = '0;
    set_discard = '0;
  endtask

  logic [95:0]  first;
  logic [95:0]  second;
  logic [139:0] first_old;
  int           base;

  initial begin
    // reset; pose_ready comes from a register, so it rises at the first edge after the reset
    idle(2);
    #0.1;
    check(!pose_ready, "pose_ready high in reset");
    rst_n = 1'b1;
    #0.1;
    check(!pose_ready, "pose_ready high before the first edge after reset");
    @(posedge clk);
    #0.1;
    check(pose_ready, "pose_ready low after the first edge after reset");

    // a complete set for eye 0, then the setup hold of 8 cycles after beat 1 is taken
    first = first_beat(5'b0_011_1, {$urandom, $urandom, $urandom});
    second = second_beat(5'b0_011_1, {$urandom, $urandom});
    offer(first);
    offer(second);
    for (int i = 0; i < 8; i++) begin
      #0.1;
      check(!pose_ready, "pose_ready during the setup hold");
      @(negedge clk);
    end
    #0.1;
    check(pose_ready, "pose_ready after the setup hold");
    check(next_valid == 2'b01 && next_tag[0] == 4'b011_1, "next set of eye 0");
    check(next_coef[0] == expected_set(first, second), "coefficients of the set");
    check(arrivals == 1 && drops == 0, "one arrival and no drop");

    // beat 1 alone, two beats 0, and a beat 1 with another tag
    base = drops;
    offer(second_beat(5'b1_000_0, '0));
    idle(2);
    check(drops == base + 1, "lone beat 1 counted");
    offer(first_beat(5'b1_000_0, '0));
    offer(first_beat(5'b1_001_0, '0));
    idle(2);
    check(drops == base + 2, "superseded beat 0 counted");
    offer(second_beat(5'b1_010_0, '0));
    idle(2);
    check(drops == base + 4, "beat 1 with another tag drops both beats");
    check(next_valid == 2'b01, "no set from mismatched beats");

    // idle cycles between the beats of a set are allowed
    first = first_beat(5'b1_000_0, {$urandom, $urandom, $urandom});
    second = second_beat(5'b1_000_0, {$urandom, $urandom});
    offer(first);
    idle(5);
    offer(second);
    idle(2);
    check(next_valid == 2'b11 && next_coef[1] == expected_set(first, second), "set of eye 1 after a gap");
    check(arrivals == 2, "arrival of eye 1");

    // with eye 0 full a lone beat 1 is still dropped at once
    base = drops;
    offer(second_beat(5'b0_111_0, '0));
    idle(2);
    check(drops == base + 1 && next_valid == 2'b11, "lone beat 1 for a full eye");

    // a set for the full eye 0 waits in the input register with pose_ready low
    first = first_beat(5'b0_100_1, {$urandom, $urandom, $urandom});
    second = second_beat(5'b0_100_1, {$urandom, $urandom});
    offer(first);
    offer(second);
    for (int i = 0; i < 6; i++) begin
      #0.1;
      check(!pose_ready, "pose_ready while a beat waits for its eye");
      @(negedge clk);
    end
    check(next_tag[0] == 4'b011_1 && arrivals == 2 && drops == base + 1, "waiting set left the next set alone");

    // the start of eye 0's field frees its next set, and the waiting beat completes it
    first_old = next_coef[0];
    pulse_take(0, 1'b0);
    idle(1);
    check(cur_coef[0] == first_old, "current set loaded");
    check(next_valid == 2'b11 && next_tag[0] == 4'b100_1, "waiting set of eye 0 stored");
    check(next_coef[0] == expected_set(first, second), "coefficients of the waiting set");
    idle(1);
    check(arrivals == 3 && drops == base + 1, "arrival of the waiting set");

    // discard
    base = drops;
    pulse_take(1, 1'b1);
    idle(1);
    check(next_valid == 2'b01 && drops == base + 1, "discarded set counted");

    // reset between the beats of a set loses the first beat
    offer(first_beat(5'b1_100_1, '0));
    @(negedge clk);
    rst_n = 1'b0;
    idle(1);
    #0.1;
    check(!pose_ready, "pose_ready in reset");
    idle(2);
    rst_n = 1'b1;
    base = drops;
    offer(second_beat(5'b1_100_1, '0));
    idle(2);
    check(next_valid == 2'b00 && drops == base + 1, "beat 1 after reset is dropped");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
