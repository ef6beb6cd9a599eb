module warp_lane (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic dsk_pop,
  input  logic dsk_flush_req,
  input  logic grp_valid,
  input  logic fld_load,
  output logic dsk_flush,
  output logic smp_valid
);

  logic gated_clk;

  ICGx1_ASAP7_75t_R u_clock_gate (
    .GCLK (gated_clk),
    .ENA  (grp_valid | ~core_rst_n),
    .SE   (1'b0),
    .CLK  (core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) dsk_flush <= 1'b1;
    else dsk_flush <= dsk_flush_req;
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) smp_valid <= 1'b0;
    else smp_valid <= fld_load;
  end

endmodule
