TOP_ROOT := $(abspath .)
TOP_FLOW := flow/top
TOP_BUILD := build/top
TOP_KEYS := $(TOP_BUILD)/keys
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_RUN := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

TOP_VERILOG := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# partition views for placement: the early views, written from the routed
# partition before its ECO, so that the top is placed while the partition's
# ECO and final stages run. Their LEF is the routed partition's (the back end
# checks that the final views' LEF is the same file), and their timing is the
# routed partition's before port buffers and repair. Without them, an
# outline of the plan's first estimate stands in.
TOP_LANE_ABSTRACT ?= build/lane/early_views
TOP_LANE_ESTIMATE_WIDTH := 90
TOP_LANE_ESTIMATE_HEIGHT := 70
ifneq ($(wildcard $(TOP_LANE_ABSTRACT)/warp_lane.lef),)
TOP_LANE_LEF := $(TOP_LANE_ABSTRACT)/warp_lane.lef
TOP_LANE_LIB := $(firstword $(wildcard $(TOP_LANE_ABSTRACT)/warp_lane_slow.lib))
else
TOP_LANE_LEF := $(TOP_BUILD)/lane_estimate/warp_lane.lef
TOP_LANE_LIB :=
endif

TOP_ORFS_WORK := $(TOP_ROOT)/$(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/asap7/warp_engine/base
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_HOME TOP_FLOW TOP_BUILD TOP_THREADS TOP_LANE_LEF TOP_LANE_LIB

.PHONY: top-synth top-floorplan top-place top-check top-views top-clean TOP_FORCE

TOP_FORCE:

# content keys: a stage reruns when a key that it depends on changes

$(TOP_KEYS)/synth: TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_VERILOG) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl constraints/warp_engine.func.sdc

$(TOP_KEYS)/lane: $(TOP_LANE_LEF) TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_LANE_LEF) $(TOP_LANE_LIB)

# The floorplan keys on the synthesized netlist itself, not on the sources:
# the partitions are black boxes in the top's synthesis, so a change inside
# the partition's RTL resynthesizes the top but leaves its later stages
# standing when the netlist comes out the same.
$(TOP_KEYS)/floorplan: $(TOP_BUILD)/synth.v $(TOP_KEYS)/lane TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_BUILD)/synth.v $(TOP_KEYS)/lane $(TOP_FLOW)/load.tcl $(TOP_FLOW)/floorplan.tcl

$(TOP_KEYS)/pins: $(TOP_KEYS)/floorplan TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/floorplan $(TOP_FLOW)/pins.tcl

$(TOP_KEYS)/tap: $(TOP_KEYS)/pins TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/pins $(TOP_FLOW)/tap.tcl

$(TOP_KEYS)/scan: $(TOP_KEYS)/tap TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/tap $(TOP_FLOW)/scan_replace.tcl

$(TOP_KEYS)/pdn: $(TOP_KEYS)/scan TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/scan $(TOP_FLOW)/pdn.tcl

$(TOP_KEYS)/gplace: $(TOP_KEYS)/pdn TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/pdn $(TOP_FLOW)/rc.tcl $(TOP_FLOW)/global_place.tcl

$(TOP_KEYS)/place: $(TOP_KEYS)/gplace TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/gplace $(TOP_FLOW)/rc.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
	  constraints/warp_engine.func.sdc

$(TOP_KEYS)/report: $(TOP_KEYS)/place TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/place $(TOP_FLOW)/report.tcl constraints/warp_engine.func.sdc

# synthesis by ORFS with the partitions as black boxes

$(TOP_BUILD)/synth.v: $(TOP_KEYS)/synth
	@mkdir -p $(TOP_LOGS)
	rm -rf $(TOP_ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(TOP_ROOT)/$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS_WORK) \
	  TOP_ROOT=$(TOP_ROOT) TOP_VERILOG_FILES="$(addprefix $(TOP_ROOT)/,$(TOP_VERILOG))" \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(TOP_THREADS) \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/1_synth.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_WORK)/reports/asap7/warp_engine/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/mem.json $(TOP_BUILD)/synth_modules.json

$(TOP_BUILD)/lane_estimate/warp_lane.lef: $(TOP_KEYS)/synth $(TOP_FLOW)/lane_estimate.py $(MAKEFILE_LIST)
	@mkdir -p $(dir $@) $(TOP_LOGS)
	yosys -q -l $(TOP_LOGS)/lane_ports.log -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang $(TOP_VERILOG) --top warp_lane \
	  --blackboxed-module lane_link --blackboxed-module lane_datapath; write_json $(dir $@)ports.json"
	python3 $(TOP_FLOW)/lane_estimate.py $(dir $@)ports.json \
	  $(TOP_LANE_ESTIMATE_WIDTH) $(TOP_LANE_ESTIMATE_HEIGHT) $@

# own stages, one database each

# A stage reruns when its key changes; the databases that it reads are
# order-only prerequisites, so that a file written anew with the same
# content reruns nothing.
define top_stage
$(TOP_BUILD)/$(2).odb: $(TOP_KEYS)/$(1) | $(3)
	@mkdir -p $(TOP_LOGS)
	$(OPENROAD_RUN) $(TOP_FLOW)/$(4) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -30 $(TOP_LOGS)/$(2).log; exit 1; }
endef

$(eval $(call top_stage,floorplan,2_1_floorplan,$(TOP_BUILD)/synth.v $(TOP_LANE_LEF),floorplan.tcl))
$(eval $(call top_stage,pins,2_2_pins,$(TOP_BUILD)/2_1_floorplan.odb,pins.tcl))
$(eval $(call top_stage,tap,2_3_tap,$(TOP_BUILD)/2_2_pins.odb,tap.tcl))
$(eval $(call top_stage,scan,2_4_scan,$(TOP_BUILD)/2_3_tap.odb,scan_replace.tcl))
$(eval $(call top_stage,pdn,2_5_pdn,$(TOP_BUILD)/2_4_scan.odb,pdn.tcl))
$(eval $(call top_stage,gplace,3_1_gplace,$(TOP_BUILD)/2_5_pdn.odb,global_place.tcl))
$(eval $(call top_stage,place,3_2_place,$(TOP_BUILD)/3_1_gplace.odb,place.tcl))

$(TOP_BUILD)/reports/timing_ss.rpt: $(TOP_KEYS)/report | $(TOP_BUILD)/3_2_place.odb
	@mkdir -p $(TOP_LOGS) $(dir $@)
	$(OPENROAD_RUN) $(TOP_FLOW)/report.tcl > $(TOP_LOGS)/4_report.log 2>&1 || { tail -30 $(TOP_LOGS)/4_report.log; exit 1; }

top-synth: $(TOP_BUILD)/synth.v

top-floorplan: $(TOP_BUILD)/2_5_pdn.odb

top-place: $(TOP_BUILD)/reports/timing_ss.rpt top-check

top-check: $(TOP_BUILD)/3_2_place.odb
	TOP_CHECK_DB=$(TOP_BUILD)/3_2_place.odb $(OPENROAD_RUN) scripts/top_check_floorplan.tcl > $(TOP_LOGS)/check.log 2>&1 \
	  || { grep top_check $(TOP_LOGS)/check.log; exit 1; }
	@grep "top_check: PASS" $(TOP_LOGS)/check.log

# committed views made from the top's databases: the lane PHY abstract and the
# bump feed points for the sign-off's power sources
top-views: $(TOP_BUILD)/2_5_pdn.odb
	TOP_PHY_LEF=views/lane_phy/lane_phy.lef $(OPENROAD_RUN) $(TOP_FLOW)/lane_phy_lef.tcl > $(TOP_LOGS)/views.log 2>&1
	TOP_POWER_SOURCES=$(TOP_FLOW)/power_sources.toml $(OPENROAD_RUN) $(TOP_FLOW)/bumps.tcl >> $(TOP_LOGS)/views.log 2>&1

top-clean:
	rm -rf $(TOP_BUILD)
