// One copy of the synchronized core reset. Each unit of the core domain takes
// its reset from a copy of its own, so that placement puts the copy among the
// unit's flops and each unit's reset net is timed within one cycle from
// there. A copy enters reset with its input, at once, and leaves it one clock
// edge after its input, like a one-stage reset synchronizer. The copies are
// modules of their own so that synthesis, which keeps the hierarchy, does not
// merge them. Every copy takes the same input, so every unit enters reset
// with the synchronizer and leaves it in the same cycle, one cycle after the
// synchronizer.
module reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

endmodule
