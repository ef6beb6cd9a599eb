// Behavioral model of the lane PHY view: recovered clock and 20-bit received words of one lane.
module lane_phy (
  input  logic        enable,
  input  int          ppm,
  input  int          duty_permille,
  input  int          delay_min_ps,
  input  int          delay_max_ps,
  input  logic [4:0]  bit_offset,
  input  logic        invert,
  input  logic [19:0] tx_word,
  output logic        lane_rclk,
  output logic [19:0] lane_data
);

  real         edge_ps;
  logic [19:0] previous_word;
  logic [39:0] stream;
  logic [19:0] received;

  initial begin
    lane_rclk = 1'b0;
    lane_data = '0;
    previous_word = '0;
    edge_ps = 0.0;
  end

  // clock with its own period and duty cycle
  // edges are kept on an exact real time line and rounded to the picosecond
  // only when scheduled, so the mean period holds the offset to 1 ppm
  always begin
    real    period_ps;
    longint now_ps;
    longint rise_ps;
    longint fall_ps;

    if (!enable) begin
      lane_rclk = 1'b0;
      @(posedge enable);
      edge_ps = $realtime / 1ps;
    end
    period_ps = 2500.0 * (1.0 + real'(ppm) * 1.0e-6);
    now_ps = longint'($realtime / 1ps);
    rise_ps = longint'(edge_ps);
    if (rise_ps > now_ps)
      #((rise_ps - now_ps) * 1ps);
    lane_rclk = 1'b1;
    now_ps = longint'($realtime / 1ps);
    fall_ps = longint'(edge_ps + period_ps * real'(duty_permille) / 1000.0);
    #((fall_ps - now_ps) * 1ps);
    lane_rclk = 1'b0;
    edge_ps = edge_ps + period_ps;
  end

  // received bits at the bit offset, bit 0 earliest
  always @(posedge lane_rclk) begin
    int delay_ps;
    stream = {tx_word, previous_word};
    received = 20'(stream >> (20 - int'(bit_offset)));
    if (invert)
      received = ~received;
    previous_word = tx_word;
    delay_ps = delay_min_ps;
    if (delay_max_ps > delay_min_ps)
      delay_ps = delay_min_ps + int'($urandom_range(32'(delay_max_ps - delay_min_ps)));
    lane_data <= #(delay_ps * 1ps) received;
  end

endmodule
