module status_transfer #(
  parameter int WIDTH  = 16,
  parameter int PERIOD = 160
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value
);

  // PERIOD may be 2 to 256
  localparam int COUNT_BITS = 8;
  localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(PERIOD - 1);

  logic [WIDTH-1:0]      hold_value;
  logic                  request;
  logic [COUNT_BITS-1:0] wait_count;
  logic                  ack_sync;
  logic                  start;
  logic                  request_sync;
  logic                  request_seen;

  // source side
  cdc_sync u_ack_sync (
    .clk (src_clk),
    .d   (request_seen),
    .q   (ack_sync)
  );

  // a snapshot is taken every PERIOD source cycles at most; the wait after a
  // source reset also lets a request from before the reset finish
  assign start = (wait_count == LAST) & (ack_sync == request);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      wait_count <= '0;
    end else if (start) begin
      request <= ~request;
      wait_count <= '0;
    end else if (wait_count != LAST) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (start) begin
      hold_value <= src_value;
    end
  end

  // destination side
  cdc_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge dst_clk) begin
    request_seen <= request_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_value <= '0;
    end else if (request_sync != request_seen) begin
      dst_value <= hold_value;
    end
  end

endmodule
