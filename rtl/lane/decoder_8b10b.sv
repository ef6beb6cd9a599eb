module decoder_8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       rd_out
);

  // sub-blocks in transmission order, bit a of the symbol in code[0]
  logic [5:0] six;
  logic [3:0] four;

  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 5b/6b table
  logic [4:0] six_value;
  logic       six_minus;
  logic       six_plus;
  logic       six_k28;

  always_comb begin
    six_value = 5'd0;
    six_minus = 1'b0;
    six_plus = 1'b0;
    six_k28 = 1'b0;
    case (six)
      6'b100111: {six_value, six_minus} = {5'd0, 1'b1};
      6'b011000: {six_value, six_plus} = {5'd0, 1'b1};
      6'b011101: {six_value, six_minus} = {5'd1, 1'b1};
      6'b100010: {six_value, six_plus} = {5'd1, 1'b1};
      6'b101101: {six_value, six_minus} = {5'd2, 1'b1};
      6'b010010: {six_value, six_plus} = {5'd2, 1'b1};
      6'b110001: {six_value, six_minus, six_plus} = {5'd3, 2'b11};
      6'b110101: {six_value, six_minus} = {5'd4, 1'b1};
      6'b001010: {six_value, six_plus} = {5'd4, 1'b1};
      6'b101001: {six_value, six_minus, six_plus} = {5'd5, 2'b11};
      6'b011001: {six_value, six_minus, six_plus} = {5'd6, 2'b11};
      6'b111000: {six_value, six_minus} = {5'd7, 1'b1};
      6'b000111: {six_value, six_plus} = {5'd7, 1'b1};
      6'b111001: {six_value, six_minus} = {5'd8, 1'b1};
      6'b000110: {six_value, six_plus} = {5'd8, 1'b1};
      6'b100101: {six_value, six_minus, six_plus} = {5'd9, 2'b11};
      6'b010101: {six_value, six_minus, six_plus} = {5'd10, 2'b11};
      6'b110100: {six_value, six_minus, six_plus} = {5'd11, 2'b11};
      6'b001101: {six_value, six_minus, six_plus} = {5'd12, 2'b11};
      6'b101100: {six_value, six_minus, six_plus} = {5'd13, 2'b11};
      6'b011100: {six_value, six_minus, six_plus} = {5'd14, 2'b11};
      6'b010111: {six_value, six_minus} = {5'd15, 1'b1};
      6'b101000: {six_value, six_plus} = {5'd15, 1'b1};
      6'b011011: {six_value, six_minus} = {5'd16, 1'b1};
      6'b100100: {six_value, six_plus} = {5'd16, 1'b1};
      6'b100011: {six_value, six_minus, six_plus} = {5'd17, 2'b11};
      6'b010011: {six_value, six_minus, six_plus} = {5'd18, 2'b11};
      6'b110010: {six_value, six_minus, six_plus} = {5'd19, 2'b11};
      6'b001011: {six_value, six_minus, six_plus} = {5'd20, 2'b11};
      6'b101010: {six_value, six_minus, six_plus} = {5'd21, 2'b11};
      6'b011010: {six_value, six_minus, six_plus} = {5'd22, 2'b11};
      6'b111010: {six_value, six_minus} = {5'd23, 1'b1};
      6'b000101: {six_value, six_plus} = {5'd23, 1'b1};
      6'b110011: {six_value, six_minus} = {5'd24, 1'b1};
      6'b001100: {six_value, six_plus} = {5'd24, 1'b1};
      6'b100110: {six_value, six_minus, six_plus} = {5'd25, 2'b11};
      6'b010110: {six_value, six_minus, six_plus} = {5'd26, 2'b11};
      6'b110110: {six_value, six_minus} = {5'd27, 1'b1};
      6'b001001: {six_value, six_plus} = {5'd27, 1'b1};
      6'b001110: {six_value, six_minus, six_plus} = {5'd28, 2'b11};
      6'b101110: {six_value, six_minus} = {5'd29, 1'b1};
      6'b010001: {six_value, six_plus} = {5'd29, 1'b1};
      6'b011110: {six_value, six_minus} = {5'd30, 1'b1};
      6'b100001: {six_value, six_plus} = {5'd30, 1'b1};
      6'b101011: {six_value, six_minus} = {5'd31, 1'b1};
      6'b010100: {six_value, six_plus} = {5'd31, 1'b1};
      6'b001111: {six_value, six_minus, six_k28} = {5'd28, 2'b11};
      6'b110000: {six_value, six_plus, six_k28} = {5'd28, 2'b11};
      default: ;
    endcase
  end

  // 3b/4b table, data and K28 columns
  logic [2:0] four_value;
  logic       data_minus;
  logic       data_plus;
  logic       primary_minus;
  logic       primary_plus;
  logic       alternate_minus;
  logic       alternate_plus;
  logic [2:0] k28_value_minus;
  logic [2:0] k28_value_plus;
  logic       k28_minus;
  logic       k28_plus;

  always_comb begin
    four_value = 3'd0;
    data_minus = 1'b0;
    data_plus = 1'b0;
    primary_minus = 1'b0;
    primary_plus = 1'b0;
    alternate_minus = 1'b0;
    alternate_plus = 1'b0;
    k28_value_minus = 3'd0;
    k28_value_plus = 3'd0;
    k28_minus = 1'b0;
    k28_plus = 1'b0;
    case (four)
      4'b1011: {four_value, data_minus, k28_value_minus, k28_minus} = {3'd0, 1'b1, 3'd0, 1'b1};
      4'b0100: {four_value, data_plus, k28_value_plus, k28_plus} = {3'd0, 1'b1, 3'd0, 1'b1};
      4'b1001: {four_value, data_minus, data_plus, k28_value_minus, k28_value_plus, k28_minus, k28_plus} = {3'd1, 2'b11, 3'd6, 3'd1, 2'b11};
      4'b0101: {four_value, data_minus, data_plus, k28_value_minus, k28_value_plus, k28_minus, k28_plus} = {3'd2, 2'b11, 3'd5, 3'd2, 2'b11};
      4'b1100: {four_value, data_minus, k28_value_minus, k28_minus} = {3'd3, 1'b1, 3'd3, 1'b1};
      4'b0011: {four_value, data_plus, k28_value_plus, k28_plus} = {3'd3, 1'b1, 3'd3, 1'b1};
      4'b1101: {four_value, data_minus, k28_value_minus, k28_minus} = {3'd4, 1'b1, 3'd4, 1'b1};
      4'b0010: {four_value, data_plus, k28_value_plus, k28_plus} = {3'd4, 1'b1, 3'd4, 1'b1};
      4'b1010: {four_value, data_minus, data_plus, k28_value_minus, k28_value_plus, k28_minus, k28_plus} = {3'd5, 2'b11, 3'd2, 3'd5, 2'b11};
      4'b0110: {four_value, data_minus, data_plus, k28_value_minus, k28_value_plus, k28_minus, k28_plus} = {3'd6, 2'b11, 3'd1, 3'd6, 2'b11};
      4'b1110: {four_value, primary_minus} = {3'd7, 1'b1};
      4'b0001: {four_value, primary_plus} = {3'd7, 1'b1};
      4'b0111: {four_value, alternate_minus, k28_value_minus, k28_minus} = {3'd7, 1'b1, 3'd7, 1'b1};
      4'b1000: {four_value, alternate_plus, k28_value_plus, k28_plus} = {3'd7, 1'b1, 3'd7, 1'b1};
      default: ;
    endcase
  end

  // running disparity after each sub-block (clause 36 rules)
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_positive;
  logic       six_negative;
  logic       four_positive;
  logic       four_negative;
  logic       mid_minus;
  logic       mid_plus;
  logic       mid_actual;

  assign six_ones      = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign four_ones     = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
  assign six_positive  = (six_ones > 3'd3) | (six == 6'b000111);
  assign six_negative  = (six_ones < 3'd3) | (six == 6'b111000);
  assign four_positive = (four_ones > 3'd2) | (four == 4'b0011);
  assign four_negative = (four_ones < 3'd2) | (four == 4'b1100);

  assign mid_minus  = six_positive;
  assign mid_plus   = ~six_negative;
  assign mid_actual = rd_in ? mid_plus : mid_minus;
  assign rd_out     = four_positive | (~four_negative & mid_actual);

  // x.7 forms: alternate for D.17, D.18, D.20 after a negative and D.11,
  // D.13, D.14 after a positive disparity, and for K.23/27/29/30.7
  logic alternate_after_minus;
  logic alternate_after_plus;
  logic control_seven;
  logic four_ok_minus;
  logic four_ok_plus;
  logic valid_minus;
  logic valid_plus;

  assign alternate_after_minus = (six_value == 5'd17) | (six_value == 5'd18) | (six_value == 5'd20);
  assign alternate_after_plus  = (six_value == 5'd11) | (six_value == 5'd13) | (six_value == 5'd14);
  assign control_seven         = ~six_k28 & ((six_value == 5'd23) | (six_value == 5'd27) | (six_value == 5'd29) | (six_value == 5'd30));

  function automatic logic four_ok(input logic mid);
    if (six_k28) begin
      four_ok = mid ? k28_plus : k28_minus;
    end else if (mid) begin
      four_ok = data_plus | (primary_plus & ~alternate_after_plus) | (alternate_plus & (alternate_after_plus | control_seven));
    end else begin
      four_ok = data_minus | (primary_minus & ~alternate_after_minus) | (alternate_minus & (alternate_after_minus | control_seven));
    end
  endfunction

  assign four_ok_minus = four_ok(mid_minus);
  assign four_ok_plus  = four_ok(mid_plus);
  assign valid_minus   = six_minus & four_ok_minus;
  assign valid_plus    = six_plus & four_ok_plus;

  // decoded symbol
  logic [2:0] high_bits;

  assign high_bits       = six_k28 ? (six_positive ? k28_value_plus : k28_value_minus) : four_value;
  assign data            = {high_bits, six_value};
  assign control         = six_k28 | (control_seven & (alternate_minus | alternate_plus));
  assign code_error      = ~valid_minus & ~valid_plus;
  assign disparity_error = ~code_error & ~(rd_in ? valid_plus : valid_minus);

endmodule
