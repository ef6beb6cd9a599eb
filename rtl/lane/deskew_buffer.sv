module deskew_buffer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clear,
  input  logic        write_valid,
  input  logic [18:0] write_word,
  output logic        full,
  input  logic        pop,
  output logic [18:0] word,
  input  logic        scan_en
);

  logic [31:0][18:0] storage;
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [5:0]  level;
  logic [5:0]  level_next;
  logic        take;

  assign take = pop & core_rst_n & ~clear;

  always_comb begin
    level_next = level;
    if (write_valid & ~take) begin
      level_next = level + 6'd1;
    end else if (take & ~write_valid) begin
      level_next = level - 6'd1;
    end
  end

  // full leaves room for the word already read from the elastic buffer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      level <= '0;
      full <= 1'b0;
    end else begin
      if (write_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 5'd1;
      end
      level <= level_next;
      full <= level_next >= 6'd31;
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic        entry_clk;
    logic [18:0] value;

    clock_gate u_entry_gate (
      .clk     (core_clk),
      .enable  (write_valid & (write_ptr == 5'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_word;
    end

    assign storage[entry] = value;
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      word <= storage[read_ptr];
    end
  end

endmodule
