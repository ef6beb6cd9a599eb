[tasks]
top
partition
partition_traffic

[options]
mode prove

[engines]
abc pdr

[script]
plugin -i slang
top: read_slang --top finish_pipe_miter warp_pkg.sv window_control.sv tap_select.sv lane_datapath.sv lane_datapath_mutant.sv coef_store.sv bicubic_filter.sv finish_pipe_miter.sv
partition: read_slang --top finish_pipe_miter -D PARTITION_PORT warp_pkg.sv window_control.sv tap_select.sv lane_datapath.sv lane_datapath_mutant.sv coef_store.sv bicubic_filter.sv finish_pipe_miter.sv
partition_traffic: read_slang --top finish_pipe_miter -D PARTITION_PORT -D LONG_FIRST_RESET warp_pkg.sv window_control.sv tap_select.sv lane_datapath.sv lane_datapath_mutant.sv coef_store.sv bicubic_filter.sv finish_pipe_miter.sv
prep -top finish_pipe_miter
setundef -undriven -anyseq

[files]
warp_pkg.sv
window_control.sv
tap_select.sv
lane_datapath.sv
lane_datapath_mutant.sv
coef_store.sv
bicubic_filter.sv
finish_pipe_miter.sv
