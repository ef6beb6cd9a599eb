module pose_driver (
  input  logic        clk,
  input  logic        pose_ready,
  output logic        pose_valid,
  output logic [95:0] pose_data
);
  import warp_ref_pkg::*;

  logic [95:0] beats [$];
  longint      cycle;
  longint      beat1_cycle;
  int          beats_taken;

  initial begin
    pose_valid = 1'b0;
    pose_data = '0;
    cycle = 0;
    beat1_cycle = -1;
    beats_taken = 0;
  end

  function automatic void offer(input field_set_t set);
    beats.push_back(pose_beat(set, 0));
    beats.push_back(pose_beat(set, 1));
  endfunction

  function automatic void offer_beat(input field_set_t set, input int beat);
    beats.push_back(pose_beat(set, beat));
  endfunction

  function automatic void withdraw();
    beats.delete();
  endfunction

  function automatic int waiting();
    return beats.size();
  endfunction

  // a beat is offered from the edge after it is queued
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pose_valid && pose_ready && beats.size() > 0) begin
      if (pose_data[95])
        beat1_cycle <= cycle;
      beats_taken <= beats_taken + 1;
      void'(beats.pop_front());
    end
    pose_valid <= beats.size() > 0;
    if (beats.size() > 0)
      pose_data <= beats[0];
  end

  task automatic send(input field_set_t set);
    int target = beats_taken + beats.size() + 2;
    offer(set);
    while (beats_taken < target)
      @(posedge clk);
  endtask

endmodule
