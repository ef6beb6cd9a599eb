module lane_datapath #(
  parameter int H_TAPS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [2:0]    lane_id,

  input  logic          fld_load,
  input  logic          fld_eye,
  input  logic [139:0]  fld_coef,

  input  logic          grp_valid,
  input  logic          grp_eye,
  input  logic [7:0]    grp_x,
  input  logic [10:0]   grp_y,
  input  logic [31:0]   grp_mv,
  input  logic [10:0]   grp_row_base,
  input  logic [6:0]    grp_word_base,
  input  logic [3:0]    grp_lost,
  input  logic          grp_last,

  input  logic [1023:0] win_data,

  output logic          smp_valid,
  output logic [7:0]    smp_data
);

  // group register
  logic          valid_q;
  logic          eye_q;
  logic [7:0]    x_q;
  logic [10:0]   y_q;
  logic [31:0]   mv_q;
  logic [10:0]   row_base_q;
  logic [6:0]    word_base_q;
  logic [3:0]    lost_q;
  logic          last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      eye_q <= 1'b0;
      x_q <= '0;
      y_q <= '0;
      mv_q <= '0;
      row_base_q <= '0;
      word_base_q <= '0;
      lost_q <= '0;
      last_q <= 1'b0;
    end else begin
      valid_q <= grp_valid;
      eye_q <= grp_eye;
      x_q <= grp_x;
      y_q <= grp_y;
      mv_q <= grp_mv;
      row_base_q <= grp_row_base;
      word_base_q <= grp_word_base;
      lost_q <= grp_lost;
      last_q <= grp_last;
    end
  end

  // coefficient sets
  logic [139:0] coef;

  coef_store u_coef_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (fld_load),
    .load_eye  (fld_eye),
    .load_coef (fld_coef),
    .read_eye  (eye_q),
    .coef      (coef)
  );

  // source position
  logic signed [15:0] u_int;
  logic signed [15:0] v_int;
  logic [5:0]         u_phase;
  logic [5:0]         v_phase;

  coord_unit u_coord_unit (
    .clk     (clk),
    .coef    (coef),
    .x       ({x_q, lane_id}),
    .y       (y_q),
    .mvx     (mv_q[15:0]),
    .mvy     (mv_q[31:16]),
    .u_sum   (),
    .v_sum   (),
    .u_int   (u_int),
    .v_int   (v_int),
    .u_phase (u_phase),
    .v_phase (v_phase)
  );

  // window position and capture
  logic                     capture;
  logic                     finish;
  logic [1:0]               slice_row;
  logic                     slice_word;
  logic [3:0][1:0]          row_index;
  logic [H_TAPS-1:0][4:0]   column_index;
  logic                     lost;
  logic [5:0]               vertical_phase;
  logic [5:0]               horizontal_phase;

  window_control #(
    .H_TAPS (H_TAPS)
  ) u_window_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_valid       (valid_q),
    .read_last        (last_q),
    .row_base         (row_base_q),
    .word_base        (word_base_q),
    .row_lost         (lost_q),
    .u_int            (u_int),
    .v_int            (v_int),
    .u_phase          (u_phase),
    .v_phase          (v_phase),
    .capture          (capture),
    .finish           (finish),
    .slice_row        (slice_row),
    .slice_word       (slice_word),
    .row_index        (row_index),
    .column_index     (column_index),
    .lost             (lost),
    .vertical_phase   (vertical_phase),
    .horizontal_phase (horizontal_phase)
  );

  // taps from the window bus
  logic [3:0][H_TAPS-1:0][7:0] taps;

  tap_select #(
    .H_TAPS (H_TAPS)
  ) u_tap_select (
    .window       (win_data),
    .slice_row    (slice_row),
    .slice_word   (slice_word),
    .row_index    (row_index),
    .column_index (column_index),
    .taps         (taps)
  );

  // filter
  logic [7:0] sample;

  bicubic_filter #(
    .H_TAPS (H_TAPS)
  ) u_bicubic_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .capture          (capture),
    .taps             (taps),
    .vertical_phase   (vertical_phase),
    .horizontal_phase (horizontal_phase),
    .lost             (lost),
    .sample           (sample)
  );

  // finish flag through the filter stages
  logic [6:0] finish_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_pipe <= '0;
    else
      finish_pipe <= {finish_pipe[5:0], finish};
  end

  // sample register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_data <= '0;
    end else begin
      smp_valid <= finish_pipe[6];
      smp_data <= sample;
    end
  end

endmodule
