module window_control #(
  parameter int H_TAPS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     read_valid,
  input  logic                     read_last,
  input  logic [10:0]              row_base,
  input  logic [6:0]               word_base,
  input  logic [3:0]               row_lost,

  input  logic signed [15:0]       u_int,
  input  logic signed [15:0]       v_int,
  input  logic [5:0]               u_phase,
  input  logic [5:0]               v_phase,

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

  // read register, with the window bases turned into offsets
  logic                     valid_q;
  logic                     last_q;
  logic [3:0]               lost_q;
  logic [1:0]               slice_row_q;
  logic                     slice_word_q;
  logic                     base_zero_q;
  logic                     base_top_q;
  logic signed [11:0]       row_offset_base_q;
  logic signed [12:0]       column_offset_base_q;
  logic signed [12:0]       column_offset_base;

  assign column_offset_base = 13'sd1 - 13'(H_TAPS / 2) - signed'({2'b00, word_base, 4'b0000});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      lost_q <= '0;
      slice_row_q <= '0;
      slice_word_q <= 1'b0;
      base_zero_q <= 1'b0;
      base_top_q <= 1'b0;
      row_offset_base_q <= '0;
      column_offset_base_q <= '0;
    end else begin
      valid_q <= read_valid;
      last_q <= read_last;
      lost_q <= row_lost;
      slice_row_q <= row_base[1:0];
      slice_word_q <= word_base[0];
      base_zero_q <= row_base == 11'd0;
      base_top_q <= row_base == 11'd2044;
      row_offset_base_q <= ~{1'b0, row_base};
      column_offset_base_q <= column_offset_base;
    end
  end

  // offsets of the first tap from the window origin
  logic signed [16:0] row_offset;
  logic signed [16:0] column_offset;

  assign row_offset = 17'(v_int) + 17'(row_offset_base_q);
  assign column_offset = 17'(u_int) + 17'(column_offset_base_q);

  // tap indices
  logic [3:0][1:0]          row_index_next;
  logic [H_TAPS-1:0][4:0]   column_index_next;
  logic [3:0]               row_lost_taps;

  for (genvar row = 0; row < 4; row++) begin : g_row
    localparam int STEP = row;

    assign row_index_next[row] = clamp_row(row_offset + 18'(STEP));
    assign row_lost_taps[row] = lost_q[row_index_next[row]];
  end

  for (genvar column = 0; column < H_TAPS; column++) begin : g_column
    localparam int STEP = column;

    assign column_index_next[column] = clamp_column(column_offset + 18'(STEP));
  end

  // The own row base clamp(v_int - 1, 0, 2044) equals the read's base when the
  // row offset is zero, except where the clamp acts.
  logic own_low;
  logic own_high;
  logic match;

  assign own_low = v_int < 16'sd1;
  assign own_high = v_int > 16'sd2045;
  assign match = own_low ? base_zero_q : (own_high ? base_top_q : (row_offset == 17'sd0));

  // capture on the first match, else on the group's last read
  logic held;
  logic capture_next;

  assign capture_next = valid_q & ~held & (match | last_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else if (valid_q)
      held <= ~last_q & (held | match);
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
      finish <= valid_q & last_q;
      slice_row <= slice_row_q;
      slice_word <= slice_word_q;
      row_index <= row_index_next;
      column_index <= column_index_next;
      lost <= |row_lost_taps;
      vertical_phase <= v_phase;
      horizontal_phase <= u_phase;
    end
  end

endmodule
