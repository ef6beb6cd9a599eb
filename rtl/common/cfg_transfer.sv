module cfg_transfer #(
  parameter int              WIDTH   = 16,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,
  input  logic             src_update,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value,
  output logic             dst_loaded
);

  logic [WIDTH-1:0] hold_value;
  logic             load_toggle;
  logic             pending;
  logic [1:0]       settle;
  logic             ack_sync;
  logic             loaded_sync;
  logic             start;
  logic             toggle_sync;
  logic             toggle_seen;

  // source side
  cdc_sync u_ack_sync (
    .clk (src_clk),
    .d   (toggle_seen),
    .q   (ack_sync)
  );

  cdc_sync u_loaded_sync (
    .clk (src_clk),
    .d   (dst_loaded),
    .q   (loaded_sync)
  );

  // after a source reset a load started before it may still be in flight, so
  // hold_value stays untouched for three cycles
  assign start = (settle == 2'd3) & (ack_sync == load_toggle) & (pending | ~loaded_sync);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      load_toggle <= 1'b0;
      pending <= 1'b1;
      settle <= 2'd0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (start) begin
        load_toggle <= ~load_toggle;
      end
      if (start) begin
        pending <= src_update;
      end else if (src_update) begin
        pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (start) begin
      hold_value <= src_value;
    end
  end

  // destination side
  cdc_sync u_toggle_sync (
    .clk (dst_clk),
    .d   (load_toggle),
    .q   (toggle_sync)
  );

  // toggle_seen has no reset: clearing it would fake a toggle while
  // hold_value may be changing
  always_ff @(posedge dst_clk) begin
    toggle_seen <= toggle_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_value <= DEFAULT;
      dst_loaded <= 1'b0;
    end else if (toggle_sync != toggle_seen) begin
      dst_value <= hold_value;
      dst_loaded <= 1'b1;
    end
  end

endmodule
