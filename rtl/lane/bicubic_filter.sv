module bicubic_filter
  import warp_pkg::*;
#(
  parameter int H_TAPS = warp_pkg::HORIZONTAL_TAPS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          capture,
  input  logic [3:0][H_TAPS-1:0][7:0]   taps,
  input  logic [5:0]                    vertical_phase,
  input  logic [5:0]                    horizontal_phase,
  input  logic                          lost,
  output logic [7:0]                    sample
);

  // flat tables, laid out as in warp_pkg
  localparam logic [PHASES*VERTICAL_TAPS*WEIGHT_WIDTH-1:0] VERTICAL_WEIGHTS = vertical_table();
  localparam logic [PHASES*MAX_TAPS*WEIGHT_WIDTH-1:0] HORIZONTAL_WEIGHTS = horizontal_table(H_TAPS);
  localparam int FIRST_HALF = H_TAPS / 2;

  // Every register array below is packed, so that the synthesized netlist
  // names each row as the RTL does; arithmetic takes its operands through
  // signed casts. The tap samples and the vertical products, which are
  // indexed by row and column together, are flat vectors read by part
  // selects, since Icarus indexes a packed array of several dimensions only
  // by constants; their bits are numbered as a [row][column][bit] array's
  // would be.

  // tap register, loaded only on capture so that it holds across a split group
  logic tap_clock;

  clock_gate u_tap_clock_gate (
    .clk     (clk),
    .enable  (capture | ~rst_n),
    .scan_en (scan_en),
    .gclk    (tap_clock)
  );

  logic [4*H_TAPS*8-1:0]           tap_sample;
  logic [3:0][WEIGHT_WIDTH-1:0]    vertical_weight;
  logic [5:0]                      horizontal_phase_2;
  logic                            lost_2;

  // Icarus indexes a packed array of several dimensions only by constants, so
  // the taps are read through a flat copy
  logic [4*H_TAPS*8-1:0] tap_bits;

  assign tap_bits = taps;

  // The tap samples have no reset: the reset's gate in front of the data
  // input lay on the window bus's path from the partition pin (run
  // lane-final-3). Until the first capture after a reset they hold what they
  // held, and the products of that reach smp_data only with smp_valid low.
  always_ff @(posedge tap_clock) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < H_TAPS; column++) begin
        tap_sample[8 * (H_TAPS * row + column) +: 8] <= tap_bits[8 * (H_TAPS * row + column) +: 8];
      end

      if (!rst_n)
        vertical_weight[row] <= '0;
      else
        vertical_weight[row] <= VERTICAL_WEIGHTS[WEIGHT_WIDTH * (VERTICAL_TAPS * vertical_phase + row) +: WEIGHT_WIDTH];
    end

    if (!rst_n) begin
      horizontal_phase_2 <= '0;
      lost_2 <= 1'b0;
    end else begin
      horizontal_phase_2 <= horizontal_phase;
      lost_2 <= lost;
    end
  end

  // vertical products
  logic [4*H_TAPS*VERTICAL_SUM_WIDTH-1:0]  vertical_product;
  logic [5:0]                            horizontal_phase_3;
  logic                                  lost_3;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < H_TAPS; column++) begin
        if (!rst_n)
          vertical_product[VERTICAL_SUM_WIDTH * (H_TAPS * row + column) +: VERTICAL_SUM_WIDTH] <= '0;
        else
          vertical_product[VERTICAL_SUM_WIDTH * (H_TAPS * row + column) +: VERTICAL_SUM_WIDTH] <=
            signed'(vertical_weight[row]) * signed'({1'b0, tap_sample[8 * (H_TAPS * row + column) +: 8]});
      end
    end

    if (!rst_n) begin
      horizontal_phase_3 <= '0;
      lost_3 <= 1'b0;
    end else begin
      horizontal_phase_3 <= horizontal_phase_2;
      lost_3 <= lost_2;
    end
  end

  // vertical pairs
  logic [1:0][H_TAPS-1:0][VERTICAL_SUM_WIDTH-1:0]  vertical_pair;
  logic [5:0]                            horizontal_phase_4;
  logic                                  lost_4;

  always_ff @(posedge clk) begin
    for (int column = 0; column < H_TAPS; column++) begin
      if (!rst_n) begin
        vertical_pair[0][column] <= '0;
        vertical_pair[1][column] <= '0;
      end else begin
        vertical_pair[0][column] <= signed'(vertical_product[VERTICAL_SUM_WIDTH * column +: VERTICAL_SUM_WIDTH])
          + signed'(vertical_product[VERTICAL_SUM_WIDTH * (H_TAPS + column) +: VERTICAL_SUM_WIDTH]);
        vertical_pair[1][column] <= signed'(vertical_product[VERTICAL_SUM_WIDTH * (2 * H_TAPS + column) +: VERTICAL_SUM_WIDTH])
          + signed'(vertical_product[VERTICAL_SUM_WIDTH * (3 * H_TAPS + column) +: VERTICAL_SUM_WIDTH]);
      end
    end

    if (!rst_n) begin
      horizontal_phase_4 <= '0;
      lost_4 <= 1'b0;
    end else begin
      horizontal_phase_4 <= horizontal_phase_3;
      lost_4 <= lost_3;
    end
  end

  // column values, rounded to 4 fraction bits
  logic signed [VERTICAL_SUM_WIDTH-1:0]  vertical_sum [H_TAPS];
  logic [H_TAPS-1:0][COLUMN_WIDTH-1:0]   column_value;
  logic [H_TAPS-1:0][WEIGHT_WIDTH-1:0]   column_weight;
  logic                                  lost_5;

  always_comb begin
    for (int column = 0; column < H_TAPS; column++)
      vertical_sum[column] = signed'(vertical_pair[0][column]) + signed'(vertical_pair[1][column]) + VERTICAL_SUM_WIDTH'(8);
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < H_TAPS; column++) begin
      if (!rst_n) begin
        column_value[column] <= '0;
        column_weight[column] <= '0;
      end else begin
        column_value[column] <= vertical_sum[column][VERTICAL_SUM_WIDTH-1:4];
        column_weight[column] <= HORIZONTAL_WEIGHTS[WEIGHT_WIDTH * (MAX_TAPS * horizontal_phase_4 + column) +: WEIGHT_WIDTH];
      end
    end

    if (!rst_n)
      lost_5 <= 1'b0;
    else
      lost_5 <= lost_4;
  end

  // horizontal products
  logic [H_TAPS-1:0][HORIZONTAL_SUM_WIDTH-1:0]  horizontal_product;
  logic                                    lost_6;

  always_ff @(posedge clk) begin
    for (int column = 0; column < H_TAPS; column++) begin
      if (!rst_n)
        horizontal_product[column] <= '0;
      else
        horizontal_product[column] <= signed'(column_weight[column]) * signed'(column_value[column]);
    end

    if (!rst_n)
      lost_6 <= 1'b0;
    else
      lost_6 <= lost_5;
  end

  // horizontal halves
  logic signed [HORIZONTAL_SUM_WIDTH-1:0]  half_next [2];
  logic [1:0][HORIZONTAL_SUM_WIDTH-1:0]    horizontal_half;
  logic                                    lost_7;

  always_comb begin
    half_next[0] = '0;
    half_next[1] = '0;
    for (int column = 0; column < H_TAPS; column++) begin
      if (column < FIRST_HALF)
        half_next[0] = half_next[0] + signed'(horizontal_product[column]);
      else
        half_next[1] = half_next[1] + signed'(horizontal_product[column]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      horizontal_half[0] <= '0;
      horizontal_half[1] <= '0;
      lost_7 <= 1'b0;
    end else begin
      horizontal_half[0] <= half_next[0];
      horizontal_half[1] <= half_next[1];
      lost_7 <= lost_6;
    end
  end

  // horizontal sum, rounded to an integer
  logic signed [HORIZONTAL_SUM_WIDTH-13:0] scaled;
  logic                                    lost_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled <= '0;
      lost_8 <= 1'b0;
    end else begin
      scaled <= (HORIZONTAL_SUM_WIDTH-12)'((signed'(horizontal_half[0]) + signed'(horizontal_half[1]) + HORIZONTAL_SUM_WIDTH'(2048)) >>> 12);
      lost_8 <= lost_7;
    end
  end

  // clamp to 0..255, and 0 for a lost row
  always_comb begin
    if (lost_8 || scaled < 0)
      sample = 8'd0;
    else if (scaled > 255)
      sample = 8'd255;
    else
      sample = scaled[7:0];
  end

endmodule
