module lane_capture (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [19:0] lane_data,
  input  logic        invert,
  output logic [19:0] word
);

  logic [19:0] falling;

  // falling edge, in the middle of the valid window; no reset because the
  // rising-edge register behind it is cleared
  always_ff @(negedge lane_clk) begin
    falling <= lane_data;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      word <= '0;
    end else begin
      word <= invert ? ~falling : falling;
    end
  end

endmodule
