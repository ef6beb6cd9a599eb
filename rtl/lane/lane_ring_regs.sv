module lane_ring_regs #(
  parameter int H_TAPS = warp_pkg::HORIZONTAL_TAPS
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic [2:0]  lane_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        locked,
  input  logic [4:0]  comma_offset,
  input  logic [1:0]  code_error,
  input  logic [1:0]  disparity_error,
  input  logic        overflow,
  output logic        invert,
  output logic [3:0]  lock_hits,
  output logic [3:0]  unlock_errors,
  output logic        config_loaded
);

  localparam logic [2:0] TAPS = 3'(H_TAPS);

  // lane_config fields {unlock errors, lock hits, invert}, reset value 0x0440
  localparam logic [8:0] CONFIG_DEFAULT = {4'd4, 4'd4, 1'b0};

  // lane counters, cleared by the lane reset
  logic [15:0] code_errors;
  logic [15:0] disparity_errors;
  logic [7:0]  overflows;
  logic [16:0] code_sum;
  logic [16:0] disparity_sum;

  assign code_sum      = {1'b0, code_errors} + 17'(code_error[0]) + 17'(code_error[1]);
  assign disparity_sum = {1'b0, disparity_errors} + 17'(disparity_error[0]) + 17'(disparity_error[1]);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      code_errors <= '0;
      disparity_errors <= '0;
      overflows <= '0;
    end else begin
      code_errors <= code_sum[16] ? 16'hFFFF : code_sum[15:0];
      disparity_errors <= disparity_sum[16] ? 16'hFFFF : disparity_sum[15:0];
      if (overflow && overflows != 8'hFF) begin
        overflows <= overflows + 8'd1;
      end
    end
  end

  // status into ring_clk
  logic [45:0] status_lane;
  logic [45:0] status_ring;
  logic [5:0]  ring_lane_status;
  logic [15:0] ring_code_errors;
  logic [15:0] ring_disparity_errors;
  logic [7:0]  ring_overflows;

  assign status_lane = {overflows, disparity_errors, code_errors, comma_offset, locked};

  status_transfer #(
    .WIDTH (46)
  ) u_status (
    .src_clk   (lane_clk),
    .src_rst_n (lane_rst_n),
    .src_value (status_lane),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_value (status_ring)
  );

  assign {ring_overflows, ring_disparity_errors, ring_code_errors, ring_lane_status} = status_ring;

  // ring node and register map
  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [2:0]  reg_bytes;
  logic        reg_writable;
  logic [31:0] reg_rdata;
  logic [8:0]  config_master;
  logic        config_update;
  logic        config_write;

  ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .node_id      (6'd1 + 6'(lane_id)),
    .in_data      (ring_in_data),
    .in_frame     (ring_in_frame),
    .out_data     (ring_out_data),
    .out_frame    (ring_out_frame),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_bytes    (reg_bytes),
    .reg_writable (reg_writable),
    .reg_rdata    (reg_rdata)
  );

  always_comb begin
    reg_bytes = 3'd0;
    reg_writable = 1'b0;
    reg_rdata = '0;
    case (reg_addr)
      8'h00: begin
        reg_bytes = 3'd1;
        reg_rdata[7:0] = {1'b0, TAPS, 1'b0, lane_id};
      end
      8'h01: begin
        reg_bytes = 3'd1;
        reg_rdata[7:0] = {2'b00, ring_lane_status};
      end
      8'h02: begin
        reg_bytes = 3'd2;
        reg_rdata[15:0] = ring_code_errors;
      end
      8'h03: begin
        reg_bytes = 3'd2;
        reg_rdata[15:0] = ring_disparity_errors;
      end
      8'h04: begin
        reg_bytes = 3'd1;
        reg_rdata[7:0] = ring_overflows;
      end
      8'h10: begin
        reg_bytes = 3'd2;
        reg_writable = 1'b1;
        reg_rdata[15:0] = {4'd0, config_master[8:1], 3'd0, config_master[0]};
      end
      default: ;
    endcase
  end

  // master copy: kept through a ring reset, returned to its default by the
  // core reset, and the update stays high through that reset so that every
  // working copy is reloaded after it
  assign config_write = reg_write & (reg_addr == 8'h10);

  always_ff @(posedge ring_clk) begin
    if (!ring_core_rst_n) begin
      config_master <= CONFIG_DEFAULT;
      config_update <= 1'b1;
    end else begin
      if (config_write) begin
        config_master <= {reg_wdata[11:4], reg_wdata[0]};
      end
      config_update <= config_write;
    end
  end

  // working copy in lane_clk: back to the default on a lane reset and on a
  // core reset, then loaded from the master copy
  logic lane_core_rst_n;
  logic config_rst_n;

  cdc_sync u_core_reset_sync (
    .clk (lane_clk),
    .d   (ring_core_rst_n),
    .q   (lane_core_rst_n)
  );

  assign config_rst_n = lane_rst_n & lane_core_rst_n;

  logic [8:0] config_working;

  cfg_transfer #(
    .WIDTH   (9),
    .DEFAULT (CONFIG_DEFAULT)
  ) u_config (
    .src_clk    (ring_clk),
    .src_rst_n  (ring_rst_n),
    .src_value  (config_master),
    .src_update (config_update),
    .dst_clk    (lane_clk),
    .dst_rst_n  (config_rst_n),
    .dst_value  (config_working),
    .dst_loaded (config_loaded)
  );

  assign {unlock_errors, lock_hits, invert} = config_working;

endmodule
