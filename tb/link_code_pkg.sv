package link_code_pkg;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] D16_2 = 8'h50;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;

  localparam logic [1:0] TYPE_NULL = 2'd0;
  localparam logic [1:0] TYPE_ROW = 2'd1;
  localparam logic [1:0] TYPE_MV = 2'd2;

  // balanced and outside the code table in either disparity, with no comma,
  // so a receiver keeps its running disparity across it (bit a is the msb here)
  localparam logic [9:0] INVALID_BALANCED = 10'b0000111011;

  typedef struct packed {
    logic [9:0] code;
    logic       rd;
  } symbol_t;

  // words that the host can send ahead of a lane's queue
  typedef enum {WORD_IDLE, WORD_INVALID, WORD_WRONG_DISPARITY, WORD_BAD_ALTERNATE} word_kind_t;

  function automatic int ones(input logic [9:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic logic block_rd(input logic rd, input logic [9:0] block, input int width);
    int count = ones(block, width);
    if (2 * count > width)
      return 1'b1;
    if (2 * count < width)
      return 1'b0;
    return rd;
  endfunction

  function automatic logic [5:0] six_neg(input logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_neg(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] kfour_neg(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b0110;
      3'd2: return 4'b1010;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b0101;
      3'd6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  // transmission order: result bit 0 is bit a, sent first
  function automatic logic [9:0] to_wire(input logic [9:0] abcdeifghj);
    logic [9:0] wire_bits;
    for (int i = 0; i < 10; i++)
      wire_bits[i] = abcdeifghj[9 - i];
    return wire_bits;
  endfunction

  // control symbols: K28.y, and K23.7, K27.7, K29.7 and K30.7, which take
  // the data code of their x and the alternate code of 7
  function automatic symbol_t encode(input logic [7:0] value, input logic k, input logic rd);
    logic [4:0] x = value[4:0];
    logic [2:0] y = value[7:5];
    logic       k28 = k && x == 5'd28;
    logic [5:0] six;
    logic [3:0] four;
    logic       rd_mid;
    logic       alternate;
    symbol_t    result;

    if (k28) begin
      six = rd ? 6'b110000 : 6'b001111;
    end else begin
      six = six_neg(x);
      if (rd && !(ones({4'd0, six}, 6) == 3 && x != 5'd7))
        six = ~six;
    end
    rd_mid = block_rd(rd, {4'd0, six}, 6);

    if (k28) begin
      four = rd_mid ? ~kfour_neg(y) : kfour_neg(y);
    end else if (y == 3'd7) begin
      alternate = k || (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                  (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));
      if (alternate)
        four = rd_mid ? 4'b1000 : 4'b0111;
      else
        four = rd_mid ? 4'b0001 : 4'b1110;
    end else begin
      four = four_neg(y);
      if (rd_mid && !(ones({6'd0, four}, 4) == 2 && y != 3'd3))
        four = ~four;
    end

    result.code = to_wire({six, four});
    result.rd = block_rd(rd_mid, {6'd0, four}, 4);
    return result;
  endfunction

  // data bytes whose code is balanced in both disparities
  function automatic logic balanced(input logic [7:0] value);
    symbol_t symbol = encode(value, 1'b0, 1'b0);
    return ones(symbol.code, 10) == 5;
  endfunction

  function automatic logic [7:0] crc8(input logic [7:0] header [8]);
    logic [7:0] crc = 8'h00;
    for (int i = 0; i < 7; i++) begin
      crc = crc ^ header[i];
      for (int b = 0; b < 8; b++)
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

endpackage
