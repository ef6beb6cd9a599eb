module tap_select #(
  parameter int H_TAPS = warp_pkg::HORIZONTAL_TAPS
) (
  input  logic [1023:0]                 window,
  input  logic [1:0]                    slice_row,
  input  logic                          slice_word,
  input  logic [3:0][1:0]               row_index,
  input  logic [H_TAPS-1:0][4:0]        column_index,
  output logic [3:0][H_TAPS-1:0][7:0]   taps
);

  // Window row i sits in slice row (R + i) mod 4 and window word j in slice
  // word (w0 + j) mod 2, so both indices are rotated by the low bits of the
  // read's bases before selecting.
  logic [3:0][1:0]          row_slice;
  logic [H_TAPS-1:0][4:0]   column_slice;

  for (genvar row = 0; row < 4; row++) begin : g_row_slice
    assign row_slice[row] = slice_row + row_index[row];
  end

  for (genvar column = 0; column < H_TAPS; column++) begin : g_column_slice
    assign column_slice[column] = {slice_word ^ column_index[column][4], column_index[column][3:0]};
  end

  // row select, shared by every column of a tap row
  logic [255:0] row_data [4];

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign row_data[row] = window[256 * row_slice[row] +: 256];

    for (genvar column = 0; column < H_TAPS; column++) begin : g_column
      assign taps[row][column] = row_data[row][8 * column_slice[column] +: 8];
    end
  end

endmodule
