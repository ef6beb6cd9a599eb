module warp_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lane_rclk_0,
  input  logic         lane_rst_n_0,
  input  logic [19:0]  lane_data_0,

  input  logic         lane_rclk_1,
  input  logic         lane_rst_n_1,
  input  logic [19:0]  lane_data_1,

  input  logic         lane_rclk_2,
  input  logic         lane_rst_n_2,
  input  logic [19:0]  lane_data_2,

  input  logic         lane_rclk_3,
  input  logic         lane_rst_n_3,
  input  logic [19:0]  lane_data_3,

  input  logic         lane_rclk_4,
  input  logic         lane_rst_n_4,
  input  logic [19:0]  lane_data_4,

  input  logic         lane_rclk_5,
  input  logic         lane_rst_n_5,
  input  logic [19:0]  lane_data_5,

  input  logic         lane_rclk_6,
  input  logic         lane_rst_n_6,
  input  logic [19:0]  lane_data_6,

  input  logic         lane_rclk_7,
  input  logic         lane_rst_n_7,
  input  logic [19:0]  lane_data_7,

  input  logic         pose_valid,
  input  logic [95:0]  pose_data,
  output logic         pose_ready,

  output logic         sample_valid,
  output logic [63:0]  sample_data,
  output logic         sample_eye,
  output logic         sample_sol,
  output logic         sample_sof,
  input  logic         sample_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int H_TAPS = warp_pkg::HORIZONTAL_TAPS;

  // clocks, scan_clk in the shift mode
  logic core_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (ring_clock)
  );

  // resets
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_core_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_reset_n)
  );

  reset_sync u_ring_core_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_core_reset_n)
  );

  // the link and the pose port wait for the first load of core_config after a
  // core reset, so that neither takes a transfer with a stale working copy
  logic [15:0] core_config;
  logic        core_config_loaded;

  // reset copies, one for each unit of the core domain (see reset_copy)
  localparam int CORE_RESET_COPIES = 10;
  localparam int RESET_DESKEW = 0;
  localparam int RESET_PARSER = 1;
  localparam int RESET_STRIP = 2;
  localparam int RESET_MV = 3;
  localparam int RESET_POSE = 4;
  localparam int RESET_SCHEDULER = 5;
  localparam int RESET_BAND = 6;
  localparam int RESET_BANKS = 7;
  localparam int RESET_COLLECTOR = 8;
  localparam int RESET_REGS = 9;
  logic [CORE_RESET_COPIES-1:0] core_unit_reset_n;

  for (genvar copy = 0; copy < CORE_RESET_COPIES; copy++) begin : g_core_reset
    reset_copy u_copy (
      .clk      (core_clock),
      .rst_n_in (core_reset_n),
      .rst_n    (core_unit_reset_n[copy])
    );
  end

  logic deskew_run_n;
  logic pose_run_n;

  assign deskew_run_n = core_unit_reset_n[RESET_DESKEW] && core_config_loaded;
  assign pose_run_n = core_unit_reset_n[RESET_POSE] && core_config_loaded;

  // partitions
  logic [7:0][5:0]   dsk_wptr_gray;
  logic [7:0]        dsk_pop;
  logic [7:0][18:0]  dsk_word;
  logic [7:0]        dsk_flush;
  logic [7:0]        dsk_flush_req;
  logic [7:0]        dsk_lock;
  logic [8:0][7:0]   ring_data;
  logic [8:0]        ring_frame;
  logic [7:0]        smp_valid;
  logic [7:0][7:0]   smp_data;

  logic              fld_load;
  logic              fld_eye;
  logic [39:0]       fld_step;
  logic              grp_valid;
  logic              grp_eye;
  logic [33:0]       grp_u;
  logic [33:0]       grp_v;
  logic [10:0]       grp_row_base;
  logic [6:0]        grp_word_base;
  logic [3:0]        grp_lost;
  logic              grp_last;

  logic              announce_west_fld_load;
  logic              announce_west_fld_eye;
  logic [39:0]       announce_west_fld_step;
  logic              announce_west_grp_valid;
  logic              announce_west_grp_eye;
  logic [33:0]       announce_west_grp_u;
  logic [33:0]       announce_west_grp_v;
  logic [10:0]       announce_west_grp_row_base;
  logic [6:0]        announce_west_grp_word_base;
  logic [3:0]        announce_west_grp_lost;
  logic              announce_west_grp_last;
  logic              announce_east_fld_load;
  logic              announce_east_fld_eye;
  logic [39:0]       announce_east_fld_step;
  logic              announce_east_grp_valid;
  logic              announce_east_grp_eye;
  logic [33:0]       announce_east_grp_u;
  logic [33:0]       announce_east_grp_v;
  logic [10:0]       announce_east_grp_row_base;
  logic [6:0]        announce_east_grp_word_base;
  logic [3:0]        announce_east_grp_lost;
  logic              announce_east_grp_last;
  logic [1023:0]     window_west;
  logic [1023:0]     window_east;

  warp_lane u_lane0 (
    .lane_rclk      (lane_rclk_0),
    .lane_rst_n     (lane_rst_n_0),
    .lane_data      (lane_data_0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0]),
    .dsk_wptr_gray  (dsk_wptr_gray[0]),
    .dsk_pop        (dsk_pop[0]),
    .dsk_word       (dsk_word[0]),
    .dsk_flush      (dsk_flush[0]),
    .dsk_flush_req  (dsk_flush_req[0]),
    .dsk_lock       (dsk_lock[0]),
    .fld_load       (announce_west_fld_load),
    .fld_eye        (announce_west_fld_eye),
    .fld_step       (announce_west_fld_step),
    .grp_valid      (announce_west_grp_valid),
    .grp_eye        (announce_west_grp_eye),
    .grp_u          (announce_west_grp_u),
    .grp_v          (announce_west_grp_v),
    .grp_row_base   (announce_west_grp_row_base),
    .grp_word_base  (announce_west_grp_word_base),
    .grp_lost       (announce_west_grp_lost),
    .grp_last       (announce_west_grp_last),
    .grp_lane_id    (3'd0),
    .win_data       (window_west),
    .smp_valid      (smp_valid[0]),
    .smp_data       (smp_data[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1])
  );

  warp_lane u_lane1 (
    .lane_rclk      (lane_rclk_1),
    .lane_rst_n     (lane_rst_n_1),
    .lane_data      (lane_data_1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1]),
    .dsk_wptr_gray  (dsk_wptr_gray[1]),
    .dsk_pop        (dsk_pop[1]),
    .dsk_word       (dsk_word[1]),
    .dsk_flush      (dsk_flush[1]),
    .dsk_flush_req  (dsk_flush_req[1]),
    .dsk_lock       (dsk_lock[1]),
    .fld_load       (announce_west_fld_load),
    .fld_eye        (announce_west_fld_eye),
    .fld_step       (announce_west_fld_step),
    .grp_valid      (announce_west_grp_valid),
    .grp_eye        (announce_west_grp_eye),
    .grp_u          (announce_west_grp_u),
    .grp_v          (announce_west_grp_v),
    .grp_row_base   (announce_west_grp_row_base),
    .grp_word_base  (announce_west_grp_word_base),
    .grp_lost       (announce_west_grp_lost),
    .grp_last       (announce_west_grp_last),
    .grp_lane_id    (3'd1),
    .win_data       (window_west),
    .smp_valid      (smp_valid[1]),
    .smp_data       (smp_data[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2])
  );

  warp_lane u_lane2 (
    .lane_rclk      (lane_rclk_2),
    .lane_rst_n     (lane_rst_n_2),
    .lane_data      (lane_data_2),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2]),
    .dsk_wptr_gray  (dsk_wptr_gray[2]),
    .dsk_pop        (dsk_pop[2]),
    .dsk_word       (dsk_word[2]),
    .dsk_flush      (dsk_flush[2]),
    .dsk_flush_req  (dsk_flush_req[2]),
    .dsk_lock       (dsk_lock[2]),
    .fld_load       (announce_west_fld_load),
    .fld_eye        (announce_west_fld_eye),
    .fld_step       (announce_west_fld_step),
    .grp_valid      (announce_west_grp_valid),
    .grp_eye        (announce_west_grp_eye),
    .grp_u          (announce_west_grp_u),
    .grp_v          (announce_west_grp_v),
    .grp_row_base   (announce_west_grp_row_base),
    .grp_word_base  (announce_west_grp_word_base),
    .grp_lost       (announce_west_grp_lost),
    .grp_last       (announce_west_grp_last),
    .grp_lane_id    (3'd2),
    .win_data       (window_west),
    .smp_valid      (smp_valid[2]),
    .smp_data       (smp_data[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3])
  );

  warp_lane u_lane3 (
    .lane_rclk      (lane_rclk_3),
    .lane_rst_n     (lane_rst_n_3),
    .lane_data      (lane_data_3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3]),
    .dsk_wptr_gray  (dsk_wptr_gray[3]),
    .dsk_pop        (dsk_pop[3]),
    .dsk_word       (dsk_word[3]),
    .dsk_flush      (dsk_flush[3]),
    .dsk_flush_req  (dsk_flush_req[3]),
    .dsk_lock       (dsk_lock[3]),
    .fld_load       (announce_west_fld_load),
    .fld_eye        (announce_west_fld_eye),
    .fld_step       (announce_west_fld_step),
    .grp_valid      (announce_west_grp_valid),
    .grp_eye        (announce_west_grp_eye),
    .grp_u          (announce_west_grp_u),
    .grp_v          (announce_west_grp_v),
    .grp_row_base   (announce_west_grp_row_base),
    .grp_word_base  (announce_west_grp_word_base),
    .grp_lost       (announce_west_grp_lost),
    .grp_last       (announce_west_grp_last),
    .grp_lane_id    (3'd3),
    .win_data       (window_west),
    .smp_valid      (smp_valid[3]),
    .smp_data       (smp_data[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4])
  );

  warp_lane u_lane4 (
    .lane_rclk      (lane_rclk_4),
    .lane_rst_n     (lane_rst_n_4),
    .lane_data      (lane_data_4),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4]),
    .dsk_wptr_gray  (dsk_wptr_gray[4]),
    .dsk_pop        (dsk_pop[4]),
    .dsk_word       (dsk_word[4]),
    .dsk_flush      (dsk_flush[4]),
    .dsk_flush_req  (dsk_flush_req[4]),
    .dsk_lock       (dsk_lock[4]),
    .fld_load       (announce_east_fld_load),
    .fld_eye        (announce_east_fld_eye),
    .fld_step       (announce_east_fld_step),
    .grp_valid      (announce_east_grp_valid),
    .grp_eye        (announce_east_grp_eye),
    .grp_u          (announce_east_grp_u),
    .grp_v          (announce_east_grp_v),
    .grp_row_base   (announce_east_grp_row_base),
    .grp_word_base  (announce_east_grp_word_base),
    .grp_lost       (announce_east_grp_lost),
    .grp_last       (announce_east_grp_last),
    .grp_lane_id    (3'd4),
    .win_data       (window_east),
    .smp_valid      (smp_valid[4]),
    .smp_data       (smp_data[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_frame  (ring_frame[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_frame (ring_frame[5])
  );

  warp_lane u_lane5 (
    .lane_rclk      (lane_rclk_5),
    .lane_rst_n     (lane_rst_n_5),
    .lane_data      (lane_data_5),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5]),
    .dsk_wptr_gray  (dsk_wptr_gray[5]),
    .dsk_pop        (dsk_pop[5]),
    .dsk_word       (dsk_word[5]),
    .dsk_flush      (dsk_flush[5]),
    .dsk_flush_req  (dsk_flush_req[5]),
    .dsk_lock       (dsk_lock[5]),
    .fld_load       (announce_east_fld_load),
    .fld_eye        (announce_east_fld_eye),
    .fld_step       (announce_east_fld_step),
    .grp_valid      (announce_east_grp_valid),
    .grp_eye        (announce_east_grp_eye),
    .grp_u          (announce_east_grp_u),
    .grp_v          (announce_east_grp_v),
    .grp_row_base   (announce_east_grp_row_base),
    .grp_word_base  (announce_east_grp_word_base),
    .grp_lost       (announce_east_grp_lost),
    .grp_last       (announce_east_grp_last),
    .grp_lane_id    (3'd5),
    .win_data       (window_east),
    .smp_valid      (smp_valid[5]),
    .smp_data       (smp_data[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_frame  (ring_frame[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_frame (ring_frame[6])
  );

  warp_lane u_lane6 (
    .lane_rclk      (lane_rclk_6),
    .lane_rst_n     (lane_rst_n_6),
    .lane_data      (lane_data_6),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (scan_out[6]),
    .dsk_wptr_gray  (dsk_wptr_gray[6]),
    .dsk_pop        (dsk_pop[6]),
    .dsk_word       (dsk_word[6]),
    .dsk_flush      (dsk_flush[6]),
    .dsk_flush_req  (dsk_flush_req[6]),
    .dsk_lock       (dsk_lock[6]),
    .fld_load       (announce_east_fld_load),
    .fld_eye        (announce_east_fld_eye),
    .fld_step       (announce_east_fld_step),
    .grp_valid      (announce_east_grp_valid),
    .grp_eye        (announce_east_grp_eye),
    .grp_u          (announce_east_grp_u),
    .grp_v          (announce_east_grp_v),
    .grp_row_base   (announce_east_grp_row_base),
    .grp_word_base  (announce_east_grp_word_base),
    .grp_lost       (announce_east_grp_lost),
    .grp_last       (announce_east_grp_last),
    .grp_lane_id    (3'd6),
    .win_data       (window_east),
    .smp_valid      (smp_valid[6]),
    .smp_data       (smp_data[6]),
    .ring_in_data   (ring_data[6]),
    .ring_in_frame  (ring_frame[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_frame (ring_frame[7])
  );

  warp_lane u_lane7 (
    .lane_rclk      (lane_rclk_7),
    .lane_rst_n     (lane_rst_n_7),
    .lane_data      (lane_data_7),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (scan_out[7]),
    .dsk_wptr_gray  (dsk_wptr_gray[7]),
    .dsk_pop        (dsk_pop[7]),
    .dsk_word       (dsk_word[7]),
    .dsk_flush      (dsk_flush[7]),
    .dsk_flush_req  (dsk_flush_req[7]),
    .dsk_lock       (dsk_lock[7]),
    .fld_load       (announce_east_fld_load),
    .fld_eye        (announce_east_fld_eye),
    .fld_step       (announce_east_fld_step),
    .grp_valid      (announce_east_grp_valid),
    .grp_eye        (announce_east_grp_eye),
    .grp_u          (announce_east_grp_u),
    .grp_v          (announce_east_grp_v),
    .grp_row_base   (announce_east_grp_row_base),
    .grp_word_base  (announce_east_grp_word_base),
    .grp_lost       (announce_east_grp_lost),
    .grp_last       (announce_east_grp_last),
    .grp_lane_id    (3'd7),
    .win_data       (window_east),
    .smp_valid      (smp_valid[7]),
    .smp_data       (smp_data[7]),
    .ring_in_data   (ring_data[7]),
    .ring_in_frame  (ring_frame[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_frame (ring_frame[8])
  );

  // link
  logic              col_valid;
  logic [127:0]      col_data;
  logic [15:0]       col_k;
  logic              col_err;
  logic              col_first;
  logic              aligned;
  logic              realign_pulse;

  deskew_control u_deskew_control (
    .clk            (core_clock),
    .rst_n          (deskew_run_n),
    .lane_wptr_gray (dsk_wptr_gray),
    .lane_pop       (dsk_pop),
    .lane_word      (dsk_word),
    .lane_flush     (dsk_flush),
    .lane_flush_req (dsk_flush_req),
    .lane_lock      (dsk_lock),
    .skew_window    (core_config[5:0]),
    .col_valid      (col_valid),
    .col_data       (col_data),
    .col_k          (col_k),
    .col_err        (col_err),
    .col_first      (col_first),
    .aligned        (aligned),
    .realign_pulse  (realign_pulse)
  );

  logic              pkt_start;
  logic [1:0]        pkt_type;
  logic              pkt_eye;
  logic [1:0]        pkt_color;
  logic [2:0]        pkt_field;
  logic              pkt_parity;
  logic [10:0]       pkt_row;
  logic              pay_valid;
  logic [6:0]        pay_index;
  logic [127:0]      pay_data;
  logic              pkt_end;
  logic              pkt_good;
  logic              hdr_good;
  logic              header_error_pulse;

  packet_parser u_packet_parser (
    .clk                (core_clock),
    .rst_n              (core_unit_reset_n[RESET_PARSER]),
    .col_valid          (col_valid),
    .col_data           (col_data),
    .col_k              (col_k),
    .col_err            (col_err),
    .col_first          (col_first),
    .pkt_start          (pkt_start),
    .pkt_type           (pkt_type),
    .pkt_eye            (pkt_eye),
    .pkt_color          (pkt_color),
    .pkt_field          (pkt_field),
    .pkt_parity         (pkt_parity),
    .pkt_row            (pkt_row),
    .pay_valid          (pay_valid),
    .pay_index          (pay_index),
    .pay_data           (pay_data),
    .pkt_end            (pkt_end),
    .pkt_good           (pkt_good),
    .hdr_good           (hdr_good),
    .header_error_pulse (header_error_pulse)
  );

  // strip
  logic              wr_req;
  logic [2:0]        wr_plane;
  logic [2:0]        wr_bank;
  logic [7:0]        wr_addr;
  logic [127:0]      wr_data;
  logic              wr_grant;
  logic              wr_urgent;
  logic [1:0]        need_valid;
  logic [1:0][3:0]   need_tag;
  logic [1:0][10:0]  need_lo;
  logic [1:0][10:0]  need_hi;
  logic [1:0]        field_valid;
  logic [1:0][3:0]   field_tag;
  logic [1:0][10:0]  field_lo;
  logic [1:0][10:0]  field_hi;
  logic [5:0][3:0]   mark_tag;
  logic [5:0][11:0]  mark_rel;
  logic [5:0][11:0]  mark_wr;
  logic [5:0][15:0]  mark_lost;
  logic [5:0]        mark_done;
  logic              rel_update;
  logic [2:0]        rel_plane;
  logic [11:0]       rel_value;
  logic              field_done;
  logic [2:0]        done_plane;
  logic              lost_row_pulse;
  logic              dropped_pulse;

  strip_writer u_strip_writer (
    .clk                (core_clock),
    .rst_n              (core_unit_reset_n[RESET_STRIP]),
    .scan_en            (scan_en),
    .pkt_start          (pkt_start),
    .pkt_type           (pkt_type),
    .pkt_eye            (pkt_eye),
    .pkt_color          (pkt_color),
    .pkt_field          (pkt_field),
    .pkt_parity         (pkt_parity),
    .pkt_row            (pkt_row),
    .pay_valid          (pay_valid),
    .pay_index          (pay_index),
    .pay_data           (pay_data),
    .pkt_end            (pkt_end),
    .pkt_good           (pkt_good),
    .hdr_good           (hdr_good),
    .header_error_pulse (header_error_pulse),
    .wr_req             (wr_req),
    .wr_plane           (wr_plane),
    .wr_bank            (wr_bank),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_grant           (wr_grant),
    .wr_urgent          (wr_urgent),
    .need_valid         (need_valid),
    .need_tag           (need_tag),
    .need_lo            (need_lo),
    .need_hi            (need_hi),
    .field_valid        (field_valid),
    .field_tag          (field_tag),
    .field_lo           (field_lo),
    .field_hi           (field_hi),
    .mark_tag           (mark_tag),
    .mark_rel           (mark_rel),
    .mark_wr            (mark_wr),
    .mark_lost          (mark_lost),
    .mark_done          (mark_done),
    .rel_update         (rel_update),
    .rel_plane          (rel_plane),
    .rel_value          (rel_value),
    .field_done         (field_done),
    .done_plane         (done_plane),
    .lost_row_pulse     (lost_row_pulse),
    .dropped_pulse      (dropped_pulse)
  );

  // motion vectors
  logic              mv_rd_en;
  logic              mv_rd_parity;
  logic [6:0]        mv_rd_tile;
  logic [31:0]       mv_rd_data;
  logic [1:0][15:0]  mvy_min;
  logic [1:0][15:0]  mvy_max;
  logic [1:0]        mv_set_valid;
  logic              mv_error;

  mv_table u_mv_table (
    .clk        (core_clock),
    .rst_n      (core_unit_reset_n[RESET_MV]),
    .scan_en    (scan_en),
    .pkt_start  (pkt_start),
    .pkt_type   (pkt_type),
    .pkt_parity (pkt_parity),
    .pay_valid  (pay_valid),
    .pay_index  (pay_index),
    .pay_data   (pay_data),
    .pkt_end    (pkt_end),
    .pkt_good   (pkt_good),
    .rd_en      (mv_rd_en),
    .rd_parity  (mv_rd_parity),
    .rd_tile    (mv_rd_tile),
    .rd_data    (mv_rd_data),
    .mvy_min    (mvy_min),
    .mvy_max    (mvy_max),
    .set_valid  (mv_set_valid),
    .mv_error   (mv_error)
  );

  // pose sets
  logic              set_arrive;
  logic              set_eye;
  logic [1:0]        next_valid;
  logic [1:0][3:0]   next_tag;
  logic [1:0][139:0] next_coef;
  logic [1:0][139:0] cur_coef;
  logic [1:0]        set_take;
  logic [1:0]        set_discard;
  logic [1:0]        pose_drops_add;

  pose_buffer u_pose_buffer (
    .clk            (core_clock),
    .rst_n          (pose_run_n),
    .scan_en        (scan_en),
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

  // group schedule
  logic              rd_req;
  logic [2:0]        rd_plane;
  logic [10:0]       rd_row_base;
  logic [6:0]        rd_word_base;
  logic              meta_push;
  logic              meta_eye;
  logic              meta_sol;
  logic              meta_sof;
  logic              credit_return;
  logic [15:0]       warp_status;

  window_scheduler #(
    .H_TAPS (H_TAPS)
  ) u_window_scheduler (
    .clk           (core_clock),
    .rst_n         (core_unit_reset_n[RESET_SCHEDULER]),
    .scan_en       (scan_en),
    .set_arrive    (set_arrive),
    .set_eye       (set_eye),
    .next_valid    (next_valid),
    .next_tag      (next_tag),
    .next_coef     (next_coef),
    .cur_coef      (cur_coef),
    .set_take      (set_take),
    .set_discard   (set_discard),
    .mvy_min       (mvy_min),
    .mvy_max       (mvy_max),
    .mv_rd_en      (mv_rd_en),
    .mv_rd_parity  (mv_rd_parity),
    .mv_rd_tile    (mv_rd_tile),
    .mv_rd_data    (mv_rd_data),
    .need_valid    (need_valid),
    .need_tag      (need_tag),
    .need_lo       (need_lo),
    .need_hi       (need_hi),
    .field_valid   (field_valid),
    .field_tag     (field_tag),
    .field_lo      (field_lo),
    .field_hi      (field_hi),
    .mark_tag      (mark_tag),
    .mark_rel      (mark_rel),
    .mark_wr       (mark_wr),
    .mark_lost     (mark_lost),
    .mark_done     (mark_done),
    .rel_update    (rel_update),
    .rel_plane     (rel_plane),
    .rel_value     (rel_value),
    .field_done    (field_done),
    .done_plane    (done_plane),
    .wr_urgent     (wr_urgent),
    .wr_plane      (wr_plane),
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
    .rd_req        (rd_req),
    .rd_plane      (rd_plane),
    .rd_row_base   (rd_row_base),
    .rd_word_base  (rd_word_base),
    .meta_push     (meta_push),
    .meta_eye      (meta_eye),
    .meta_sol      (meta_sol),
    .meta_sof      (meta_sof),
    .credit_return (credit_return),
    .warp_status   (warp_status)
  );

  // Announcement registers of the west and east halves, kept apart as the
  // window registers are. Each copy is placed at the middle of its half, so
  // the long leg is on the registers' inputs, which have the slack.
  (* keep *)
  always_ff @(posedge core_clock) begin
    if (!core_unit_reset_n[RESET_BAND]) begin
      announce_west_fld_load <= 1'b0;
      announce_west_grp_valid <= 1'b0;
      announce_east_fld_load <= 1'b0;
      announce_east_grp_valid <= 1'b0;
    end else begin
      announce_west_fld_load <= fld_load;
      announce_west_grp_valid <= grp_valid;
      announce_east_fld_load <= fld_load;
      announce_east_grp_valid <= grp_valid;
    end
  end

  // the announced values are read only with their valid bits
  (* keep *)
  always_ff @(posedge core_clock) begin
    announce_west_fld_eye <= fld_eye;
    announce_west_fld_step <= fld_step;
    announce_west_grp_eye <= grp_eye;
    announce_west_grp_u <= grp_u;
    announce_west_grp_v <= grp_v;
    announce_west_grp_row_base <= grp_row_base;
    announce_west_grp_word_base <= grp_word_base;
    announce_west_grp_lost <= grp_lost;
    announce_west_grp_last <= grp_last;
    announce_east_fld_eye <= fld_eye;
    announce_east_fld_step <= fld_step;
    announce_east_grp_eye <= grp_eye;
    announce_east_grp_u <= grp_u;
    announce_east_grp_v <= grp_v;
    announce_east_grp_row_base <= grp_row_base;
    announce_east_grp_word_base <= grp_word_base;
    announce_east_grp_lost <= grp_lost;
    announce_east_grp_last <= grp_last;
  end

  // banks
  logic              rd_grant;
  logic [1023:0]     win_data;
  logic [47:0]       bank_ce;
  logic [47:0]       bank_we;
  logic [47:0][7:0]  bank_addr;
  logic [127:0]      bank_wdata;

  bank_arbiter u_bank_arbiter (
    .rd_req       (rd_req),
    .rd_plane     (rd_plane),
    .rd_row_base  (rd_row_base),
    .rd_word_base (rd_word_base),
    .rd_grant     (rd_grant),
    .wr_req       (wr_req),
    .wr_plane     (wr_plane),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  bank_array u_bank_array (
    .clk        (core_clock),
    .rst_n      (core_unit_reset_n[RESET_BANKS]),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .rd_req     (rd_req),
    .rd_plane   (rd_plane),
    .win_data   (win_data)
  );

  // Window registers of the west half (u_lane0 to u_lane3) and the east half.
  // Both copies are kept, because synthesis would otherwise merge two flops
  // with the same input and undo the split.
  (* keep *)
  always_ff @(posedge core_clock) begin
    window_west <= win_data;
    window_east <= win_data;
  end

  // samples
  output_collector u_output_collector (
    .clk           (core_clock),
    .rst_n         (core_unit_reset_n[RESET_COLLECTOR]),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .meta_push     (meta_push),
    .meta_eye      (meta_eye),
    .meta_sol      (meta_sol),
    .meta_sof      (meta_sof),
    .credit_return (credit_return),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_eye    (sample_eye),
    .sample_sol    (sample_sol),
    .sample_sof    (sample_sof),
    .sample_ready  (sample_ready)
  );

  // Ring input register at the pins, so that node 0 decodes a registered byte
  // like every other node. It has no reset because node 0 must see where a
  // frame cut by a ring reset began, or it takes the rest for a new frame.
  logic [7:0] ring_in_byte;
  logic       ring_in_live;

  always_ff @(posedge ring_clock) begin
    ring_in_byte <= ring_in_data;
    ring_in_live <= ring_in_frame;
  end

  // registers and the ring, node 0 then u_lane0 to u_lane7
  top_ring_regs u_top_ring_regs (
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n),
    .ring_core_rst_n    (ring_core_reset_n),
    .core_clk           (core_clock),
    .core_rst_n         (core_unit_reset_n[RESET_REGS]),
    .ring_in_data       (ring_in_byte),
    .ring_in_frame      (ring_in_live),
    .ring_out_data      (ring_data[0]),
    .ring_out_frame     (ring_frame[0]),
    .core_config        (core_config),
    .core_config_loaded (core_config_loaded),
    .aligned            (aligned),
    .lanes_locked       (dsk_lock),
    .realign_pulse      (realign_pulse),
    .header_error_pulse (header_error_pulse),
    .lost_row_pulse     (lost_row_pulse),
    .dropped_pulse      (dropped_pulse),
    .pose_drops_add     (pose_drops_add),
    .warp_status        (warp_status),
    .mv_status          ({5'd0, mv_error, mv_set_valid})
  );

  assign ring_out_data = ring_data[8];
  assign ring_out_frame = ring_frame[8];

endmodule
