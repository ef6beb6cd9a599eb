module window_control #(
  parameter int H_TAPS = warp_pkg::HORIZONTAL_TAPS
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     read_valid,
  input  logic                     read_last,
  input  logic [10:0]              row_base,
  input  logic [6:0]               word_base,
  input  logic [3:0]               row_lost,

  input  logic signed [33:0]       u_sum,
  input  logic signed [33:0]       v_sum,
  input  logic signed [22:0]       u_step,
  input  logic signed [22:0]       v_step,

  output logic                     capture,
  output logic                     finish,
  output logic [1:0]               slice_row,
  output logic                     slice_word,
  output logic [3:0][1:0]          row_index,
  output logic [H_TAPS-1:0][4:0]   column_index,
  output logic                     lost,
  output logic [5:0]               vertical_phase,
  output logic [5:0]               horizontal_phase
);

  function automatic logic [1:0] clamp_row(logic signed [17:0] offset);
    if (offset < 0)
      return 2'd0;
    else if (offset > 3)
      return 2'd3;
    else
      return offset[1:0];
  endfunction

  function automatic logic [4:0] clamp_column(logic signed [17:0] offset);
    if (offset < 0)
      return 5'd0;
    else if (offset > 31)
      return 5'd31;
    else
      return offset[4:0];
  endfunction

  // The window origin is added in the same carry-save sum as the column step,
  // at weight 2^18, so the offsets of the first taps take one carry chain
  // instead of two. The phases are the low bits of the same sums.
  logic signed [12:0] column_origin;
  logic signed [11:0] row_origin;
  logic signed [22:0] column_position;
  logic signed [22:0] row_position;
  logic signed [16:0] column_offset;
  logic signed [16:0] row_offset;
  logic signed [15:0] v_int;

  assign column_origin = 13'sd1 - 13'(H_TAPS / 2) - signed'({2'b00, word_base, 4'b0000});
  assign row_origin = ~{1'b0, row_base};

  assign column_position = 23'((35'(u_sum) + 35'(u_step) + (35'(column_origin) <<< 18)) >>> 12);
  assign row_position = 23'((35'(v_sum) + 35'(v_step) + (35'(row_origin) <<< 18)) >>> 12);
  assign v_int = 16'((v_sum + 34'(v_step)) >>> 18);

  assign column_offset = column_position[22:6];
  assign row_offset = row_position[22:6];

  // tap indices
  logic [3:0][1:0]          row_index_next;
  logic [H_TAPS-1:0][4:0]   column_index_next;
  logic [3:0]               row_lost_taps;

  for (genvar row = 0; row < 4; row++) begin : g_row
    localparam int STEP = row;

    assign row_index_next[row] = clamp_row(row_offset + 18'(STEP));
    assign row_lost_taps[row] = row_lost[row_index_next[row]];
  end

  for (genvar column = 0; column < H_TAPS; column++) begin : g_column
    localparam int STEP = column;

    assign column_index_next[column] = clamp_column(column_offset + 18'(STEP));
  end

  // The own row base clamp(v_int - 1, 0, 2044) equals the read's base when the
  // row offset is zero, except where the clamp acts.
  logic own_low;
  logic own_high;
  logic base_zero;
  logic base_top;
  logic match;

  assign own_low = v_int < 16'sd1;
  assign own_high = v_int > 16'sd2045;
  assign base_zero = row_base == 11'd0;
  assign base_top = row_base == 11'd2044;
  assign match = own_low ? base_zero : (own_high ? base_top : (row_offset == 17'sd0));

  // capture on the first match, else on the group's last read
  logic held;
  logic capture_next;

  assign capture_next = read_valid & ~held & (match | read_last);

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else if (read_valid)
      held <= ~read_last & (held | match);
  end

  // tap register controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      finish <= 1'b0;
      slice_row <= '0;
      slice_word <= 1'b0;
      row_index <= '0;
      column_index <= '0;
      lost <= 1'b0;
      vertical_phase <= '0;
      horizontal_phase <= '0;
    end else begin
      capture <= capture_next;
      finish <= read_valid & read_last;
      slice_row <= row_base[1:0];
      slice_word <= word_base[0];
      row_index <= row_index_next;
      column_index <= column_index_next;
      lost <= |row_lost_taps;
      vertical_phase <= row_position[5:0];
      horizontal_phase <= column_position[5:0];
    end
  end

endmodule
