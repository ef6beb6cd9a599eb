`timescale 1ns/1ps
module lane_ring_regs_tb;

  logic ring_clk = 1'b0;
  logic lane_clk = 1'b0;
  always #5 ring_clk = ~ring_clk;
  always #1.2495 lane_clk = ~lane_clk;

  logic       ring_rst_n = 1'b0;
  logic       ring_core_rst_n = 1'b0;
  logic       lane_rst_n = 1'b0;
  logic [7:0] in_data = '0;
  logic       in_frame = 1'b0;
  logic [7:0] middle_data;
  logic       middle_frame;
  logic [7:0] out_data;
  logic       out_frame;
  logic       code_pulse = 1'b0;
  logic [1:0] invert;
  logic [1:0][3:0] lock_hits;
  logic [1:0][3:0] unlock_errors;
  logic [1:0] loaded;

  // nodes 1 and 2 in a chain
  lane_ring_regs #(.H_TAPS(4)) u_node1 (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_core_rst_n (ring_core_rst_n), .lane_id (3'd0),
    .ring_in_data (in_data), .ring_in_frame (in_frame), .ring_out_data (middle_data), .ring_out_frame (middle_frame),
    .lane_clk (lane_clk), .lane_rst_n (lane_rst_n), .locked (1'b1), .comma_offset (5'd13),
    .code_error ({1'b0, code_pulse}), .disparity_error (2'b00), .overflow (1'b0),
    .invert (invert[0]), .lock_hits (lock_hits[0]), .unlock_errors (unlock_errors[0]), .config_loaded (loaded[0]));

  lane_ring_regs #(.H_TAPS(4)) u_node2 (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_core_rst_n (ring_core_rst_n), .lane_id (3'd1),
    .ring_in_data (middle_data), .ring_in_frame (middle_frame), .ring_out_data (out_data), .ring_out_frame (out_frame),
    .lane_clk (lane_clk), .lane_rst_n (lane_rst_n), .locked (1'b0), .comma_offset (5'd0),
    .code_error (2'b00), .disparity_error (2'b00), .overflow (1'b0),
    .invert (invert[1]), .lock_hits (lock_hits[1]), .unlock_errors (unlock_errors[1]), .config_loaded (loaded[1]));

  // captured output frames
  byte unsigned received [$];
  byte unsigned frame_bytes [$];
  byte unsigned no_bytes [$];
  int           frames_seen = 0;
  int           failures = 0;
  int           checks = 0;

  always @(posedge ring_clk) begin
    if (out_frame) begin
      frame_bytes.push_back(out_data);
    end else if (frame_bytes.size() != 0) begin
      received = frame_bytes;
      frame_bytes.delete();
      frames_seen++;
    end
  end

  task automatic send(input byte unsigned frame [$]);
    foreach (frame[index]) begin
      @(negedge ring_clk);
      in_data = frame[index];
      in_frame = 1'b1;
    end
    @(negedge ring_clk);
    in_frame = 1'b0;
    in_data = '0;
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic expect_frame(input string name, input byte unsigned frame [$]);
    checks++;
    if (received != frame) begin
      $display("FAIL %s: got %p, expected %p", name, received, frame);
      failures++;
    end
    received.delete();
  endtask

  task automatic expect_value(input string name, input int value, input int expected);
    checks++;
    if (value != expected) begin
      $display("FAIL %s: %h, expected %h", name, value, expected);
      failures++;
    end
  endtask

  initial begin
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    expect_value("loaded after reset", loaded, 2'b11);
    expect_value("default lock hits", lock_hits[1], 4);
    expect_value("default unlock errors", unlock_errors[1], 4);

    // read: lane_info of each node, and a byte past the width unchanged
    send('{8'h41, 8'h00, 8'hAA, 8'h5A});
    expect_frame("read lane_info node 1", '{8'hC1, 8'h00, 8'h40, 8'h5A});
    send('{8'h42, 8'h00, 8'h00});
    expect_frame("read lane_info node 2", '{8'hC2, 8'h00, 8'h41});

    // multi-byte write and read back
    send('{8'h02, 8'h10, 8'h51, 8'h0A});
    expect_frame("write lane_config node 2", '{8'h82, 8'h10, 8'h51, 8'h0A});
    repeat (6) @(negedge ring_clk);
    expect_value("node 2 working copy", {unlock_errors[1], lock_hits[1], invert[1]}, {4'hA, 4'h5, 1'b1});
    expect_value("node 1 untouched", {unlock_errors[0], lock_hits[0], invert[0]}, {4'h4, 4'h4, 1'b0});
    send('{8'h42, 8'h10, 8'h00, 8'h00});
    expect_frame("read lane_config node 2", '{8'hC2, 8'h10, 8'h51, 8'h0A});

    // reserved bits are not kept
    send('{8'h01, 8'h10, 8'hFF, 8'hFF});
    expect_frame("write reserved bits", '{8'h81, 8'h10, 8'hFF, 8'hFF});
    send('{8'h41, 8'h10, 8'h00, 8'h00});
    expect_frame("reserved bits read 0", '{8'hC1, 8'h10, 8'hF1, 8'h0F});

    // short write: nothing changes
    send('{8'h02, 8'h10, 8'h33});
    expect_frame("short write", '{8'h82, 8'h10, 8'h33});
    send('{8'h42, 8'h10, 8'h00, 8'h00});
    expect_frame("after short write", '{8'hC2, 8'h10, 8'h51, 8'h0A});

    // unmatched node, unmapped address, a frame already done, a status write
    send('{8'h45, 8'h10, 8'h12, 8'h34});
    expect_frame("unmatched node", '{8'h45, 8'h10, 8'h12, 8'h34});
    send('{8'h41, 8'h07, 8'h12, 8'h34});
    expect_frame("unmapped address", '{8'h41, 8'h07, 8'h12, 8'h34});
    send('{8'hC1, 8'h00, 8'h99});
    expect_frame("frame already done", '{8'hC1, 8'h00, 8'h99});
    send('{8'h01, 8'h02, 8'h12, 8'h34});
    expect_frame("status write", '{8'h81, 8'h02, 8'h12, 8'h34});
    send('{8'h41});
    expect_frame("node byte alone", '{8'h41});

    // status: lane_status and a 16-bit counter, at most 0.5 us old
    repeat (300) begin
      @(posedge lane_clk);
      code_pulse <= 1'b1;
    end
    @(posedge lane_clk);
    code_pulse <= 1'b0;
    #500;
    send('{8'h41, 8'h01, 8'h00});
    expect_frame("lane_status", '{8'hC1, 8'h01, 8'h1B});
    send('{8'h41, 8'h02, 8'h00, 8'h00});
    expect_frame("code_errors", '{8'hC1, 8'h02, 8'h2C, 8'h01});

    // lane reset: counters clear, the working copy is loaded from the master copy
    @(negedge lane_clk);
    lane_rst_n = 1'b0;
    repeat (3) @(negedge lane_clk);
    expect_value("working copy in lane reset", {unlock_errors[1], lock_hits[1], invert[1], loaded[1]}, {4'h4, 4'h4, 1'b0, 1'b0});
    lane_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    expect_value("working copy after lane reset", {unlock_errors[1], lock_hits[1], invert[1], loaded[1]}, {4'hA, 4'h5, 1'b1, 1'b1});
    #500;
    send('{8'h41, 8'h02, 8'h00, 8'h00});
    expect_frame("code_errors after lane reset", '{8'hC1, 8'h02, 8'h00, 8'h00});

    // ring reset in mid-frame: frame ends, master copy kept, status reads 0
    @(negedge ring_clk);
    in_frame = 1'b1;
    in_data = 8'h42;
    @(negedge ring_clk);
    in_data = 8'h10;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    in_data = 8'h77;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    in_data = 8'h66;
    @(negedge ring_clk);
    in_frame = 1'b0;
    repeat (4) @(negedge ring_clk);
    // each node holds a byte for two cycles, so byte 0 is still inside the
    // chain when the reset arrives and nothing of the frame leaves
    expect_frame("frame cut by ring reset", no_bytes);
    expect_value("working copy through ring reset", {unlock_errors[1], lock_hits[1], invert[1], loaded[1]}, {4'hA, 4'h5, 1'b1, 1'b1});
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    send('{8'h41, 8'h01, 8'h00});
    expect_frame("status right after ring reset", '{8'hC1, 8'h01, 8'h00});
    send('{8'h42, 8'h10, 8'h00, 8'h00});
    expect_frame("master kept through ring reset", '{8'hC2, 8'h10, 8'h51, 8'h0A});

    // core reset: master copy and working copy back to the default
    @(negedge ring_clk);
    ring_core_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_core_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    expect_value("working copy after core reset", {unlock_errors[1], lock_hits[1], invert[1], loaded[1]}, {4'h4, 4'h4, 1'b0, 1'b1});
    send('{8'h42, 8'h10, 8'h00, 8'h00});
    expect_frame("master after core reset", '{8'hC2, 8'h10, 8'h40, 8'h04});

    // write while the lane is in reset: loaded on release
    @(negedge lane_clk);
    lane_rst_n = 1'b0;
    send('{8'h02, 8'h10, 8'h61, 8'h03});
    expect_frame("write during lane reset", '{8'h82, 8'h10, 8'h61, 8'h03});
    expect_value("working copy held in reset", {unlock_errors[1], lock_hits[1], invert[1], loaded[1]}, {4'h4, 4'h4, 1'b0, 1'b0});
    lane_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    expect_value("working copy after release", {unlock_errors[1], lock_hits[1], invert[1], loaded[1]}, {4'h3, 4'h6, 1'b1, 1'b1});

    #100;
    if (checks != 32 || frames_seen < 20) begin
      $display("FAIL bench: %0d checks, %0d frames", checks, frames_seen);
      failures++;
    end
    $display("ring: %0d checks, %0d frames, %0d failures", checks, frames_seen, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
