module warp_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_rclk_0,
  input  logic        lane_rst_n_0,
  input  logic [19:0] lane_data_0,
  input  logic        lane_rclk_1,
  input  logic        lane_rst_n_1,
  input  logic [19:0] lane_data_1,
  input  logic        lane_rclk_2,
  input  logic        lane_rst_n_2,
  input  logic [19:0] lane_data_2,
  input  logic        lane_rclk_3,
  input  logic        lane_rst_n_3,
  input  logic [19:0] lane_data_3,
  input  logic        lane_rclk_4,
  input  logic        lane_rst_n_4,
  input  logic [19:0] lane_data_4,
  input  logic        lane_rclk_5,
  input  logic        lane_rst_n_5,
  input  logic [19:0] lane_data_5,
  input  logic        lane_rclk_6,
  input  logic        lane_rst_n_6,
  input  logic [19:0] lane_data_6,
  input  logic        lane_rclk_7,
  input  logic        lane_rst_n_7,
  input  logic [19:0] lane_data_7,
  input  logic        pose_valid,
  input  logic [95:0] pose_data,
  output logic        pose_ready,
  output logic        sample_valid,
  output logic [63:0] sample_data,
  output logic        sample_eye,
  output logic        sample_sol,
  output logic        sample_sof,
  input  logic        sample_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic       core_reset_n;
  logic [7:0] pop;
  logic [7:0] flush;
  logic [7:0] lane_valid;
  logic       group_valid;

  always_ff @(posedge core_clk) core_reset_n <= core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) group_valid <= 1'b0;
    else group_valid <= ~group_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) pop <= '0;
    else pop <= ~flush;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) sample_valid <= 1'b0;
    else sample_valid <= &lane_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) ring_out_frame <= 1'b0;
    else ring_out_frame <= ring_in_frame;
  end

  assign pose_ready = core_reset_n;
  assign sample_data = '0;
  assign sample_eye = 1'b0;
  assign sample_sol = 1'b0;
  assign sample_sof = 1'b0;
  assign ring_out_data = ring_in_data;
  assign scan_out = scan_in;

  warp_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .dsk_pop       (pop[0]),
    .dsk_flush_req (1'b0),
    .grp_valid     (group_valid),
    .fld_load      (1'b0),
    .dsk_flush     (flush[0]),
    .smp_valid     (lane_valid[0])
  );

  warp_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .dsk_pop       (pop[1]),
    .dsk_flush_req (1'b0),
    .grp_valid     (group_valid),
    .fld_load      (1'b0),
    .dsk_flush     (flush[1]),
    .smp_valid     (lane_valid[1])
  );

  warp_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .dsk_pop       (pop[2]),
    .dsk_flush_req (1'b0),
    .grp_valid     (group_valid),
    .fld_load      (1'b0),
    .dsk_flush     (flush[2]),
    .smp_valid     (lane_valid[2])
  );

  warp_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .dsk_pop       (pop[3]),
    .dsk_flush_req (1'b0),
    .grp_valid     (group_valid),
    .fld_load      (1'b0),
    .dsk_flush     (flush[3]),
    .smp_valid     (lane_valid[3])
  );

  warp_lane u_lane4 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .dsk_pop       (pop[4]),
    .dsk_flush_req (1'b0),
    .grp_valid     (group_valid),
    .fld_load      (1'b0),
    .dsk_flush     (flush[4]),
    .smp_valid     (lane_valid[4])
  );

  warp_lane u_lane5 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .dsk_pop       (pop[5]),
    .dsk_flush_req (1'b0),
    .grp_valid     (group_valid),
    .fld_load      (1'b0),
    .dsk_flush     (flush[5]),
    .smp_valid     (lane_valid[5])
  );

  warp_lane u_lane6 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .dsk_pop       (pop[6]),
    .dsk_flush_req (1'b0),
    .grp_valid     (group_valid),
    .fld_load      (1'b0),
    .dsk_flush     (flush[6]),
    .smp_valid     (lane_valid[6])
  );

  warp_lane u_lane7 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .dsk_pop       (pop[7]),
    .dsk_flush_req (1'b0),
    .grp_valid     (group_valid),
    .fld_load      (1'b0),
    .dsk_flush     (flush[7]),
    .smp_valid     (lane_valid[7])
  );

endmodule
