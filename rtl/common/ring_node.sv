module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [5:0]  node_id,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic [7:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [2:0]  reg_bytes,
  input  logic        reg_writable,
  input  logic [31:0] reg_rdata
);

  logic        prev_frame;
  logic        frame_live;
  logic [2:0]  byte_count;
  logic        selected;
  logic        read_op;
  logic        done_slot;
  logic        active;
  logic [7:0]  address;
  logic [2:0]  width;
  logic        writable;
  logic [31:0] read_value;
  logic [31:0] staged;
  logic        held_frame;
  logic [7:0]  held_byte;

  logic        start;
  logic        live;
  logic [2:0]  byte_index;
  logic [2:0]  data_index;
  logic        address_phase;
  logic        data_phase;
  logic        in_width;
  logic        last_byte;
  logic        match;
  logic        done_now;
  logic [7:0]  read_byte;

  // frame position
  assign start         = in_frame & ~prev_frame;
  assign live          = in_frame & (start | frame_live);
  assign byte_index    = start ? 3'd0 : byte_count;
  assign data_index    = byte_index - 3'd2;
  assign address_phase = live & (byte_index == 3'd1);
  assign data_phase    = live & active & (byte_index >= 3'd2);
  assign in_width      = data_phase & (data_index < width);
  assign last_byte     = data_phase & (data_index == width - 3'd1);
  assign match         = (in_data[5:0] == node_id) & ~in_data[7];

  // prev_frame follows the input through a reset, so that the rest of a frame
  // cut by the reset is not taken for a new frame
  always_ff @(posedge ring_clk) begin
    prev_frame <= in_frame;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_live <= 1'b0;
      byte_count <= 3'd7;
    end else begin
      frame_live <= live;
      if (start) begin
        byte_count <= 3'd1;
      end else if (byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  // header bytes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      selected <= 1'b0;
      read_op <= 1'b0;
      done_slot <= 1'b0;
      active <= 1'b0;
      address <= '0;
      width <= '0;
      writable <= 1'b0;
    end else begin
      done_slot <= start & match;
      if (start) begin
        selected <= match;
        read_op <= in_data[6];
        active <= 1'b0;
      end else if (address_phase) begin
        active <= selected & (reg_bytes != 3'd0);
        address <= in_data;
        width <= reg_bytes;
        writable <= reg_writable;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (address_phase) begin
      read_value <= reg_rdata;
    end
  end

  // register access
  assign reg_addr = address_phase ? in_data : address;

  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (in_width & ~read_op & (data_index == 3'(index))) begin
        staged[8*index +: 8] <= in_data;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      reg_wdata[8*index +: 8] = (data_index == 3'(index)) ? in_data : staged[8*index +: 8];
    end
  end

  assign reg_write = last_byte & ~read_op & writable;

  always_comb begin
    read_byte = read_value[7:0];
    for (int index = 1; index < 4; index++) begin
      if (data_index == 3'(index)) begin
        read_byte = read_value[8*index +: 8];
      end
    end
  end

  // first output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_frame <= 1'b0;
      held_byte <= '0;
    end else begin
      held_frame <= live;
      if (!live) begin
        held_byte <= '0;
      end else if (in_width & read_op) begin
        held_byte <= read_byte;
      end else begin
        held_byte <= in_data;
      end
    end
  end

  // second output stage, which sets the done bit of byte 0 from the address
  // decode of byte 1 so that no path runs from the ring input to the output
  assign done_now = done_slot & address_phase & (reg_bytes != 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_frame <= 1'b0;
      out_data <= '0;
    end else begin
      out_frame <= held_frame;
      out_data <= {held_byte[7] | done_now, held_byte[6:0]};
    end
  end

endmodule
