module packet_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         col_valid,
  input  logic [127:0] col_data,
  input  logic [15:0]  col_k,
  input  logic         col_err,
  input  logic         col_first,
  output logic         pkt_start,
  output logic [1:0]   pkt_type,
  output logic         pkt_eye,
  output logic [1:0]   pkt_color,
  output logic [2:0]   pkt_field,
  output logic         pkt_parity,
  output logic [10:0]  pkt_row,
  output logic         pay_valid,
  output logic [6:0]   pay_index,
  output logic [127:0] pay_data,
  output logic         pkt_end,
  output logic         pkt_good,
  output logic         hdr_good,
  output logic         header_error_pulse
);

  localparam logic [7:0] K28_3     = 8'h7C;
  localparam logic [7:0] TYPE_NULL = 8'h00;
  localparam logic [7:0] TYPE_ROW  = 8'h01;
  localparam logic [7:0] TYPE_MV   = 8'h02;

  function automatic logic [7:0] crc8(input logic [55:0] message);
    logic [7:0] crc;
    crc = 8'h00;
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      crc = crc ^ message[8*byte_index +: 8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  // each check bit is computed as the parity of a fixed set of message bits,
  // which keeps the xor tree balanced instead of a chain of 56 steps
  // The matrix is flat, with the message bits of check bit b at 56 b + 55 to
  // 56 b, because Icarus takes packed arrays neither as parameters nor indexed
  // by a variable in a constant function.
  function automatic logic [447:0] crc_matrix();
    logic [7:0]   column;
    logic [447:0] matrix;
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      column = crc8(56'd1 << bit_index);
      for (int crc_bit = 0; crc_bit < 8; crc_bit++) begin
        matrix[56 * crc_bit + bit_index] = column[crc_bit];
      end
    end
    return matrix;
  endfunction

  localparam logic [447:0] CRC_MATRIX = crc_matrix();

  logic [7:0]   header_byte [8];
  logic [55:0]  check_message;
  logic         marker_column;
  logic         second_data;
  logic         type_known;
  logic         row_fields_ok;
  logic         column_good;
  logic [2:0]   field_mod3;
  logic [7:0]   check_crc;

  // header check
  always_comb begin
    marker_column = 1'b1;
    second_data   = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      header_byte[lane] = col_data[16*lane + 8 +: 8];
      marker_column     = marker_column && col_k[2*lane] && (col_data[16*lane +: 8] == K28_3);
      second_data       = second_data && !col_k[2*lane + 1];
    end
    for (int lane = 0; lane < 7; lane++) begin
      check_message[8*lane +: 8] = header_byte[lane];
    end
  end

  always_comb begin
    case (header_byte[1][5:3])
      3'd0, 3'd3: field_mod3 = 3'd0;
      3'd1, 3'd4: field_mod3 = 3'd1;
      3'd2, 3'd5: field_mod3 = 3'd2;
      default:    field_mod3 = 3'd7;
    endcase
  end

  for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_crc
    assign check_crc[crc_bit] = ^(check_message & CRC_MATRIX[56 * crc_bit +: 56]);
  end

  assign type_known    = (header_byte[0] == TYPE_NULL) || (header_byte[0] == TYPE_ROW) || (header_byte[0] == TYPE_MV);
  assign row_fields_ok = (header_byte[0] != TYPE_ROW) || ({1'b0, header_byte[1][2:1]} == field_mod3);
  assign column_good   = marker_column && second_data && !col_err && type_known && row_fields_ok;

  // checked column
  logic         in_valid;
  logic         in_first;
  logic         in_err;
  logic         in_marker;
  logic         in_fields_good;
  logic [7:0]   in_crc;
  logic [7:0]   in_check;
  logic         in_good;
  logic         in_packet_type;
  logic [7:0]   in_type;
  logic [6:0]   in_info;
  logic [10:0]  in_row;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_first       <= col_first;
    in_err         <= col_err;
    in_marker      <= marker_column;
    in_fields_good <= column_good;
    in_crc         <= check_crc;
    in_check       <= header_byte[7];
    in_type        <= header_byte[0];
    in_info        <= header_byte[1][6:0];
    in_row         <= {header_byte[3][2:0], header_byte[2]};
    in_data        <= col_data;
  end

  assign in_good        = in_fields_good && (in_crc == in_check);
  assign in_packet_type = (in_type == TYPE_ROW) || (in_type == TYPE_MV);

  // framing
  typedef enum logic [1:0] {
    HUNT,
    PAYLOAD,
    TRAILER
  } frame_state_t;

  frame_state_t state;
  logic [6:0]   index;
  logic         packet_error;
  logic         header_slot;
  logic         in_packet;

  assign in_packet   = (state == PAYLOAD) || (state == TRAILER);
  assign header_slot = in_valid && (in_first || (state != PAYLOAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= HUNT;
      index              <= '0;
      packet_error       <= 1'b0;
      pkt_start          <= 1'b0;
      pay_valid          <= 1'b0;
      pkt_end            <= 1'b0;
      pkt_good           <= 1'b0;
      hdr_good           <= 1'b0;
      header_error_pulse <= 1'b0;
    end else begin
      pkt_start          <= 1'b0;
      pay_valid          <= 1'b0;
      pkt_end            <= 1'b0;
      pkt_good           <= 1'b0;
      hdr_good           <= 1'b0;
      header_error_pulse <= 1'b0;

      if (in_valid && in_packet && (in_first || (state == TRAILER))) begin
        pkt_end  <= 1'b1;
        pkt_good <= !in_first && in_good && !packet_error;
      end

      if (header_slot) begin
        state <= HUNT;
        if (in_marker && in_good) begin
          hdr_good <= 1'b1;
          if (in_packet_type) begin
            pkt_start    <= 1'b1;
            state        <= PAYLOAD;
            index        <= '0;
            packet_error <= 1'b0;
          end
        end else if (in_marker) begin
          header_error_pulse <= 1'b1;
        end
      end else if (in_valid && (state == PAYLOAD)) begin
        pay_valid    <= 1'b1;
        index        <= index + 7'd1;
        packet_error <= packet_error || in_err;
        if (index == 7'd127) begin
          state <= TRAILER;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_slot) begin
      pkt_type   <= in_type[1:0];
      pkt_eye    <= in_info[0];
      pkt_color  <= in_info[2:1];
      pkt_field  <= in_info[5:3];
      pkt_parity <= in_info[6];
      pkt_row    <= in_row;
    end
    pay_index <= index;
    pay_data  <= in_data;
  end

endmodule
