`timescale 1ns/1ps

module scan_shift_harness;

  localparam int CHAINS = 8;
  localparam int PATTERN = 64;

  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // functional clocks stopped, resets released, the scan multiplexers on scan_clk
  logic        stopped = 1'b0;
  logic        released = 1'b1;
  logic [19:0] lane_data = '0;
  logic [95:0] pose_data = '0;
  logic [7:0]  ring_in_data = '0;
  wire         pose_ready;
  wire         sample_valid;
  wire  [63:0] sample_data;
  wire         sample_eye;
  wire         sample_sol;
  wire         sample_sof;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;

  warp_engine dut (
    .core_clk       (stopped),
    .core_rst_n     (released),
    .lane_rclk_0    (stopped),
    .lane_rst_n_0   (released),
    .lane_data_0    (lane_data),
    .lane_rclk_1    (stopped),
    .lane_rst_n_1   (released),
    .lane_data_1    (lane_data),
    .lane_rclk_2    (stopped),
    .lane_rst_n_2   (released),
    .lane_data_2    (lane_data),
    .lane_rclk_3    (stopped),
    .lane_rst_n_3   (released),
    .lane_data_3    (lane_data),
    .lane_rclk_4    (stopped),
    .lane_rst_n_4   (released),
    .lane_data_4    (lane_data),
    .lane_rclk_5    (stopped),
    .lane_rst_n_5   (released),
    .lane_data_5    (lane_data),
    .lane_rclk_6    (stopped),
    .lane_rst_n_6   (released),
    .lane_data_6    (lane_data),
    .lane_rclk_7    (stopped),
    .lane_rst_n_7   (released),
    .lane_data_7    (lane_data),
    .pose_valid     (stopped),
    .pose_data      (pose_data),
    .pose_ready     (pose_ready),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_eye     (sample_eye),
    .sample_sol     (sample_sol),
    .sample_sof     (sample_sof),
    .sample_ready   (released),
    .ring_clk       (stopped),
    .ring_rst_n     (released),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (stopped),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (released),
    .scan_en        (released),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // scan_out is sampled late in the low phase, before the rising edge, so a
  // lockup latch at the end of a chain has passed its bit by then
  task automatic shift(input logic [7:0] value, output logic [7:0] seen);
    scan_in = value;
    #4;
    seen = scan_out;
    #1 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  endtask

  int limit;
  int longest;
  int length [CHAINS];
  logic [7:0] parity;
  logic [7:0] seen;
  logic [PATTERN-1:0] pattern;
  logic [7:0] history [];

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 1000;
    pattern = {16'h5555, 16'h3333, 32'hc4e1_9a2d};
    #20;

    // flush with zeros: each output then shows its chain's inversion parity
    repeat (limit) shift('0, seen);
    shift('0, parity);
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      if (parity[c] !== 1'b0 && parity[c] !== 1'b1) length[c] = -2;
    end

    // walking one: the chain's length is the number of edges it takes
    for (int n = 0; n <= limit; n++) begin
      shift(n == 0 ? '1 : '0, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == -1 && seen[c] !== parity[c]) length[c] = n;
      end
    end

    // pattern, compared bit for bit after each chain's own length
    longest = 0;
    for (int c = 0; c < CHAINS; c++) longest = length[c] > longest ? length[c] : longest;
    history = new[PATTERN + longest + 1];
    for (int n = 0; n < PATTERN + longest + 1; n++) begin
      shift(n < PATTERN ? {CHAINS{pattern[PATTERN - 1 - n]}} : '0, history[n]);
    end

    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      wrong = 0;
      if (length[c] >= 0) begin
        for (int n = 0; n < PATTERN; n++) begin
          if (history[n + length[c]][c] !== (pattern[PATTERN - 1 - n] ^ parity[c])) wrong++;
        end
      end
      if (length[c] == -2) $display("CHAIN %0d UNKNOWN", c);
      else if (length[c] < 0) $display("CHAIN %0d BROKEN", c);
      else $display("CHAIN %0d LENGTH %0d PARITY %0d WRONG %0d", c, length[c], parity[c], wrong);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
