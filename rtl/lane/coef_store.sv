module coef_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         load_eye,
  input  logic [139:0] load_coef,
  input  logic         read_eye,
  output logic [139:0] coef
);

  // one gated set per eye, loads refused in reset
  logic         left_enable;
  logic         right_enable;
  logic         left_clock;
  logic         right_clock;
  logic [139:0] left_set;
  logic [139:0] right_set;

  assign left_enable = load & rst_n & ~load_eye;
  assign right_enable = load & rst_n & load_eye;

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
    left_set <= load_coef;

  always_ff @(posedge right_clock)
    right_set <= load_coef;

  assign coef = read_eye ? right_set : left_set;

endmodule
