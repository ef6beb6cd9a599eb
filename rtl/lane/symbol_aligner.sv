module symbol_aligner (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [19:0] word,
  input  logic [3:0]  lock_hits,
  input  logic [3:0]  unlock_errors,
  input  logic        word_error,
  output logic [19:0] aligned,
  output logic        aligned_valid,
  output logic        locked,
  output logic [4:0]  offset
);

  localparam logic [9:0] COMMA_MINUS = 10'b0101111100;
  localparam logic [9:0] COMMA_PLUS  = 10'b1010000011;

  logic [19:0] previous;
  logic [39:0] window;
  logic [19:0] hits;
  logic        hit_any;
  logic        hit_same;
  logic [4:0]  first_hit;
  logic [3:0]  hit_count;
  logic [3:0]  error_count;
  logic [3:0]  hits_needed;
  logic [3:0]  errors_needed;
  logic [3:0]  hit_count_next;
  logic [3:0]  error_count_next;
  logic        unlock;
  logic        new_offset;
  logic [4:0]  offset_next;

  // two words, earliest bit in window[0]
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      previous <= '0;
    end else begin
      previous <= word;
    end
  end

  assign window = {word, previous};

  // comma search at every offset
  for (genvar position = 0; position < 20; position++) begin : g_search
    assign hits[position] = (window[position +: 10] == COMMA_MINUS) | (window[position +: 10] == COMMA_PLUS);
  end

  always_comb begin
    first_hit = 5'd0;
    for (int position = 19; position >= 0; position--) begin
      if (hits[position]) begin
        first_hit = 5'(position);
      end
    end
  end

  assign hit_any  = |hits;
  assign hit_same = hits[offset];

  // a count of 0 in lane_config acts as 1
  assign hits_needed   = (lock_hits == 4'd0) ? 4'd1 : lock_hits;
  assign errors_needed = (unlock_errors == 4'd0) ? 4'd1 : unlock_errors;

  assign hit_count_next   = (hit_count == 4'd15) ? hit_count : hit_count + 4'd1;
  assign error_count_next = (error_count == 4'd15) ? error_count : error_count + 4'd1;
  assign unlock           = locked & aligned_valid & word_error & (error_count_next >= errors_needed);

  // a hit at another offset while unlocked moves the offset in this edge, and
  // the word of this edge is taken at the new offset, so that the running
  // disparity that it leaves is that of the line at its word boundary
  assign new_offset  = ~locked & ~hit_same & hit_any;
  assign offset_next = new_offset ? first_hit : offset;

  // lock state
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      locked <= 1'b0;
      offset <= 5'd0;
      hit_count <= 4'd0;
      error_count <= 4'd0;
    end else if (!locked) begin
      if (hit_same) begin
        hit_count <= hit_count_next;
        locked <= hit_count_next >= hits_needed;
      end else if (new_offset) begin
        offset <= offset_next;
        hit_count <= 4'd1;
        locked <= hits_needed == 4'd1;
      end
      error_count <= 4'd0;
    end else if (unlock) begin
      locked <= 1'b0;
      hit_count <= 4'd0;
      error_count <= 4'd0;
    end else if (aligned_valid) begin
      error_count <= word_error ? error_count_next : 4'd0;
    end
  end

  // word at the offset that the lock state holds after this edge
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      aligned <= '0;
      aligned_valid <= 1'b0;
    end else begin
      aligned <= window[6'(offset_next) +: 20];
      aligned_valid <= locked & ~unlock;
    end
  end

endmodule
