module pose_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              pose_valid,
  input  logic [95:0]       pose_data,
  output logic              pose_ready,

  output logic              set_arrive,
  output logic              set_eye,
  output logic [1:0]        next_valid,
  output logic [1:0][3:0]   next_tag,
  output logic [1:0][139:0] next_coef,
  output logic [1:0][139:0] cur_coef,
  input  logic [1:0]        set_take,
  input  logic [1:0]        set_discard,

  output logic [1:0]        pose_drops_add
);

  logic        beat;
  logic        beat_eye;
  logic [4:0]  beat_tag;
  logic        take;
  logic        take_first;
  logic        take_second;
  logic        complete;
  logic [3:0]  hold;

  logic        pend_valid;
  logic [4:0]  pend_tag;
  logic [87:0] pend_data;

  assign beat = pose_data[95];
  assign beat_eye = pose_data[94];
  assign beat_tag = pose_data[94:90];

  // the eye bit of the beat on the port selects which next set must be free
  assign pose_ready = rst_n && hold == 4'd0 && !next_valid[beat_eye];

  assign take = pose_valid && pose_ready;
  assign take_first = take && !beat;
  assign take_second = take && beat;
  assign complete = take_second && pend_valid && pend_tag == beat_tag;

  // beat sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_tag <= '0;
      hold <= '0;
      set_arrive <= 1'b0;
      set_eye <= 1'b0;
      pose_drops_add <= '0;
    end else begin
      set_arrive <= complete;
      set_eye <= beat_eye;
      if (take_first) begin
        pend_valid <= 1'b1;
        pend_tag <= beat_tag;
      end else if (take_second) begin
        pend_valid <= 1'b0;
      end
      if (complete) begin
        hold <= 4'd8;
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end
      pose_drops_add <= 2'(take_first && pend_valid)
                      + 2'(take_second && !complete)
                      + 2'(take_second && !complete && pend_valid)
                      + 2'(|set_discard);
    end
  end

  // pending first beat
  logic pend_clk;

  clock_gate u_pend_gate (
    .clk     (clk),
    .enable  (take_first),
    .scan_en (scan_en),
    .gclk    (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_data <= pose_data[87:0];
  end

  // next and current sets per eye
  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic         next_clk;
    logic         cur_clk;
    logic         next_load;
    logic [3:0]   tag_value;
    logic [139:0] next_value;
    logic [139:0] cur_value;

    assign next_load = complete && beat_eye == e;

    clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_load),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    clock_gate u_cur_gate (
      .clk     (clk),
      .enable  (set_take[e]),
      .scan_en (scan_en),
      .gclk    (cur_clk)
    );

    always_ff @(posedge next_clk) begin
      tag_value <= pose_data[93:90];
      next_value <= {pose_data[11:0], pose_data[43:24], pose_data[63:44],
                     pend_data[23:0], pend_data[43:24], pend_data[63:44], pend_data[87:64]};
    end

    always_ff @(posedge cur_clk) begin
      cur_value <= next_value;
    end

    assign next_tag[e] = tag_value;
    assign next_coef[e] = next_value;
    assign cur_coef[e] = cur_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_valid[e] <= 1'b0;
      end else if (next_load) begin
        next_valid[e] <= 1'b1;
      end else if (set_take[e] || set_discard[e]) begin
        next_valid[e] <= 1'b0;
      end
    end
  end

endmodule
