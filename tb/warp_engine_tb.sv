module warp_engine_tb;
  import link_code_pkg::*;
  import warp_ref_pkg::*;

  // registers
  localparam int TOP_NODE = 0;
  localparam int REG_ID = 8'h00;
  localparam int REG_LINK_STATUS = 8'h01;
  localparam int REG_REALIGN = 8'h02;
  localparam int REG_HEADER_ERRORS = 8'h03;
  localparam int REG_LOST_ROWS = 8'h04;
  localparam int REG_DROPPED = 8'h05;
  localparam int REG_WARP_STATUS = 8'h06;
  localparam int REG_POSE_DROPS = 8'h07;
  localparam int REG_MV_STATUS = 8'h08;
  localparam int REG_CORE_CONFIG = 8'h10;
  localparam int REG_LANE_INFO = 8'h00;
  localparam int REG_LANE_STATUS = 8'h01;
  localparam int REG_CODE_ERRORS = 8'h02;
  localparam int REG_DISPARITY_ERRORS = 8'h03;
  localparam int REG_OVERFLOWS = 8'h04;
  localparam int REG_LANE_CONFIG = 8'h10;
  // each node's map and its registers' widths in bytes
  localparam int TOP_ADDRESSES [10] = '{REG_ID, REG_LINK_STATUS, REG_REALIGN, REG_HEADER_ERRORS, REG_LOST_ROWS,
                                        REG_DROPPED, REG_WARP_STATUS, REG_POSE_DROPS, REG_MV_STATUS,
                                        REG_CORE_CONFIG};
  localparam int TOP_WIDTHS [10] = '{2, 2, 2, 2, 2, 2, 2, 2, 1, 2};
  localparam int LANE_ADDRESSES [6] = '{REG_LANE_INFO, REG_LANE_STATUS, REG_CODE_ERRORS, REG_DISPARITY_ERRORS,
                                         REG_OVERFLOWS, REG_LANE_CONFIG};
  localparam int LANE_WIDTHS [6] = '{1, 1, 2, 2, 1, 2};

  // clocks and resets
  real         core_period_ns;
  logic        core_clk;
  logic        ring_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [7:0]  lane_rst_n;

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_rst_n = '0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever #(core_period_ns / 2.0 * 1ns) core_clk = ~core_clk;
  end

  initial forever #(5ns) ring_clk = ~ring_clk;

  // lane PHYs and host
  logic [7:0]       phy_enable;
  int               phy_ppm [8];
  int               phy_duty [8];
  logic [4:0]       phy_offset [8];
  logic [7:0]       phy_invert;
  logic [7:0]       lane_rclk;
  logic [7:0][19:0] lane_data;
  logic [7:0][19:0] tx_word;

  initial begin
    phy_enable = '1;
    phy_invert = '0;
    for (int lane = 0; lane < 8; lane++) begin
      phy_ppm[lane] = 0;
      phy_duty[lane] = 500;
      phy_offset[lane] = 5'(lane);
    end
  end

  host_model host (
    .lane_clk(lane_rclk),
    .lane_up(phy_enable),
    .tx_word(tx_word)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_phy
    lane_phy u_phy (
      .enable(phy_enable[lane]),
      .ppm(phy_ppm[lane]),
      .duty_permille(phy_duty[lane]),
      .delay_min_ps(200),
      .delay_max_ps(1000),
      .bit_offset(phy_offset[lane]),
      .invert(phy_invert[lane]),
      .tx_word(tx_word[lane]),
      .lane_rclk(lane_rclk[lane]),
      .lane_data(lane_data[lane])
    );
  end

  // pose, samples, ring
  logic        pose_valid;
  logic [95:0] pose_data;
  logic        pose_ready;
  logic        sample_valid;
  logic [63:0] sample_data;
  logic        sample_eye;
  logic        sample_sol;
  logic        sample_sof;
  logic        sample_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

  pose_driver pose (
    .clk(core_clk),
    .pose_ready(pose_ready),
    .pose_valid(pose_valid),
    .pose_data(pose_data)
  );

  ring_driver ring (
    .ring_clk(ring_clk),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_out_data),
    .out_frame(ring_out_frame)
  );

  output_monitor monitor (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_eye(sample_eye),
    .sample_sol(sample_sol),
    .sample_sof(sample_sof),
    .sample_ready(sample_ready),
    .pose_ready(pose_ready)
  );

  warp_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_rclk_0(lane_rclk[0]),
    .lane_rst_n_0(lane_rst_n[0]),
    .lane_data_0(lane_data[0]),
    .lane_rclk_1(lane_rclk[1]),
    .lane_rst_n_1(lane_rst_n[1]),
    .lane_data_1(lane_data[1]),
    .lane_rclk_2(lane_rclk[2]),
    .lane_rst_n_2(lane_rst_n[2]),
    .lane_data_2(lane_data[2]),
    .lane_rclk_3(lane_rclk[3]),
    .lane_rst_n_3(lane_rst_n[3]),
    .lane_data_3(lane_data[3]),
    .lane_rclk_4(lane_rclk[4]),
    .lane_rst_n_4(lane_rst_n[4]),
    .lane_data_4(lane_data[4]),
    .lane_rclk_5(lane_rclk[5]),
    .lane_rst_n_5(lane_rst_n[5]),
    .lane_data_5(lane_data[5]),
    .lane_rclk_6(lane_rclk[6]),
    .lane_rst_n_6(lane_rst_n[6]),
    .lane_data_6(lane_data[6]),
    .lane_rclk_7(lane_rclk[7]),
    .lane_rst_n_7(lane_rst_n[7]),
    .lane_data_7(lane_data[7]),
    .pose_valid(pose_valid),
    .pose_data(pose_data),
    .pose_ready(pose_ready),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_eye(sample_eye),
    .sample_sol(sample_sol),
    .sample_sof(sample_sof),
    .sample_ready(sample_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // output flow control
  int ready_percent;
  logic ready_hold_low;

  initial begin
    ready_percent = 100;
    ready_hold_low = 1'b0;
    sample_ready = 1'b0;
  end

  always @(posedge core_clk)
    sample_ready <= !ready_hold_low && (ready_percent >= 100 || int'($urandom_range(99)) < ready_percent);

  // watchdog
  real watchdog_ns;

  initial watchdog_ns = 20000.0;

  always #(1us) begin
    if ($realtime / 1ns > watchdog_ns) begin
      monitor.fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

  function automatic void fail(input string message);
    monitor.fail(message);
  endfunction

  function automatic void note(input string message);
    $display("t=%0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  task automatic finish_run();
    $display("position: eye 0 row %0d group %0d, eye 1 row %0d group %0d; rows fed %0d %0d; %0d columns sent, %0d queued",
             monitor.position_y[0], monitor.position_g[0], monitor.position_y[1], monitor.position_g[1],
             feed_row[0], feed_row[1], host.columns_sent, host.pending());
    $display("host: %0d null headers with fewer idle words on purpose; by lane, words sent early after a null header %0d %0d %0d %0d %0d %0d %0d %0d, fewest idle words %0d %0d %0d %0d %0d %0d %0d %0d",
             host.short_nulls, host.lane_shortfalls[0], host.lane_shortfalls[1], host.lane_shortfalls[2],
             host.lane_shortfalls[3], host.lane_shortfalls[4], host.lane_shortfalls[5], host.lane_shortfalls[6],
             host.lane_shortfalls[7], host.lane_fewest_idle[0], host.lane_fewest_idle[1], host.lane_fewest_idle[2],
             host.lane_fewest_idle[3], host.lane_fewest_idle[4], host.lane_fewest_idle[5], host.lane_fewest_idle[6],
             host.lane_fewest_idle[7]);
    // only the words of an injected fault can hold a lane back behind the host's columns
    for (int lane = 0; lane < 8; lane++)
      if (host.lane_shortfalls[lane] > 0 && !host.lane_faulted[lane])
        fail($sformatf("host: lane %0d sent a word %0d idle words after a null header, with no fault injected",
                       lane, host.lane_fewest_idle[lane]));
    $display("summary: groups eye0 %0d eye1 %0d, zero samples %0d %0d, rows found lost %0d, errors %0d",
             monitor.groups[0], monitor.groups[1], monitor.zero_samples[0], monitor.zero_samples[1],
             monitor.rows_found_lost, monitor.errors);
    if (monitor.first_mismatch_ns >= 0)
      $display("sample mismatches from %0d ns, by link lane of the sample byte: %0d %0d %0d %0d %0d %0d %0d %0d",
               monitor.first_mismatch_ns, monitor.mismatches[0], monitor.mismatches[1], monitor.mismatches[2],
               monitor.mismatches[3], monitor.mismatches[4], monitor.mismatches[5], monitor.mismatches[6],
               monitor.mismatches[7]);
    if (monitor.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", monitor.errors);
    $finish;
  endtask

  // register access
  task automatic read_reg(input int node, input int address, input int width, output longint value);
    logic done;
    ring.read(node, address, width, value, done);
    if (!done)
      fail($sformatf("ring read of node %0d address 0x%02h not executed", node, address));
  endtask

  task automatic write_reg(input int node, input int address, input longint value, input int width);
    logic done;
    ring.write(node, address, value, width, done);
    if (!done)
      fail($sformatf("ring write of node %0d address 0x%02h not executed", node, address));
  endtask

  task automatic expect_reg(input int node, input int address, input int width, input longint expected,
                            input string name);
    longint value;
    read_reg(node, address, width, value);
    if (value != expected)
      fail($sformatf("%s (node %0d): expected 0x%0h, read 0x%0h", name, node, expected, value));
  endtask

  // status of every lane in one pass around the ring
  task automatic read_lanes(input int address, input int width, output longint value [8]);
    ring_frame_t frames [$];
    ring_frame_t replies [$];
    for (int lane = 0; lane < 8; lane++)
      frames.push_back(ring.read_frame(1 + lane, address, width));
    ring.transfer_many(frames, replies);
    for (int lane = 0; lane < 8; lane++) begin
      value[lane] = -1;
      if (lane >= replies.size() || !ring.reply_value(frames[lane], replies[lane], value[lane]))
        fail($sformatf("ring read of lane %0d address 0x%02h not executed", lane, address));
    end
  endtask

  task automatic write_lanes(input int address, input longint value, input int width);
    ring_frame_t frames [$];
    ring_frame_t replies [$];
    for (int lane = 0; lane < 8; lane++)
      frames.push_back(ring.write_frame(1 + lane, address, value, width));
    ring.transfer_many(frames, replies);
    for (int lane = 0; lane < 8; lane++)
      if (lane >= replies.size() || replies[lane].size() != frames[lane].size() || !replies[lane][0][7] ||
          replies[lane][1] != 8'(address))
        fail($sformatf("ring write of lane %0d address 0x%02h not executed", lane, address));
  endtask

  // Node n takes byte 1 of a frame 2n + 3 ring_clk edges after the edge that
  // drives byte 0 (the input register, then two edges per node), so the read
  // is started to capture the register on the first edge at or after the
  // given time.
  task automatic read_at(input int node, input int address, input int width, input real capture_ns,
                         output longint value);
    while ($realtime / 1ns + 10.0 * real'(2 * node + 4) < capture_ns)
      @(posedge ring_clk);
    read_reg(node, address, width, value);
  endtask

  typedef struct {
    longint realign;
    longint header_errors;
    longint lost_rows;
    longint dropped;
    longint warp_status;
    longint pose_drops;
    longint mv_status;
    longint link_status;
  } top_status_t;

  task automatic read_top(output top_status_t status);
    ring_frame_t frames [$];
    ring_frame_t replies [$];
    longint value [8];
    int addresses [8] = '{REG_REALIGN, REG_HEADER_ERRORS, REG_LOST_ROWS, REG_DROPPED, REG_WARP_STATUS,
                          REG_POSE_DROPS, REG_MV_STATUS, REG_LINK_STATUS};
    for (int i = 0; i < 8; i++)
      frames.push_back(ring.read_frame(TOP_NODE, addresses[i], (addresses[i] == REG_MV_STATUS) ? 1 : 2));
    ring.transfer_many(frames, replies);
    for (int i = 0; i < 8; i++) begin
      value[i] = -1;
      if (i >= replies.size() || !ring.reply_value(frames[i], replies[i], value[i]))
        fail($sformatf("ring read of top address 0x%02h not executed", addresses[i]));
    end
    status.realign = value[0];
    status.header_errors = value[1];
    status.lost_rows = value[2];
    status.dropped = value[3];
    status.warp_status = value[4];
    status.pose_drops = value[5];
    status.mv_status = value[6];
    status.link_status = value[7];
    note($sformatf("top status: link 0x%04h realign %0d header_errors %0d lost_rows %0d dropped %0d warp 0x%04h pose_drops %0d mv 0x%02h",
                   status.link_status, status.realign, status.header_errors, status.lost_rows, status.dropped,
                   status.warp_status, status.pose_drops, status.mv_status));
  endtask

  task automatic expect_link_up();
    top_status_t status;
    read_top(status);
    if (status.link_status != 16'hFF01)
      fail($sformatf("link_status 0x%04h, expected every lane locked and aligned", status.link_status));
  endtask

  task automatic expect_clean_lanes();
    longint code [8];
    longint disparity [8];
    longint overflow [8];
    read_lanes(REG_CODE_ERRORS, 2, code);
    read_lanes(REG_DISPARITY_ERRORS, 2, disparity);
    read_lanes(REG_OVERFLOWS, 1, overflow);
    for (int lane = 0; lane < 8; lane++)
      if (code[lane] != 0 || disparity[lane] != 0 || overflow[lane] != 0)
        fail($sformatf("lane %0d: code_errors %0d disparity_errors %0d overflows %0d", lane, code[lane],
                       disparity[lane], overflow[lane]));
  endtask

  // row packets and their expected state
  logic disturbed;

  initial disturbed = 1'b0;

  function automatic void send_row(input int eye, input int field, input int parity, input int row,
                                   input logic corrupt_header = 1'b0, input int code_error_lane = -1,
                                   input int code_error_words = 1);
    logic damaged = corrupt_header || code_error_lane >= 0;
    void'(host.send_row(eye, field, parity, row, corrupt_header, code_error_lane, code_error_words));
    monitor.set_row(eye, field, parity, row, damaged ? LOST : (disturbed ? MAYBE : GOOD));
  endfunction

  // rows on the link or still to come during a disturbance may be lost, so the
  // scoreboard takes either the value or 0 for them and learns which
  function automatic void begin_disturbance();
    real now_ns = $realtime / 1ns;
    disturbed = 1'b1;
    foreach (host.packets[p]) begin
      if (host.packets[p].kind == TYPE_ROW && !host.packets[p].damaged &&
          (host.packets[p].finish_ns < 0.0 || host.packets[p].finish_ns > now_ns - 400.0))
        monitor.set_row(host.packets[p].eye, host.packets[p].field, host.packets[p].parity, host.packets[p].row,
                        MAYBE);
    end
  endfunction

  function automatic void end_disturbance();
    disturbed = 1'b0;
    foreach (host.packets[p]) begin
      if (host.packets[p].kind == TYPE_ROW && !host.packets[p].damaged && host.packets[p].start_ns < 0.0)
        monitor.set_row(host.packets[p].eye, host.packets[p].field, host.packets[p].parity, host.packets[p].row,
                        GOOD);
    end
  endfunction

  // continuous rows of one field for the chosen eyes, until the next stop
  int feed_generation;
  int feed_row [2];

  initial begin
    feed_generation = 0;
    feed_row = '{0, 0};
  end

  function automatic void stop_feeding();
    feed_generation++;
  endfunction

  // both eyes are fed by one loop, alternating, since two loops polling the
  // same queue would let one of them take every free slot
  task automatic feed_eyes(input int eye_mask, input int field0, input int field1, input int parity0,
                           input int parity1, input int first0, input int first1, input int gap_columns = 0,
                           input int last1 = 2047);
    int generation = feed_generation;
    int row [2] = '{first0, first1};
    int last [2] = '{2047, last1};
    int field [2] = '{field0, field1};
    int parity [2] = '{parity0, parity1};
    while (generation == feed_generation && ((eye_mask[0] && row[0] <= last[0]) || (eye_mask[1] && row[1] <= last[1]))) begin
      for (int eye = 0; eye < 2; eye++) begin
        if (eye_mask[eye] && row[eye] <= last[eye] && generation == feed_generation) begin
          host.wait_pending_below(200);
          if (generation == feed_generation) begin
            send_row(eye, field[eye], parity[eye], row[eye]);
            feed_row[eye] = row[eye];
            row[eye]++;
            if (gap_columns > 0)
              host.pause(gap_columns);
          end
        end
      end
    end
  endtask

  task automatic feed_rows(input int eye_mask, input int field, input int parity, input int first_row,
                           input int last_row, input int gap_columns = 0);
    feed_eyes(eye_mask, field, field, parity, parity, first_row, first_row, gap_columns);
  endtask

  // scenes
  function automatic field_set_t make_set(input int eye, input int field, input int parity, input real a0,
                                          input real a1, input real a2, input real b0, input real b1,
                                          input real b2, input real t);
    field_set_t set;
    set.eye = eye;
    set.field = field;
    set.parity = parity;
    set.coef.a0 = q12_12(a0);
    set.coef.a1 = q2_18(a1);
    set.coef.a2 = q2_18(a2);
    set.coef.b0 = q12_12(b0);
    set.coef.b1 = q2_18(b1);
    set.coef.b2 = q2_18(b2);
    set.coef.t = q0_12(t);
    return set;
  endfunction

  function automatic void make_vectors(input int seed, input real scale_x, input real scale_y,
                                       output logic [31:0] vectors [128]);
    for (int tile = 0; tile < 128; tile++) begin
      int kx = ((tile * 37 + seed * 11) % 13) - 6;
      int ky = ((tile * 11 + seed * 5) % 9) - 4;
      vectors[tile] = vector_entry(scale_x * real'(kx), scale_y * real'(ky) / 4.0);
    end
  endfunction

  function automatic void send_vectors(input int parity, input logic [31:0] vectors [128]);
    void'(host.send_vectors(parity, vectors));
    monitor.vectors[parity] = vectors;
  endfunction

  task automatic configure_lanes(input int seed, input real max_skew_ns);
    void'($urandom(seed));
    for (int lane = 0; lane < 8; lane++) begin
      phy_ppm[lane] = int'($urandom_range(600)) - 300;
      phy_duty[lane] = 450 + int'($urandom_range(100));
      phy_offset[lane] = 5'($urandom_range(19));
      host.skew_ns[lane] = max_skew_ns * real'($urandom_range(1000)) / 1000.0;
    end
    // the range ends are always used
    phy_ppm[int'($urandom_range(7))] = 300;
    phy_ppm[int'($urandom_range(7))] = -300;
    host.skew_ns[2] = 0.0;
    host.skew_ns[5] = max_skew_ns;
    for (int lane = 0; lane < 8; lane++)
      note($sformatf("lane %0d: %0d ppm, duty %0d permille, bit offset %0d, skew %0.2f ns", lane, phy_ppm[lane],
                     phy_duty[lane], phy_offset[lane], host.skew_ns[lane]));
  endtask

  // power-up with staggered reset releases, then the link's first header
  task automatic bring_up(input logic [7:0] lanes_held = '0);
    longint value;
    host.pause(200);
    #(40ns);
    for (int lane = 0; lane < 8; lane++) begin
      #(1.7ns);
      if (!lanes_held[lane])
        lane_rst_n[lane] = 1'b1;
    end
    #(6.3ns);
    ring_rst_n = 1'b1;
    #(7.9ns);
    core_rst_n = 1'b1;
    #(100ns);
    expect_reg(TOP_NODE, REG_ID, 2, 64'h5741, "id");
    read_reg(1, REG_LANE_INFO, 1, value);
    // the data path is still checked when the ring fails, with the tap count found from the output
    if (value[2:0] != 3'd0 || !(value[6:4] inside {3'd2, 3'd4, 3'd6})) begin
      fail($sformatf("lane_info of lane 0 reads 0x%02h", value));
      value = 64'h00;
    end
    monitor.taps = int'(value[6:4]);
    note($sformatf("H_TAPS %0d", monitor.taps));
    host.wait_drained();
    host.send_null();
  endtask

  // vectors, then the pose sets, each registered with the scoreboard when taken
  task automatic start_fields(input logic [1:0] eyes, input field_set_t set0, input field_set_t set1,
                              input logic [31:0] vectors [128], input int parity);
    send_vectors(parity, vectors);
    host.wait_drained();
    #(200ns);
    if (eyes[0]) begin
      pose.send(set0);
      monitor.add_field(set0);
    end
    if (eyes[1]) begin
      pose.send(set1);
      monitor.add_field(set1);
    end
  endtask

  task automatic wait_groups(input int eye, input longint count, input real limit_ns = 20000.0);
    real deadline = $realtime / 1ns + limit_ns;
    while (monitor.groups[eye] < count && $realtime / 1ns < deadline)
      @(posedge core_clk);
    if (monitor.groups[eye] < count) begin
      fail($sformatf("eye %0d stopped at row %0d group %0d, waiting for %0d groups", eye, monitor.position_y[eye],
                     monitor.position_g[eye], count));
      finish_run();
    end
  endtask

  // status copies lag by up to 0.5 us
  task automatic wait_link_up(input real limit_ns = 5000.0);
    real deadline = $realtime / 1ns + limit_ns;
    longint value = 0;
    while (value != 16'hFF01 && $realtime / 1ns < deadline) begin
      wait_ns(300.0);
      read_reg(TOP_NODE, REG_LINK_STATUS, 2, value);
      // an alignment that fails waits for the next header, so one is sent
      if (value != 16'hFF01)
        host.send_null();
    end
    if (value != 16'hFF01) begin
      top_status_t status;
      longint lane_value [8];
      fail($sformatf("link_status 0x%04h, the link did not come up", value));
      read_top(status);
      read_lanes(REG_LANE_CONFIG, 2, lane_value);
      note($sformatf("lane_config 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h", lane_value[0],
                     lane_value[1], lane_value[2], lane_value[3], lane_value[4], lane_value[5], lane_value[6],
                     lane_value[7]));
    end
  endtask

  // the group taken on the first edge of a core reset is still judged
  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(0.1ns);
    monitor.clear_rows();
  endtask

  task automatic wait_ns(input real delay);
    #(delay * 1ns);
  endtask

  // packets are sent only once the link has had time to come back after a core reset
  task automatic relink_after_core_reset();
    host.pause(400);
    host.send_null();
  endtask

  // lane k reset alone, with idle words afterwards so the lane can lock again
  task automatic pulse_lane_reset(input int lane, input real width_ns);
    lane_rst_n[lane] = 1'b0;
    wait_ns(width_ns);
    lane_rst_n[lane] = 1'b1;
    host.pause(12);
  endtask

  task automatic check_field_flags(input logic [15:0] warp_status, input field_set_t set0, input field_set_t set1);
    logic [5:0] field_mask = 6'b100111;
    logic [5:0] expected0 = monitor.expected_field_flags(set0);
    logic [5:0] expected1 = monitor.expected_field_flags(set1);
    if ((warp_status[5:0] & field_mask) != expected0 || (warp_status[13:8] & field_mask) != expected1)
      fail($sformatf("warp_status 0x%04h, expected field flags %06b for eye 0 and %06b for eye 1", warp_status,
                     expected0, expected1));
    if ((monitor.flags_seen[0][4:3] & ~warp_status[4:3]) != 0 || (monitor.flags_seen[1][4:3] & ~warp_status[12:11]) != 0)
      fail($sformatf("warp_status 0x%04h misses group flags seen by the bench (%02b, %02b)", warp_status,
                     monitor.flags_seen[0][4:3], monitor.flags_seen[1][4:3]));
  endtask

  task automatic check_lost_rows(input top_status_t status, input int known_lost);
    int expected = known_lost + monitor.rows_found_lost;
    if (status.lost_rows < expected)
      fail($sformatf("lost_rows %0d, but at least %0d rows were lost", status.lost_rows, expected));
  endtask

  // common scene: identity scale, small offsets and vectors
  function automatic field_set_t plain_set(input int eye, input int field, input int parity, input real b0);
    return make_set(eye, field, parity, 3.25 + 2.0 * eye, 1.0, 0.0, b0, 0.0, 1.0, 0.25);
  endfunction

  logic [31:0] vectors_a [128];
  logic [31:0] vectors_b [128];
  logic [31:0] vectors_zero [128];
  logic [31:0] vectors_small [128];

  initial begin
    make_vectors(1, 1.0, 1.0, vectors_a);
    make_vectors(3, 1.5, 0.5, vectors_small);
    make_vectors(7, 0.5, -1.0, vectors_b);
    // tile row 0 moves down and tile row 1 up, as in review case R2-2
    for (int tile = 0; tile < 16; tile++)
      vectors_b[tile] = vector_entry(real'(entry_mvx(vectors_b[tile])) / 64.0, (tile < 8) ? 10.0 : -10.0);
    for (int tile = 0; tile < 128; tile++)
      vectors_zero[tile] = '0;
  end

  // sustained run
  task automatic run_workload();
    field_set_t set0 = make_set(0, 0, 0, 2.5, 1.1, -0.0005, 1.5, 0.0005, 0.999, 0.375);
    field_set_t set1 = make_set(1, 0, 0, -3.0, 1.05, 0.0005, 1.25, 0.0005, 0.999, 0.375);
    top_status_t status;
    real rate;
    int sent_start;

    watchdog_ns = 90000.0;
    configure_lanes(101, 20.0);
    bring_up();
    start_fields(2'b11, set0, set1, vectors_small, 0);
    fork
      feed_rows(2'b11, 0, 0, 0, 2047);
    join_none
    wait (monitor.window_start >= 0);
    sent_start = host.columns_sent;
    wait (monitor.window_done);
    note($sformatf("link columns in the window: %0d", host.columns_sent - sent_start));
    rate = real'(monitor.window_samples) / real'(monitor.window_cycles);
    $display("FIGURE samples_per_cycle %0.2f", rate);
    note($sformatf("window from cycle %0d, %0d samples in %0d cycles", monitor.window_start,
                   monitor.window_samples, monitor.window_cycles));
    if (rate < 6.1)
      fail($sformatf("sustained rate %0.3f samples per cycle is below 6.1", rate));
    stop_feeding();
    read_top(status);
    if (status.lost_rows != 0 || status.dropped != 0 || status.header_errors != 0 || status.pose_drops != 0)
      fail("rows, packets, headers or pose beats lost in the sustained run");
    if (status.link_status != 16'hFF01)
      fail($sformatf("link_status 0x%04h at the end of the sustained run", status.link_status));
    check_field_flags(16'(status.warp_status), set0, set1);
    expect_clean_lanes();
  endtask

  // port latency from the header that commits the first output row's last row
  task automatic run_latency();
    field_set_t set0 = plain_set(0, 0, 0, 1.0);
    field_set_t steep = make_set(1, 2, 0, 3.25, 1.0, 0.0, -2.1, 0.6, 1.0, 0.0);
    longint beat1;
    int closing;
    real pins_ns;
    real leave_ns;
    int latency;

    watchdog_ns = 14000.0;
    configure_lanes(202, 0.0);
    for (int lane = 0; lane < 8; lane++)
      host.skew_ns[lane] = 0.0;
    bring_up();
    send_vectors(0, vectors_zero);
    host.wait_drained();
    #(200ns);
    pose.send(set0);
    monitor.add_field(set0);
    beat1 = pose.beat1_cycle;
    for (int i = 0; i < 9; i++) begin
      @(posedge core_clk);
      if (monitor.cycle - beat1 <= 8 && pose_ready)
        fail($sformatf("pose_ready high %0d cycles after beat 1", monitor.cycle - beat1));
    end

    // output row 0 reads rows 0 to 3, and the null header after row 3 commits it
    for (int row = 0; row < 4; row++)
      send_row(0, 0, 0, row);
    host.send_null();
    closing = host.packets.size() - 1;
    while (!sample_valid && monitor.groups[0] == 0 && $realtime / 1ns < 6000.0)
      @(posedge core_clk);
    leave_ns = $realtime / 1ns - core_period_ns;

    // the last bit of a word is on the pins one PHY word later unless the offset is 0
    pins_ns = -1.0;
    for (int lane = 0; lane < 8; lane++) begin
      real lane_ns = host.packets[closing].header_lane_ns[lane];
      real period_ns = 2.5 * (1.0 + real'(phy_ppm[lane]) * 1.0e-6);
      if (lane_ns < 0.0)
        fail($sformatf("closing header never sent on lane %0d", lane));
      lane_ns = lane_ns + ((phy_offset[lane] == 0) ? 1.0 : 2.0) * period_ns + 1.0;
      if (lane_ns > pins_ns)
        pins_ns = lane_ns;
    end
    latency = int'($ceil((leave_ns - pins_ns) / core_period_ns));
    if (!sample_valid && monitor.groups[0] == 0) begin
      fail("no group after the rows of the first output row were committed");
    end else begin
      $display("FIGURE first_sample_cycles %0d", latency);
      if (latency > 64)
        fail($sformatf("first group %0d cycles after the committing header reached the pins, limit 64", latency));
    end
    for (int row = 4; row < 6; row++)
      send_row(0, 0, 0, row);
    wait_groups(0, 3 * 256);

    // Eye 1 falls 0.6 rows per column from above the plane, so the first group
    // is read at row bases 0 and 1. Lanes 0 to 5 sit above row 1 and must take
    // the first read.
    pose.send(steep);
    monitor.add_field(steep);
    wait_ns(200.0);
    for (int row = 0; row < 16; row++)
      send_row(1, 2, 0, row);
    wait_groups(1, 2);

    // Only rows 0 to 15 are sent. Up to output row 4 the released mark stays
    // at 0, so every later row has no slot and counts as lost, and the first
    // five output rows must leave while eye 0 waits for its row 6.
    wait_groups(1, 5 * 256, 6000.0);
    if (monitor.groups[0] != 3 * 256)
      fail($sformatf("eye 0 left %0d groups without its rows 6 and on", monitor.groups[0]));
  endtask

  // each domain reset alone in mid-traffic
  task automatic run_resets();
    field_set_t set0 = plain_set(0, 0, 0, 0.5);
    field_set_t set1 = plain_set(1, 0, 0, 0.75);
    top_status_t earlier;
    top_status_t later;
    ring_frame_t frame;
    ring_frame_t reply;
    longint value;
    longint release_cycle;

    watchdog_ns = 30000.0;
    ready_percent = 85;
    configure_lanes(303, 20.0);
    bring_up();
    start_fields(2'b11, set0, set1, vectors_a, 0);
    fork
      feed_rows(2'b11, 0, 0, 0, 2047);
    join_none
    wait_groups(0, 300);
    wait_groups(1, 300);

    // ring reset alone
    write_reg(4, REG_LANE_CONFIG, 16'h0450, 2);
    wait_ns(23.0);
    ring_rst_n = 1'b0;
    wait_ns(37.0);
    @(posedge ring_clk);
    #(1ns);
    ring_rst_n = 1'b1;
    frame = ring.read_frame(TOP_NODE, REG_ID, 2);
    ring.transfer(frame, reply);
    if (reply.size() != 0) begin
      if (!ring.reply_value(frame, reply, value) || value != 16'h5741)
        fail($sformatf("frame in the first ring cycle after the reset came back damaged (%0d bytes)", reply.size()));
      else
        note("frame in the first ring cycle after the ring reset was executed");
    end else begin
      note("frame in the first ring cycle after the ring reset was lost");
    end
    expect_reg(4, REG_LANE_CONFIG, 2, 16'h0450, "lane_config after a ring reset");
    expect_reg(TOP_NODE, REG_ID, 2, 16'h5741, "id after a ring reset");
    wait_ns(600.0);
    read_top(earlier);
    if (earlier.lost_rows != 0 || earlier.link_status != 16'hFF01)
      fail("the ring reset disturbed the data path");

    // lane reset alone
    begin_disturbance();
    wait_ns(17.0);
    pulse_lane_reset(5, 31.0);
    wait_ns(2000.0);
    end_disturbance();
    wait_ns(800.0);
    read_top(later);
    if (later.realign <= earlier.realign)
      fail("no realignment counted after a lane reset");
    if (later.link_status != 16'hFF01)
      fail($sformatf("link_status 0x%04h after the lane reset", later.link_status));
    check_lost_rows(later, 0);
    wait_groups(0, monitor.groups[0] + 512);

    // core reset alone in mid-traffic, with a pose beat waiting through it
    wait_ns(13.0);
    stop_feeding();
    host.flush_queues();
    assert_core_reset();
    pose.withdraw();
    pose.offer(set0);
    wait_ns(29.0);
    @(posedge core_clk);
    #(0.2ns);
    core_rst_n = 1'b1;
    release_cycle = monitor.cycle;
    @(posedge core_clk);
    if (!pose_valid)
      fail("pose beat not offered in the first cycle after the core reset");
    while (pose.waiting() > 0)
      @(posedge core_clk);
    monitor.add_field(set0);
    note($sformatf("pose set taken %0d cycles after the core reset", pose.beat1_cycle - release_cycle));
    pose.send(set1);
    monitor.add_field(set1);
    // the field has started, so its set is sent again unchanged rather than rewritten
    relink_after_core_reset();
    send_vectors(0, vectors_a);
    fork
      feed_rows(2'b11, 0, 0, 0, 2047);
    join_none
    expect_reg(4, REG_LANE_CONFIG, 2, 16'h0440, "lane_config after a core reset");
    wait_groups(0, 2 * 256);
    wait_groups(1, 2 * 256);
    read_top(later);
    check_lost_rows(later, 0);
    if (later.realign > 4 || later.lost_rows != 0)
      fail("top counters not cleared by the core reset");
  endtask

  // The first refresh after a lane reset takes its snapshot 160 lane cycles
  // after the release, so the ring shows the old status until 0.42 us at the
  // earliest and the new one from 0.44 us at the latest.
  task automatic check_status_refresh(input int lane, input longint earlier, input real released_ns);
    longint value;
    read_at(1 + lane, REG_LANE_STATUS, 1, released_ns + 380.0, value);
    if (value != earlier)
      fail($sformatf("lane_status of lane %0d reads 0x%02h 0.38 us after its reset, before the first refresh (0x%02h)",
                     lane, value, earlier));
    read_at(1 + lane, REG_LANE_STATUS, 1, released_ns + 460.0, value);
    if (value == earlier)
      fail($sformatf("lane_status of lane %0d still reads 0x%02h 0.46 us after its reset", lane, value));
  endtask

  // every lane at every bit offset
  task automatic run_offsets();
    field_set_t set0 = plain_set(0, 1, 0, 0.5);
    field_set_t set1 = plain_set(1, 2, 0, 0.5);
    longint status [8];
    int reported [8][20];
    real released_ns;

    watchdog_ns = 60000.0;
    configure_lanes(404, 12.0);
    for (int lane = 0; lane < 8; lane++)
      phy_offset[lane] = 5'((3 * lane) % 20);
    bring_up();
    start_fields(2'b11, set0, set1, vectors_a, 0);
    fork
      feed_eyes(2'b11, 1, 2, 0, 0, 0, 0);
    join_none
    wait_ns(300.0);

    for (int step = 0; step < 20; step++) begin
      if (step > 0) begin
        begin_disturbance();
        lane_rst_n = '0;
        wait_ns(20.0);
        for (int lane = 0; lane < 8; lane++)
          phy_offset[lane] = 5'((step + 3 * lane) % 20);
        wait_ns(5.0);
        lane_rst_n = '1;
        released_ns = $realtime / 1ns;
        host.pause(12);
        check_status_refresh((step - 1) % 8, status[(step - 1) % 8], released_ns);
        if ($realtime / 1ns < released_ns + 700.0)
          wait_ns(released_ns + 700.0 - $realtime / 1ns);
        end_disturbance();
      end
      wait_ns(1000.0);
      read_lanes(REG_LANE_STATUS, 1, status);
      for (int lane = 0; lane < 8; lane++) begin
        reported[lane][(step + 3 * lane) % 20] = int'(status[lane][5:1]);
        if (!status[lane][0])
          fail($sformatf("lane %0d not locked at bit offset %0d", lane, (step + 3 * lane) % 20));
      end
    end

    // the reported comma offset follows the PHY offset in the same way on every lane
    for (int offset = 0; offset < 20; offset++)
      for (int lane = 1; lane < 8; lane++)
        if (reported[lane][offset] != reported[0][offset])
          fail($sformatf("bit offset %0d: lane %0d reports %0d, lane 0 reports %0d", offset, lane,
                         reported[lane][offset], reported[0][offset]));
    for (int a = 0; a < 20; a++)
      for (int b = a + 1; b < 20; b++)
        if (reported[0][a] == reported[0][b])
          fail($sformatf("bit offsets %0d and %0d report the same comma offset %0d", a, b, reported[0][a]));
    wait_ns(1500.0);
    expect_link_up();
  endtask

  // one eye alone
  task automatic run_one_eye();
    field_set_t set0 = plain_set(0, 0, 0, 0.5);
    top_status_t status;
    longint start;
    longint groups_start;
    real rate;

    watchdog_ns = 20000.0;
    configure_lanes(505, 20.0);
    bring_up();
    start_fields(2'b01, set0, set0, vectors_a, 0);
    // rows beyond the first strip fill may be dropped for want of a slot
    for (int row = 0; row < 6; row++)
      send_row(0, 0, 0, row);
    disturbed = 1'b1;
    fork
      feed_rows(2'b01, 0, 0, 6, 2047);
    join_none
    wait_groups(0, 1);
    start = monitor.cycle;
    groups_start = monitor.groups[0];
    wait_ns(10000.0);
    rate = 8.0 * real'(monitor.groups[0] - groups_start) / real'(monitor.cycle - start);
    $display("FIGURE one_eye_samples_per_cycle %0.2f", rate);
    read_top(status);
    check_lost_rows(status, 0);
    if (status.dropped > status.lost_rows)
      fail("more packets dropped than rows lost");
  endtask

  // vector packets during output, next frame's set while a frame is out
  task automatic run_motion();
    field_set_t set0 = make_set(0, 0, 0, 1.5, 1.0, 0.0, 0.5, 0.001, 1.0, 0.5);
    field_set_t set1 = make_set(1, 0, 1, -2.0, 0.98, 0.0, 0.25, 0.001, 1.0, 0.5);
    top_status_t earlier;
    top_status_t status;

    watchdog_ns = 25000.0;
    ready_percent = 90;
    configure_lanes(606, 20.0);
    bring_up();
    start_fields(2'b01, set0, set1, vectors_a, 0);
    read_top(earlier);

    // eye 0 at half the link so one plane keeps up
    fork
      feed_rows(2'b01, 0, 0, 0, 2047, 129);
    join_none
    wait_groups(0, 200);
    note("vector set 1 at full skew while eye 0 is output");
    stop_feeding();
    send_vectors(1, vectors_b);
    host.wait_drained();
    #(300ns);
    pose.send(set1);
    monitor.add_field(set1);
    // The span of set 1 breaks the limit, so the released mark trails the rows
    // that tile row 0 reads by 10 rows. Eye 1 gets the 16 rows that its first
    // output rows need, since later rows could find no slot.
    fork
      feed_eyes(2'b11, 0, 0, 0, 1, feed_row[0] + 1, 0, 0, 15);
    join_none
    wait_groups(1, 3 * 256);
    wait_groups(0, monitor.groups[0] + 256);
    read_top(status);
    if (status.mv_status != 3)
      fail($sformatf("mv_status 0x%02h, expected both sets valid and no error", status.mv_status));
    if (status.warp_status[8] != 1'b1 || status.warp_status[0] != 1'b0)
      fail($sformatf("warp_status 0x%04h, expected the span flag of eye 1 only", status.warp_status));
    check_field_flags(16'(status.warp_status), set0, set1);
    if (status.realign != earlier.realign || status.lost_rows != 0 || status.dropped != 0)
      fail("vector packets disturbed the link or the strip");
    expect_clean_lanes();
  endtask

  // vertical offsets of +20 rows (eye 0) and -20 rows (eye 1)
  task automatic run_shift_rows();
    field_set_t set0 = make_set(0, 0, 0, 1.0, 1.0, 0.0, 20.25, 0.0, 1.0, 0.0);
    field_set_t set1 = make_set(1, 0, 0, 1.0, 1.0, 0.0, -19.75, 0.0, 1.0, 0.0);
    top_status_t status;

    watchdog_ns = 30000.0;
    configure_lanes(707, 20.0);
    bring_up();
    start_fields(2'b11, set0, set1, vectors_zero, 0);

    // eye 1 fills its strip while its output is still clamped to row 0
    for (int row = 0; row < 16; row++)
      send_row(1, 0, 0, row);
    disturbed = 1'b1;
    for (int row = 16; row <= 20; row++)
      send_row(1, 0, 0, row);
    disturbed = 1'b0;
    // eye 0 rows below the field's needed rows are dropped without a count
    for (int row = 11; row <= 18; row++) begin
      host.wait_pending_below(300);
      send_row(0, 0, 0, row);
    end
    for (int row = 0; row <= 8; row++) begin
      host.wait_pending_below(300);
      send_row(0, 0, 0, 19 + row);
      send_row(1, 0, 0, 21 + row);
    end
    wait_groups(0, 4 * 256);
    wait_groups(1, 30 * 256);
    wait_ns(600.0);
    read_top(status);
    check_field_flags(16'(status.warp_status), set0, set1);
    if (status.warp_status[10] != 1'b1 || status.warp_status[4:0] != 0)
      fail($sformatf("warp_status 0x%04h: expected offset flag for eye 1 only", status.warp_status));
    if (status.lost_rows == 0 || status.dropped == 0)
      fail("no rows lost or dropped for the -20 row field");
    check_lost_rows(status, 0);
  endtask

  // lane_status, code_errors and disparity_errors of one lane in one pass,
  // each captured at or after the given time
  task automatic read_lane_state(input int lane, input real capture_ns, output longint value [3]);
    ring_frame_t frames [$];
    ring_frame_t replies [$];
    int addresses [3] = '{REG_LANE_STATUS, REG_CODE_ERRORS, REG_DISPARITY_ERRORS};
    int widths [3] = '{1, 2, 2};
    for (int item = 0; item < 3; item++)
      frames.push_back(ring.read_frame(1 + lane, addresses[item], widths[item]));
    while ($realtime / 1ns + 10.0 * real'(2 * (1 + lane) + 4) < capture_ns)
      @(posedge ring_clk);
    ring.transfer_many(frames, replies);
    for (int item = 0; item < 3; item++) begin
      value[item] = -1;
      if (item >= replies.size() || !ring.reply_value(frames[item], replies[item], value[item]))
        fail($sformatf("ring read of lane %0d address 0x%02h not executed", lane, addresses[item]));
    end
  endtask

  // column periods from the last header column sent before a release
  function automatic void note_release_phase(input int lane, input real released_ns);
    int last = -1;
    string kind;
    foreach (host.packets[p])
      if (host.packets[p].start_ns >= 0.0 && host.packets[p].start_ns <= released_ns &&
          (last < 0 || host.packets[p].start_ns > host.packets[last].start_ns))
        last = p;
    if (last < 0)
      return;
    kind = (host.packets[last].kind == TYPE_NULL) ? "null" : "row";
    note($sformatf("lane %0d released %0.2f column periods after the header of a %s packet", lane,
                   (released_ns - host.packets[last].start_ns) / host.column_period_ns, kind));
  endfunction

  // realignments at many phases of the header period, and a lane that stops
  task automatic run_realign();
    field_set_t set0 = plain_set(0, 0, 0, 0.5);
    field_set_t set1 = plain_set(1, 0, 0, 0.5);
    top_status_t earlier;
    top_status_t later;
    real slip_ns;
    real start_ns;

    watchdog_ns = 80000.0;
    configure_lanes(808, 20.0);
    // idle words on every lane at any time, so a lane can lock again at once
    host.column_period_ns = 3.0;
    bring_up();
    start_fields(2'b11, set0, set1, vectors_a, 0);
    fork
      feed_rows(2'b11, 0, 0, 0, 2047);
    join_none
    wait_groups(0, 100);
    read_top(earlier);

    for (int step = 0; step < 12; step++) begin
      int packet = host.packets.size() - 1;
      real period_ns = 129.0 * host.column_period_ns;
      real target_ns;
      // release at a point of the header period that moves by 11 columns and one word per step
      while (packet > 0 && host.packets[packet].start_ns < 0.0)
        packet--;
      target_ns = host.packets[packet].start_ns + real'(step) * (11.0 * host.column_period_ns + 2.5);
      while (target_ns < $realtime / 1ns + 40.0)
        target_ns += period_ns;
      wait_ns(target_ns - 30.0 - $realtime / 1ns);
      begin_disturbance();
      // No pause follows the reset, because a pause's null header and 64
      // idle words would move the later releases off the row packets' period.
      lane_rst_n[step % 8] = 1'b0;
      wait_ns(30.0);
      lane_rst_n[step % 8] = 1'b1;
      wait_ns(900.0);
      end_disturbance();
      note_release_phase(step % 8, target_ns);
    end
    wait_ns(800.0);
    read_top(later);
    if (later.realign < earlier.realign + 12)
      fail($sformatf("realign_count went from %0d to %0d over 12 lane resets", earlier.realign, later.realign));
    if (later.link_status != 16'hFF01)
      fail($sformatf("link_status 0x%04h after the realignments", later.link_status));

    // lane 4 stops for 1 us without a reset
    begin_disturbance();
    phy_enable[4] = 1'b0;
    wait_ns(1000.0);
    phy_enable[4] = 1'b1;
    host.pause(12);
    wait_ns(2500.0);
    end_disturbance();
    wait_ns(1500.0);
    read_top(earlier);
    if (earlier.realign <= later.realign)
      fail("no link fault counted while lane 4 was stopped");
    if (earlier.link_status != 16'hFF01)
      fail($sformatf("link_status 0x%04h after lane 4 resumed", earlier.link_status));
    check_lost_rows(earlier, 0);
    wait_groups(0, monitor.groups[0] + 256);

    // lane 6 held in reset keeps the link from aligning, and the restarts at
    // every header must not count
    begin_disturbance();
    lane_rst_n[6] = 1'b0;
    wait_ns(1000.0);
    read_top(earlier);
    wait_ns(2000.0);
    read_top(later);
    if (later.link_status[0])
      fail("aligned with lane 6 in reset");
    if (later.realign != earlier.realign)
      fail($sformatf("realign_count went from %0d to %0d while lane 6 was held in reset", earlier.realign,
                     later.realign));
    lane_rst_n[6] = 1'b1;
    host.pause(12);
    wait_link_up();
    end_disturbance();
    read_top(earlier);
    if (earlier.realign != later.realign)
      fail($sformatf("realign_count went from %0d to %0d when the link aligned again", later.realign,
                     earlier.realign));
    wait_groups(0, monitor.groups[0] + 256);

    // Without lane skew the link aligns on the first header after a reset of
    // any lane on an idle link, so the row packet straight behind that null
    // header must arrive whole. The lanes then hold a few words behind the
    // header, and its first payload column follows the row header at once.
    // The host breaks the 64 idle words after a null header on purpose here,
    // since with idle words between them the deskew buffers would run empty
    // before the row header.
    stop_feeding();
    host.wait_drained();
    host.column_period_ns = 2.501;
    for (int lane = 0; lane < 8; lane++)
      host.skew_ns[lane] = 0.0;

    // Lock hits 1 (0x0410) and lane k at bit offset 8 + k, so each lane
    // locks on its first comma after its reset. Every word from then on is
    // an idle at that offset, and the lane must count no code or disparity
    // error (Specification, Decoding).
    start_ns = $realtime / 1ns;
    write_lanes(REG_LANE_CONFIG, 16'h0410, 2);
    if ($realtime / 1ns < start_ns + 600.0)
      wait_ns(start_ns + 600.0 - $realtime / 1ns);
    read_top(earlier);
    for (int lane = 0; lane < 8; lane++) begin
      longint value = 0;
      longint state [3];
      real deadline;
      real released_ns;
      phy_offset[lane] = 5'(8 + lane);
      pulse_lane_reset(lane, 30.0);
      released_ns = $realtime / 1ns;
      deadline = $realtime / 1ns + 3000.0;
      while (value != 16'hFF00 && $realtime / 1ns < deadline) begin
        wait_ns(200.0);
        read_reg(TOP_NODE, REG_LINK_STATUS, 2, value);
      end
      if (value != 16'hFF00)
        fail($sformatf("link_status 0x%04h on an idle link after a reset of lane %0d", value, lane));

      start_ns = $realtime / 1ns;
      read_lane_state(lane, released_ns + 450.0, state);
      if (state[0] != (((8 + lane) << 1) | 1) || state[1] != 0 || state[2] != 0)
        fail($sformatf("lane %0d at lock hits 1 and bit offset %0d on an idle link: lane_status 0x%02h, code_errors %0d, disparity_errors %0d",
                       lane, 8 + lane, state[0], state[1], state[2]));

      // the lane writes again only once its configuration is loaded
      if ($realtime / 1ns < start_ns + 1000.0)
        wait_ns(start_ns + 1000.0 - $realtime / 1ns);
      host.send_short_null(0);
      // After odd lanes' resets eye 1's row comes first, so that the row
      // straight behind the null header is of another plane than the header
      // before it.
      for (int order = 0; order < 2; order++) begin
        int eye = (lane % 2 == 1) ? 1 - order : order;
        send_row(eye, 0, 0, feed_row[eye] + 1);
        feed_row[eye]++;
      end

      // the null header that closes the last row must pass the lanes before the next reset
      host.wait_drained();
      wait_ns(300.0);
    end
    slip_symbols(slip_ns);
    fork
      feed_eyes(2'b11, 0, 0, 0, 0, feed_row[0] + 1, feed_row[1] + 1);
      check_slip(slip_ns);
    join_none
    wait_groups(0, (feed_row[0] + 4) * 256);
    wait_groups(1, (feed_row[1] + 4) * 256);
    read_top(later);
    if (later.realign < earlier.realign + 9)
      fail($sformatf("realign_count went from %0d to %0d over 8 lane resets and a symbol slip on an idle link",
                     earlier.realign, later.realign));
    if (later.lost_rows != earlier.lost_rows || later.dropped != earlier.dropped)
      fail($sformatf("lost_rows went from %0d to %0d and dropped_packets from %0d to %0d over rows sent after an alignment",
                     earlier.lost_rows, later.lost_rows, earlier.dropped, later.dropped));
  endtask

  // Alignment on one header column when a lane stops or starts while only
  // idle words and null headers pass, and one link fault for a full deskew
  // buffer.
  task automatic run_alignment();
    field_set_t set0 = plain_set(0, 0, 0, 0.5);
    field_set_t set1 = plain_set(1, 0, 0, 0.5);
    top_status_t earlier;
    top_status_t later;
    real until_ns;

    watchdog_ns = 60000.0;
    configure_lanes(1414, 20.0);

    // Lane 6's PHY delivers its first commas 3.2 us after the others, while
    // the host sends a null header every 65 column periods, each with its 64
    // idle words.
    phy_enable[6] = 1'b0;
    bring_up();
    until_ns = $realtime / 1ns + 3200.0;
    while ($realtime / 1ns < until_ns) begin
      host.send_null();
      host.wait_drained();
    end
    phy_enable[6] = 1'b1;
    until_ns = $realtime / 1ns + 2500.0;
    while ($realtime / 1ns < until_ns) begin
      host.send_null();
      host.wait_drained();
    end
    read_top(earlier);
    if (earlier.link_status != 16'hFF01)
      fail($sformatf("link_status 0x%04h after lane 6 came up", earlier.link_status));
    start_fields(2'b11, set0, set1, vectors_a, 0);
    fork
      feed_rows(2'b11, 0, 0, 0, 2047);
    join_none
    wait_groups(0, 6 * 256);
    wait_groups(1, 6 * 256);
    read_top(later);
    note($sformatf("late lane at bring-up: realign_count %0d, header_errors %0d, lost_rows %0d, dropped_packets %0d",
                   later.realign, later.header_errors, later.lost_rows, later.dropped));
    if (later.realign != 0 || later.header_errors != 0 || later.lost_rows != 0 || later.dropped != 0)
      fail("counts after a late lane at bring-up");

    // Four errored words unlock lane 2 in a row packet. It locks again only
    // on the idle words of the pause that follows two more packets, so its
    // first header word is the row header after the pause, while the other
    // lanes stop at the null header that opens the pause.
    read_top(earlier);
    begin_disturbance();
    stop_feeding();
    send_row(0, 0, 0, feed_row[0] + 1, 1'b0, 2, 4);
    send_row(1, 0, 0, feed_row[1] + 1);
    send_row(0, 0, 0, feed_row[0] + 2);
    feed_row[0] += 2;
    feed_row[1] += 1;
    host.wait_drained();
    wait_ns(3000.0);
    end_disturbance();
    fork
      feed_eyes(2'b11, 0, 0, 0, 0, feed_row[0] + 1, feed_row[1] + 1);
    join_none
    wait_groups(0, (feed_row[0] + 4) * 256);
    wait_groups(1, (feed_row[1] + 4) * 256);
    read_top(later);
    note($sformatf("lane 2 locked again in a pause: realign_count +%0d, header_errors +%0d, link_status 0x%04h",
                   later.realign - earlier.realign, later.header_errors - earlier.header_errors, later.link_status));
    if (later.realign != earlier.realign + 1 || later.header_errors != earlier.header_errors ||
        later.link_status != 16'hFF01)
      fail("counts after lane 2 locked again in a pause");

    // a reset of lane 4 in a row packet, with the pause before its next idle
    // word, counts one realignment
    read_top(earlier);
    begin_disturbance();
    stop_feeding();
    lane_rst_n[4] = 1'b0;
    wait_ns(30.0);
    lane_rst_n[4] = 1'b1;
    host.wait_drained();
    wait_ns(3000.0);
    end_disturbance();
    fork
      feed_eyes(2'b11, 0, 0, 0, 0, feed_row[0] + 1, feed_row[1] + 1);
    join_none
    wait_groups(0, (feed_row[0] + 4) * 256);
    wait_groups(1, (feed_row[1] + 4) * 256);
    read_top(later);
    note($sformatf("lane 4 reset before a pause: realign_count +%0d, header_errors +%0d, link_status 0x%04h",
                   later.realign - earlier.realign, later.header_errors - earlier.header_errors, later.link_status));
    if (later.realign != earlier.realign + 1 || later.header_errors != earlier.header_errors ||
        later.link_status != 16'hFF01)
      fail("counts after lane 4 was reset before a pause");

    // Lane 1 sends idle words for 45 words in a row packet, so the other
    // lanes' deskew buffers fill, which is one link fault. Two packets later
    // the other lanes are held back by as many words, and the lanes are in
    // step again.
    read_top(earlier);
    begin_disturbance();
    host.skew_ns[1] += 112.5;
    wait_ns(650.0);
    for (int lane = 0; lane < 8; lane++)
      if (lane != 1)
        host.skew_ns[lane] += 112.5;
    wait_ns(1500.0);
    end_disturbance();
    wait_groups(0, (feed_row[0] + 4) * 256);
    wait_groups(1, (feed_row[1] + 4) * 256);
    read_top(later);
    note($sformatf("full deskew buffer: realign_count +%0d, link_status 0x%04h", later.realign - earlier.realign,
                   later.link_status));
    if (later.realign != earlier.realign + 1 || later.link_status != 16'hFF01)
      fail("counts after a full deskew buffer");
  endtask

  // The PHYs of every lane lock again 10 bits away on the idle link, so each
  // lane sees every idle word with its comma second. Each lane must unlock
  // and lock again 10 bits on, and the link must align on the next null
  // header, with the rows that follow straight behind it. As in the phase
  // before it, that null header has no idle words after it.
  task automatic slip_symbols(output real slip_ns);
    for (int lane = 0; lane < 8; lane++)
      phy_offset[lane] = 5'((int'(phy_offset[lane]) + 10) % 20);
    slip_ns = $realtime / 1ns;
    wait_ns(300.0);
    host.send_short_null(0);
  endtask

  // lane_status gives the bit of lane_data at which a word begins, which is the PHY's bit offset
  task automatic check_slip(input real slip_ns);
    longint status [8];
    wait_ns(slip_ns + 550.0 - $realtime / 1ns);
    read_lanes(REG_LANE_STATUS, 1, status);
    for (int lane = 0; lane < 8; lane++)
      if (status[lane] != longint'({phy_offset[lane], 1'b1}))
        fail($sformatf("lane_status of lane %0d reads 0x%02h after its bit stream moved by 10 bits to offset %0d",
                       lane, status[lane], phy_offset[lane]));
  endtask

  // sample_ready low within and beyond the specification's limit
  task automatic run_stall();
    field_set_t set0 = make_set(0, 2, 0, 0.5, 1.0, 0.0, -6.0, 0.0033, 1.0, 0.0);
    field_set_t set1 = make_set(1, 1, 0, 1.5, 1.0, 0.0, -5.5, 0.0033, 1.0, 0.0);
    top_status_t status;
    longint count;

    watchdog_ns = 40000.0;
    configure_lanes(909, 20.0);
    bring_up();
    start_fields(2'b11, set0, set1, vectors_zero, 0);
    fork
      feed_eyes(2'b11, 2, 1, 0, 0, 0, 0);
    join_none
    wait_groups(0, 3 * 256);
    wait_groups(1, 3 * 256);

    // within the limit
    @(posedge core_clk);
    ready_hold_low = 1'b1;
    repeat (2000) @(posedge core_clk);
    ready_hold_low = 1'b0;
    wait_ns(1500.0);
    read_top(status);
    if (status.lost_rows != 0 || status.dropped != 0)
      fail($sformatf("%0d rows lost after a stall of 2000 cycles", status.lost_rows));

    // beyond it
    @(posedge core_clk);
    ready_hold_low = 1'b1;
    repeat (2) @(posedge core_clk);
    count = monitor.groups[0] + monitor.groups[1];
    repeat (1498) @(posedge core_clk);
    begin_disturbance();
    repeat (4500) @(posedge core_clk);
    if (monitor.groups[0] + monitor.groups[1] != count)
      fail("groups taken while sample_ready was low");
    ready_hold_low = 1'b0;
    wait_ns(3000.0);
    end_disturbance();
    wait_groups(0, monitor.groups[0] + 4 * 256);
    wait_groups(1, monitor.groups[1] + 4 * 256);
    read_top(status);
    if (status.lost_rows == 0 || status.dropped == 0)
      fail("no rows lost or dropped after a stall of 6000 cycles");
    check_lost_rows(status, 0);
    if (monitor.rows_found_lost == 0)
      fail("no sample showed a lost row after the long stall");
  endtask

  // link and header errors
  task automatic run_errors();
    field_set_t set0 = make_set(0, 0, 0, 2.0, 1.0, 0.0, 4.0, 0.002, 0.0, 0.0);
    field_set_t next0 = make_set(0, 1, 0, 2.0, 1.0, 0.0, 4.0, 0.002, 1.0, 0.0);
    field_set_t set1 = plain_set(1, 0, 0, 0.5);
    top_status_t status;
    top_status_t earlier;
    longint code_before [8];
    longint code_after [8];
    longint disparity_before [8];
    longint disparity_after [8];
    int early_lane;
    int known_lost;

    watchdog_ns = 35000.0;
    configure_lanes(1010, 20.0);
    // the earliest lane is one whose first payload word of eye 1 row 2 has a balanced symbol
    early_lane = 0;
    for (int lane = 7; lane >= 0; lane--)
      if (balanced(source_sample(1, 0, 0, 2, 2 * lane)) || balanced(source_sample(1, 0, 0, 2, 2 * lane + 1)))
        early_lane = lane;
    for (int lane = 0; lane < 8; lane++)
      host.skew_ns[lane] = (lane == early_lane) ? 0.0 : 2.5 + 17.5 * real'(lane) / 7.0;
    note($sformatf("earliest lane %0d", early_lane));
    bring_up();

    // a beat 1 after a beat 0 of another tag completes nothing
    pose.offer_beat(make_set(0, 0, 0, 9.0, 0.5, 0.0, 3.0, 0.0, 1.0, 0.0), 0);
    pose.offer_beat(make_set(0, 1, 0, 9.0, 0.5, 0.0, 3.0, 0.0, 1.0, 0.0), 1);
    while (pose.waiting() > 0)
      @(posedge core_clk);
    start_fields(2'b11, set0, set1, vectors_zero, 0);
    pose.send(next0);
    monitor.add_field(next0);

    send_row(1, 0, 0, 0);
    send_row(0, 0, 0, 3);
    send_row(1, 0, 0, 1);
    send_row(0, 0, 0, 4);
    // code error on the earliest lane while the previous row is still being parsed
    send_row(1, 0, 0, 2, 1'b0, early_lane);
    send_row(0, 0, 0, 5);
    send_row(1, 0, 0, 3);
    send_row(0, 0, 0, 6);
    // a bad header loses its own row and the row that it should have closed
    send_row(1, 0, 0, 4, 1'b1);
    monitor.set_row(0, 0, 0, 6, LOST);
    send_row(0, 0, 0, 7);
    send_row(1, 0, 0, 5);
    send_row(0, 0, 0, 8);
    send_row(1, 0, 0, 6);
    send_row(0, 0, 0, 9);
    send_row(1, 0, 0, 7);
    // the last needed row of eye 0's field loses its header
    send_row(0, 0, 0, 10, 1'b1);
    monitor.set_row(1, 0, 0, 7, LOST);
    send_row(1, 0, 0, 8);
    send_row(0, 1, 0, 3);
    send_row(1, 0, 0, 9);
    send_row(0, 1, 0, 4);
    send_row(1, 0, 0, 10);
    host.wait_drained();
    wait_groups(0, 2 * 256);
    wait_ns(300.0);

    // The faults from here on add words to their lanes, so a lane can send
    // fewer idle words after a later null header than the host's 64, by as
    // many words as it is held back.

    // K23.7, K27.7, K29.7 and K30.7 are in the code table, so words of them
    // count neither code nor disparity errors. Sent on every lane of the idle
    // link, four words a lane, they are written like every word that is not
    // an idle and reach deskew control as four whole columns.
    read_lanes(REG_CODE_ERRORS, 2, code_before);
    read_lanes(REG_DISPARITY_ERRORS, 2, disparity_before);
    for (int lane = 0; lane < 8; lane++)
      host.control_words(lane);
    wait_ns(300.0);
    read_lanes(REG_CODE_ERRORS, 2, code_after);
    read_lanes(REG_DISPARITY_ERRORS, 2, disparity_after);
    for (int lane = 0; lane < 8; lane++)
      if (code_after[lane] != code_before[lane] || disparity_after[lane] != disparity_before[lane])
        fail($sformatf("lane %0d counted %0d code and %0d disparity errors over words of K23.7, K27.7, K29.7 and K30.7",
                       lane, code_after[lane] - code_before[lane], disparity_after[lane] - disparity_before[lane]));

    // a flipped bit turns an idle word into data on lane 6
    begin_disturbance();
    host.flip_idle(6);
    fork
      feed_rows(2'b10, 0, 0, 11, 2047);
    join_none
    wait_ns(2000.0);
    end_disturbance();
    wait_groups(1, 12 * 256);
    wait_ns(600.0);
    read_top(status);
    known_lost = 5;
    check_lost_rows(status, known_lost);
    if (status.header_errors < 2)
      fail($sformatf("header_errors %0d, expected at least 2", status.header_errors));
    if (status.warp_status[1] != 1'b1 || status.warp_status[10:8] != 0)
      fail($sformatf("warp_status 0x%04h, expected the scale flag of eye 0 only", status.warp_status));
    if (monitor.groups[0] < 4 * 256)
      fail("eye 0 did not pass the rows that need its lost last row");
    if (status.pose_drops == 0)
      fail("a beat 1 with another tag than its beat 0 was not counted in pose_drops");

    // An idle word with a disparity error is not an idle, so it is written and
    // slips its lane by one word, which the next header shows.
    earlier = status;
    begin_disturbance();
    for (int lane = 0; lane < 8; lane++) begin
      host.disparity_idle(lane);
      wait_ns(800.0);
    end
    wait_ns(400.0);
    end_disturbance();
    wait_ns(600.0);
    read_top(status);
    if (status.realign < earlier.realign + 8)
      fail($sformatf("realign_count went from %0d to %0d over 8 idle words with a disparity error",
                     earlier.realign, status.realign));
    if (status.link_status != 16'hFF01)
      fail($sformatf("link_status 0x%04h after the idle words with a disparity error", status.link_status));
    wait_groups(1, monitor.groups[1] + 256);

    // Four errored words in a row unlock lane 3 at the default lane_config,
    // which is a link fault. The four are decoded while the lane is locked.
    // The pause gives the idle words that the lane needs to lock again.
    read_lanes(REG_CODE_ERRORS, 2, code_before);
    earlier = status;
    begin_disturbance();
    host.error_burst(3, 6);
    relock_probe(0);
    host.pause(12);
    wait_ns(2500.0);
    end_disturbance();
    wait_ns(600.0);
    read_top(status);
    read_lanes(REG_CODE_ERRORS, 2, code_after);
    if (status.realign <= earlier.realign)
      fail("no link fault counted after six errored words on lane 3");
    if (status.link_status != 16'hFF01)
      fail($sformatf("link_status 0x%04h after lane 3 locked again", status.link_status));
    if (code_after[3] - code_before[3] < 8)
      fail($sformatf("lane 3 counted %0d code errors over six errored words", code_after[3] - code_before[3]));
    check_relock_probe(0, code_after[0] - code_before[0]);
    wait_groups(1, monitor.groups[1] + 256);
    check_lane_limits(1'b0);
  endtask

  // Lane 0 unlocks on four errored words, the fourth with D11.7 in its
  // primary code after a positive disparity, which is not in the code table.
  // The first idle word behind it is in the aligner's window as it unlocks
  // and counts no hit, so the four idle words leave it one hit short of the
  // default lock hits, and the two errored words after them are not decoded:
  // 7 code errors in all.
  function automatic void relock_probe(input int lane);
    host.insert_words(lane, '{WORD_INVALID, WORD_INVALID, WORD_INVALID, WORD_BAD_ALTERNATE, WORD_IDLE, WORD_IDLE,
                              WORD_IDLE, WORD_IDLE, WORD_INVALID, WORD_INVALID});
  endfunction

  function automatic void check_relock_probe(input int lane, input longint counted);
    if (counted != 7)
      fail($sformatf("lane %0d counted %0d code errors over four errored words, four idle words and two errored words, expected 7",
                     lane, counted));
  endfunction

  // that many words with both symbols at the wrong disparity on lane 0, an
  // idle word after every 14, so that an unlock_errors of 15 keeps it locked
  task automatic send_disparity_words(input int words);
    word_kind_t kinds [$];
    for (int i = 0; i < words; i++) begin
      kinds.push_back(WORD_WRONG_DISPARITY);
      if (i % 14 == 13)
        kinds.push_back(WORD_IDLE);
    end
    kinds.push_back(WORD_IDLE);
    host.insert_words(0, kinds);
    while (host.inserted[0].size() > 0)
      wait_ns(2.5);
  endtask

  // code_errors, disparity_errors and overflows of lane 0 in one pass of the ring
  task automatic read_lane0(output longint code, output longint disparity, output longint overflow);
    ring_frame_t frames [$];
    ring_frame_t replies [$];
    longint value [3];
    frames = '{ring.read_frame(1, REG_CODE_ERRORS, 2), ring.read_frame(1, REG_DISPARITY_ERRORS, 2),
               ring.read_frame(1, REG_OVERFLOWS, 1)};
    ring.transfer_many(frames, replies);
    for (int i = 0; i < 3; i++) begin
      value[i] = -1;
      if (i >= replies.size() || !ring.reply_value(frames[i], replies[i], value[i]))
        fail($sformatf("ring read of lane 0 address 0x%02h not executed", frames[i][1]));
    end
    code = value[0];
    disparity = value[1];
    overflow = value[2];
  endtask

  // A write of unlock errors 1 while lane 0 is sent a run of errored words.
  // The words that it counts before it unlocks give the lane_rclk edge at
  // which its working copy took the value. The run starts LOAD_LEAD cycles
  // before the configuration handshake starts, two ring_clk edges after the
  // write takes effect, so the count does not depend on the phase of the
  // write against the handshake's turn of three ring_clk edges.
  localparam int LOAD_LEAD = 6;

  task automatic count_load_words(input real drive_ns, inout longint code, output longint counted);
    real period_ns = 2.5 * (1.0 + real'(phy_ppm[0]) * 1.0e-6);
    real sent_ns;
    longint later;
    word_kind_t kinds [$];

    for (int i = 0; i < 24; i++)
      kinds.push_back(WORD_INVALID);
    for (int i = 0; i < 8; i++)
      kinds.push_back(WORD_IDLE);
    // node 1 takes the last byte 7 ring_clk edges after byte 0 is driven, and
    // the handshake starts 2 edges later
    fork
      write_reg(1, REG_LANE_CONFIG, 16'h0140, 2);
      begin
        wait_ns(drive_ns + 90.0 - real'(LOAD_LEAD) * period_ns - $realtime / 1ns);
        host.insert_words(0, kinds);
      end
    join
    while (host.inserted[0].size() > 0)
      wait_ns(2.5);
    sent_ns = $realtime / 1ns;
    write_reg(1, REG_LANE_CONFIG, 16'h0F40, 2);
    wait_ns(sent_ns + 550.0 - $realtime / 1ns);
    read_reg(1, REG_CODE_ERRORS, 2, later);
    counted = (later - code) / 2;
    code = later;
  endtask

  // Lane 0's counters at the end of a run. core_clk stops low, so that its
  // elastic buffer is no longer read, and the other lanes' clocks stop. With
  // an unlock errors of 15 lane 0 stays locked over words of two disparity
  // errors, which it writes. The three writes of unlock errors 1 fall one
  // ring_clk edge apart in the handshake's turn. With saturate set, lane 0 is
  // last sent enough such words to pass 65,535 disparity errors.
  task automatic check_lane_limits(input logic saturate);
    longint code;
    longint disparity;
    longint overflow;
    longint later [3];
    longint counted [3];
    longint least;
    longint most;
    real base_ns;
    int words;

    stop_feeding();
    host.flush_queues();
    wait_ns(100.0);
    // core_clk falls once more and the clock generator then waits for half a
    // second, and the host's column loop for a second
    @(posedge core_clk);
    core_period_ns = 1.0e9;
    host.column_period_ns = 1.0e9;
    phy_enable[7:1] = '0;
    watchdog_ns = $realtime / 1ns + 120000.0;
    write_reg(1, REG_LANE_CONFIG, 16'h0F40, 2);
    read_lane0(code, disparity, overflow);

    // the elastic buffer takes 16 words, and the other 100 are lost and counted
    send_disparity_words(116);
    wait_ns(550.0);
    read_lane0(later[0], later[1], later[2]);
    if (later[2] != overflow + 100 || later[1] != disparity + 232 || later[0] != code)
      fail($sformatf("lane 0 counted %0d overflows, %0d disparity and %0d code errors over 116 words of two disparity errors at a full elastic buffer, expected 100, 232 and 0",
                     later[2] - overflow, later[1] - disparity, later[0] - code));
    code = later[0];

    @(posedge ring_clk);
    base_ns = $realtime / 1ns;
    for (int trial = 0; trial < 3; trial++) begin
      @(posedge ring_clk);
      while (int'(($realtime / 1ns - base_ns) / 10.0) % 3 != trial)
        @(posedge ring_clk);
      // the driver drives byte 0 on the next edge
      #(2ns);
      count_load_words($realtime / 1ns + 8.0, code, counted[trial]);
    end
    note($sformatf("lane 0 unlocked on errored word %0d, %0d and %0d after a write of unlock errors 1", counted[0],
                   counted[1], counted[2]));
    least = counted[0];
    most = counted[0];
    for (int trial = 1; trial < 3; trial++) begin
      least = (counted[trial] < least) ? counted[trial] : least;
      most = (counted[trial] > most) ? counted[trial] : most;
    end
    if (least < 1 || most > 14 || most - least > 1)
      fail($sformatf("lane 0 took a write of unlock errors 1 after %0d, %0d and %0d errored words at three phases of the ring",
                     counted[0], counted[1], counted[2]));

    if (saturate) begin
      read_lane0(code, disparity, overflow);
      words = int'((65536 - disparity) / 2) + 16;
      send_disparity_words(words);
      wait_ns(550.0);
      read_lane0(later[0], later[1], later[2]);
      if (later[1] != 16'hFFFF || later[2] != 8'hFF)
        fail($sformatf("lane 0 reads disparity_errors %0d and overflows %0d after %0d more words of two disparity errors from %0d, expected 65535 and 255",
                       later[1], later[2], words, disparity));
    end
  endtask

  // lane 0's counters to their saturation on the idle link after bring-up
  task automatic run_saturation();
    watchdog_ns = 20000.0;
    configure_lanes(1616, 20.0);
    bring_up();
    check_lane_limits(1'b1);
  endtask

  // The width of every register of every node, from the maps of the
  // Interface document (Register ring). Each register is read by a frame one
  // byte longer than its width whose data bytes all hold a filler, once with
  // 0xA5 and once with 0x5A. The byte after the width must come back as the
  // filler, and no byte up to the width may come back as the filler in both
  // passes, since the read replaces it with the register's value.
  task automatic check_register_widths();
    int addresses [$];
    int widths [$];
    int nodes [$];
    logic [7:0] fillers [2] = '{8'hA5, 8'h5A};
    ring_frame_t frames [$];
    ring_frame_t replies [$];
    logic [7:0] first_pass [$][$];
    ring_frame_t frame;
    string name;

    foreach (TOP_ADDRESSES[i]) begin
      nodes.push_back(TOP_NODE);
      addresses.push_back(TOP_ADDRESSES[i]);
      widths.push_back(TOP_WIDTHS[i]);
    end
    for (int lane = 0; lane < 8; lane++)
      foreach (LANE_ADDRESSES[i]) begin
        nodes.push_back(1 + lane);
        addresses.push_back(LANE_ADDRESSES[i]);
        widths.push_back(LANE_WIDTHS[i]);
      end
    for (int pass = 0; pass < 2; pass++) begin
      frames.delete();
      foreach (addresses[f]) begin
        frame = ring.read_frame(nodes[f], addresses[f], widths[f] + 1);
        for (int b = 2; b < frame.size(); b++)
          frame[b] = fillers[pass];
        frames.push_back(frame);
      end
      ring.transfer_many(frames, replies);
      foreach (frames[f]) begin
        name = $sformatf("read of node %0d address 0x%02h with %0d data bytes", nodes[f], addresses[f],
                         widths[f] + 1);
        if (f >= replies.size() || replies[f].size() != frames[f].size() || !replies[f][0][7] ||
            replies[f][0][5:0] != frames[f][0][5:0] || replies[f][1] != frames[f][1]) begin
          fail($sformatf("%s not executed", name));
          continue;
        end
        if (replies[f][2 + widths[f]] != fillers[pass])
          fail($sformatf("%s returned 0x%02h in byte %0d, past the register's width of %0d bytes, where the frame held 0x%02h",
                         name, replies[f][2 + widths[f]], 2 + widths[f], widths[f], fillers[pass]));
        if (pass == 0) begin
          first_pass.push_back(replies[f]);
        end else begin
          for (int b = 2; b < 2 + widths[f]; b++)
            if (first_pass[f][b] == fillers[0] && replies[f][b] == fillers[1])
              fail($sformatf("%s passed byte %0d on unchanged with fillers 0x%02h and 0x%02h, inside the register's width of %0d bytes",
                             name, b, fillers[0], fillers[1], widths[f]));
        end
      end
    end
  endtask

  // configuration registers through resets
  task automatic run_config();
    field_set_t set0 = plain_set(0, 0, 0, 0.5);
    field_set_t set1 = plain_set(1, 0, 0, 0.5);
    top_status_t status;
    longint value;
    longint lane_config [8];
    longint code_before [8];
    longint disparity_before [8];
    longint code_after [8];
    longint disparity_after [8];
    longint overflow_before [8];
    longint overflow_after [8];
    logic done;

    watchdog_ns = 60000.0;
    configure_lanes(1111, 20.0);

    // every lane but 1 and 2 held in reset while its register is written, for a PHY that inverts
    phy_invert = 8'b1111_1001;
    bring_up(phy_invert);
    for (int lane = 0; lane < 8; lane++)
      if (phy_invert[lane])
        write_reg(1 + lane, REG_LANE_CONFIG, 16'h0441, 2);

    // a write to a read-only register must not reach lane_config
    for (int lane = 0; lane < 8; lane++)
      ring.write(1 + lane, REG_LANE_STATUS, 64'hFF, 1, done);
    read_lanes(REG_LANE_CONFIG, 2, lane_config);
    for (int lane = 0; lane < 8; lane++)
      if (lane_config[lane] != (phy_invert[lane] ? 16'h0441 : 16'h0440))
        fail($sformatf("lane_config of lane %0d reads 0x%04h after its write", lane, lane_config[lane]));
    lane_rst_n = '1;
    host.pause(12);

    // two writes to one register, the last one wins
    write_reg(3, REG_LANE_CONFIG, 16'h0441, 2);
    write_reg(3, REG_LANE_CONFIG, 16'h0440, 2);
    host.pause(12);
    write_reg(TOP_NODE, REG_CORE_CONFIG, 16'h000C, 2);
    expect_reg(TOP_NODE, REG_CORE_CONFIG, 2, 16'h000C, "core_config");
    expect_reg(3, REG_LANE_CONFIG, 2, 16'h0440, "lane_config after two writes");
    ring.read(TOP_NODE, 8'h3F, 2, value, done);
    if (done)
      fail("a read of an unmapped address came back executed");
    for (int lane = 0; lane < 8; lane++) begin
      read_reg(1 + lane, REG_LANE_INFO, 1, value);
      if (value[2:0] != 3'(lane) || int'(value[6:4]) != monitor.taps)
        fail($sformatf("lane_info of lane %0d reads 0x%02h", lane, value));
    end
    host.wait_drained();
    host.send_null();
    wait_link_up();

    start_fields(2'b11, set0, set1, vectors_a, 0);
    fork
      feed_rows(2'b11, 0, 0, 0, 2047);
    join_none
    // the registers' widths while the first groups are output
    fork
      check_register_widths();
      begin
        wait_groups(0, 256);
        wait_groups(1, 256);
      end
    join
    expect_link_up();

    // ring reset keeps the masters, and the data path runs on
    ring_rst_n = 1'b0;
    wait_ns(41.0);
    ring_rst_n = 1'b1;
    wait_ns(30.0);
    expect_reg(6, REG_LANE_CONFIG, 2, 16'h0441, "lane_config after a ring reset");
    expect_reg(TOP_NODE, REG_CORE_CONFIG, 2, 16'h000C, "core_config after a ring reset");

    // lane reset reloads the inverting configuration
    begin_disturbance();
    pulse_lane_reset(5, 27.0);
    wait_ns(1800.0);
    end_disturbance();
    wait_ns(600.0);
    expect_link_up();

    // write while lane 1 is in reset, for a PHY that now inverts
    begin_disturbance();
    lane_rst_n[1] = 1'b0;
    phy_invert[1] = 1'b1;
    write_reg(2, REG_LANE_CONFIG, 16'h0441, 2);
    lane_rst_n[1] = 1'b1;
    host.pause(12);
    wait_ns(1800.0);
    end_disturbance();
    wait_ns(600.0);
    expect_link_up();
    wait_groups(0, monitor.groups[0] + 256);

    // core reset returns every register and its behaviour to the default
    read_lanes(REG_CODE_ERRORS, 2, code_before);
    read_lanes(REG_DISPARITY_ERRORS, 2, disparity_before);
    read_lanes(REG_OVERFLOWS, 1, overflow_before);
    stop_feeding();
    host.flush_queues();

    // The ring is held in reset from before the core reset to 0.5 us after
    // it, so no copy can be loaded. Each lane must drop its inverting copy at
    // once, which leaves only the few words still in its pipeline when the
    // PHYs stop inverting to be counted as errors.
    ring_rst_n = 1'b0;
    wait_ns(20.0);
    assert_core_reset();
    phy_invert = '0;
    wait_ns(30.0);
    core_rst_n = 1'b1;
    wait_ns(500.0);
    ring_rst_n = 1'b1;
    relink_after_core_reset();
    read_lanes(REG_LANE_CONFIG, 2, lane_config);
    for (int lane = 0; lane < 8; lane++)
      if (lane_config[lane] != 16'h0440)
        fail($sformatf("lane_config of lane %0d reads 0x%04h after a core reset", lane, lane_config[lane]));
    expect_reg(TOP_NODE, REG_CORE_CONFIG, 2, 16'h000A, "core_config after a core reset");
    host.send_null();
    wait_link_up();
    read_lanes(REG_CODE_ERRORS, 2, code_after);
    read_lanes(REG_DISPARITY_ERRORS, 2, disparity_after);
    for (int lane = 0; lane < 8; lane++)
      if (code_after[lane] + disparity_after[lane] - code_before[lane] - disparity_before[lane] > 24)
        fail($sformatf("lane %0d counted %0d code and %0d disparity errors while its copy was not loaded", lane,
                       code_after[lane] - code_before[lane], disparity_after[lane] - disparity_before[lane]));

    // only idle words were sent over the core reset
    read_lanes(REG_OVERFLOWS, 1, overflow_after);
    for (int lane = 0; lane < 8; lane++)
      if (overflow_after[lane] != overflow_before[lane])
        fail($sformatf("lane %0d counted %0d overflows over the core reset, when only idle words were sent", lane,
                       overflow_after[lane] - overflow_before[lane]));

    // a row before its pose set is dropped, since no plane has a tag after a core reset
    send_row(0, 0, 0, 0);
    host.wait_drained();
    host.send_null();
    wait_ns(900.0);
    read_top(status);
    if (status.dropped + status.lost_rows == 0)
      fail("a row packet before any pose set was taken after a core reset");
    if (status.realign > 4)
      fail($sformatf("realign_count %0d after a core reset with the ring in reset", status.realign));
    start_fields(2'b11, set0, set1, vectors_a, 0);
    fork
      feed_rows(2'b11, 0, 0, 0, 2047);
    join_none
    wait_groups(0, 2 * 256);
    wait_groups(1, 2 * 256);
    expect_link_up();
    read_top(status);
    check_lost_rows(status, 0);

    // A core reset returns every working copy to its default without the ring.
    // With the ring held in reset the copy cannot be loaded again, so a burst
    // of six errored words on every lane must meet the default unlock_errors
    // of 4, and not the 1 written before the reset.
    for (int lane = 0; lane < 8; lane++)
      write_reg(1 + lane, REG_LANE_CONFIG, 16'h0140, 2);
    read_lanes(REG_LANE_CONFIG, 2, lane_config);
    for (int lane = 0; lane < 8; lane++)
      if (lane_config[lane] != 16'h0140)
        fail($sformatf("lane_config of lane %0d reads 0x%04h after its write", lane, lane_config[lane]));
    wait_ns(500.0);
    read_lanes(REG_CODE_ERRORS, 2, code_before);
    stop_feeding();
    host.flush_queues();
    ring_rst_n = 1'b0;
    wait_ns(20.0);
    assert_core_reset();
    wait_ns(30.0);
    core_rst_n = 1'b1;
    wait_ns(100.0);
    for (int lane = 0; lane < 8; lane++)
      host.error_burst(lane, 6);
    wait_ns(400.0);
    ring_rst_n = 1'b1;
    wait_ns(600.0);
    read_lanes(REG_CODE_ERRORS, 2, code_after);
    for (int lane = 0; lane < 8; lane++)
      if (code_after[lane] - code_before[lane] < 8)
        fail($sformatf("lane %0d counted %0d code errors over six errored words after a core reset, expected 8 at the default unlock_errors",
                       lane, code_after[lane] - code_before[lane]));

    check_core_release();
    check_reset_load();
  endtask

  // The master copies leave a core reset on the second ring_clk edge after
  // core_rst_n rises. On each node in turn, a write that takes effect on that
  // edge must be lost, and a write to another node that takes effect on the
  // next edge must be kept. A write takes effect at node n 2n + 5 edges after
  // the edge that drives byte 0 of its four bytes.
  task automatic check_core_release();
    for (int node = 0; node < 9; node++) begin
      int other = (node + 3) % 9;
      int lost_start;
      int release_edge;
      ring_frame_t frames [$];
      int starts [$];
      ring_frame_t replies [$];
      longint value [2];
      longint written [2];
      longint defaults [2];
      int nodes [2] = '{node, other};

      // core_config and lane_config share one address
      for (int i = 0; i < 2; i++) begin
        written[i] = (nodes[i] == TOP_NODE) ? 16'h000B : 16'h0450;
        defaults[i] = (nodes[i] == TOP_NODE) ? 16'h000A : 16'h0440;
      end
      if (other > node) begin
        frames = '{ring.write_frame(other, REG_CORE_CONFIG, written[1], 2),
                   ring.write_frame(node, REG_CORE_CONFIG, written[0], 2)};
        starts = '{0, 2 * (other - node) - 1};
        lost_start = starts[1];
      end else begin
        frames = '{ring.write_frame(node, REG_CORE_CONFIG, written[0], 2),
                   ring.write_frame(other, REG_CORE_CONFIG, written[1], 2)};
        starts = '{0, 2 * (node - other) + 1};
        lost_start = 0;
      end
      release_edge = lost_start + 2 * node + 3;

      assert_core_reset();
      wait_ns(20.0);
      fork
        ring.transfer_at(frames, starts, replies);
        begin
          repeat (release_edge + 1) @(posedge ring_clk);
          #(5ns);
          core_rst_n = 1'b1;
        end
      join
      if (replies.size() != 2)
        fail($sformatf("%0d of 2 write frames came back around the core reset release", replies.size()));

      frames = '{ring.read_frame(node, REG_CORE_CONFIG, 2), ring.read_frame(other, REG_CORE_CONFIG, 2)};
      ring.transfer_many(frames, replies);
      for (int i = 0; i < 2; i++) begin
        value[i] = -1;
        if (i >= replies.size() || !ring.reply_value(frames[i], replies[i], value[i]))
          fail($sformatf("ring read of node %0d after the core reset not executed", nodes[i]));
      end
      if (value[0] != defaults[0])
        fail($sformatf("node %0d: a write on the second ring_clk edge after the core reset left 0x%04h", node,
                       value[0]));
      if (value[1] != written[1])
        fail($sformatf("node %0d: a write on the third ring_clk edge after the core reset was lost (0x%04h)", other,
                       value[1]));
    end
  endtask

  // lane_config with lock hits 15 is written while every lane is in reset.
  // The ring is held in reset over the release, so that no load can come
  // before the seven to nine idle words behind it have passed, and row
  // packets follow them. Each lane must wait for its load, and so must not
  // lock on those commas.
  task automatic check_reset_load();
    longint value;
    real released_ns;

    lane_rst_n = '0;
    for (int lane = 0; lane < 8; lane++)
      host.skew_ns[lane] = 0.0;
    write_lanes(REG_LANE_CONFIG, 16'h04F0, 2);
    ring_rst_n = 1'b0;
    wait_ns(50.0);
    lane_rst_n = '1;
    released_ns = $realtime / 1ns;
    wait_ns(20.0);
    for (int row = 0; row < 2; row++)
      void'(host.send_row(0, 0, 0, row, 1'b0, -1));
    wait_ns(30.0);
    ring_rst_n = 1'b1;
    read_at(TOP_NODE, REG_LINK_STATUS, 2, released_ns + 350.0, value);
    for (int lane = 0; lane < 8; lane++)
      if (value[8 + lane])
        fail($sformatf("lane %0d locked on the idle words after its reset, before its lane_config of lock hits 15 was loaded (link_status 0x%04h)",
                       lane, value));
  endtask

  // The lane clocks stop while the link carries nothing, which shortens the
  // simulation. All eight stop together, so no lane's deskew buffer fills
  // against the others, and the run checks that the rows sent after the
  // clocks resume still leave with their computed values.
  task automatic stop_link();
    host.wait_drained();
    wait_ns(300.0);
    phy_enable = '0;
  endtask

  task automatic resume_link();
    phy_enable = '1;
    wait_ns(100.0);
  endtask

  // A single row packet at row 2047 finds no slot, so every row of the field
  // is lost and the field runs at the output's pace.
  task automatic lose_field_rows(input int field);
    wait_ns(200.0);
    void'(host.send_row(0, field, 0, 2047, 1'b0, -1));
    monitor.set_row(0, field, 0, 2047, LOST);
  endtask

  // Three whole fields of eye 0, so that its fourth field takes the red plane
  // again, which it can only do once the first field has released it.
  task automatic run_fields();
    field_set_t sets [4];
    top_status_t status;
    longint field_groups = longint'(PLANE_SIZE) * GROUPS;

    watchdog_ns = 2500000.0;
    configure_lanes(1313, 20.0);
    bring_up();
    for (int field = 0; field < 4; field++)
      sets[field] = plain_set(0, field, 0, 0.5);
    start_fields(2'b01, sets[0], sets[0], vectors_a, 0);
    lose_field_rows(0);

    // A set waits in the pose buffer until the field before it has started,
    // and a row packet of its field is sent only once the set is the next one.
    for (int field = 1; field < 4; field++) begin
      pose.send(sets[field]);
      monitor.add_field(sets[field]);
      stop_link();
      wait_groups(0, longint'(field - 1) * field_groups + 1, 1700000.0);
      note($sformatf("field %0d started", field - 1));
      resume_link();
      if (field < 3) begin
        lose_field_rows(field);
      end else begin
        wait_ns(200.0);
        for (int row = 0; row < 6; row++)
          send_row(0, 3, 0, row);
      end
    end
    stop_link();
    wait_groups(0, 3 * field_groups, 1700000.0);
    note("fields 0 to 2 done");
    wait_groups(0, 3 * field_groups + 2 * GROUPS, 20000.0);
    resume_link();
    read_top(status);
    check_lost_rows(status, 3 * PLANE_SIZE);
    if (status.dropped < 3)
      fail($sformatf("dropped_packets %0d, expected the three row packets that found no slot", status.dropped));
  endtask

  // Eye 0 alone, with fields that need rows 1,898 to 2,047 only. Field 1 is
  // lost on the link, so its plane never takes its tag. The first row header
  // of field 2 must end field 1, whose rows are then all lost, and take
  // field 2's plane.
  task automatic run_lost_field();
    field_set_t sets [3];
    top_status_t status;
    longint field_groups = longint'(PLANE_SIZE) * GROUPS;
    int first;
    int last;
    int expected_lost;

    watchdog_ns = 2000000.0;
    configure_lanes(1414, 20.0);
    bring_up();
    for (int field = 0; field < 3; field++)
      sets[field] = make_set(0, field, 0, 3.25, 1.0, 0.0, 1899.5, 0.0, 0.9375, 0.0);
    needed_rows(sets[0].coef, 0, 0, first, last);
    note($sformatf("needed rows %0d to %0d", first, last));
    start_fields(2'b01, sets[0], sets[0], vectors_zero, 0);
    pose.send(sets[1]);
    monitor.add_field(sets[1]);

    // one row every 194 column periods (485 ns)
    for (int row = first; row <= last; row++) begin
      send_row(0, 0, 0, row);
      host.pause(64);
    end
    stop_link();
    wait_groups(0, field_groups, 1000000.0);
    note("field 0 done");

    // While field 1 is output, field 2's plane holds its first 16 rows and
    // the next four find no slot.
    resume_link();
    pose.send(sets[2]);
    monitor.add_field(sets[2]);
    wait_ns(200.0);
    for (int row = first; row < first + 20; row++) begin
      send_row(0, 2, 0, row);
      if (row >= first + 16)
        monitor.set_row(0, 2, 0, row, LOST);
      host.pause(64);
    end
    stop_link();
    read_top(status);
    wait_groups(0, field_groups + 1, 40000.0);
    note("field 1 started");
    wait_groups(0, 2 * field_groups, 1000000.0);
    note("field 1 done");

    // Output rows 0 to 17 read rows up to 1,917 only.
    wait_groups(0, 2 * field_groups + 18 * GROUPS, 40000.0);
    resume_link();
    read_top(status);
    expected_lost = last - first + 1 + 4;
    if (status.lost_rows != expected_lost || status.dropped != 4)
      fail($sformatf("lost_rows %0d and dropped_packets %0d, expected %0d and 4", status.lost_rows, status.dropped,
                     expected_lost));
    // output rows 157 on read row 2047: the tail rule's flag alone
    if (status.warp_status != 16'h0020)
      fail($sformatf("warp_status 0x%04h, expected 0x0020 (eye 0's tail rule alone)", status.warp_status));
  endtask

  // Both eyes, with fields that need rows 0 to 3 only. A long output stall
  // while field 0 is output lets field 2's rows arrive before field 2's sets
  // reach the scheduler, so they are dropped and field 2's planes never take
  // their tags. The first row headers of field 3 must end field 2, whose
  // rows are then all lost, and start field 3.
  task automatic run_stall_fields();
    field_set_t sets [2][4];
    top_status_t status;
    longint field_groups = longint'(PLANE_SIZE) * GROUPS;
    int first;
    int last;
    longint stall_start;

    watchdog_ns = 3700000.0;
    configure_lanes(1515, 20.0);
    bring_up();
    for (int eye = 0; eye < 2; eye++)
      for (int field = 0; field < 4; field++)
        sets[eye][field] = make_set(eye, field, 0, 3.25 + 2.0 * eye, 1.0, 0.0, 1.5 + 0.25 * eye, 0.0, 0.0, 0.0);
    needed_rows(sets[0][0].coef, 0, 0, first, last);
    note($sformatf("needed rows %0d to %0d", first, last));
    start_fields(2'b11, sets[0][0], sets[1][0], vectors_zero, 0);
    for (int eye = 0; eye < 2; eye++) begin
      pose.send(sets[eye][1]);
      monitor.add_field(sets[eye][1]);
    end
    for (int row = first; row <= last; row++)
      for (int eye = 0; eye < 2; eye++)
        send_row(eye, 0, 0, row);
    wait_groups(0, 2 * GROUPS);
    wait_groups(1, 2 * GROUPS);

    // Eye 0's set of field 2 is taken at the port and waits there, since
    // field 1's set is still the next one, and eye 1's set waits behind it.
    @(posedge core_clk);
    ready_hold_low = 1'b1;
    stall_start = monitor.cycle;
    for (int row = first; row <= last; row++)
      for (int eye = 0; eye < 2; eye++)
        send_row(eye, 1, 0, row);
    pose.send(sets[0][2]);
    monitor.add_field(sets[0][2]);
    pose.offer(sets[1][2]);
    monitor.add_field(sets[1][2]);
    wait_ns(3000.0);
    if (pose.waiting() != 2)
      fail($sformatf("%0d pose beats wait during the stall, expected eye 1's two", pose.waiting()));
    for (int row = first; row <= last; row++)
      for (int eye = 0; eye < 2; eye++)
        void'(host.send_row(eye, 2, 0, row, 1'b0, -1));
    while (monitor.cycle < stall_start + 6000)
      @(posedge core_clk);
    ready_hold_low = 1'b0;
    stop_link();
    for (int field = 1; field <= 2; field++) begin
      wait_groups(0, field * field_groups, 1300000.0);
      wait_groups(1, field * field_groups, 20000.0);
      note($sformatf("field %0d done", field - 1));
    end

    resume_link();
    for (int eye = 0; eye < 2; eye++) begin
      pose.send(sets[eye][3]);
      monitor.add_field(sets[eye][3]);
    end
    wait_ns(200.0);
    for (int row = first; row <= last; row++)
      for (int eye = 0; eye < 2; eye++)
        send_row(eye, 3, 0, row);
    stop_link();
    read_top(status);
    wait_groups(0, 2 * field_groups + 1, 40000.0);
    wait_groups(1, 2 * field_groups + 1, 40000.0);
    note("field 2 started");
    wait_groups(0, 3 * field_groups, 1300000.0);
    wait_groups(1, 3 * field_groups, 20000.0);
    note("field 2 done");
    wait_groups(0, 3 * field_groups + 2 * GROUPS, 20000.0);
    wait_groups(1, 3 * field_groups + 2 * GROUPS, 20000.0);
    resume_link();
    read_top(status);
    if (status.lost_rows != 2 * (last - first + 1) || status.dropped != 2 * (last - first + 1))
      fail($sformatf("lost_rows %0d and dropped_packets %0d, expected %0d each", status.lost_rows, status.dropped,
                     2 * (last - first + 1)));
    check_field_flags(16'(status.warp_status), sets[0][0], sets[1][0]);
  endtask

  // largest b0 for which no output row above the bottom tile row reads row 2047
  function automatic longint tail_bound_b0(input coef_t coef, input longint mvy_max);
    longint high_x = (coef.b1 > 0) ? 2047 : 0;
    longint rest = coef.b1 * high_x + coef.b2 * TAIL_ROW + coef.t * mvy_max;
    return floor_div(2045 * 262144 - 2049 - rest, 64);
  endfunction

  // smallest b0 whose top row is at least -8
  function automatic longint offset_bound_b0(input coef_t coef, input longint mvy_min);
    longint low_x = (coef.b1 > 0) ? 0 : 2047;
    longint rest = coef.b1 * low_x + coef.t * mvy_min;
    return -floor_div(8 * 262144 + rest, 64);
  endfunction

  // Both eyes' field 0 is at the tail rule's bound, so its last 128 output
  // rows wait on row 2047. Field 1 is at the offset rule's bound with the
  // smallest scale, so its released mark stays at its first row for 11
  // output rows. The host sends both fields at the link rate with the least
  // gap between them (Specification, Field pacing). +tail_gap_ns and
  // +tail_extra_rows (rows added to field 0's b0) measure the margin.
  task automatic run_tail();
    field_set_t first [2];
    field_set_t second [2];
    field_set_t beyond [2];
    top_status_t status;
    longint mvy_low;
    longint mvy_high;
    longint field_groups = longint'(PLANE_SIZE) * GROUPS;
    logic [15:0] expected;
    logic [1:0] ended = '0;
    real gap_ns;
    real extra_rows;
    int gap_columns;
    int last_packet;

    if (!$value$plusargs("tail_gap_ns=%f", gap_ns))
      gap_ns = 64000.0;
    if (!$value$plusargs("tail_extra_rows=%f", extra_rows))
      extra_rows = 0.0;
    watchdog_ns = 1700000.0;
    configure_lanes(1414, 20.0);
    bring_up();
    monitor.vectors[0] = vectors_small;
    monitor.mvy_range(0, mvy_low, mvy_high);
    first[0] = make_set(0, 0, 0, 3.25, 1.0, 0.0, 0.0, 0.003, 17.0 / 16.0, 0.25);
    first[1] = make_set(1, 0, 0, 5.25, 1.0, 0.0, 0.0, -0.003, 15.0 / 16.0, 0.25);
    second[0] = make_set(0, 1, 0, 3.25, 1.0, 0.0, 0.0, 0.003, 15.0 / 16.0, 0.25);
    second[1] = make_set(1, 1, 0, 5.25, 1.0, 0.0, 0.0, -0.003, 15.0 / 16.0, 0.25);
    for (int eye = 0; eye < 2; eye++) begin
      first[eye].coef.b0 = tail_bound_b0(first[eye].coef, mvy_high);
      second[eye].coef.b0 = offset_bound_b0(second[eye].coef, mvy_low);
    end

    // eye 0 past the bound at 17/16 and +32 rows, eye 1 by one unit of b0
    beyond[0] = make_set(0, 2, 0, 0.0, 1.0, 0.0, 32.0, 0.0, 17.0 / 16.0, 0.0);
    beyond[1] = first[1];
    beyond[1].field = 2;
    beyond[1].coef.b0 += 1;
    for (int eye = 0; eye < 2; eye++) begin
      if (monitor.expected_field_flags(first[eye]) != 0 || monitor.expected_field_flags(second[eye]) != 0 ||
          monitor.expected_field_flags(beyond[eye]) != 6'b100000)
        fail($sformatf("eye %0d: the bench's sets give field flags %06b, %06b and %06b", eye,
                       monitor.expected_field_flags(first[eye]), monitor.expected_field_flags(second[eye]),
                       monitor.expected_field_flags(beyond[eye])));
      first[eye].coef.b0 += q12_12(extra_rows);
      note($sformatf("eye %0d: field 0 b0 %0d, field 1 b0 %0d (units of 2^-12 rows)", eye, first[eye].coef.b0,
                     second[eye].coef.b0));
    end

    start_fields(2'b11, first[0], first[1], vectors_small, 0);
    for (int eye = 0; eye < 2; eye++) begin
      pose.send(second[eye]);
      monitor.add_field(second[eye]);
    end
    feed_rows(2'b11, 0, 0, 0, 2047);
    last_packet = host.packets.size() - 1;
    gap_columns = int'($ceil(gap_ns / host.column_period_ns)) - 1;
    host.pause(gap_columns);
    fork
      feed_rows(2'b11, 1, 0, 0, 63);
    join_none
    while ((!ended[0] || !ended[1]) && $realtime / 1ns < 1500000.0) begin
      @(posedge core_clk);
      for (int eye = 0; eye < 2; eye++)
        if (!ended[eye] && monitor.groups[eye] >= field_groups) begin
          ended[eye] = 1'b1;
          note($sformatf("eye %0d: field 0 ends %0.0f ns after its last row", eye,
                         $realtime / 1ns - host.packets[last_packet - 1 + eye].finish_ns));
        end
    end
    for (int eye = 0; eye < 2; eye++)
      wait_groups(eye, field_groups + 60 * GROUPS, 200000.0);
    note($sformatf("gap from field 0's last payload column to field 1's first header %0.0f ns",
                   host.packets[last_packet + 2].start_ns - host.packets[last_packet].finish_ns));
    read_top(status);
    if (status.lost_rows != 0 || status.dropped != 0)
      fail($sformatf("lost_rows %0d and dropped_packets %0d over two supported fields at the least gap",
                     status.lost_rows, status.dropped));
    check_field_flags(16'(status.warp_status), first[0], first[1]);

    for (int eye = 0; eye < 2; eye++)
      pose.send(beyond[eye]);
    wait_ns(600.0);
    read_top(status);
    expected = {2'b00, monitor.expected_field_flags(first[1]) | monitor.expected_field_flags(beyond[1]), 2'b00,
                monitor.expected_field_flags(first[0]) | monitor.expected_field_flags(beyond[0])};
    if (16'(status.warp_status) != expected)
      fail($sformatf("warp_status 0x%04h after a set past the tail bound for each eye, expected 0x%04h",
                     status.warp_status, expected));
  endtask

  // the reference model's case
  task automatic run_model();
    logic [31:0] words [0:8191];
    field_set_t  sets [2];
    logic [31:0] vectors [128];
    int          points;
    int          last_row;
    int          index;

    watchdog_ns = 40000.0;
    for (int i = 0; i < 8192; i++)
      words[i] = 32'hDEAD_0000;
    $readmemh("tests/cases/model_case.memh", words);
    if (words[0] != 32'h5752_504D) begin
      fail($sformatf("tests/cases/model_case.memh missing or without its magic word (0x%08h)", words[0]));
      return;
    end
    points = int'(words[146]);
    if (points <= 0 || 147 + 2 * points > 8192) begin
      fail($sformatf("model case lists %0d points", points));
      return;
    end
    for (int eye = 0; eye < 2; eye++) begin
      index = 2 + 8 * eye;
      sets[eye].eye = eye;
      sets[eye].coef.a0 = sign_extend(longint'(words[index]), 24);
      sets[eye].coef.a1 = sign_extend(longint'(words[index + 1]), 20);
      sets[eye].coef.a2 = sign_extend(longint'(words[index + 2]), 20);
      sets[eye].coef.b0 = sign_extend(longint'(words[index + 3]), 24);
      sets[eye].coef.b1 = sign_extend(longint'(words[index + 4]), 20);
      sets[eye].coef.b2 = sign_extend(longint'(words[index + 5]), 20);
      sets[eye].coef.t = longint'(words[index + 6][11:0]);
      sets[eye].field = int'(words[index + 7][3:1]);
      sets[eye].parity = int'(words[index + 7][0]);
    end
    for (int tile = 0; tile < 128; tile++)
      vectors[tile] = words[18 + tile];
    monitor.clear_points();
    last_row = 0;
    for (int p = 0; p < points; p++) begin
      logic [31:0] location = words[147 + 2 * p];
      monitor.add_point(int'(location[31]), int'(location[26:16]), int'(location[10:0]),
                        words[148 + 2 * p][7:0]);
      if (int'(location[26:16]) > last_row)
        last_row = int'(location[26:16]);
    end

    configure_lanes(1212, 20.0);
    bring_up();
    if (monitor.taps != 0 && int'(words[1]) != monitor.taps)
      fail($sformatf("model case is for H_TAPS %0d, the design has %0d", words[1], monitor.taps));
    start_fields(2'b11, sets[0], sets[1], vectors, 0);
    fork
      feed_rows(2'b11, 0, 0, 0, 2047);
    join_none
    wait_groups(0, (last_row + 1) * 256);
    wait_groups(1, (last_row + 1) * 256);
    if (int'(words[1]) != monitor.taps)
      fail($sformatf("model case is for H_TAPS %0d, the design has %0d", words[1], monitor.taps));
    monitor.check_points();
  endtask

  // run selection
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    note($sformatf("test %s, core period %0.3f ns", test, core_period_ns));
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "resets": run_resets();
      "offsets": run_offsets();
      "one_eye": run_one_eye();
      "motion": run_motion();
      "shift_rows": run_shift_rows();
      "realign": run_realign();
      "alignment": run_alignment();
      "stall": run_stall();
      "errors": run_errors();
      "config": run_config();
      "model": run_model();
      "fields": run_fields();
      "lost_field": run_lost_field();
      "stall_fields": run_stall_fields();
      "tail": run_tail();
      "saturation": run_saturation();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
