module lane_datapath #(
  parameter int H_TAPS = warp_pkg::HORIZONTAL_TAPS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [2:0]    lane_id,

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

  input  logic [1023:0] win_data,

  output logic          smp_valid,
  output logic [7:0]    smp_data
);

  // group register, loaded in the cycle of the window read request
  logic               valid_q;
  logic               eye_q;
  logic signed [33:0] u_q;
  logic signed [33:0] v_q;
  logic [10:0]        row_base_q;
  logic [6:0]         word_base_q;
  logic [3:0]         lost_q;
  logic               last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      eye_q <= 1'b0;
      u_q <= '0;
      v_q <= '0;
      row_base_q <= '0;
      word_base_q <= '0;
      lost_q <= '0;
      last_q <= 1'b0;
    end else begin
      valid_q <= grp_valid;
      eye_q <= grp_eye;
      u_q <= grp_u;
      v_q <= grp_v;
      row_base_q <= grp_row_base;
      word_base_q <= grp_word_base;
      lost_q <= grp_lost;
      last_q <= grp_last;
    end
  end

  // column steps per eye
  logic signed [22:0] u_step;
  logic signed [22:0] v_step;

  coef_store u_coef_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .lane_id   (lane_id),
    .load      (fld_load),
    .load_eye  (fld_eye),
    .load_step (fld_step),
    .read_eye  (eye_q),
    .u_step    (u_step),
    .v_step    (v_step)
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
    .u_sum            (u_q),
    .v_sum            (v_q),
    .u_step           (u_step),
    .v_step           (v_step),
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
