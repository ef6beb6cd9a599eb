`timescale 1ns/1ps
module decoder_8b10b_tb;

  logic [9:0] code;
  logic       rd_in;
  logic [7:0] data;
  logic       control;
  logic       code_error;
  logic       disparity_error;
  logic       rd_out;

  decoder_8b10b dut (
    .code            (code),
    .rd_in           (rd_in),
    .data            (data),
    .control         (control),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .rd_out          (rd_out)
  );

  // clause 36 tables, negative-disparity column, bits written a first
  string six_minus_text [32] = '{
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};
  string four_minus_text [8] = '{"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};
  string control_minus_text [12] = '{
    "0011110100", "0011111001", "0011110101", "0011110011", "0011110010", "0011111010",
    "0011110110", "0011111000", "1110101000", "1101101000", "1011101000", "0111101000"};
  int control_byte [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  // reference table: entry valid for [rd][code] and its symbol
  bit       ref_valid [2][1024];
  int       ref_symbol [2][1024];
  bit       ref_rd_after [2][1024];
  int       failures = 0;

  function automatic int text_to_code(string text);
    int value = 0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == "1") begin
        value |= 1 << index;
      end
    end
    return value;
  endfunction

  function automatic int ones(int value, int bits);
    int count = 0;
    for (int index = 0; index < bits; index++) begin
      count += (value >> index) & 1;
    end
    return count;
  endfunction

  function automatic int complement(int value, int bits);
    return (~value) & ((1 << bits) - 1);
  endfunction

  // encode D.x.y by the usual rules, returning the code and the disparity after it
  task automatic encode_data(input int value, input bit rd, output int symbol_code, output bit rd_after);
    int x = value & 31;
    int y = value >> 5;
    int six = text_to_code(six_minus_text[x]);
    int four;
    bit rd_mid;
    bit alternate;
    if (rd && (ones(six, 6) != 3 || six_minus_text[x] == "111000")) begin
      six = complement(six, 6);
    end
    rd_mid = (ones(six, 6) == 3) ? rd : ~rd;
    if (y < 7) begin
      four = text_to_code(four_minus_text[y]);
      if (rd_mid && (ones(four, 4) != 2 || four_minus_text[y] == "1100")) begin
        four = complement(four, 4);
      end
    end else begin
      alternate = (!rd_mid && (x == 17 || x == 18 || x == 20)) || (rd_mid && (x == 11 || x == 13 || x == 14));
      four = alternate ? text_to_code("0111") : text_to_code("1110");
      if (rd_mid) begin
        four = complement(four, 4);
      end
    end
    rd_after = (ones(four, 4) == 2) ? rd_mid : ~rd_mid;
    symbol_code = six | (four << 6);
  endtask

  task automatic add_entry(input bit rd, input int symbol_code, input int symbol, input bit rd_after);
    if (ref_valid[rd][symbol_code]) begin
      $display("FAIL table: code %b given twice for rd %0d", symbol_code[9:0], rd);
      failures++;
    end
    ref_valid[rd][symbol_code] = 1;
    ref_symbol[rd][symbol_code] = symbol;
    ref_rd_after[rd][symbol_code] = rd_after;
  endtask

  function automatic bit rule_rd(int symbol_code, bit rd);
    int six = symbol_code & 63;
    int four = symbol_code >> 6;
    bit rd_mid = rd;
    if (ones(six, 6) > 3 || six == text_to_code("000111")) rd_mid = 1;
    if (ones(six, 6) < 3 || six == text_to_code("111000")) rd_mid = 0;
    if (ones(four, 4) > 2 || four == text_to_code("0011")) return 1;
    if (ones(four, 4) < 2 || four == text_to_code("1100")) return 0;
    return rd_mid;
  endfunction

  task automatic spot(input string text, input bit rd, input int symbol);
    int symbol_code = text_to_code(text);
    if (!ref_valid[rd][symbol_code] || ref_symbol[rd][symbol_code] != symbol) begin
      $display("FAIL table: %s at rd %0d is not symbol %h", text, rd, symbol);
      failures++;
    end
  endtask

  int symbol_code;
  bit rd_after;
  bit expect_code_error;
  bit expect_disparity_error;
  int expect_symbol;
  int entries;
  int checked;

  initial begin
    // build the reference
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256; value++) begin
        encode_data(value, 1'(rd), symbol_code, rd_after);
        add_entry(1'(rd), symbol_code, value, rd_after);
      end
      for (int index = 0; index < 12; index++) begin
        symbol_code = text_to_code(control_minus_text[index]);
        if (rd == 1) begin
          symbol_code = complement(symbol_code, 10);
        end
        add_entry(1'(rd), symbol_code, 256 + control_byte[index], 1'(ones(symbol_code, 10) == 5 ? rd : 1 - rd));
      end
    end

    // known code groups
    spot("0011111010", 0, 256 + 8'hBC);
    spot("1100000101", 1, 256 + 8'hBC);
    spot("1010101010", 0, 8'hB5);
    spot("1010101010", 1, 8'hB5);
    spot("0101010101", 0, 8'h4A);
    spot("1001110100", 0, 8'h00);
    spot("0110001011", 1, 8'h00);
    spot("0110110101", 0, 8'h50);
    spot("1001000101", 1, 8'h50);
    spot("1000110111", 0, 8'hF1);
    spot("1101001000", 1, 8'hEB);
    spot("1101001110", 0, 8'hEB);
    spot("1110101000", 0, 256 + 8'hF7);

    entries = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int index = 0; index < 1024; index++) begin
        entries += ref_valid[rd][index];
      end
    end
    if (entries != 536) begin
      $display("FAIL table: %0d entries, expected 536", entries);
      failures++;
    end

    // K28.5 appears in no pair of valid symbols off the symbol boundary
    for (int rd = 0; rd < 2; rd++) begin
      for (int first = 0; first < 1024; first++) begin
        if (ref_valid[rd][first]) begin
          for (int second = 0; second < 1024; second++) begin
            if (ref_valid[ref_rd_after[rd][first]][second]) begin
              int pair = first | (second << 10);
              for (int offset = 1; offset < 10; offset++) begin
                int window = (pair >> offset) & 1023;
                if (window == text_to_code("0011111010") || window == text_to_code("1100000101")) begin
                  $display("FAIL comma: K28.5 at offset %0d in %b %b", offset, first[9:0], second[9:0]);
                  failures++;
                end
              end
            end
          end
        end
      end
    end

    // every code in both disparities (one flat loop: nested loops around a
    // delay lose their updates in this Verilator)
    checked = 0;
    for (int step = 0; step < 2048; step++) begin
      int rd;
      int index;
      rd = step / 1024;
      index = step % 1024;
      code = 10'(index);
      rd_in = 1'(rd);
      #1;
      expect_code_error = !ref_valid[0][index] && !ref_valid[1][index];
      expect_disparity_error = !expect_code_error && !ref_valid[rd][index];
      expect_symbol = ref_valid[rd][index] ? ref_symbol[rd][index] : ref_symbol[1 - rd][index];
      if (code_error !== expect_code_error || disparity_error !== expect_disparity_error) begin
        $display("FAIL decode %b rd %0d: errors %b%b expected %b%b", code, rd, code_error, disparity_error,
                 expect_code_error, expect_disparity_error);
        failures++;
      end else if (!expect_code_error && {control, data} !== 9'(expect_symbol)) begin
        $display("FAIL decode %b rd %0d: symbol %h expected %h", code, rd, {control, data}, expect_symbol);
        failures++;
      end
      if (rd_out !== rule_rd(index, 1'(rd))) begin
        $display("FAIL decode %b rd %0d: rd_out %b", code, rd, rd_out);
        failures++;
      end
      if (ref_valid[rd][index] && rd_out !== ref_rd_after[rd][index]) begin
        $display("FAIL decode %b rd %0d: rd_out %b against the encoder", code, rd, rd_out);
        failures++;
      end
      checked++;
    end
    if (checked != 2048) begin
      $display("FAIL bench: %0d codes checked", checked);
      failures++;
    end

    $display("decoder: %0d table entries, %0d codes checked, %0d failures", entries, checked, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
