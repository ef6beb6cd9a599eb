module warp_lane #(
  parameter int H_TAPS = warp_pkg::HORIZONTAL_TAPS
) (
  input  logic          lane_rclk,
  input  logic          lane_rst_n,
  input  logic [19:0]   lane_data,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic          scan_in,
  output logic          scan_out,
  output logic [5:0]    dsk_wptr_gray,
  input  logic          dsk_pop,
  output logic [18:0]   dsk_word,
  output logic          dsk_flush,
  input  logic          dsk_flush_req,
  output logic          dsk_lock,
  input  logic          fld_load,
  input  logic          fld_eye,
  input  logic [39:0]   fld_step,
  input  logic          grp_valid,
  input  logic          grp_eye,
  input  logic [33:0]   grp_u,
  input  logic [33:0]   grp_v,
  input  logic [10:0]   grp_row_base,
  input  logic [6:0]    grp_word_base,
  input  logic [3:0]    grp_lost,
  input  logic          grp_last,
  input  logic [2:0]    grp_lane_id,
  input  logic [1023:0] win_data,
  output logic          smp_valid,
  output logic [7:0]    smp_data,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_frame
);

  // clocks, scan_clk in the shift mode
  logic core_clock;
  logic lane_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clock)
  );

  clock_mux u_lane_clock_mux (
    .func_clk  (lane_rclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (lane_clock)
  );

  clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (ring_clock)
  );

  // resets
  logic core_reset_n;
  logic lane_reset_n;
  logic ring_reset_n;
  logic ring_core_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_lane_reset_sync (
    .clk         (lane_clock),
    .rst_n_async (lane_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (lane_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_reset_n)
  );

  // the core reset in ring_clk returns the master copies to their defaults
  reset_sync u_ring_core_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_core_reset_n)
  );

  // link
  lane_link #(
    .H_TAPS (H_TAPS)
  ) u_lane_link (
    .lane_clk        (lane_clock),
    .lane_rst_n      (lane_reset_n),
    .lane_data       (lane_data),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_reset_n),
    .ring_core_rst_n (ring_core_reset_n),
    .scan_en         (scan_en),
    .lane_id         (grp_lane_id),
    .dsk_wptr_gray   (dsk_wptr_gray),
    .dsk_pop         (dsk_pop),
    .dsk_word        (dsk_word),
    .dsk_flush       (dsk_flush),
    .dsk_flush_req   (dsk_flush_req),
    .dsk_lock        (dsk_lock),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

  // sample datapath
  lane_datapath #(
    .H_TAPS (H_TAPS)
  ) u_lane_datapath (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .lane_id       (grp_lane_id),
    .fld_load      (fld_load),
    .fld_eye       (fld_eye),
    .fld_step      (fld_step),
    .grp_valid     (grp_valid),
    .grp_eye       (grp_eye),
    .grp_u         (grp_u),
    .grp_v         (grp_v),
    .grp_row_base  (grp_row_base),
    .grp_word_base (grp_word_base),
    .grp_lost      (grp_lost),
    .grp_last      (grp_last),
    .win_data      (win_data),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data)
  );

  // the chain is stitched after synthesis
  assign scan_out = 1'b0;

endmodule
