module lane_link #(
  parameter int H_TAPS = warp_pkg::HORIZONTAL_TAPS
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [19:0] lane_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  lane_id,
  output logic [5:0]  dsk_wptr_gray,
  input  logic        dsk_pop,
  output logic [18:0] dsk_word,
  output logic        dsk_flush,
  input  logic        dsk_flush_req,
  output logic        dsk_lock,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  localparam logic [8:0] IDLE_FIRST  = 9'h1BC;
  localparam logic [8:0] IDLE_SECOND = 9'h050;
  localparam logic [9:0] COMMA_MINUS = 10'b0101111100;
  localparam logic [9:0] COMMA_PLUS  = 10'b1010000011;

  logic        invert;
  logic [3:0]  lock_hits;
  logic [3:0]  unlock_errors;
  logic        config_loaded;

  // capture
  logic [19:0] captured;

  lane_capture u_capture (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .lane_data  (lane_data),
    .invert     (invert),
    .word       (captured)
  );

  // alignment, held after a lane reset until the first load
  logic        configured;
  logic        aligner_rst_n;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      configured <= 1'b0;
    end else if (config_loaded) begin
      configured <= 1'b1;
    end
  end

  assign aligner_rst_n = lane_rst_n & configured;

  logic [19:0] aligned;
  logic        aligned_valid;
  logic        locked;
  logic [4:0]  comma_offset;
  logic        word_error;

  symbol_aligner u_aligner (
    .lane_clk      (lane_clk),
    .lane_rst_n    (aligner_rst_n),
    .word          (captured),
    .lock_hits     (lock_hits),
    .unlock_errors (unlock_errors),
    .word_error    (word_error),
    .aligned       (aligned),
    .aligned_valid (aligned_valid),
    .locked        (locked),
    .offset        (comma_offset)
  );

  // decode, second symbol with the disparity left by the first
  logic       running_disparity;
  logic [7:0] first_data;
  logic       first_control;
  logic       first_code_error;
  logic       first_disparity_error;
  logic       first_rd;
  logic [7:0] second_data;
  logic       second_control;
  logic       second_code_error;
  logic       second_disparity_error;
  logic       second_rd;

  decoder_8b10b u_first_decoder (
    .code            (aligned[9:0]),
    .rd_in           (running_disparity),
    .data            (first_data),
    .control         (first_control),
    .code_error      (first_code_error),
    .disparity_error (first_disparity_error),
    .rd_out          (first_rd)
  );

  decoder_8b10b u_second_decoder (
    .code            (aligned[19:10]),
    .rd_in           (first_rd),
    .data            (second_data),
    .control         (second_control),
    .code_error      (second_code_error),
    .disparity_error (second_disparity_error),
    .rd_out          (second_rd)
  );

  // a K28.5 in the second symbol means the lane is locked a symbol off
  logic second_comma;

  assign second_comma = (aligned[19:10] == COMMA_MINUS) | (aligned[19:10] == COMMA_PLUS);
  assign word_error = first_code_error | first_disparity_error | second_code_error | second_disparity_error | second_comma;

  logic [18:0] decoded;
  logic        decoded_valid;
  logic [1:0]  code_error;
  logic [1:0]  disparity_error;
  logic        idle;

  assign idle = ({first_control, first_data} == IDLE_FIRST) & ({second_control, second_data} == IDLE_SECOND) & ~word_error;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      running_disparity <= 1'b0;
      decoded_valid <= 1'b0;
      code_error <= '0;
      disparity_error <= '0;
    end else begin
      running_disparity <= second_rd;
      decoded_valid <= aligned_valid & ~idle;
      code_error <= {second_code_error, first_code_error} & {2{aligned_valid}};
      disparity_error <= {second_disparity_error, first_disparity_error} & {2{aligned_valid}};
    end
  end

  always_ff @(posedge lane_clk) begin
    decoded <= {word_error, second_control, second_data, first_control, first_data};
  end

  // elastic buffer and deskew buffer
  logic        overflow;
  logic        read_valid;
  logic [18:0] read_word;
  logic        deskew_full;

  elastic_buffer u_elastic_buffer (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .write_valid (decoded_valid),
    .write_word  (decoded),
    .lane_ready  (config_loaded),
    .wptr_copy   (dsk_wptr_gray),
    .overflow    (overflow),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .flush_req   (dsk_flush_req),
    .deskew_full (deskew_full),
    .hold        (dsk_flush),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .scan_en     (scan_en)
  );

  deskew_buffer u_deskew_buffer (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .clear       (dsk_flush),
    .write_valid (read_valid),
    .write_word  (read_word),
    .full        (deskew_full),
    .pop         (dsk_pop),
    .word        (dsk_word),
    .scan_en     (scan_en)
  );

  cdc_sync u_lock_sync (
    .clk (core_clk),
    .d   (locked),
    .q   (dsk_lock)
  );

  // lane node
  lane_ring_regs #(
    .H_TAPS (H_TAPS)
  ) u_ring_regs (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .lane_id         (lane_id),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .locked          (locked),
    .comma_offset    (comma_offset),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .overflow        (overflow),
    .invert          (invert),
    .lock_hits       (lock_hits),
    .unlock_errors   (unlock_errors),
    .config_loaded   (config_loaded)
  );

endmodule
