module output_collector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [7:0]      smp_valid,
  input  logic [7:0][7:0] smp_data,

  input  logic            meta_push,
  input  logic            meta_eye,
  input  logic            meta_sol,
  input  logic            meta_sof,
  output logic            credit_return,

  output logic            sample_valid,
  output logic [63:0]     sample_data,
  output logic            sample_eye,
  output logic            sample_sol,
  output logic            sample_sof,
  input  logic            sample_ready
);

  // A credit is returned when its group leaves the buffer for the port
  // register, so the loop from the scheduler's decision back to it is 16
  // cycles and the 16 entries keep one group a cycle going. Returning it when
  // the group leaves the port would make the loop 17 cycles.
  localparam int ENTRIES = 16;

  // collection registers across the band
  logic        near_valid;
  logic [63:0] near_data;
  logic        far_valid;
  logic [63:0] far_data;

  // near_valid has no reset, because the reset copy at the east end lay on
  // its path across the band. The partitions hold smp_valid low in a core
  // reset, so near_valid is low from the second cycle of a reset on.
  always_ff @(posedge clk) begin
    near_valid <= &smp_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= near_valid;
    end
  end

  always_ff @(posedge clk) begin
    near_data <= smp_data;
    far_data <= near_data;
  end

  // group metadata, written when the group's last read is issued
  logic [4:0] meta_pointer;
  logic [2:0] meta_entry [ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_pointer <= '0;
    end else if (meta_push) begin
      meta_pointer <= meta_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_push) begin
      meta_entry[meta_pointer[3:0]] <= {meta_eye, meta_sol, meta_sof};
    end
  end

  // output buffer
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        stored;
  logic        port_free;
  logic        port_load;
  logic [63:0] buffer_entry [ENTRIES];
  logic [15:0] read_select;
  logic [63:0] head_data;
  logic [2:0]  head_meta;

  assign stored = write_pointer != read_pointer;
  assign port_free = !sample_valid || sample_ready;
  assign port_load = port_free && (stored || far_valid);

  // the head is read through a one-hot copy of the read pointer
  always_comb begin
    head_data = '0;
    head_meta = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_data = head_data | (buffer_entry[i] & {64{read_select[i]}});
      head_meta = head_meta | (meta_entry[i] & {3{read_select[i]}});
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (far_valid && write_pointer[3:0] == 4'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= far_data;
    end

    assign buffer_entry[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= 16'd1;
    end else begin
      if (far_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (port_load) begin
        read_pointer <= read_pointer + 5'd1;
        read_select <= {read_select[14:0], read_select[15]};
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
      sample_eye <= 1'b0;
      sample_sol <= 1'b0;
      sample_sof <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= port_load;
      if (port_free) begin
        sample_valid <= port_load;
      end
      if (port_load) begin
        sample_data <= stored ? head_data : far_data;
        {sample_eye, sample_sol, sample_sof} <= head_meta;
      end
    end
  end

`ifndef SYNTHESIS
  // A group whose meta_push finds the buffer empty and sample_ready high must
  // be at sample_valid 13 cycles later, 14 after its read request, unless
  // sample_ready falls in between. Groups are numbered in push order, which is
  // also the order in which the port loads them.
  localparam int PUSH_TO_PORT = 13;

  logic [4:0]              pushed_count;
  logic [4:0]              loaded_count;
  logic [PUSH_TO_PORT-1:0] watch_valid;
  logic [4:0]              watch_group [PUSH_TO_PORT];
  logic                    armed;

  // the checks start at the first reset, since the state before it is unknown
  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed_count <= '0;
      loaded_count <= '0;
      watch_valid <= '0;
    end else begin
      if (meta_push) begin
        pushed_count <= pushed_count + 5'd1;
      end
      if (port_load) begin
        loaded_count <= loaded_count + 5'd1;
      end
      if (sample_ready) begin
        watch_valid <= {watch_valid[PUSH_TO_PORT-2:0], meta_push && !stored};
      end else begin
        watch_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    watch_group[0] <= pushed_count;
    for (int stage = 1; stage < PUSH_TO_PORT; stage++) begin
      watch_group[stage] <= watch_group[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n && watch_valid[PUSH_TO_PORT-1]) begin
      group_latency: assert (sample_valid && loaded_count - 5'd1 == watch_group[PUSH_TO_PORT-1])
        else $error("group %0d is not at sample_valid 14 cycles after its read request", watch_group[PUSH_TO_PORT-1]);
    end
  end

  // credits bound the buffer
  always_ff @(posedge clk) begin
    if (armed && rst_n && far_valid && !port_load) begin
      buffer_room: assert (write_pointer - read_pointer != 5'(ENTRIES))
        else $error("group written into a full output buffer");
    end
  end
`endif

endmodule
