module bank_array (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [47:0]      bank_ce,
  input  logic [47:0]      bank_we,
  input  logic [47:0][7:0] bank_addr,
  input  logic [127:0]     bank_wdata,

  input  logic             rd_req,
  input  logic [2:0]       rd_plane,
  output logic [1023:0]    win_data
);

  logic [127:0] bank_rdata [48];

  for (genvar plane = 0; plane < 6; plane++) begin : g_plane
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      sram_256x128 u_bank (
        .clk   (clk),
        .ce    (bank_ce[8 * plane + slice]),
        .we    (bank_we[8 * plane + slice]),
        .addr  (bank_addr[8 * plane + slice]),
        .wdata (bank_wdata),
        .rdata (bank_rdata[8 * plane + slice])
      );
    end
  end

  // Plane select follows the macro read by one cycle. Each slice has its own
  // copy beside its banks, since one register driving all 1,024 window bits
  // across the array needs a repeater chain longer than the cycle.
  logic [7:0][5:0] plane_select;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!rst_n) begin
        plane_select[slice] <= '0;
      end else begin
        for (int plane = 0; plane < 6; plane++) begin
          plane_select[slice][plane] <= rd_req && rd_plane == 3'(plane);
        end
      end
    end
  end

  // Window register, loaded every cycle and zero when nothing was read. It
  // holds the complement, so that the window leaves from the flops' inverted
  // outputs without an inverter in each bit.
  logic [1023:0] window_next;
  logic [1023:0] win_data_n;

  always_comb begin
    window_next = '0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int plane = 0; plane < 6; plane++) begin
        window_next[128 * slice +: 128] = window_next[128 * slice +: 128]
                                        | (bank_rdata[8 * plane + slice] & {128{plane_select[slice][plane]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    win_data_n <= ~window_next;
  end

  assign win_data = ~win_data_n;

endmodule
