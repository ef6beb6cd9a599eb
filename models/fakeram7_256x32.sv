// simulation model of the kit macro fakeram7_256x32 with plain writes, replacing the kit's own model, which ORs each write into the old word
module fakeram7_256x32 (
  output logic [31:0]   rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [31:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // read before write, and unknown data after a cycle without ce_in, as in the macro
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
