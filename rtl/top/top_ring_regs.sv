module top_ring_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [15:0] core_config,
  output logic        core_config_loaded,
  input  logic        aligned,
  input  logic [7:0]  lanes_locked,
  input  logic        realign_pulse,
  input  logic        header_error_pulse,
  input  logic        lost_row_pulse,
  input  logic        dropped_pulse,
  input  logic [1:0]  pose_drops_add,
  input  logic [15:0] warp_status,
  input  logic [7:0]  mv_status
);

  localparam logic [15:0] BLOCK_ID       = 16'h5741;
  localparam logic [15:0] CONFIG_DEFAULT = 16'h000A;
  localparam int          STATUS_WIDTH   = 9 + 5 * 16 + 16 + 8;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // status counters
  logic [15:0] realign_count;
  logic [15:0] header_errors;
  logic [15:0] lost_rows;
  logic [15:0] dropped_packets;
  logic [15:0] pose_drops;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      realign_count   <= '0;
      header_errors   <= '0;
      lost_rows       <= '0;
      dropped_packets <= '0;
      pose_drops      <= '0;
    end else begin
      realign_count   <= saturating_add(realign_count, {1'b0, realign_pulse});
      header_errors   <= saturating_add(header_errors, {1'b0, header_error_pulse});
      lost_rows       <= saturating_add(lost_rows, {1'b0, lost_row_pulse});
      dropped_packets <= saturating_add(dropped_packets, {1'b0, dropped_pulse});
      pose_drops      <= saturating_add(pose_drops, pose_drops_add);
    end
  end

  // status into ring_clk
  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_ring;
  logic [8:0]              ring_link_status;
  logic [15:0]             ring_realign_count;
  logic [15:0]             ring_header_errors;
  logic [15:0]             ring_lost_rows;
  logic [15:0]             ring_dropped_packets;
  logic [15:0]             ring_warp_status;
  logic [15:0]             ring_pose_drops;
  logic [7:0]              ring_mv_status;

  assign status_core = {mv_status, pose_drops, warp_status, dropped_packets, lost_rows,
                        header_errors, realign_count, lanes_locked, aligned};

  status_transfer #(.WIDTH(STATUS_WIDTH)) u_status (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_value (status_core),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_value (status_ring)
  );

  assign {ring_mv_status, ring_pose_drops, ring_warp_status, ring_dropped_packets, ring_lost_rows,
          ring_header_errors, ring_realign_count, ring_link_status} = status_ring;

  // ring node and register map
  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [2:0]  reg_bytes;
  logic        reg_writable;
  logic [31:0] reg_rdata;
  logic [15:0] config_master;
  logic        config_update;

  ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .node_id      (6'd0),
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
    reg_bytes    = 3'd2;
    reg_writable = 1'b0;
    reg_rdata    = '0;
    case (reg_addr)
      8'h00: reg_rdata[15:0] = BLOCK_ID;
      8'h01: reg_rdata[15:0] = {ring_link_status[8:1], 7'd0, ring_link_status[0]};
      8'h02: reg_rdata[15:0] = ring_realign_count;
      8'h03: reg_rdata[15:0] = ring_header_errors;
      8'h04: reg_rdata[15:0] = ring_lost_rows;
      8'h05: reg_rdata[15:0] = ring_dropped_packets;
      8'h06: reg_rdata[15:0] = ring_warp_status;
      8'h07: reg_rdata[15:0] = ring_pose_drops;
      8'h08: begin
        reg_bytes      = 3'd1;
        reg_rdata[7:0] = ring_mv_status;
      end
      8'h10: begin
        reg_writable    = 1'b1;
        reg_rdata[15:0] = config_master;
      end
      default: reg_bytes = 3'd0;
    endcase
  end

  // the master copy is reset by the core reset, not by the ring reset, and
  // the update flag stays high through that reset so that the working copy
  // is reloaded in the first ring cycle after it
  always_ff @(posedge ring_clk) begin
    if (!ring_core_rst_n) begin
      config_master <= CONFIG_DEFAULT;
      config_update <= 1'b1;
    end else begin
      config_update <= reg_write && (reg_addr == 8'h10);
      if (reg_write && (reg_addr == 8'h10)) begin
        config_master <= reg_wdata[15:0];
      end
    end
  end

  cfg_transfer #(.WIDTH(16), .DEFAULT(CONFIG_DEFAULT)) u_config (
    .src_clk    (ring_clk),
    .src_rst_n  (ring_core_rst_n),
    .src_value  (config_master),
    .src_update (config_update),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_rst_n),
    .dst_value  (core_config),
    .dst_loaded (core_config_loaded)
  );

endmodule
