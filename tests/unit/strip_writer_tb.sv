`timescale 1ns/1ps

module strip_writer_tb;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             scan_en = 1'b0;
  logic             pkt_start;
  logic [1:0]       pkt_type;
  logic             pkt_eye;
  logic [1:0]       pkt_color;
  logic [2:0]       pkt_field;
  logic             pkt_parity;
  logic [10:0]      pkt_row;
  logic             pay_valid;
  logic [6:0]       pay_index;
  logic [127:0]     pay_data;
  logic             pkt_end;
  logic             pkt_good;
  logic             hdr_good;
  logic             header_error_pulse;
  logic             wr_req;
  logic [2:0]       wr_plane;
  logic [2:0]       wr_bank;
  logic [7:0]       wr_addr;
  logic [127:0]     wr_data;
  logic             wr_grant;
  logic             wr_urgent;
  logic [1:0]       need_valid;
  logic [1:0][3:0]  need_tag;
  logic [1:0][10:0] need_lo;
  logic [1:0][10:0] need_hi;
  logic [1:0]       field_valid;
  logic [1:0][3:0]  field_tag;
  logic [1:0][10:0] field_lo;
  logic [1:0][10:0] field_hi;
  logic [5:0][3:0]  mark_tag;
  logic [5:0][11:0] mark_rel;
  logic [5:0][11:0] mark_wr;
  logic [5:0][15:0] mark_lost;
  logic [5:0]       mark_done;
  logic             rel_update;
  logic [2:0]       rel_plane;
  logic [11:0]      rel_value;
  logic             field_done;
  logic [2:0]       done_plane;
  logic             lost_row_pulse;
  logic             dropped_pulse;

  always #0.5 clk = !clk;

  strip_writer dut (.*);

  int errors = 0;
  int checks = 0;
  int grant_percent = 70;
  int seed = 1;

  // reference marks
  int  model_tag   [6];
  int  model_rel   [6];
  int  model_wr    [6];
  bit  model_done  [6];
  int  model_lo    [6];
  int  model_hi    [6];
  bit  model_lost  [6][2048];
  int  next_tag    [6];
  int  next_lo     [6];
  int  next_hi     [6];
  bit  next_known  [6];
  bit  eye_known   [2];
  int  eye_tag     [2];
  bit  field_known [2];
  int  field_now   [2];
  int  field_first [2];
  int  field_last  [2];
  bit  cur_active;
  int  cur_plane;
  int  cur_row;
  int  cur_tag;
  bit  cur_damaged;
  int  lost_expected = 0;
  int  dropped_expected = 0;
  int  lost_seen = 0;
  int  dropped_seen = 0;
  bit  end_pending = 0;
  bit  end_good = 0;
  int  row_tag_of   [6][2048];

  logic [127:0] bank_memory [6][8][256];
  int           slot_owner  [6][16];
  int           slot_tag    [6][16];
  int           slot_words  [6][16];
  int           published   [6];

  function automatic int plane_of(int eye, int field);
    return 3 * eye + field % 3;
  endfunction

  function automatic int successor(int tag);
    int field;
    field = tag >> 1;
    return (field < 5) ? (((field + 1) << 1) | (tag & 1)) : ((tag & 1) ^ 1);
  endfunction

  // a field other than the given one and the one before it
  function automatic bit later(int tag, int field);
    return tag != field && successor(tag) != field;
  endfunction

  function automatic logic [127:0] payload(int tag, int plane, int row, int word);
    logic [127:0] value;
    int mixed;
    for (int part = 0; part < 4; part++) begin
      mixed = tag * 7919 + plane * 104729 + row * 1299709 + word * 15485863 + part * 179426549;
      value[32*part +: 32] = 32'(mixed ^ (mixed >>> 13) ^ (mixed << 7));
    end
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // rule model
  task automatic model_lose(int plane, int first, int last);
    for (int row = first; row < last; row++) begin
      model_lost[plane][row] = 1'b1;
    end
    if (last > first) begin
      lost_expected += last - first;
    end
  endtask

  task automatic model_commit(bit good);
    if (!cur_active) begin
      return;
    end
    cur_active = 1'b0;
    if (model_done[cur_plane]) begin
      return;
    end
    model_wr[cur_plane] = cur_row + 1;
    model_lost[cur_plane][cur_row] = !good;
    if (!good) begin
      lost_expected++;
    end
  endtask

  task automatic model_take(int plane, int tag, int low, int high);
    model_tag[plane] = tag;
    model_lo[plane] = low;
    model_hi[plane] = high;
    model_rel[plane] = low;
    model_wr[plane] = low;
    model_done[plane] = 1'b0;
    for (int index = 0; index < 2048; index++) begin
      model_lost[plane][index] = 1'b0;
    end
  endtask

  task automatic model_start(int eye, int field, int parity, int row);
    int tag;
    int plane;
    int previous;
    bit input_new;
    tag = (field << 1) | parity;
    plane = plane_of(eye, field);
    input_new = eye_known[eye] && later(tag, eye_tag[eye]);
    previous = eye_tag[eye];
    if (!eye_known[eye] || input_new) begin
      eye_known[eye] = 1'b1;
      eye_tag[eye] = tag;
    end
    // the previous input field ends, unless it is the field in progress
    if (input_new && !(field_known[eye] && previous == field_now[eye])) begin
      int old_plane;
      old_plane = plane_of(eye, previous >> 1);
      if (model_tag[old_plane] == previous && !model_done[old_plane] && model_wr[old_plane] <= model_hi[old_plane]) begin
        model_lose(old_plane, model_wr[old_plane], model_hi[old_plane] + 1);
        model_wr[old_plane] = model_hi[old_plane] + 1;
      end
    end
    // the field in progress ends, taking its plane first if it never did
    if (field_known[eye] && later(tag, field_now[eye])) begin
      int field_plane;
      field_plane = plane_of(eye, field_now[eye] >> 1);
      if (model_tag[field_plane] != field_now[eye] && model_done[field_plane]) begin
        if (next_known[field_plane] && next_tag[field_plane] == field_now[eye]) begin
          model_take(field_plane, field_now[eye], next_lo[field_plane], next_hi[field_plane]);
        end else begin
          model_take(field_plane, field_now[eye], field_first[eye], field_last[eye]);
        end
      end
      if (model_tag[field_plane] == field_now[eye] && !model_done[field_plane]
          && model_wr[field_plane] <= model_hi[field_plane] && model_lo[field_plane] <= model_hi[field_plane]) begin
        model_lose(field_plane, model_wr[field_plane], model_hi[field_plane] + 1);
        model_wr[field_plane] = model_hi[field_plane] + 1;
      end
    end
    if (model_tag[plane] != tag) begin
      if (model_done[plane] && next_known[plane] && next_tag[plane] == tag) begin
        model_take(plane, tag, next_lo[plane], next_hi[plane]);
      end else if (model_done[plane] && field_known[eye] && field_now[eye] == tag) begin
        model_take(plane, tag, field_first[eye], field_last[eye]);
      end else begin
        dropped_expected++;
        return;
      end
    end
    if (row < model_lo[plane] || row > model_hi[plane] || row < model_wr[plane]) begin
      return;
    end
    if (row >= model_rel[plane] + 16) begin
      dropped_expected++;
      model_lose(plane, model_wr[plane], row + 1);
      model_wr[plane] = row + 1;
      return;
    end
    model_lose(plane, model_wr[plane], row);
    model_wr[plane] = row;
    cur_active = 1'b1;
    cur_plane = plane;
    cur_row = row;
    cur_tag = tag;
  endtask

  // stimulus

  // Inputs change 0.1 ns after the edge. Verilator lets a flop see a
  // nonblocking write that a timed process makes at the same edge.
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic header(bit start, int eye, int field, int parity, int row, int packet_type);
    pkt_start  <= start;
    pkt_type   <= 2'(packet_type);
    pkt_eye    <= 1'(eye);
    pkt_color  <= 2'(field % 3);
    pkt_field  <= 3'(field);
    pkt_parity <= 1'(parity);
    pkt_row    <= 11'(row);
    pkt_end    <= end_pending;
    pkt_good   <= end_good;
    hdr_good   <= 1'b1;
    if (end_pending) begin
      model_commit(end_good && !cur_damaged);
    end
    end_pending = 1'b0;
    if (start && packet_type == 1) begin
      model_start(eye, field, parity, row);
      cur_damaged = 1'b0;
    end else begin
      cur_active = 1'b0;
    end
    tick();
    pkt_start <= 1'b0;
    pkt_end   <= 1'b0;
    pkt_good  <= 1'b0;
    hdr_good  <= 1'b0;
  endtask

  task automatic send_row(int eye, int field, int parity, int row, bit good, int columns = 128, int gap = -1);
    int tag;
    int plane;
    tag = (field << 1) | parity;
    plane = plane_of(eye, field);
    header(1'b1, eye, field, parity, row, 1);
    for (int word = 0; word < columns; word++) begin
      idle((gap >= 0) ? gap : $urandom_range(0, 2));
      pay_valid <= 1'b1;
      pay_index <= 7'(word);
      pay_data  <= payload(tag, plane, row, word);
      tick();
      pay_valid <= 1'b0;
    end
    idle((gap >= 0) ? gap : $urandom_range(0, 2));
    end_pending = 1'b1;
    end_good = good;
  endtask

  task automatic null_header();
    header(1'b0, 0, 0, 0, 0, 0);
  endtask

  task automatic set_need(int eye, int field, int parity, int low, int high);
    int plane;
    need_valid[eye] <= 1'b1;
    need_tag[eye]   <= 4'((field << 1) | parity);
    need_lo[eye]    <= 11'(low);
    need_hi[eye]    <= 11'(high);
    plane = plane_of(eye, field);
    next_known[plane] = 1'b1;
    next_tag[plane] = (field << 1) | parity;
    next_lo[plane] = low;
    next_hi[plane] = high;
    tick();
  endtask

  // the scheduler's field in progress for an eye
  task automatic set_field(int eye, bit known, int field, int parity, int low, int high);
    field_valid[eye] <= known;
    field_tag[eye]   <= 4'((field << 1) | parity);
    field_lo[eye]    <= 11'(low);
    field_hi[eye]    <= 11'(high);
    field_known[eye] = known;
    field_now[eye] = (field << 1) | parity;
    field_first[eye] = low;
    field_last[eye] = high;
    idle(3);
  endtask

  task automatic raise(int plane, int value);
    rel_update <= 1'b1;
    rel_plane  <= 3'(plane);
    rel_value  <= 12'(value);
    tick();
    rel_update <= 1'b0;
    if (!model_done[plane] && value > model_rel[plane]) begin
      model_rel[plane] = value;
      if (model_rel[plane] > model_wr[plane]) begin
        model_wr[plane] = model_rel[plane];
      end

      // wait for the rise, which a header on the plane defers (Specification, Released mark rise)
      for (int cycle = 0; cycle < 16 && !mark_done[plane] && int'(mark_rel[plane]) < value; cycle++) begin
        tick();
      end
    end
  endtask

  task automatic finish_field(int plane);
    field_done <= 1'b1;
    done_plane <= 3'(plane);
    tick();
    field_done <= 1'b0;
    model_done[plane] = 1'b1;
    model_rel[plane] = 2048;
    model_wr[plane] = 2048;
  endtask

  // bank writes and the published marks
  always @(posedge clk) begin
    if (rst_n && wr_req && wr_grant) begin
      bank_memory[wr_plane][wr_bank][wr_addr] <= wr_data;
    end
  end

  // the scheduler leaves the writer's plane free while the queue is urgent
  bit honor_urgent = 1'b1;

  always_ff @(posedge clk) begin
    wr_grant <= (honor_urgent && wr_urgent) || ($urandom_range(0, 99) < grant_percent);
  end

  // a row must be in the banks when the published written mark passes it
  always @(negedge clk) begin
    if (rst_n) begin
      for (int plane = 0; plane < 6; plane++) begin
        if (int'(mark_wr[plane]) > published[plane] && !mark_done[plane]) begin
          for (int row = published[plane]; row < int'(mark_wr[plane]); row++) begin
            if (row >= int'(mark_rel[plane]) && row < int'(mark_rel[plane]) + 16 && !mark_lost[plane][row % 16]) begin
              check_row(plane, row, int'(mark_tag[plane]));
            end
          end
        end
        published[plane] = int'(mark_wr[plane]);
      end
    end
  end

  task automatic check_row(int plane, int row, int tag);
    logic [127:0] expected;
    bit bad;
    bad = 1'b0;
    for (int word = 0; word < 128; word++) begin
      expected = payload(tag, plane, row, word);
      if (bank_memory[plane][2 * (row % 4) + word % 2][{2'(row / 4), 6'(word / 2)}] !== expected) begin
        bad = 1'b1;
      end
    end
    checks++;
    if (bad) begin
      fail($sformatf("plane %0d row %0d published before its data is in the banks", plane, row));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      lost_seen += int'(lost_row_pulse);
      dropped_seen += int'(dropped_pulse);
    end
  end

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      tick();
      quiet = (wr_req || pay_valid) ? 0 : quiet + 1;
    end
    idle(2);
  endtask

  task automatic compare_marks(string where);
    drain();
    for (int plane = 0; plane < 6; plane++) begin
      checks++;
      if (mark_done[plane] !== model_done[plane]) begin
        fail($sformatf("%s: plane %0d done %0b, expected %0b", where, plane, mark_done[plane], model_done[plane]));
      end
      if (model_done[plane]) begin
        continue;
      end
      if (int'(mark_tag[plane]) != model_tag[plane] || int'(mark_rel[plane]) != model_rel[plane]
          || int'(mark_wr[plane]) != model_wr[plane]) begin
        fail($sformatf("%s: plane %0d tag %0d rel %0d wr %0d, expected %0d %0d %0d", where, plane,
                       mark_tag[plane], mark_rel[plane], mark_wr[plane], model_tag[plane], model_rel[plane], model_wr[plane]));
      end
      for (int row = model_rel[plane]; row < model_wr[plane] && row < model_rel[plane] + 16; row++) begin
        if (mark_lost[plane][row % 16] !== model_lost[plane][row]) begin
          fail($sformatf("%s: plane %0d row %0d lost bit %0b, expected %0b", where, plane, row,
                         mark_lost[plane][row % 16], model_lost[plane][row]));
        end
      end
    end
  endtask

  // keeps rel a few rows behind the written mark, like a scheduler in step with the input
  task automatic follow(int plane, int behind);
    if (!model_done[plane] && model_wr[plane] - behind > model_rel[plane]) begin
      raise(plane, model_wr[plane] - behind);
    end
  endtask

  int row_of [2];

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    pkt_start = 1'b0;
    pkt_type = '0;
    pkt_eye = 1'b0;
    pkt_color = '0;
    pkt_field = '0;
    pkt_parity = 1'b0;
    pkt_row = '0;
    pay_valid = 1'b0;
    pay_index = '0;
    pay_data = '0;
    pkt_end = 1'b0;
    pkt_good = 1'b0;
    hdr_good = 1'b0;
    header_error_pulse = 1'b0;
    need_valid = '0;
    need_tag = '0;
    need_lo = '0;
    need_hi = '0;
    field_valid = '0;
    field_tag = '0;
    field_lo = '0;
    field_hi = '0;
    for (int eye = 0; eye < 2; eye++) begin
      field_known[eye] = 1'b0;
      field_now[eye] = 0;
    end
    rel_update = 1'b0;
    rel_plane = '0;
    rel_value = '0;
    field_done = 1'b0;
    done_plane = '0;
    for (int plane = 0; plane < 6; plane++) begin
      model_done[plane] = 1'b1;
      model_rel[plane] = 2048;
      model_wr[plane] = 2048;
      model_tag[plane] = -1;
      published[plane] = 2048;
    end
    idle(4);
    rst_n <= 1'b1;
    idle(2);
    compare_marks("after reset");

    // both eyes start field (0, 0)
    set_need(0, 0, 0, 0, 2047);
    set_need(1, 0, 0, 3, 2040);
    for (int row = 0; row < 12; row++) begin
      send_row(0, 0, 0, row, 1'b1);
      send_row(1, 0, 0, row + 3, 1'b1);
    end
    null_header();
    compare_marks("first rows");

    // gaps, bad packets, rows out of order and a back-to-back burst
    send_row(0, 0, 0, 14, 1'b1);
    send_row(1, 0, 0, 15, 1'b0);
    send_row(0, 0, 0, 13, 1'b1);
    send_row(1, 0, 0, 16, 1'b1, 128, 0);
    send_row(0, 0, 0, 15, 1'b1, 128, 0);
    send_row(1, 0, 0, 1, 1'b1);
    null_header();
    compare_marks("gaps");

    // no free slot
    follow(0, 12);
    follow(3, 12);
    send_row(0, 0, 0, 16, 1'b1);
    send_row(0, 0, 0, 17, 1'b1);
    send_row(0, 0, 0, int'(model_rel[0]) + 20, 1'b1);
    null_header();
    compare_marks("no slot");
    raise(0, model_wr[0] - 6);
    compare_marks("rel passes the lost rows");

    // the next field starts before the last rows of the previous one
    set_need(0, 1, 0, 0, 2047);
    send_row(0, 1, 0, 0, 1'b1);
    send_row(0, 1, 0, 1, 1'b1);
    null_header();
    compare_marks("end of field");
    finish_field(0);
    compare_marks("field done");

    // a field for a plane that is still in use is refused
    set_need(1, 3, 0, 0, 2047);
    send_row(1, 3, 0, 0, 1'b1);
    null_header();
    compare_marks("plane busy");

    // the commit waits for the queue, and an overflow loses the row
    honor_urgent = 1'b0;
    grant_percent = 0;
    send_row(0, 1, 0, 2, 1'b1, 128, 1);
    cur_damaged = 1'b1;
    null_header();
    grant_percent = 70;
    compare_marks("overflow");
    fork
      send_row(0, 1, 0, 3, 1'b1, 128, 2);
      begin
        wait (pay_valid && pay_index == 7'd125);
        grant_percent = 0;
      end
    join
    null_header();
    idle(40);
    checks++;
    if (mark_wr[1] != 12'd3) begin
      fail($sformatf("row 3 published while its columns wait in the queue (wr %0d)", mark_wr[1]));
    end
    grant_percent = 70;
    honor_urgent = 1'b1;
    compare_marks("delayed commit");

    // A field in progress that never took its plane (field 2) ends at the
    // first row header of a later field, which takes its own plane.
    set_field(0, 1'b1, 2, 0, 5, 60);
    set_need(0, 3, 0, 4, 50);
    send_row(0, 3, 0, 4, 1'b1);
    send_row(0, 3, 0, 5, 1'b1);
    null_header();
    compare_marks("field without rows");
    raise(2, 30);
    compare_marks("field without rows, rel raised");
    finish_field(2);
    set_field(0, 1'b0, 2, 0, 5, 60);
    compare_marks("field without rows done");

    // random traffic for both eyes over several fields
    row_of[0] = 4;
    row_of[1] = 0;
    for (int eye = 0; eye < 2; eye++) begin
      for (int plane = 3 * eye; plane < 3 * eye + 3; plane++) begin
        if (!model_done[plane]) begin
          finish_field(plane);
        end
      end
    end
    set_need(0, 2, 0, 0, 40);
    set_need(1, 1, 0, 2, 44);
    row_of[0] = 0;
    row_of[1] = 2;
    for (int step = 0; step < 160; step++) begin
      int eye;
      int field;
      int plane;
      int choice;
      eye = step % 2;
      field = (eye == 0) ? 2 + (step / 90) : 1 + (step / 90);
      plane = plane_of(eye, field);
      if (step == 90) begin
        set_need(0, 3, 0, 1, 30);
        set_need(1, 2, 0, 0, 30);
      end
      choice = $urandom_range(0, 99);
      if (choice < 6) begin
        row_of[eye] += $urandom_range(1, 3);
      end else if (choice < 10) begin
        send_row(eye, field, 0, row_of[eye], 1'b0);
        row_of[eye]++;
        continue;
      end else if (choice < 12) begin
        null_header();
      end
      send_row(eye, field, 0, row_of[eye], 1'b1);
      row_of[eye]++;
      if (row_of[eye] > 40) begin
        row_of[eye] = 0;
      end
      if ($urandom_range(0, 99) < 60) begin
        follow(plane, $urandom_range(4, 14));
      end
      if (step == 100 || step == 101) begin
        finish_field(plane_of(eye, field - 1));
      end
      if (step % 20 == 19) begin
        null_header();
        compare_marks($sformatf("random step %0d", step));
      end
    end
    null_header();
    compare_marks("end");

    idle(3000);
    checks++;
    if (lost_seen != lost_expected) begin
      fail($sformatf("lost rows counted %0d, expected %0d", lost_seen, lost_expected));
    end
    checks++;
    if (dropped_seen != dropped_expected) begin
      fail($sformatf("dropped packets counted %0d, expected %0d", dropped_seen, dropped_expected));
    end

    $display("strip_writer_tb: %0d checks, %0d errors, %0d rows lost, %0d packets dropped",
             checks, errors, lost_seen, dropped_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
