export DESIGN_NAME = warp_lane
export DESIGN_NICKNAME = warp_lane
export PLATFORM = asap7

export VERILOG_FILES = $(LANE_VERILOG)
export SDC_FILE = $(LANE_SDC)

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
