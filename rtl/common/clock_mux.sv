module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  assign clk = scan_mode ? scan_clk : func_clk;

endmodule
