`verilator_config

// kit cell models, read from the PDK for the clock gate
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_*.v"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_*.v"

// the chain is stitched after synthesis, so scan_in has no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/warp_lane.sv" -match "*'scan_in'*"

// states the unit's pipeline depth for its users

// reserved bits of core_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/warp_engine.sv" -match "*'core_config'[15:6]*"

// a window read always wins its plane, so its grant is not looked at
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/warp_engine.sv" -match "*'rd_grant'*"

// the macro address takes only the slot group of the row base
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bank_arbiter.sv" -match "*'rd_row_base'[10:4]*"

// a motion-vector column carries its entry in bytes 0 to 3
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mv_table.sv" -match "*'pay_data'[127:32]*"

// reserved pose bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pose_buffer.sv" -match "*'pose_data'[89:88]*"

// the writer takes commits from pkt_end and pkt_good alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/strip_writer.sv" -match "*'hdr_good'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/strip_writer.sv" -match "*'header_error_pulse'*"

// every top register is 16 bits or less
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/top_ring_regs.sv" -match "*'reg_wdata'[31:16]*"

// small field helpers that read part of their argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/window_scheduler.sv" -match "*function variable*"

// lane_config bits 3 to 1 and 15 to 12 are reserved, and no lane register is wider than 16 bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane_ring_regs.sv" -match "*'reg_wdata'[31:12,3:1]*"
