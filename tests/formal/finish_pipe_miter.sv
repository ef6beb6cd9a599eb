module finish_pipe_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    lane_id,
  input  logic [2:0]    other_lane_id,
  input  logic          fld_load,
  input  logic          fld_eye,
  input  logic [39:0]   fld_step,
  input  logic [39:0]   other_fld_step,
  input  logic          grp_valid,
  input  logic          grp_eye,
  input  logic [33:0]   grp_u,
  input  logic [33:0]   grp_v,
  input  logic [33:0]   other_grp_u,
  input  logic [33:0]   other_grp_v,
  input  logic [10:0]   grp_row_base,
  input  logic [6:0]    grp_word_base,
  input  logic [3:0]    grp_lost,
  input  logic          grp_last,
  input  logic [1023:0] win_data,
  input  logic [1023:0] other_win_data
);

  logic       real_valid;
  logic       mutant_valid;
  logic       other_valid;
  logic [7:0] real_data;
  logic [7:0] mutant_data;
  logic [7:0] other_data;

  // the real and the mutant datapath on the same inputs, and one of another
  // partition, which shares only the clock, the reset and the announcement
  lane_datapath u_real (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lane_id(lane_id), .fld_load(fld_load), .fld_eye(fld_eye),
    .fld_step(fld_step), .grp_valid(grp_valid), .grp_eye(grp_eye), .grp_u(grp_u), .grp_v(grp_v),
    .grp_row_base(grp_row_base), .grp_word_base(grp_word_base), .grp_lost(grp_lost), .grp_last(grp_last),
    .win_data(win_data), .smp_valid(real_valid), .smp_data(real_data)
  );

  lane_datapath_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lane_id(lane_id), .fld_load(fld_load), .fld_eye(fld_eye),
    .fld_step(fld_step), .grp_valid(grp_valid), .grp_eye(grp_eye), .grp_u(grp_u), .grp_v(grp_v),
    .grp_row_base(grp_row_base), .grp_word_base(grp_word_base), .grp_lost(grp_lost), .grp_last(grp_last),
    .win_data(win_data), .smp_valid(mutant_valid), .smp_data(mutant_data)
  );

  lane_datapath u_other (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lane_id(other_lane_id), .fld_load(fld_load), .fld_eye(fld_eye),
    .fld_step(other_fld_step), .grp_valid(grp_valid), .grp_eye(grp_eye), .grp_u(other_grp_u),
    .grp_v(other_grp_v), .grp_row_base(grp_row_base), .grp_word_base(grp_word_base), .grp_lost(grp_lost),
    .grp_last(grp_last), .win_data(other_win_data), .smp_valid(other_valid), .smp_data(other_data)
  );

  // judged from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

`ifdef LONG_FIRST_RESET
  // a first reset of 8 cycles empties every pipeline, so that a difference
  // needs a group in flight at a later reset
  logic [3:0] cycle = 4'd0;

  always_ff @(posedge clk)
    if (cycle != 4'd15)
      cycle <= cycle + 4'd1;

  always_comb
    if (cycle < 4'd8)
      assume (!rst_n);
`endif

  always_comb begin
    if (reset_seen) begin
`ifdef PARTITION_PORT
      assert (mutant_valid == real_valid);
`else
      // near_valid of the output collector is the AND of every partition's smp_valid
      assert ((mutant_valid & other_valid) == (real_valid & other_valid));
      assert (real_valid == other_valid);
`endif
    end
  end

endmodule
