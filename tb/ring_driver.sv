module ring_driver (
  input  logic       ring_clk,
  output logic [7:0] in_data,
  output logic       in_frame,
  input  logic [7:0] out_data,
  input  logic       out_frame
);
  import warp_ref_pkg::*;

  ring_frame_t     returned [$];
  logic [7:0] assembling [$];
  logic       busy;

  initial begin
    in_data = '0;
    in_frame = 1'b0;
    busy = 1'b0;
  end

  logic trace;

  initial trace = $test$plusargs("ring_trace");

  // frames leaving the ring
  always @(posedge ring_clk) begin
    if (trace && (in_frame || out_frame || out_data != 8'h00))
      $display("ring t=%0.1f ns: in %0d 0x%02h out %0d 0x%02h", $realtime / 1ns, in_frame, in_data, out_frame, out_data);
    if (out_frame) begin
      assembling.push_back(out_data);
    end else if (assembling.size() > 0) begin
      returned.push_back(assembling);
      assembling.delete();
    end
  end

  // returns the frame that comes back, or an empty one after the time-out
  task automatic transfer(input ring_frame_t frame, output ring_frame_t reply);
    int wait_cycles;
    while (busy)
      @(posedge ring_clk);
    busy = 1'b1;
    returned.delete();
    foreach (frame[i]) begin
      @(posedge ring_clk);
      // off the edge, so the ring's first flop never races the driver
      #(1ns);
      in_data = frame[i];
      in_frame = 1'b1;
    end
    @(posedge ring_clk);
    #(1ns);
    in_data = '0;
    in_frame = 1'b0;
    reply = {};
    wait_cycles = 0;
    while (returned.size() == 0 && wait_cycles < 64) begin
      @(posedge ring_clk);
      wait_cycles++;
    end
    if (returned.size() > 0)
      reply = returned.pop_front();
    busy = 1'b0;
  endtask

  // frames back to back with one idle byte, replies in ring order
  task automatic transfer_many(input ring_frame_t frames [$], output ring_frame_t replies [$]);
    int wait_cycles;
    while (busy)
      @(posedge ring_clk);
    busy = 1'b1;
    returned.delete();
    foreach (frames[f]) begin
      foreach (frames[f][i]) begin
        @(posedge ring_clk);
        #(1ns);
        in_data = frames[f][i];
        in_frame = 1'b1;
      end
      @(posedge ring_clk);
      #(1ns);
      in_data = '0;
      in_frame = 1'b0;
    end
    wait_cycles = 0;
    while (returned.size() < frames.size() && wait_cycles < 64) begin
      @(posedge ring_clk);
      wait_cycles++;
    end
    replies = returned;
    returned.delete();
    busy = 1'b0;
  endtask

  // frame f goes out from the starts[f]-th ring_clk edge after the call, for
  // frames that must reach a node on one given edge
  task automatic transfer_at(input ring_frame_t frames [$], input int starts [$], output ring_frame_t replies [$]);
    int next_edge;
    int wait_cycles;
    while (busy)
      @(posedge ring_clk);
    busy = 1'b1;
    returned.delete();
    next_edge = 0;
    foreach (frames[f]) begin
      foreach (frames[f][i]) begin
        while (next_edge <= starts[f] + i) begin
          @(posedge ring_clk);
          #(1ns);
          in_data = '0;
          in_frame = 1'b0;
          next_edge++;
        end
        in_data = frames[f][i];
        in_frame = 1'b1;
      end
    end
    @(posedge ring_clk);
    #(1ns);
    in_data = '0;
    in_frame = 1'b0;
    wait_cycles = 0;
    while (returned.size() < frames.size() && wait_cycles < 64) begin
      @(posedge ring_clk);
      wait_cycles++;
    end
    replies = returned;
    returned.delete();
    busy = 1'b0;
  endtask

  function automatic ring_frame_t write_frame(input int node, input int address, input longint value, input int width);
    ring_frame_t frame;
    frame.push_back({1'b0, 1'b0, 6'(node)});
    frame.push_back(8'(address));
    for (int b = 0; b < width; b++)
      frame.push_back(8'(value >> (8 * b)));
    return frame;
  endfunction

  function automatic ring_frame_t read_frame(input int node, input int address, input int width);
    ring_frame_t frame;
    frame.push_back({1'b0, 1'b1, 6'(node)});
    frame.push_back(8'(address));
    for (int b = 0; b < width; b++)
      frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic logic reply_value(input ring_frame_t frame, input ring_frame_t reply, output longint value);
    value = 0;
    if (reply.size() != frame.size() || !reply[0][7] || reply[0][6:0] != frame[0][6:0] || reply[1] != frame[1])
      return 1'b0;
    for (int b = 2; b < reply.size(); b++)
      value = value | (longint'(reply[b]) << (8 * (b - 2)));
    return 1'b1;
  endfunction

  task automatic write(input int node, input int address, input longint value, input int width,
                       output logic done);
    ring_frame_t frame = write_frame(node, address, value, width);
    ring_frame_t reply;
    transfer(frame, reply);
    done = reply.size() == frame.size() && reply[0][7] && reply[0][5:0] == 6'(node) && reply[1] == 8'(address);
  endtask

  task automatic read(input int node, input int address, input int width, output longint value,
                      output logic done);
    ring_frame_t frame = read_frame(node, address, width);
    ring_frame_t reply;
    transfer(frame, reply);
    done = reply_value(frame, reply, value);
  endtask

endmodule
