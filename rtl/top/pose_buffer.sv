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

  // input register of one beat, without the reserved bits 89 and 88
  logic        in_valid;
  logic [93:0] in_beat;
  logic        in_clk;
  logic        take;

  assign take = pose_valid && pose_ready;

  clock_gate u_in_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat <= {pose_data[95:90], pose_data[87:0]};
  end

  // beat sequence
  logic        beat;
  logic        beat_eye;
  logic [4:0]  beat_tag;
  logic        tag_match;
  logic        waiting;
  logic        advance;
  logic        take_first;
  logic        take_second;
  logic        complete;
  logic [3:0]  hold;
  logic [3:0]  hold_next;
  logic        in_valid_next;
  logic        in_second_next;

  logic        pend_valid;
  logic [4:0]  pend_tag;
  logic [87:0] pend_data;

  assign beat = in_beat[93];
  assign beat_eye = in_beat[92];
  assign beat_tag = in_beat[92:88];

  // a beat 1 that completes a set waits here until its eye's next set is free
  assign tag_match = pend_valid && pend_tag == beat_tag;
  assign waiting = in_valid && beat && tag_match && next_valid[beat_eye];
  assign advance = in_valid && !waiting;
  assign take_first = advance && !beat;
  assign take_second = advance && beat;
  assign complete = take_second && tag_match;

  // pose_ready is low while a beat 1 sits in the input register, since it may
  // have to wait, and for the 8 cycles of setup after a set is complete
  assign hold_next = complete ? 4'd7 : ((hold != 4'd0) ? hold - 4'd1 : 4'd0);
  assign in_valid_next = take || waiting;
  assign in_second_next = take ? pose_data[95] : beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      pose_ready <= 1'b0;
      pend_valid <= 1'b0;
      pend_tag <= '0;
      hold <= '0;
      set_arrive <= 1'b0;
      set_eye <= 1'b0;
      pose_drops_add <= '0;
    end else begin
      in_valid <= in_valid_next;
      pose_ready <= hold_next == 4'd0 && !(in_valid_next && in_second_next);
      set_arrive <= complete;
      set_eye <= beat_eye;
      if (take_first) begin
        pend_valid <= 1'b1;
        pend_tag <= beat_tag;
      end else if (take_second) begin
        pend_valid <= 1'b0;
      end
      hold <= hold_next;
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
    pend_data <= in_beat[87:0];
  end

  // Next and current sets per eye. The next set is held as its complement,
  // since the kit's flops have inverted outputs only, so that it leaves
  // without an inverter.
  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic         next_clk;
    logic         cur_clk;
    logic         next_load;
    logic [3:0]   tag_value_n;
    logic [139:0] next_value_n;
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
      tag_value_n <= ~in_beat[91:88];
      next_value_n <= ~{in_beat[11:0], in_beat[43:24], in_beat[63:44],
                        pend_data[23:0], pend_data[43:24], pend_data[63:44], pend_data[87:64]};
    end

    always_ff @(posedge cur_clk) begin
      cur_value <= ~next_value_n;
    end

    assign next_tag[e] = ~tag_value_n;
    assign next_coef[e] = ~next_value_n;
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
