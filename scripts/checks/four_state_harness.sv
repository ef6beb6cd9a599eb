`timescale 1ps/1ps

module four_state_harness;

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [7:0] lane_rclk = '0;
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [7:0] lane_rst_n = '0;

  logic [19:0] lane_data = 20'h0;
  logic        pose_valid = 1'b0;
  logic [95:0] pose_data = '0;
  logic        sample_ready = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         pose_ready;
  wire         sample_valid;
  wire [63:0]  sample_data;
  wire         sample_eye;
  wire         sample_sol;
  wire         sample_sof;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire [7:0]   scan_out;

  warp_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_rclk_0  (lane_rclk[0]),
    .lane_rst_n_0 (lane_rst_n[0]),
    .lane_data_0  (lane_data),
    .lane_rclk_1  (lane_rclk[1]),
    .lane_rst_n_1 (lane_rst_n[1]),
    .lane_data_1  (lane_data),
    .lane_rclk_2  (lane_rclk[2]),
    .lane_rst_n_2 (lane_rst_n[2]),
    .lane_data_2  (lane_data),
    .lane_rclk_3  (lane_rclk[3]),
    .lane_rst_n_3 (lane_rst_n[3]),
    .lane_data_3  (lane_data),
    .lane_rclk_4  (lane_rclk[4]),
    .lane_rst_n_4 (lane_rst_n[4]),
    .lane_data_4  (lane_data),
    .lane_rclk_5  (lane_rclk[5]),
    .lane_rst_n_5 (lane_rst_n[5]),
    .lane_data_5  (lane_data),
    .lane_rclk_6  (lane_rclk[6]),
    .lane_rst_n_6 (lane_rst_n[6]),
    .lane_data_6  (lane_data),
    .lane_rclk_7  (lane_rclk[7]),
    .lane_rst_n_7 (lane_rst_n[7]),
    .lane_data_7  (lane_data),
    .pose_valid     (pose_valid),
    .pose_data      (pose_data),
    .pose_ready     (pose_ready),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_eye     (sample_eye),
    .sample_sol     (sample_sol),
    .sample_sof     (sample_sof),
    .sample_ready   (sample_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks; the lanes start at different phases, as they are asynchronous
  always #500 core_clk = ~core_clk;
  always #5000 ring_clk = ~ring_clk;
  always #5000 scan_clk = ~scan_clk;
  for (genvar k = 0; k < 8; k++) begin : lane_clocks
    initial begin
      #(137 * k + 50);
      forever #1249 lane_rclk[k] = ~lane_rclk[k];
    end
  end

  // controls watched
  wire [5:0] top_controls = {pose_ready, sample_valid, sample_sol, sample_sof, sample_eye, ring_out_frame};
  wire [7:0][5:0] lane_controls;
`ifdef LANES_IN_LOOP
  for (genvar k = 0; k < 8; k++) begin : lane_watch
    assign lane_controls[k] = {dut.g_lane[k].u_lane.dsk_pop, dut.g_lane[k].u_lane.dsk_flush,
                               dut.g_lane[k].u_lane.dsk_flush_req, dut.g_lane[k].u_lane.grp_valid,
                               dut.g_lane[k].u_lane.fld_load, dut.g_lane[k].u_lane.smp_valid};
  end
`else
  assign lane_controls[0] = {dut.u_lane0.dsk_pop, dut.u_lane0.dsk_flush, dut.u_lane0.dsk_flush_req,
                              dut.u_lane0.grp_valid, dut.u_lane0.fld_load, dut.u_lane0.smp_valid};
  assign lane_controls[1] = {dut.u_lane1.dsk_pop, dut.u_lane1.dsk_flush, dut.u_lane1.dsk_flush_req,
                              dut.u_lane1.grp_valid, dut.u_lane1.fld_load, dut.u_lane1.smp_valid};
  assign lane_controls[2] = {dut.u_lane2.dsk_pop, dut.u_lane2.dsk_flush, dut.u_lane2.dsk_flush_req,
                              dut.u_lane2.grp_valid, dut.u_lane2.fld_load, dut.u_lane2.smp_valid};
  assign lane_controls[3] = {dut.u_lane3.dsk_pop, dut.u_lane3.dsk_flush, dut.u_lane3.dsk_flush_req,
                              dut.u_lane3.grp_valid, dut.u_lane3.fld_load, dut.u_lane3.smp_valid};
  assign lane_controls[4] = {dut.u_lane4.dsk_pop, dut.u_lane4.dsk_flush, dut.u_lane4.dsk_flush_req,
                              dut.u_lane4.grp_valid, dut.u_lane4.fld_load, dut.u_lane4.smp_valid};
  assign lane_controls[5] = {dut.u_lane5.dsk_pop, dut.u_lane5.dsk_flush, dut.u_lane5.dsk_flush_req,
                              dut.u_lane5.grp_valid, dut.u_lane5.fld_load, dut.u_lane5.smp_valid};
  assign lane_controls[6] = {dut.u_lane6.dsk_pop, dut.u_lane6.dsk_flush, dut.u_lane6.dsk_flush_req,
                              dut.u_lane6.grp_valid, dut.u_lane6.fld_load, dut.u_lane6.smp_valid};
  assign lane_controls[7] = {dut.u_lane7.dsk_pop, dut.u_lane7.dsk_flush, dut.u_lane7.dsk_flush_req,
                              dut.u_lane7.grp_valid, dut.u_lane7.fld_load, dut.u_lane7.smp_valid};
`endif

  function automatic string top_name(input int index);
    case (index)
      0: return "pose_ready";
      1: return "sample_valid";
      2: return "sample_sol";
      3: return "sample_sof";
      4: return "sample_eye";
      default: return "ring_out_frame";
    endcase
  endfunction

  function automatic string lane_name(input int index);
    case (index)
      0: return "dsk_pop";
      1: return "dsk_flush";
      2: return "dsk_flush_req";
      3: return "grp_valid";
      4: return "fld_load";
      default: return "smp_valid";
    endcase
  endfunction

  logic  watching = 1'b0;
  int    cycles = 0;
  int    top_unknown [6];
  int    lane_unknown [8][6];
  string phase = "power-on reset";
  string top_first [6];
  string lane_first [8][6];

  logic [5:0] top_sample;
  logic [47:0] lane_sample;
  logic value;

  always @(negedge core_clk) begin
    top_sample = top_controls;
    lane_sample = lane_controls;
    if (watching) begin
      cycles++;
      for (int i = 0; i < 6; i++) begin
        value = top_sample[5 - i];
        if (value !== 1'b0 && value !== 1'b1) begin
          if (top_unknown[i] == 0) top_first[i] = $sformatf("%b in cycle %0d after %s", value, cycles, phase);
          top_unknown[i]++;
        end
        for (int k = 0; k < 8; k++) begin
          value = lane_sample[6 * k + 5 - i];
          if (value !== 1'b0 && value !== 1'b1) begin
            if (lane_unknown[k][i] == 0) lane_first[k][i] = $sformatf("%b in cycle %0d after %s", value, cycles, phase);
            lane_unknown[k][i]++;
          end
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // every reset together, then each alone with traffic-free inputs
  initial begin
    core_cycles(40);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lane_rst_n = '1;
    watching = 1'b1;
    phase = "power-on reset";
    core_cycles(100);

    core_rst_n = 1'b0;
    core_cycles(10);
    core_rst_n = 1'b1;
    phase = "core reset";
    core_cycles(60);

    ring_rst_n = 1'b0;
    core_cycles(40);
    ring_rst_n = 1'b1;
    phase = "ring reset";
    core_cycles(60);

    for (int k = 0; k < 8; k++) begin
      lane_rst_n[k] = 1'b0;
      core_cycles(12);
      lane_rst_n[k] = 1'b1;
      phase = $sformatf("lane %0d reset", k);
      core_cycles(28);
    end

    report();
    $finish;
  end

  task automatic report();
    int failures = 0;
    for (int i = 0; i < 6; i++) begin
      if (top_unknown[i] == 0) $display("%-28s known in %0d cycles PASS", top_name(i), cycles);
      else begin
        $display("%-28s unknown in %0d cycles, first %s FAIL", top_name(i), top_unknown[i], top_first[i]);
        failures++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 6; i++) begin
        if (lane_unknown[k][i] == 0) $display("u_lane%0d.%-20s known in %0d cycles PASS", k, lane_name(i), cycles);
        else begin
          $display("u_lane%0d.%-20s unknown in %0d cycles, first %s FAIL", k, lane_name(i), lane_unknown[k][i], lane_first[k][i]);
          failures++;
        end
      end
    end
    if (failures == 0) $display("CHECK PASS four_state_sim");
    else $display("CHECK FAIL four_state_sim: %0d control outputs unknown after reset", failures);
  endtask

endmodule
