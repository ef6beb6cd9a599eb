module coord_unit #(
  localparam int LATENCY = 2
) (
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

  // The 35 partial products of each sum are reduced by full adders in the
  // first stage to three rows, which the second stage adds, so that neither
  // stage holds more than one carry chain. Every row is taken modulo 2^34,
  // which holds U and V exactly. Each signed product row has its sign bit
  // inverted and is not sign-extended, and one constant row (SIGN_ROWS)
  // subtracts the sign weights of all of them, which keeps the adders off the
  // extension bits.
  localparam int ROWS = 36;
  localparam int LEVELS = 7;

  localparam logic [33:0] SIGN_ROWS = 34'(-(64'sd1 <<< 29) - 2 * ((64'sd1 <<< 30) - (64'sd1 <<< 19))
                                          - ((64'sd1 <<< 27) - (64'sd1 <<< 15)));

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  // partial products
  logic signed [23:0] a0;
  logic signed [19:0] a1;
  logic signed [19:0] a2;
  logic signed [23:0] b0;
  logic signed [19:0] b1;
  logic signed [19:0] b2;
  logic [11:0]        t;
  logic [33:0]        u_rows [LEVELS+1][ROWS];
  logic [33:0]        v_rows [LEVELS+1][ROWS];

  assign a0 = coef[23:0];
  assign a1 = coef[43:24];
  assign a2 = coef[63:44];
  assign b0 = coef[87:64];
  assign b1 = coef[107:88];
  assign b2 = coef[127:108];
  assign t = coef[139:128];

  always_comb begin
    u_rows[0][0] = 34'({~a0[23], a0[22:0]}) << 6;
    v_rows[0][0] = 34'({~b0[23], b0[22:0]}) << 6;
    for (int index = 0; index < 11; index++) begin
      u_rows[0][1 + index] = 34'(x[index] ? {~a1[19], a1[18:0]} : 20'h80000) << index;
      v_rows[0][1 + index] = 34'(x[index] ? {~b1[19], b1[18:0]} : 20'h80000) << index;
      u_rows[0][12 + index] = 34'(y[index] ? {~a2[19], a2[18:0]} : 20'h80000) << index;
      v_rows[0][12 + index] = 34'(y[index] ? {~b2[19], b2[18:0]} : 20'h80000) << index;
    end
    for (int index = 0; index < 12; index++) begin
      u_rows[0][23 + index] = 34'(t[index] ? {~mvx[15], mvx[14:0]} : 16'h8000) << index;
      v_rows[0][23 + index] = 34'(t[index] ? {~mvy[15], mvy[14:0]} : 16'h8000) << index;
    end
    u_rows[0][35] = SIGN_ROWS;
    v_rows[0][35] = SIGN_ROWS;

    // full adders take three rows to two at each level, leftover rows pass on
    for (int level = 0; level < LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        u_rows[level + 1][row] = '0;
        v_rows[level + 1][row] = '0;
      end
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < rows_after(level)) begin
          u_rows[level + 1][2 * group] = u_rows[level][3 * group] ^ u_rows[level][3 * group + 1] ^ u_rows[level][3 * group + 2];
          u_rows[level + 1][2 * group + 1] = ((u_rows[level][3 * group] & u_rows[level][3 * group + 1])
                                            | (u_rows[level][3 * group] & u_rows[level][3 * group + 2])
                                            | (u_rows[level][3 * group + 1] & u_rows[level][3 * group + 2])) << 1;
          v_rows[level + 1][2 * group] = v_rows[level][3 * group] ^ v_rows[level][3 * group + 1] ^ v_rows[level][3 * group + 2];
          v_rows[level + 1][2 * group + 1] = ((v_rows[level][3 * group] & v_rows[level][3 * group + 1])
                                            | (v_rows[level][3 * group] & v_rows[level][3 * group + 2])
                                            | (v_rows[level][3 * group + 1] & v_rows[level][3 * group + 2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < rows_after(level) % 3) begin
          u_rows[level + 1][2 * (rows_after(level) / 3) + rest] = u_rows[level][3 * (rows_after(level) / 3) + rest];
          v_rows[level + 1][2 * (rows_after(level) / 3) + rest] = v_rows[level][3 * (rows_after(level) / 3) + rest];
        end
      end
    end
  end

  // three rows per sum
  logic [33:0] u_partial [3];
  logic [33:0] v_partial [3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      u_partial[row] <= u_rows[LEVELS][row];
      v_partial[row] <= v_rows[LEVELS][row];
    end
  end

  // exact sums
  always_ff @(posedge clk) begin
    u_sum <= u_partial[0] + u_partial[1] + u_partial[2];
    v_sum <= v_partial[0] + v_partial[1] + v_partial[2];
  end

  // rounded to 6 fraction bits
  logic signed [21:0] u_rounded;
  logic signed [21:0] v_rounded;

  assign u_rounded = 22'((u_sum + 34'sd2048) >>> 12);
  assign v_rounded = 22'((v_sum + 34'sd2048) >>> 12);
  assign u_int = u_rounded[21:6];
  assign v_int = v_rounded[21:6];
  assign u_phase = u_rounded[5:0];
  assign v_phase = v_rounded[5:0];

endmodule
