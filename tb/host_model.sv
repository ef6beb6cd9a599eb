module host_model (
  input  logic [7:0]       lane_clk,
  input  logic [7:0]       lane_up,
  output logic [7:0][19:0] tx_word
);
  import link_code_pkg::*;
  import warp_ref_pkg::*;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  k;
    logic [7:0]   code_error;
    logic         header;
    logic         gap;
    int           packet;
    int           idle_after;
  } column_t;

  typedef struct {
    logic [7:0] first;
    logic [7:0] second;
    logic       first_k;
    logic       second_k;
    logic       code_error;
    real        ready_ns;
    int         packet;
    logic       header;
    int         idle_after;
  } lane_entry_t;

  typedef struct {
    logic [1:0] kind;
    int         eye;
    int         field;
    int         parity;
    int         row;
    logic       damaged;
    real        start_ns;
    real        finish_ns;
    real        header_lane_ns [8];
  } packet_record_t;

  // host column period, slower than every lane at +300 ppm
  real column_period_ns = 2.501;
  real skew_ns [8];

  // idle words after a null header (Specification, Columns and packets)
  localparam int NULL_IDLE_WORDS = 64;

  column_t        columns [$];
  lane_entry_t    lane_queue [8][$];
  packet_record_t packets [$];
  logic [7:0]     flip_request;
  logic [7:0]     disparity_request;
  int             burst_request [8];
  int             control_request [8];
  word_kind_t     inserted [8][$];
  logic [7:0]     running_disparity;
  logic           last_was_payload;
  int             columns_sent;
  int             idle_owed;
  int             short_nulls;
  int             lane_idle_owed [8];
  int             lane_idle_seen [8];
  int             lane_shortfalls [8];
  int             lane_fewest_idle [8];
  logic [7:0]     lane_faulted;

  initial begin
    for (int lane = 0; lane < 8; lane++)
      skew_ns[lane] = 0.0;
    flip_request = '0;
    disparity_request = '0;
    for (int lane = 0; lane < 8; lane++) begin
      burst_request[lane] = 0;
      control_request[lane] = 0;
    end
    running_disparity = '0;
    last_was_payload = 1'b0;
    columns_sent = 0;
    idle_owed = 0;
    short_nulls = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_idle_owed[lane] = 0;
      lane_idle_seen[lane] = 0;
      lane_shortfalls[lane] = 0;
      lane_fewest_idle[lane] = NULL_IDLE_WORDS;
    end
    lane_faulted = '0;
    tx_word = '0;
  end

  // packet building
  function automatic column_t header_column(input logic [1:0] kind, input int eye, input int field,
                                            input int parity, input int row, input logic corrupt,
                                            input int packet);
    logic [7:0] header [8];
    column_t column;
    header[0] = {6'd0, kind};
    header[1] = (kind == TYPE_ROW) ? {1'b0, 1'(parity), 3'(field), 2'(field % 3), 1'(eye)} :
                (kind == TYPE_MV) ? {1'b0, 1'(parity), 6'd0} : 8'd0;
    header[2] = (kind == TYPE_ROW) ? 8'(row) : 8'd0;
    header[3] = (kind == TYPE_ROW) ? {5'd0, 3'(row >> 8)} : 8'd0;
    header[4] = 8'd0;
    header[5] = 8'd0;
    header[6] = 8'd0;
    header[7] = crc8(header);
    if (corrupt)
      header[7] = header[7] ^ 8'h24;
    column.data = '0;
    column.k = '0;
    for (int lane = 0; lane < 8; lane++) begin
      column.data[16 * lane +: 8] = K28_3;
      column.k[2 * lane] = 1'b1;
      column.data[16 * lane + 8 +: 8] = header[lane];
    end
    column.code_error = '0;
    column.header = 1'b1;
    column.gap = 1'b0;
    column.packet = packet;
    column.idle_after = (kind == TYPE_NULL) ? NULL_IDLE_WORDS : 0;
    return column;
  endfunction

  function automatic column_t payload_column(input logic [127:0] data, input int packet);
    column_t column;
    column.data = data;
    column.k = '0;
    column.code_error = '0;
    column.header = 1'b0;
    column.gap = 1'b0;
    column.packet = packet;
    column.idle_after = 0;
    return column;
  endfunction

  function automatic int log_packet(input logic [1:0] kind, input int eye, input int field,
                                    input int parity, input int row, input logic damaged);
    packet_record_t record;
    record.kind = kind;
    record.eye = eye;
    record.field = field;
    record.parity = parity;
    record.row = row;
    record.damaged = damaged;
    record.start_ns = -1.0;
    record.finish_ns = -1.0;
    for (int lane = 0; lane < 8; lane++)
      record.header_lane_ns[lane] = -1.0;
    packets.push_back(record);
    return packets.size() - 1;
  endfunction

  // code_error_lane puts an invalid symbol into that lane's word of the first
  // code_error_words payload columns
  function automatic int send_row(input int eye, input int field, input int parity, input int row,
                                  input logic corrupt_header, input int code_error_lane,
                                  input int code_error_words = 1);
    int packet = log_packet(TYPE_ROW, eye, field, parity, row, corrupt_header || code_error_lane >= 0);
    columns.push_back(header_column(TYPE_ROW, eye, field, parity, row, corrupt_header, packet));
    for (int word = 0; word < 128; word++) begin
      logic [127:0] data;
      column_t column;
      for (int b = 0; b < 16; b++)
        data[8 * b +: 8] = source_sample(eye, field, parity, row, 16 * word + b);
      column = payload_column(data, packet);
      if (word < code_error_words && code_error_lane >= 0)
        column.code_error[code_error_lane] = 1'b1;
      columns.push_back(column);
    end
    return packet;
  endfunction

  function automatic int send_vectors(input int parity, input logic [31:0] entry [128]);
    int packet = log_packet(TYPE_MV, 0, 0, parity, 0, 1'b0);
    columns.push_back(header_column(TYPE_MV, 0, 0, parity, 0, 1'b0, packet));
    for (int tile = 0; tile < 128; tile++) begin
      logic [127:0] data;
      for (int b = 4; b < 16; b++)
        data[8 * b +: 8] = 8'(tile * 7 + b * 29 + 1);
      data[31:0] = entry[tile];
      columns.push_back(payload_column(data, packet));
    end
    return packet;
  endfunction

  // the host sends nothing but idle words for NULL_IDLE_WORDS column periods
  // after a null header
  function automatic void send_null();
    int packet = log_packet(TYPE_NULL, 0, 0, 0, 0, 1'b0);
    columns.push_back(header_column(TYPE_NULL, 0, 0, 0, 0, 1'b0, packet));
  endfunction

  // A null header with fewer idle words after it than the specification
  // requires. Only a run that tests the engine on a host breaking that rule
  // sends one.
  function automatic void send_short_null(input int idle_words);
    int packet = log_packet(TYPE_NULL, 0, 0, 0, 0, 1'b0);
    column_t column = header_column(TYPE_NULL, 0, 0, 0, 0, 1'b0, packet);
    column.idle_after = idle_words;
    columns.push_back(column);
    short_nulls++;
  endfunction

  // every lane idle for at least a number of column periods, and after a
  // null header for at least NULL_IDLE_WORDS
  function automatic void pause(input int count);
    column_t column;
    column.data = '0;
    column.k = '0;
    column.code_error = '0;
    column.header = 1'b0;
    column.gap = 1'b1;
    column.packet = -1;
    column.idle_after = 0;
    for (int i = 0; i < count; i++)
      columns.push_back(column);
  endfunction

  function automatic int pending();
    return columns.size();
  endfunction

  function automatic void flush_queues();
    columns.delete();
    for (int lane = 0; lane < 8; lane++)
      lane_queue[lane].delete();
  endfunction

  // Every injected fault below adds words to its lane, which its queue then
  // waits for, so the lane may send fewer idle words after the next null
  // header than the host's column periods give.
  function automatic void flip_idle(input int lane);
    flip_request[lane] = 1'b1;
    lane_faulted[lane] = 1'b1;
  endfunction

  function automatic void disparity_idle(input int lane);
    disparity_request[lane] = 1'b1;
    lane_faulted[lane] = 1'b1;
  endfunction

  // that many words in a row with an invalid symbol in both halves
  function automatic void error_burst(input int lane, input int words);
    burst_request[lane] = words;
    lane_faulted[lane] = 1'b1;
  endfunction

  // four words of the control symbols K23.7, K27.7, K29.7 and K30.7 in place
  // of idle words, each symbol once as the first and once as the second
  // symbol of a word
  function automatic void control_words(input int lane);
    control_request[lane] = 4;
    lane_faulted[lane] = 1'b1;
  endfunction

  // words sent ahead of the lane's queue, one at each edge, each built from
  // the lane's running disparity at that edge
  function automatic void insert_words(input int lane, input word_kind_t kinds [$]);
    foreach (kinds[i])
      inserted[lane].push_back(kinds[i]);
    lane_faulted[lane] = 1'b1;
  endfunction

  task automatic wait_pending_below(input int count);
    while (columns.size() >= count)
      #(column_period_ns * 1ns);
  endtask

  task automatic wait_drained();
    while (columns.size() > 0)
      #(column_period_ns * 1ns);
  endtask

  // column striping
  // a null header goes out ahead of any gap that follows payload, so every
  // packet is closed by a header column as the link requires
  function automatic void emit_column(input column_t column);
    real now_ns = $realtime / 1ns;
    for (int lane = 0; lane < 8; lane++) begin
      lane_entry_t entry;
      entry.first = column.data[16 * lane +: 8];
      entry.second = column.data[16 * lane + 8 +: 8];
      entry.first_k = column.k[2 * lane];
      entry.second_k = column.k[2 * lane + 1];
      entry.code_error = column.code_error[lane];
      entry.ready_ns = now_ns + skew_ns[lane];
      entry.packet = column.packet;
      entry.header = column.header;
      entry.idle_after = column.idle_after;
      if (lane_up[lane])
        lane_queue[lane].push_back(entry);
    end
    if (column.packet >= 0) begin
      if (packets[column.packet].start_ns < 0.0)
        packets[column.packet].start_ns = now_ns;
      packets[column.packet].finish_ns = now_ns;
    end
    idle_owed = column.idle_after;
    columns_sent++;
  endfunction

  // a null header is followed by idle column periods, whatever the queue holds
  initial begin
    forever begin
      #(column_period_ns * 1ns);
      if (idle_owed > 0) begin
        if (columns.size() > 0 && columns[0].gap)
          void'(columns.pop_front());
        idle_owed--;
      end else if (columns.size() == 0 || columns[0].gap) begin
        if (last_was_payload) begin
          send_null();
          emit_column(columns.pop_back());
          last_was_payload = 1'b0;
        end else if (columns.size() > 0) begin
          void'(columns.pop_front());
        end
      end else begin
        column_t column;
        column = columns.pop_front();
        emit_column(column);
        last_was_payload = !column.header;
      end
    end
  end

  // lane transmitters
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      lane_entry_t entry;
      symbol_t     first;
      symbol_t     second;
      logic [9:0]  first_code;
      logic [9:0]  second_code;
      logic        idle;
      logic        wrong_disparity;
      word_kind_t  kind;
      symbol_t     lead;
      symbol_t     seven;

      idle = 1'b1;
      entry.first = K28_5;
      entry.second = D16_2;
      entry.first_k = 1'b1;
      entry.second_k = 1'b0;
      entry.code_error = 1'b0;
      entry.ready_ns = 0.0;
      entry.packet = -1;
      entry.header = 1'b0;
      entry.idle_after = 0;
      if (!flip_request[lane] && !disparity_request[lane] && burst_request[lane] == 0 &&
          control_request[lane] == 0 && lane_queue[lane].size() > 0) begin
        if (lane_queue[lane][0].ready_ns <= $realtime / 1ns) begin
          entry = lane_queue[lane].pop_front();
          idle = 1'b0;
        end
      end

      // an inserted word goes ahead of the queue
      if (!idle && inserted[lane].size() > 0) begin
        lane_queue[lane].push_front(entry);
        idle = 1'b1;
        entry.first = K28_5;
        entry.second = D16_2;
        entry.first_k = 1'b1;
        entry.second_k = 1'b0;
        entry.code_error = 1'b0;
        entry.packet = -1;
        entry.header = 1'b0;
        entry.idle_after = 0;
      end

      // edge at which the header word goes to the PHY
      if (!idle && entry.header && entry.packet >= 0)
        packets[entry.packet].header_lane_ns[lane] = $realtime / 1ns;

      if (idle && control_request[lane] > 0) begin
        case (control_request[lane])
          4: {entry.first, entry.second} = {K23_7, K27_7};
          3: {entry.first, entry.second} = {K27_7, K29_7};
          2: {entry.first, entry.second} = {K29_7, K30_7};
          default: {entry.first, entry.second} = {K30_7, K23_7};
        endcase
        entry.second_k = 1'b1;
        control_request[lane] <= control_request[lane] - 1;
      end

      // an idle whose K28.5 has the wrong disparity still decodes as K28.5,
      // with the error bit set, and the receiver follows its disparity
      wrong_disparity = idle && disparity_request[lane];
      if (wrong_disparity)
        disparity_request[lane] <= 1'b0;
      first = encode(entry.first, entry.first_k, running_disparity[lane] ^ wrong_disparity);
      second = encode(entry.second, entry.second_k, first.rd);
      running_disparity[lane] <= second.rd;
      first_code = first.code;
      second_code = second.code;

      // D16.2 becomes D20.2 or D13.2, a valid neutral data symbol
      if (idle && flip_request[lane]) begin
        if (first.rd)
          second_code[2] = ~second_code[2];
        else
          second_code[1] = ~second_code[1];
        flip_request[lane] <= 1'b0;
      end

      // both invalid symbols are balanced, so the running disparity stays as the idle leaves it
      if (idle && burst_request[lane] > 0) begin
        first_code = to_wire(INVALID_BALANCED);
        second_code = to_wire(INVALID_BALANCED);
        burst_request[lane] <= burst_request[lane] - 1;
      end

      if (entry.code_error) begin
        if (ones(first_code, 10) == 5)
          first_code = to_wire(INVALID_BALANCED);
        else begin
          if (ones(second_code, 10) != 5)
            $display("host: lane %0d code error on an unbalanced symbol", lane);
          second_code = to_wire(INVALID_BALANCED);
        end
      end

      if (idle && inserted[lane].size() > 0) begin
        kind = inserted[lane].pop_front();
        case (kind)
          // by the sub-block rules an invalid symbol's 1011 leaves a positive disparity
          WORD_INVALID: begin
            first_code = to_wire(INVALID_BALANCED);
            second_code = to_wire(INVALID_BALANCED);
            running_disparity[lane] <= 1'b1;
          end
          // D3.0 from the other disparity's column leaves the disparity as it was
          WORD_WRONG_DISPARITY: begin
            lead = encode(8'h03, 1'b0, ~running_disparity[lane]);
            first_code = lead.code;
            second_code = lead.code;
          end
          // a data symbol that leaves a positive disparity, then D11.7 with
          // the primary code 0001 where that disparity takes the alternate
          WORD_BAD_ALTERNATE: begin
            lead = encode(8'h00, 1'b0, running_disparity[lane]);
            for (int value = 1; value < 256 && !lead.rd; value++)
              lead = encode(8'(value), 1'b0, running_disparity[lane]);
            seven = encode(8'hEB, 1'b0, 1'b1);
            seven.code[9:6] = 4'b1000;
            first_code = lead.code;
            second_code = seven.code;
            running_disparity[lane] <= 1'b0;
          end
          default: ;
        endcase
      end

      // Idle words after a null header, counted in each lane, where the
      // lane's own backlog can leave fewer than the host's column periods.
      // An edge that carries an injected fault in place of an idle counts as
      // idle.
      if (idle) begin
        if (lane_idle_seen[lane] < lane_idle_owed[lane])
          lane_idle_seen[lane] <= lane_idle_seen[lane] + 1;
      end else begin
        if (lane_idle_seen[lane] < lane_idle_owed[lane]) begin
          lane_shortfalls[lane] <= lane_shortfalls[lane] + 1;
          if (lane_idle_seen[lane] < lane_fewest_idle[lane])
            lane_fewest_idle[lane] <= lane_idle_seen[lane];
        end
        lane_idle_owed[lane] <= entry.idle_after;
        lane_idle_seen[lane] <= 0;
      end

      tx_word[lane] <= {second_code, first_code};
    end
  end

endmodule
