module coord_unit (
  input  logic               clk,
  input  logic [139:0]       coef,
  input  logic [10:0]        x,
  input  logic [10:0]        y,
  input  logic signed [15:0] mvx,
  input  logic signed [15:0] mvy,
  output logic signed [33:0] u_sum,
  output logic signed [33:0] v_sum,
  output logic signed [15:0] u_int,
  output logic signed [15:0] v_int,
  output logic [5:0]         u_phase,
  output logic [5:0]         v_phase
);

  // coefficient fields
  logic signed [23:0] a0;
  logic signed [19:0] a1;
  logic signed [19:0] a2;
  logic signed [23:0] b0;
  logic signed [19:0] b1;
  logic signed [19:0] b2;
  logic signed [12:0] t;

  assign a0 = coef[23:0];
  assign a1 = coef[43:24];
  assign a2 = coef[63:44];
  assign b0 = coef[87:64];
  assign b1 = coef[107:88];
  assign b2 = coef[127:108];
  assign t = {1'b0, coef[139:128]};

  logic signed [11:0] x_signed;
  logic signed [11:0] y_signed;

  assign x_signed = {1'b0, x};
  assign y_signed = {1'b0, y};

  // The rounding constant 2048 of u and v is added to the base term here, as
  // 32 in units of a0, to keep it off the sum in the next cycle.
  logic signed [24:0] u_base;
  logic signed [24:0] v_base;
  logic signed [30:0] u_column;
  logic signed [30:0] v_column;
  logic signed [30:0] u_row;
  logic signed [30:0] v_row;
  logic signed [27:0] u_motion;
  logic signed [27:0] v_motion;

  always_ff @(posedge clk) begin
    u_base <= a0 + 25'sd32;
    v_base <= b0 + 25'sd32;
    u_column <= a1 * x_signed;
    v_column <= b1 * x_signed;
    u_row <= a2 * y_signed;
    v_row <= b2 * y_signed;
    u_motion <= t * mvx;
    v_motion <= t * mvy;
  end

  // four-term sums
  logic signed [30:0] u_base_scaled;
  logic signed [30:0] v_base_scaled;
  logic signed [33:0] u_rounded;
  logic signed [33:0] v_rounded;

  assign u_base_scaled = {u_base, 6'b000000};
  assign v_base_scaled = {v_base, 6'b000000};
  assign u_rounded = 34'(u_base_scaled) + 34'(u_column) + 34'(u_row) + 34'(u_motion);
  assign v_rounded = 34'(v_base_scaled) + 34'(v_column) + 34'(v_row) + 34'(v_motion);

  assign u_sum = u_rounded - 34'sd2048;
  assign v_sum = v_rounded - 34'sd2048;
  assign u_int = u_rounded[33:18];
  assign v_int = v_rounded[33:18];
  assign u_phase = u_rounded[17:12];
  assign v_phase = v_rounded[17:12];

endmodule
