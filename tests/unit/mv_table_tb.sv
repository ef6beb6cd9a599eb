`timescale 1ns/1ps

module mv_table_tb;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             scan_en = 1'b0;
  logic             pkt_start;
  logic [1:0]       pkt_type;
  logic             pkt_parity;
  logic             pay_valid;
  logic [6:0]       pay_index;
  logic [127:0]     pay_data;
  logic             pkt_end;
  logic             pkt_good;
  logic             rd_en;
  logic             rd_parity;
  logic [6:0]       rd_tile;
  logic [31:0]      rd_data;
  logic [1:0][15:0] mvy_min;
  logic [1:0][15:0] mvy_max;
  logic [1:0]       set_valid;
  logic             mv_error;

  always #0.5 clk = !clk;

  mv_table dut (.*);

  int errors = 0;
  int checks = 0;
  logic [31:0] table_model [2][128];
  bit          read_busy = 1'b0;
  int          read_percent = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Inputs change 0.1 ns after the edge. Verilator lets a flop see a
  // nonblocking write that a timed process makes at the same edge.
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [31:0] entry(int parity, int tile, int serial);
    int mixed;
    mixed = parity * 977 + tile * 40503 + serial * 2654435;
    return 32'(mixed ^ (mixed >>> 7));
  endfunction

  task automatic send_set(int parity, int serial, bit good, int packet_type = 2);
    int low;
    int high;
    low = 32767;
    high = -32768;
    pkt_start  <= 1'b1;
    pkt_type   <= 2'(packet_type);
    pkt_parity <= 1'(parity);
    tick();
    pkt_start <= 1'b0;
    for (int tile = 0; tile < 128; tile++) begin
      logic [31:0] value;
      repeat ($urandom_range(0, 2)) tick();
      value = entry(parity, tile, serial);
      pay_valid <= 1'b1;
      pay_index <= 7'(tile);
      pay_data  <= {96'(serial), value};
      if (packet_type == 2) begin
        table_model[parity][tile] = value;
        if ($signed(value[31:16]) < low) low = $signed(value[31:16]);
        if ($signed(value[31:16]) > high) high = $signed(value[31:16]);
      end
      tick();
      pay_valid <= 1'b0;
    end
    pkt_end  <= 1'b1;
    pkt_good <= good;
    tick();
    pkt_end  <= 1'b0;
    pkt_good <= 1'b0;
    repeat (4) tick();
    if (packet_type != 2) begin
      return;
    end
    checks++;
    if (set_valid[parity] !== good) begin
      fail($sformatf("set %0d valid %0b after a packet judged %0b", parity, set_valid[parity], good));
    end
    if (good && ($signed(mvy_min[parity]) != low || $signed(mvy_max[parity]) != high)) begin
      fail($sformatf("set %0d range %0d to %0d, expected %0d to %0d", parity,
                     $signed(mvy_min[parity]), $signed(mvy_max[parity]), low, high));
    end
  endtask

  // reads at random during loading, and the check one cycle later
  always @(posedge clk) begin
    if (rst_n && read_busy) begin
      checks++;
      if (rd_data !== table_model[rd_parity_q][rd_tile_q]) begin
        fail($sformatf("read of set %0d tile %0d gave %h, expected %h", rd_parity_q, rd_tile_q,
                       rd_data, table_model[rd_parity_q][rd_tile_q]));
      end
    end
  end

  logic rd_parity_q;
  logic [6:0] rd_tile_q;
  int read_parity_allowed = 0;

  // the scheduler reads one vector per tile, so reads are at least eight cycles apart
  int read_spacing = 0;

  always @(posedge clk) begin
    rd_parity_q <= rd_parity;
    rd_tile_q   <= rd_tile;
    read_busy   <= rd_en;
    read_spacing <= (read_spacing > 0) ? read_spacing - 1 : 0;
    if ($urandom_range(0, 99) < read_percent && read_spacing == 0) begin
      read_spacing <= 8;
      rd_en     <= 1'b1;
      rd_parity <= 1'(read_parity_allowed);
      rd_tile   <= 7'($urandom_range(0, 127));
    end else begin
      rd_en <= 1'b0;
    end
  end

  initial begin
    rst_n = 1'b0;
    pkt_start = 1'b0;
    pkt_type = '0;
    pkt_parity = 1'b0;
    pay_valid = 1'b0;
    pay_index = '0;
    pay_data = '0;
    pkt_end = 1'b0;
    pkt_good = 1'b0;
    rd_en = 1'b0;
    rd_parity = 1'b0;
    rd_tile = '0;
    repeat (4) tick();
    rst_n <= 1'b1;
    repeat (2) tick();
    checks++;
    if (set_valid !== 2'b00 || mv_error !== 1'b0) begin
      fail("sets valid or error after reset");
    end

    // load both sets, then read set 0 while set 1 is rewritten
    send_set(0, 1, 1'b1);
    send_set(1, 2, 1'b1);
    read_parity_allowed = 0;
    read_percent = 40;
    send_set(1, 3, 1'b1);
    send_set(1, 4, 1'b1, 1);
    checks++;
    if (mv_error !== 1'b0) begin
      fail("error after good packets");
    end

    // a bad packet clears the set and sets the sticky error
    read_parity_allowed = 1;
    send_set(0, 5, 1'b0);
    checks++;
    if (mv_error !== 1'b1) begin
      fail("no error after a bad packet");
    end
    send_set(0, 6, 1'b1);
    checks++;
    if (mv_error !== 1'b1) begin
      fail("error flag is not sticky");
    end
    read_parity_allowed = 0;
    repeat (400) tick();
    read_percent = 0;

    $display("mv_table_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
