module strip_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pkt_start,
  input  logic [1:0]       pkt_type,
  input  logic             pkt_eye,
  input  logic [1:0]       pkt_color,
  input  logic [2:0]       pkt_field,
  input  logic             pkt_parity,
  input  logic [10:0]      pkt_row,
  input  logic             pay_valid,
  input  logic [6:0]       pay_index,
  input  logic [127:0]     pay_data,
  input  logic             pkt_end,
  input  logic             pkt_good,
  input  logic             hdr_good,
  input  logic             header_error_pulse,
  output logic             wr_req,
  output logic [2:0]       wr_plane,
  output logic [2:0]       wr_bank,
  output logic [7:0]       wr_addr,
  output logic [127:0]     wr_data,
  input  logic             wr_grant,
  output logic             wr_urgent,
  input  logic [1:0]       need_valid,
  input  logic [1:0][3:0]  need_tag,
  input  logic [1:0][10:0] need_lo,
  input  logic [1:0][10:0] need_hi,
  input  logic [1:0]       field_valid,
  input  logic [1:0][3:0]  field_tag,
  input  logic [1:0][10:0] field_lo,
  input  logic [1:0][10:0] field_hi,
  output logic [5:0][3:0]  mark_tag,
  output logic [5:0][11:0] mark_rel,
  output logic [5:0][11:0] mark_wr,
  output logic [5:0][15:0] mark_lost,
  output logic [5:0]       mark_done,
  input  logic             rel_update,
  input  logic [2:0]       rel_plane,
  input  logic [11:0]      rel_value,
  input  logic             field_done,
  input  logic [2:0]       done_plane,
  output logic             lost_row_pulse,
  output logic             dropped_pulse
);

  localparam logic [11:0] FIELD_END = 12'd2048;
  localparam logic [1:0]  TYPE_ROW  = 2'd1;

  // Payload columns arrive at most one every two cycles, since each lane
  // delivers a word every 2.5 ns. Two queued columns raise wr_urgent a cycle
  // later, and the plane can still be read in that cycle and the next (the
  // read already chosen and a split group's second read), so at most three
  // columns wait. The fourth entry is margin for columns that deskew control
  // pops closer together after an alignment. A column that finds the queue
  // full damages its row, which is then lost.
  localparam int          QUEUE_DEPTH  = 4;
  localparam logic [2:0]  URGENT_LEVEL = 3'd2;

  function automatic logic [2:0] plane_of(input logic eye, input logic [2:0] field);
    logic [2:0] color;
    case (field)
      3'd1, 3'd4: color = 3'd1;
      3'd2, 3'd5: color = 3'd2;
      default:    color = 3'd0;
    endcase
    return eye ? color + 3'd3 : color;
  endfunction

  function automatic logic [3:0] next_field(input logic [3:0] tag);
    return (tag[3:1] < 3'd5) ? {tag[3:1] + 3'd1, tag[0]} : {3'd0, !tag[0]};
  endfunction

  // neither the field itself nor the one before it
  function automatic logic later_field(input logic [3:0] tag, input logic [3:0] following, input logic [3:0] field);
    return (tag != field) && (following != field);
  endfunction

  function automatic logic [4:0] run_length(input logic signed [13:0] difference);
    if (difference <= 14'sd0) begin
      return 5'd0;
    end else if (difference >= 14'sd16) begin
      return 5'd16;
    end else begin
      return difference[4:0];
    end
  endfunction

  function automatic logic [4:0] shorter(input logic [4:0] first, input logic [4:0] second);
    return (first < second) ? first : second;
  endfunction

  // the three compares are made side by side rather than in a chain
  function automatic logic [4:0] smallest(input logic [4:0] first, input logic [4:0] second, input logic [4:0] third);
    logic first_below_second;
    logic first_below_third;
    logic second_below_third;
    first_below_second = first < second;
    first_below_third  = first < third;
    second_below_third = second < third;
    if (first_below_second && first_below_third) begin
      return first;
    end else if (!first_below_second && second_below_third) begin
      return second;
    end else begin
      return third;
    end
  endfunction

  function automatic logic [15:0] slot_range(input logic [3:0] first, input logic [4:0] length);
    logic [15:0] run;
    run = length[4] ? 16'hFFFF : (16'd1 << length[3:0]) - 16'd1;
    return (run << first) | (run >> (5'd16 - {1'b0, first}));
  endfunction

  function automatic logic [13:0] wide(input logic [11:0] value);
    return {2'b00, value};
  endfunction

  // plane marks
  logic [3:0]  plane_tag    [6];
  logic        plane_tagged [6];
  logic [11:0] plane_rel    [6];
  logic [11:0] plane_wr     [6];
  logic [15:0] plane_lost   [6];
  logic        plane_done   [6];
  logic [10:0] plane_lo     [6];
  logic [10:0] plane_hi     [6];
  logic [11:0] rel_target   [6];
  logic        done_request [6];
  logic [5:0]  busy;

  // eye input fields
  logic [1:0]  eye_known;
  logic [3:0]  eye_tag [2];

  // needed rows of each eye's next field and of its field in progress
  logic [1:0]  next_known;
  logic [1:0][3:0]  next_tag;
  logic [1:0][10:0] next_lo;
  logic [1:0][10:0] next_hi;
  logic [1:0]  current_known;
  logic [1:0][3:0]  current_tag;
  logic [1:0][10:0] current_lo;
  logic [1:0][10:0] current_hi;

  // packet in progress
  logic        cur_active;
  logic        cur_undecided;
  logic        cur_damaged;
  logic [2:0]  cur_plane;
  logic [10:0] cur_row;

  // header pipeline
  logic        row_start;
  logic [3:0]  start_tag;
  logic [3:0]  start_following;
  logic [2:0]  start_plane;
  logic        input_new;
  logic        input_current;
  logic        new_field;
  logic        current_new;
  logic        end_pending;
  logic        end_eye;
  logic        end_now;
  logic [3:0]  end_tag;
  logic        commit_now;
  logic        commit_good;
  logic        commit_apply;

  logic        s1_valid;
  logic        s1_end;
  logic        s1_eye;
  logic [2:0]  s1_plane;
  logic [3:0]  s1_tag;
  logic [10:0] s1_row;
  logic        s1_eof;
  logic [2:0]  s1_eof_plane;
  logic [3:0]  s1_eof_tag;

  logic        rule_valid;
  logic        rule_end;
  logic [2:0]  rule_plane;
  logic [3:0]  rule_tag;
  logic [11:0] rule_row;
  logic        rule_take;
  logic        rule_refused;
  logic [10:0] rule_next_lo;
  logic [10:0] rule_next_hi;
  logic [10:0] rule_lo;
  logic [10:0] rule_hi;
  logic [11:0] rule_wr;
  logic [11:0] rule_rel;

  logic        s2_valid;
  logic [2:0]  s2_plane;
  logic        s2_take;
  logic        s2_change;
  logic        s2_accept;
  logic        s2_drop_counted;
  logic [3:0]  s2_tag;
  logic [10:0] s2_lo;
  logic [10:0] s2_hi;
  logic [11:0] s2_wr;
  logic [3:0]  s2_first;
  logic [4:0]  s2_length;
  logic [15:0] s2_mask;
  logic [11:0] s2_lost_count;

  // write queue
  logic [127:0] queue_data  [QUEUE_DEPTH];
  logic [2:0]   queue_plane [QUEUE_DEPTH];
  logic [3:0]   queue_row   [QUEUE_DEPTH];
  logic [6:0]   queue_word  [QUEUE_DEPTH];
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic [2:0]   queue_open;
  logic [2:0]   head_next;
  logic [2:0]   tail_next;
  logic [2:0]   open_next;
  logic [1:0]   after_head;
  logic         fill_head;
  logic         fill_after;
  logic [2:0]   count_next;
  logic [2:0]   queue_count;
  logic         queue_full;
  logic         enqueue;
  logic         granted;
  logic         rewind;

  logic [2:0]   hold_count;
  logic [2:0]   hold_plane;
  logic [11:0]  hold_row;
  logic [15:0]  lost_pending;

  // stage 0: commit and new-field check
  assign row_start       = pkt_start && (pkt_type == TYPE_ROW);
  assign start_tag       = {pkt_field, pkt_parity};
  assign start_following = next_field(start_tag);
  assign start_plane     = pkt_eye ? {1'b0, pkt_color} + 3'd3 : {1'b0, pkt_color};
  assign input_new       = eye_known[pkt_eye] && later_field(start_tag, start_following, eye_tag[pkt_eye]);
  assign input_current   = current_known[pkt_eye] && (eye_tag[pkt_eye] == current_tag[pkt_eye]);
  assign new_field       = row_start && input_new && !input_current;
  assign current_new     = row_start && current_known[pkt_eye]
                           && later_field(start_tag, start_following, current_tag[pkt_eye]);
  assign commit_now      = pkt_end && cur_active;
  assign commit_good     = pkt_good && !cur_damaged;
  assign commit_apply    = commit_now && !plane_done[cur_plane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eye_known <= '0;
    end else if (row_start && (!eye_known[pkt_eye] || input_new)) begin
      eye_known[pkt_eye] <= 1'b1;
      eye_tag[pkt_eye]   <= start_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int eye = 0; eye < 2; eye++) begin
      if (!rst_n) begin
        next_known[eye] <= 1'b0;
      end else if (need_valid[eye]) begin
        next_known[eye] <= 1'b1;
      end
      if (need_valid[eye]) begin
        next_tag[eye] <= need_tag[eye];
        next_lo[eye]  <= need_lo[eye];
        next_hi[eye]  <= need_hi[eye];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_known <= '0;
    end else begin
      current_known <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    current_tag <= field_tag;
    current_lo  <= field_lo;
    current_hi  <= field_hi;
  end

  // A row header of a later field ends the field in progress, whose rows can
  // no longer come. A header of that field's last needed row, with no slot,
  // follows the packet's own through the pipeline: it takes the plane if the
  // field never did, and loses the rows from wr on. The end-of-field stage
  // leaves the field in progress to it, so no plane is ended twice at once.
  assign end_now = end_pending && !row_start;
  assign end_tag = current_tag[end_eye];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (current_new) begin
      end_pending <= 1'b1;
    end else if (end_now) begin
      end_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (current_new) begin
      end_eye <= pkt_eye;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_eof   <= 1'b0;
    end else begin
      s1_valid <= row_start || end_now;
      s1_eof   <= new_field;
    end
  end

  always_ff @(posedge clk) begin
    s1_end       <= end_now;
    s1_eye       <= end_now ? end_eye : pkt_eye;
    s1_plane     <= end_now ? plane_of(end_eye, end_tag[3:1]) : start_plane;
    s1_tag       <= end_now ? end_tag : start_tag;
    s1_row       <= end_now ? current_hi[end_eye] : pkt_row;
    s1_eof_tag   <= eye_tag[pkt_eye];
    s1_eof_plane <= plane_of(pkt_eye, eye_tag[pkt_eye][3:1]);
  end

  // stage 1: plane state of the previous field and of the packet
  logic        eof_valid;
  logic        eof_apply;
  logic [2:0]  eof_apply_plane;
  logic [11:0] eof_apply_last;
  logic [3:0]  eof_first;
  logic [4:0]  eof_length;
  logic [2:0]  eof_plane;
  logic [11:0] eof_last;
  logic [11:0] eof_wr;
  logic [11:0] eof_rel;
  logic [11:0] eof_lost_count;
  logic [15:0] eof_mask;
  logic [13:0] eof_last_gap;
  logic [13:0] eof_window_gap;
  logic        tag_match;
  logic        next_match;
  logic        current_match;
  logic        take;
  logic [10:0] take_lo;
  logic [10:0] take_hi;

  // a plane takes the tag of the eye's next field or of its field in progress
  assign tag_match     = plane_tagged[s1_plane] && (plane_tag[s1_plane] == s1_tag);
  assign next_match    = next_known[s1_eye] && (next_tag[s1_eye] == s1_tag);
  assign current_match = current_known[s1_eye] && (current_tag[s1_eye] == s1_tag);
  assign take          = !tag_match && plane_done[s1_plane] && (next_match || current_match);
  assign take_lo       = next_match ? next_lo[s1_eye] : current_lo[s1_eye];
  assign take_hi       = next_match ? next_hi[s1_eye] : current_hi[s1_eye];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eof_valid  <= 1'b0;
      rule_valid <= 1'b0;
    end else begin
      eof_valid  <= s1_eof && plane_tagged[s1_eof_plane] && (plane_tag[s1_eof_plane] == s1_eof_tag)
                    && !plane_done[s1_eof_plane];
      rule_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    rule_end <= s1_end;
  end

  always_ff @(posedge clk) begin
    eof_plane    <= s1_eof_plane;
    eof_last     <= {1'b0, plane_hi[s1_eof_plane]} + 12'd1;
    eof_wr       <= plane_wr[s1_eof_plane];
    eof_rel      <= plane_rel[s1_eof_plane];
    rule_plane   <= s1_plane;
    rule_tag     <= s1_tag;
    rule_row     <= {1'b0, s1_row};
    rule_take    <= take;
    rule_refused <= !tag_match && !take;
    rule_next_lo <= take_lo;
    rule_next_hi <= take_hi;
    rule_lo      <= take ? take_lo : plane_lo[s1_plane];
    rule_hi      <= take ? take_hi : plane_hi[s1_plane];
    rule_wr      <= take ? {1'b0, take_lo} : plane_wr[s1_plane];
    rule_rel     <= take ? {1'b0, take_lo} : plane_rel[s1_plane];
  end

  // stage 2: end of the previous field
  assign eof_last_gap   = wide(eof_last) - wide(eof_wr);
  assign eof_window_gap = wide(eof_rel) + 14'd16 - wide(eof_wr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eof_apply <= 1'b0;
    end else begin
      eof_apply <= eof_valid && !eof_last_gap[13] && (eof_last_gap != 14'd0);
    end
  end

  always_ff @(posedge clk) begin
    eof_apply_plane <= eof_plane;
    eof_apply_last  <= eof_last;
    eof_lost_count  <= eof_last_gap[11:0];
    eof_first       <= eof_wr[3:0];
    eof_length      <= shorter(run_length(eof_last_gap), run_length(eof_window_gap));
  end

  assign eof_mask = slot_range(eof_first, eof_length);

  // stage 2: row rules
  // A row with no slot lies at or past rel + 16, so its lost run ends at
  // rel + 16. Every difference is formed side by side from the registers,
  // and no compare waits for a sum.
  logic        outside;
  logic        no_slot;
  logic [13:0] row_gap;
  logic [13:0] slot_gap;
  logic [13:0] rel_gap;

  always_comb begin
    row_gap  = wide(rule_row) - wide(rule_wr);
    outside  = (rule_row < {1'b0, rule_lo}) || (rule_row > {1'b0, rule_hi}) || row_gap[13];
    slot_gap = wide(rule_rel) + 14'd16 - wide(rule_wr);
    rel_gap  = wide(rule_row) - wide(rule_rel);
    no_slot  = $signed(rel_gap) >= 14'sd16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= rule_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_plane        <= rule_plane;
    s2_tag          <= rule_tag;
    s2_lo           <= rule_next_lo;
    s2_hi           <= rule_next_hi;
    s2_take         <= rule_take;
    s2_change       <= rule_take || (!rule_refused && !outside);
    s2_accept       <= rule_end || (!rule_refused && !outside && !no_slot);
    s2_drop_counted <= !rule_end && (rule_refused || (!outside && no_slot));
    s2_first        <= rule_wr[3:0];
    if (rule_refused || outside) begin
      s2_wr         <= rule_wr;
      s2_length     <= '0;
      s2_lost_count <= '0;
    end else if (no_slot || rule_end) begin
      s2_wr         <= rule_row + 12'd1;
      s2_length     <= run_length(slot_gap);
      s2_lost_count <= row_gap[11:0] + 12'd1;
    end else begin
      s2_wr         <= rule_row;
      s2_length     <= run_length(row_gap);
      s2_lost_count <= row_gap[11:0];
    end
  end

  assign s2_mask = slot_range(s2_first, s2_length);

  // Released mark rise, one at a time. A plane is picked in a cycle in which
  // nothing else touches it, its rise is worked out from the picked marks in
  // the next cycle and applied in the third, and it is dropped if the plane
  // is touched in between. Rises come once per output row of an eye.
  logic [5:0]  raise_want;
  logic [2:0]  pick_plane;
  logic        pick_valid;
  logic [2:0]  picked_plane;
  logic [11:0] picked_target;
  logic [11:0] picked_rel;
  logic [11:0] picked_wr;
  logic        raise_ready;
  logic [2:0]  raise_plane;
  logic [11:0] raise_rel;
  logic [11:0] raise_wr;
  logic [3:0]  raise_first;
  logic [4:0]  raise_length;
  logic [15:0] raise_mask;

  always_comb begin
    pick_plane = '0;
    for (int plane = 5; plane >= 0; plane--) begin
      if (raise_want[plane]) begin
        pick_plane = 3'(plane);
      end
    end
  end

  // Rows rel + 16 up to min(target + 16, wr) enter the slot window when rel
  // rises to the target. The run is the smallest of three differences of the
  // marks, each clamped to 0 to 16, which is the same length as the
  // difference of the bounds and needs no compare before it.
  logic [13:0] target_gap;
  logic [13:0] written_gap;
  logic [13:0] window_gap;

  assign target_gap  = wide(picked_target) - wide(picked_rel);
  assign written_gap = wide(picked_wr) - wide(picked_target);
  assign window_gap  = wide(picked_wr) - wide(picked_rel) - 14'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      raise_ready <= 1'b0;
    end else begin
      pick_valid  <= !pick_valid && !raise_ready && (raise_want != 6'd0);
      raise_ready <= pick_valid && !busy[picked_plane] && !done_request[picked_plane];
    end
  end

  always_ff @(posedge clk) begin
    picked_plane  <= pick_plane;
    picked_target <= rel_target[pick_plane];
    picked_rel    <= plane_rel[pick_plane];
    picked_wr     <= plane_wr[pick_plane];
    raise_plane   <= picked_plane;
    raise_rel     <= picked_target;
    raise_wr      <= written_gap[13] ? picked_target : picked_wr;
    raise_first   <= ($signed(target_gap) < 14'sd16) ? picked_rel[3:0] : picked_target[3:0];
    raise_length  <= smallest(run_length(target_gap), run_length(written_gap), run_length(window_gap));
  end

  assign raise_mask = slot_range(raise_first, raise_length);

  // a released mark from the scheduler only ever raises the target
  logic rel_above;

  assign rel_above = rel_value > rel_target[rel_plane];

  // plane state
  for (genvar plane = 0; plane < 6; plane++) begin : g_plane
    assign busy[plane] = (commit_now && (cur_plane == plane))
                         || (s1_eof && (s1_eof_plane == plane))
                         || (s1_valid && (s1_plane == plane))
                         || (eof_valid && (eof_plane == plane))
                         || (eof_apply && (eof_apply_plane == plane))
                         || (rule_valid && (rule_plane == plane))
                         || (s2_valid && (s2_plane == plane));

    // rel never passes the target, so a target above rel is one that differs
    assign raise_want[plane] = !busy[plane] && !done_request[plane] && !plane_done[plane]
                               && (rel_target[plane] != plane_rel[plane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_request[plane] <= 1'b0;
      end else if (field_done && (done_plane == plane)) begin
        done_request[plane] <= 1'b1;
      end else if (!busy[plane]) begin
        done_request[plane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plane_tag[plane]    <= '0;
        plane_tagged[plane] <= 1'b0;
        plane_rel[plane]    <= FIELD_END;
        plane_wr[plane]     <= FIELD_END;
        plane_lost[plane]   <= '0;
        plane_done[plane]   <= 1'b1;
        plane_lo[plane]     <= '0;
        plane_hi[plane]     <= '0;
        rel_target[plane]   <= FIELD_END;
      end else begin
        if (rel_update && (rel_plane == plane) && !plane_done[plane] && rel_above) begin
          rel_target[plane] <= rel_value;
        end

        // a packet that changes nothing lets an end of field on its plane through
        if (s2_valid && s2_change && (s2_plane == plane)) begin
          if (s2_take) begin
            plane_tag[plane]    <= s2_tag;
            plane_tagged[plane] <= 1'b1;
            plane_lo[plane]   <= s2_lo;
            plane_hi[plane]   <= s2_hi;
            plane_rel[plane]  <= {1'b0, s2_lo};
            rel_target[plane] <= {1'b0, s2_lo};
            plane_done[plane] <= 1'b0;
            plane_wr[plane]   <= s2_wr;
            plane_lost[plane] <= s2_mask;
          end else if (s2_change) begin
            plane_wr[plane]   <= s2_wr;
            plane_lost[plane] <= plane_lost[plane] | s2_mask;
          end
        end else if (eof_apply && (eof_apply_plane == plane)) begin
          plane_wr[plane]   <= eof_apply_last;
          plane_lost[plane] <= plane_lost[plane] | eof_mask;
        end else if (commit_apply && (cur_plane == plane)) begin
          plane_wr[plane]                  <= {1'b0, cur_row} + 12'd1;
          plane_lost[plane][cur_row[3:0]]  <= !commit_good;
        end else if (!busy[plane] && done_request[plane]) begin
          plane_done[plane] <= 1'b1;
          plane_rel[plane]  <= FIELD_END;
          plane_wr[plane]   <= FIELD_END;
        end else if (!busy[plane] && raise_ready && (raise_plane == plane)) begin
          plane_rel[plane]  <= raise_rel;
          plane_wr[plane]   <= raise_wr;
          plane_lost[plane] <= plane_lost[plane] | raise_mask;
        end
      end
    end

    assign mark_tag[plane]  = plane_tag[plane];
    assign mark_rel[plane]  = plane_rel[plane];
    assign mark_wr[plane]   = ((hold_count != 3'd0) && (hold_plane == plane)) ? hold_row : plane_wr[plane];
    assign mark_lost[plane] = plane_lost[plane];
    assign mark_done[plane] = plane_done[plane];
  end

  // packet in progress
  assign rewind     = s2_valid && !s2_accept;
  assign queue_full = queue_count == 3'(QUEUE_DEPTH);
  assign enqueue    = pay_valid && cur_active && !rewind && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active    <= 1'b0;
      cur_undecided <= 1'b0;
      cur_damaged   <= 1'b0;
    end else if (row_start) begin
      cur_active    <= 1'b1;
      cur_undecided <= 1'b1;
      cur_damaged   <= 1'b0;
    end else if (pkt_start || pkt_end || rewind) begin
      cur_active    <= 1'b0;
      cur_undecided <= 1'b0;
    end else begin
      if (s2_valid) begin
        cur_undecided <= 1'b0;
      end
      if (pay_valid && cur_active && queue_full) begin
        cur_damaged <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      cur_plane <= start_plane;
      cur_row   <= pkt_row;
    end
  end

  // write queue
  assign granted    = wr_req && wr_grant;
  assign head_next  = queue_head + {2'd0, granted};
  assign tail_next  = rewind ? queue_open : queue_tail + {2'd0, enqueue};
  assign count_next = tail_next - head_next;
  assign open_next  = (!(cur_undecided && !s2_valid) && !row_start) ? tail_next : queue_open;

  // each entry is written only by an enqueue, behind its own clock gate
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_data;
    logic [2:0]   entry_plane;
    logic [3:0]   entry_row;
    logic [6:0]   entry_word;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (enqueue && (queue_tail[1:0] == 2'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= pay_data;
      entry_plane <= cur_plane;
      entry_row   <= cur_row[3:0];
      entry_word  <= pay_index;
    end

    assign queue_data[entry]  = entry_data;
    assign queue_plane[entry] = entry_plane;
    assign queue_row[entry]   = entry_row;
    assign queue_word[entry]  = entry_word;
  end

  // The head column is held in the wr_ registers, so that the write request
  // leaves flip-flops and not a multiplexer behind the head pointer. They take
  // the column behind the head when the head is granted, or the column being
  // queued when it lands in the head's place.
  assign after_head = queue_head[1:0] + 2'd1;
  assign fill_head  = enqueue && (queue_tail == queue_head);
  assign fill_after = enqueue && (queue_tail[1:0] == after_head);

  always_ff @(posedge clk) begin
    if ((granted && fill_after) || (!granted && fill_head)) begin
      wr_plane <= cur_plane;
      wr_bank  <= {cur_row[1:0], pay_index[0]};
      wr_addr  <= {cur_row[3:2], pay_index[6:1]};
      wr_data  <= pay_data;
    end else if (granted) begin
      wr_plane <= queue_plane[after_head];
      wr_bank  <= {queue_row[after_head][1:0], queue_word[after_head][0]};
      wr_addr  <= {queue_row[after_head][3:2], queue_word[after_head][6:1]};
      wr_data  <= queue_data[after_head];
    end
  end


  // entries of a packet still waiting for its header decision sit behind
  // queue_open and are discarded by moving the tail back if it is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_open  <= '0;
      queue_count <= '0;
      wr_req      <= 1'b0;
      wr_urgent   <= 1'b0;
    end else begin
      queue_head  <= head_next;
      queue_tail  <= tail_next;
      queue_open  <= open_next;
      queue_count <= count_next;
      wr_req      <= head_next != open_next;
      wr_urgent   <= count_next >= URGENT_LEVEL;
    end
  end

  // a good row is published only after its last column has left the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (commit_apply && commit_good) begin
      hold_count <= count_next;
      hold_plane <= cur_plane;
      hold_row   <= {1'b0, cur_row};
    end else if (s2_valid && s2_take && (s2_plane == hold_plane)) begin
      hold_count <= '0;
    end else if (granted && (hold_count != 3'd0)) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  // lost and dropped counts
  logic [12:0] lost_added;
  logic [16:0] lost_sum;

  assign lost_added = {12'd0, commit_apply && !commit_good} + (eof_apply ? {1'b0, eof_lost_count} : 13'd0)
                      + (s2_valid ? {1'b0, s2_lost_count} : 13'd0);
  assign lost_sum   = {1'b0, lost_pending} - {16'd0, lost_pending != 16'd0} + {4'd0, lost_added};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_pending   <= '0;
      lost_row_pulse <= 1'b0;
      dropped_pulse  <= 1'b0;
    end else begin
      lost_pending   <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      lost_row_pulse <= lost_pending != 16'd0;
      dropped_pulse  <= s2_valid && s2_drop_counted;
    end
  end

endmodule
