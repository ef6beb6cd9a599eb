module elastic_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        write_valid,
  input  logic [18:0] write_word,
  input  logic        lane_ready,
  output logic [5:0]  wptr_copy,
  output logic        overflow,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        flush_req,
  input  logic        deskew_full,
  output logic        hold,
  output logic        read_valid,
  output logic [18:0] read_word,
  input  logic        scan_en
);

  // Each Gray register counts on from its own value instead of following the
  // binary pointer. Synthesis otherwise merges the copy into wptr_gray and the
  // top bits of both Gray pointers into the binary ones, and the Gray bus
  // checks need all three as registers of their own.
  function automatic logic [5:0] gray_next(logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int index = 4; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    binary = binary + 6'd1;
    return binary ^ (binary >> 1);
  endfunction

  logic [15:0][18:0] storage;

  logic [5:0]  wptr_bin;
  logic [5:0]  wptr_gray;
  logic [5:0]  wptr_next;
  logic [5:0]  rptr_sync;
  logic [5:0]  rptr_sync_bin;
  logic [5:0]  fill;
  logic        hold_sync;
  logic        held;
  logic        running;
  logic        report;
  logic        full;
  logic        accept;
  logic        write;

  logic [3:0]  rptr_bin;
  logic [5:0]  rptr_gray;
  logic [3:0]  rptr_next;
  logic [5:0]  wptr_sync;
  logic        held_sync;
  logic        report_sync;
  logic        cause;
  logic [4:0]  settle;
  logic        trusted;
  logic        clear_read;
  logic        cleared;
  logic        release_hold;
  logic        empty;
  logic        read;

  // lane side: synchronizers
  cdc_sync u_hold_sync (
    .clk (lane_clk),
    .d   (hold),
    .q   (hold_sync)
  );

  cdc_sync #(.WIDTH(6)) u_rptr_sync (
    .clk (lane_clk),
    .d   (rptr_gray),
    .q   (rptr_sync)
  );

  for (genvar index = 0; index < 6; index++) begin : g_rptr_bin
    assign rptr_sync_bin[index] = ^rptr_sync[5:index];
  end

  // lane side: handshake state, outside the lane reset
  always_ff @(posedge lane_clk) begin
    held <= hold_sync;
    running <= ~hold_sync & ~held;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      report <= 1'b1;
    end else if (hold_sync) begin
      report <= 1'b0;
    end
  end

  // lane side: write
  assign fill      = wptr_bin - rptr_sync_bin;
  assign full      = fill >= 6'd16;
  assign accept    = write_valid & lane_rst_n & running & lane_ready;
  assign write     = accept & ~full;
  assign overflow  = accept & full;
  assign wptr_next = wptr_bin + 6'd1;

  // the write pointer and its copy are cleared only while the core side holds
  always_ff @(posedge lane_clk) begin
    if (hold_sync) begin
      wptr_bin <= '0;
      wptr_gray <= '0;
      wptr_copy <= '0;
    end else if (write) begin
      wptr_bin <= wptr_next;
      wptr_gray <= gray_next(wptr_gray);
      wptr_copy <= gray_next(wptr_copy);
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [18:0] value;

    clock_gate u_entry_gate (
      .clk     (lane_clk),
      .enable  (write & (wptr_bin[3:0] == 4'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_word;
    end

    assign storage[entry] = value;
  end

  // core side: synchronizers
  cdc_sync #(.WIDTH(6)) u_wptr_sync (
    .clk (core_clk),
    .d   (wptr_gray),
    .q   (wptr_sync)
  );

  cdc_sync u_held_sync (
    .clk (core_clk),
    .d   (held),
    .q   (held_sync)
  );

  cdc_sync u_report_sync (
    .clk (core_clk),
    .d   (report),
    .q   (report_sync)
  );

  // core side: hold request. held is trusted only 16 cycles after the last
  // cause, because a held left over from an earlier hold can take three lane
  // and two core cycles to clear
  assign cause        = flush_req | report_sync;
  assign trusted      = settle[4];
  assign clear_read   = hold & trusted & held_sync;
  assign release_hold = cleared & held_sync & (wptr_sync == 6'd0) & ~cause;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold <= 1'b1;
      settle <= '0;
      cleared <= 1'b0;
    end else if (cause) begin
      hold <= 1'b1;
      settle <= '0;
      cleared <= 1'b0;
    end else if (hold) begin
      if (!trusted) begin
        settle <= settle + 5'd1;
      end
      cleared <= clear_read;
      if (release_hold) begin
        hold <= 1'b0;
      end
    end
  end

  // core side: read into the deskew buffer
  assign empty     = rptr_gray == wptr_sync;
  assign read      = core_rst_n & ~hold & ~empty & ~deskew_full;
  assign rptr_next = rptr_bin + 4'd1;

  // the read pointer is cleared only while the lane side is held
  always_ff @(posedge core_clk) begin
    if (clear_read) begin
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else if (read) begin
      rptr_bin <= rptr_next;
      rptr_gray <= gray_next(rptr_gray);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || hold) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      read_word <= storage[rptr_bin];
    end
  end

endmodule
