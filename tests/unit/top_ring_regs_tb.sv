`timescale 1ns/1ps

module top_ring_regs_tb;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_core_rst_n;
  logic        core_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [15:0] core_config;
  logic        core_config_loaded;
  logic        aligned;
  logic [7:0]  lanes_locked;
  logic        realign_pulse;
  logic        header_error_pulse;
  logic        lost_row_pulse;
  logic        dropped_pulse;
  logic [1:0]  pose_drops_add;
  logic [15:0] warp_status;
  logic [7:0]  mv_status;

  always #5 ring_clk = !ring_clk;
  always #0.5 core_clk = !core_clk;

  top_ring_regs dut (.*);

  int errors = 0;
  int checks = 0;
  logic [7:0] returned [$];

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge ring_clk) begin
    if (ring_out_frame) begin
      returned.push_back(ring_out_data);
    end
  end

  task automatic frame(bit read, logic [7:0] address, int bytes, logic [31:0] value, output logic [31:0] result,
                       output bit done);
    returned.delete();
    for (int index = 0; index < 2 + bytes; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      case (index)
        0:       ring_in_data = {1'b0, read, 6'd0};
        1:       ring_in_data = address;
        default: ring_in_data = value[8*(index-2) +: 8];
      endcase
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    repeat (3) @(negedge ring_clk);
    result = '0;
    done = returned.size() > 0 && returned[0][7];
    for (int index = 0; index < bytes && index + 2 < returned.size(); index++) begin
      result[8*index +: 8] = returned[index + 2];
    end
  endtask

  task automatic expect_read(logic [7:0] address, int bytes, logic [31:0] expected, string what);
    logic [31:0] result;
    bit done;
    frame(1'b1, address, bytes, '0, result, done);
    checks++;
    if (!done || result !== expected) begin
      fail($sformatf("%s: read 0x%02h gave %h (done %0b), expected %h", what, address, result, done, expected));
    end
  endtask

  // a read frame one byte longer than the register, whose data bytes hold
  // 0xA5 or 0x5A; the expected value holds the filler in the byte beyond the
  // width
  task automatic expect_read_filled(logic [7:0] address, int width, logic [31:0] expected, string what);
    logic [31:0] result;
    bit done;
    logic [7:0] filler;
    filler = expected[8*width +: 8];
    frame(1'b1, address, width + 1, {4{filler}}, result, done);
    checks++;
    if (!done || result !== expected) begin
      fail($sformatf("%s: read 0x%02h gave %h (done %0b), expected %h", what, address, result, done, expected));
    end
  endtask

  task automatic write(logic [7:0] address, int bytes, logic [31:0] value);
    logic [31:0] result;
    bit done;
    frame(1'b0, address, bytes, value, result, done);
  endtask

  task automatic pulse_all(int count);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      realign_pulse = 1'b1;
      header_error_pulse = (index % 2) == 0;
      lost_row_pulse = 1'b1;
      dropped_pulse = (index % 4) == 0;
      pose_drops_add = 2'd2;
    end
    @(negedge core_clk);
    realign_pulse = 1'b0;
    header_error_pulse = 1'b0;
    lost_row_pulse = 1'b0;
    dropped_pulse = 1'b0;
    pose_drops_add = 2'd0;
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    ring_core_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_core_rst_n = 1'b1;
  endtask

  initial begin
    ring_rst_n = 1'b0;
    ring_core_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    aligned = 1'b0;
    lanes_locked = '0;
    realign_pulse = 1'b0;
    header_error_pulse = 1'b0;
    lost_row_pulse = 1'b0;
    dropped_pulse = 1'b0;
    pose_drops_add = '0;
    warp_status = '0;
    mv_status = '0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_reset();

    // identifier, default configuration and its working copy
    expect_read(8'h00, 2, 32'h5741, "id");
    expect_read(8'h10, 2, 32'h000A, "default core_config");
    repeat (10) @(negedge ring_clk);
    checks++;
    if (!core_config_loaded || core_config !== 16'h000A) begin
      fail("working copy not loaded with the default");
    end

    // a write reaches the working copy
    write(8'h10, 2, 32'h0013);
    expect_read(8'h10, 2, 32'h0013, "written core_config");
    repeat (10) @(negedge ring_clk);
    checks++;
    if (core_config !== 16'h0013) begin
      fail($sformatf("working copy %h after a write", core_config));
    end

    // status levels and counters
    aligned = 1'b1;
    lanes_locked = 8'hA5;
    warp_status = 16'h1F03;
    mv_status = 8'h05;
    pulse_all(40);
    repeat (120) @(negedge ring_clk);
    expect_read(8'h01, 2, 32'hA501, "link_status");
    expect_read(8'h02, 2, 32'd40, "realign_count");
    expect_read(8'h03, 2, 32'd20, "header_errors");
    expect_read(8'h04, 2, 32'd40, "lost_rows");
    expect_read(8'h05, 2, 32'd10, "dropped_packets");
    expect_read(8'h06, 2, 32'h1F03, "warp_status");
    expect_read(8'h07, 2, 32'd80, "pose_drops");
    expect_read(8'h08, 1, 32'h05, "mv_status");
    // a byte beyond a register's width is passed on unchanged
    expect_read_filled(8'h08, 1, 32'h0000A505, "mv_status with one byte beyond its width");
    expect_read_filled(8'h06, 2, 32'h005A1F03, "warp_status with one byte beyond its width");

    // counters saturate
    pulse_all(33000);
    repeat (120) @(negedge ring_clk);
    expect_read(8'h07, 2, 32'hFFFF, "saturated pose_drops");
    expect_read(8'h04, 2, 32'd33040, "lost_rows below saturation");

    // a ring reset keeps the master copy, and status reads 0 until refreshed
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    expect_read(8'h10, 2, 32'h0013, "core_config after a ring reset");
    repeat (120) @(negedge ring_clk);
    expect_read(8'h02, 2, 32'd33040, "realign_count after a ring reset");

    // a core reset clears the counters and returns the configuration to its default
    core_reset();
    checks++;
    repeat (10) @(negedge ring_clk);
    if (core_config !== 16'h000A || !core_config_loaded) begin
      fail($sformatf("working copy %h after a core reset", core_config));
    end
    repeat (120) @(negedge ring_clk);
    expect_read(8'h10, 2, 32'h000A, "core_config after a core reset");
    expect_read(8'h02, 2, 32'd0, "realign_count after a core reset");

    $display("top_ring_regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
