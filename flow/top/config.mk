export DESIGN_NAME = warp_engine
export DESIGN_NICKNAME = warp_engine
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(TOP_ROOT)/constraints/warp_engine.func.sdc
export SYNTH_HDL_FRONTEND = slang

# partitions come in as their abstract, the banks as kit macros
export SYNTH_BLACKBOXES = warp_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_canonicalize.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis corner and cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# module names are kept for the floorplan queries and the scan order
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
