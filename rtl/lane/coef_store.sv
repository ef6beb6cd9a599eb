module coef_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         lane_id,
  input  logic               load,
  input  logic               load_eye,
  input  logic [39:0]        load_step,
  input  logic               read_eye,
  output logic signed [22:0] u_step,
  output logic signed [22:0] v_step
);

  // load register
  logic               load_q;
  logic               load_eye_q;
  logic signed [19:0] a1;
  logic signed [19:0] b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      load_eye_q <= 1'b0;
    end else begin
      load_q <= load;
      load_eye_q <= load_eye;
    end
  end

  always_ff @(posedge clk) begin
    a1 <= load_step[19:0];
    b1 <= load_step[39:20];
  end

  // column steps of this lane, with the rounding constant of u and v
  logic signed [3:0]  lane_index;
  logic signed [22:0] u_step_next;
  logic signed [22:0] v_step_next;

  assign lane_index = {1'b0, lane_id};
  assign u_step_next = 23'(a1 * lane_index) + 23'sd2048;
  assign v_step_next = 23'(b1 * lane_index) + 23'sd2048;

  // one gated set per eye, loads refused in reset
  logic        left_enable;
  logic        right_enable;
  logic        left_clock;
  logic        right_clock;
  logic [45:0] left_steps;
  logic [45:0] right_steps;

  assign left_enable = load_q & rst_n & ~load_eye_q;
  assign right_enable = load_q & rst_n & load_eye_q;

  clock_gate u_left_clock_gate (
    .clk     (clk),
    .enable  (left_enable),
    .scan_en (scan_en),
    .gclk    (left_clock)
  );

  clock_gate u_right_clock_gate (
    .clk     (clk),
    .enable  (right_enable),
    .scan_en (scan_en),
    .gclk    (right_clock)
  );

  always_ff @(posedge left_clock)
    left_steps <= {v_step_next, u_step_next};

  always_ff @(posedge right_clock)
    right_steps <= {v_step_next, u_step_next};

  assign {v_step, u_step} = read_eye ? right_steps : left_steps;

endmodule
