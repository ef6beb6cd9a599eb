module mv_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pkt_start,
  input  logic [1:0]       pkt_type,
  input  logic             pkt_parity,
  input  logic             pay_valid,
  input  logic [6:0]       pay_index,
  input  logic [127:0]     pay_data,
  input  logic             pkt_end,
  input  logic             pkt_good,
  input  logic             rd_en,
  input  logic             rd_parity,
  input  logic [6:0]       rd_tile,
  output logic [31:0]      rd_data,
  output logic [1:0][15:0] mvy_min,
  output logic [1:0][15:0] mvy_max,
  output logic [1:0]       set_valid,
  output logic             mv_error
);

  localparam logic [1:0] TYPE_MV = 2'd2;

  logic               loading;
  logic               load_parity;
  logic               load_damaged;
  logic signed [15:0] entry_mvy;
  logic signed [15:0] running_min;
  logic signed [15:0] running_max;

  // write buffer
  logic [7:0]  buffer_addr [4];
  logic [31:0] buffer_data [4];
  logic [2:0]  buffer_head;
  logic [2:0]  buffer_tail;
  logic        buffer_empty;
  logic        buffer_full;
  logic        push;
  logic        write_now;

  assign entry_mvy    = pay_data[31:16];
  assign running_min  = mvy_min[load_parity];
  assign running_max  = mvy_max[load_parity];
  assign buffer_empty = buffer_head == buffer_tail;
  assign buffer_full  = (buffer_tail - buffer_head) == 3'd4;
  assign push         = loading && pay_valid && !buffer_full;
  assign write_now    = !rd_en && !buffer_empty;

  // each entry behind its own clock gate
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  entry_addr;
    logic [31:0] entry_data;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && buffer_tail[1:0] == 2'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= {load_parity, pay_index};
      entry_data <= pay_data[31:0];
    end

    assign buffer_addr[entry] = entry_addr;
    assign buffer_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      buffer_head <= buffer_head + {2'd0, write_now};
      buffer_tail <= buffer_tail + {2'd0, push};
    end
  end

  // reads take the port first
  sram_256x32 u_table (
    .clk   (clk),
    .ce    (rd_en || write_now),
    .we    (write_now),
    .addr  (rd_en ? {rd_parity, rd_tile} : buffer_addr[buffer_head[1:0]]),
    .wdata (buffer_data[buffer_head[1:0]]),
    .rdata (rd_data)
  );

  // set load and range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      load_parity  <= 1'b0;
      load_damaged <= 1'b0;
      set_valid    <= '0;
      mv_error     <= 1'b0;
      mvy_min      <= '0;
      mvy_max      <= '0;
    end else begin
      if (pkt_end && loading) begin
        loading <= 1'b0;
        if (pkt_good && !load_damaged) begin
          set_valid[load_parity] <= 1'b1;
        end else begin
          mv_error <= 1'b1;
        end
      end

      if (pkt_start) begin
        loading <= pkt_type == TYPE_MV;
      end

      if (pkt_start && (pkt_type == TYPE_MV)) begin
        load_parity           <= pkt_parity;
        load_damaged          <= 1'b0;
        set_valid[pkt_parity] <= 1'b0;
        mvy_min[pkt_parity]   <= 16'h7FFF;
        mvy_max[pkt_parity]   <= 16'h8000;
      end else if (loading && pay_valid) begin
        if (buffer_full) begin
          load_damaged <= 1'b1;
        end
        if (entry_mvy < running_min) begin
          mvy_min[load_parity] <= entry_mvy;
        end
        if (entry_mvy > running_max) begin
          mvy_max[load_parity] <= entry_mvy;
        end
      end
    end
  end

endmodule
