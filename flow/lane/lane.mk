LANE := build/lane
LANE_VERILOG ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC := constraints/warp_lane.func.sdc
LANE_SHIFT_SDC := constraints/warp_lane.shift.sdc
LANE_VT := LVT RVT SLVT

# the platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 and DFFLQx4 are barred because they have no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# synthesis
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/lane/config.mk) \
	WORK_HOME=$(abspath $(LANE)/orfs) \
	NUM_CORES=$(NUM_CORES) \
	LANE_VERILOG='$(abspath $(LANE_VERILOG))' \
	LANE_SDC=$(abspath $(LANE_SDC)) \
	ASAP7_USE_VT='$(LANE_VT)' \
	DONT_USE_CELLS='$(LANE_DONT_USE)' \
	$(LANE_ORFS_ARGS)
LANE_ORFS_OUT = $(LANE)/orfs/results/asap7/warp_lane/base
LANE_ORFS_REPORTS = $(LANE)/orfs/reports/asap7/warp_lane/base

$(LANE)/1_synth.stamp: FORCE
	$(call content_stamp,$(LANE_VERILOG) $(LANE_SDC) flow/lane/config.mk,$(LANE_VT) $(LANE_DONT_USE) $(LANE_ORFS_ARGS))

$(LANE)/1_synth.v: $(LANE)/1_synth.stamp
	@mkdir -p $(LANE)/logs $(LANE)/reports
	rm -f $@
	$(LANE_ORFS) clean_synth > $(LANE)/logs/1_synth.log 2>&1
	$(LANE_ORFS) do-yosys-canonicalize do-yosys >> $(LANE)/logs/1_synth.log 2>&1 || { tail -30 $(LANE)/logs/1_synth.log; exit 1; }
	cp $(LANE_ORFS_REPORTS)/synth_stat.txt $(LANE)/reports/synth_stat.txt
	cp $(LANE_ORFS_OUT)/1_2_yosys.v $@

# openroad stages
LANE_FLOW_FILES := flow/lane/setup.tcl flow/lane/settings.tcl flow/lane/port_buffers.tcl
LANE_ENV = LANE_BUILD=$(LANE) LANE_VT='$(LANE_VT)' LANE_DONT_USE='$(LANE_DONT_USE)' LANE_SDC=$(LANE_SDC) LANE_SHIFT_SDC=$(LANE_SHIFT_SDC) FLOW_HOME=$(FLOW_HOME)

# lane_stage: name, script, input, constraints read by the script
define lane_stage
$(LANE)/$(1).stamp: $(3) FORCE
	$$(call content_stamp,$(3) $(4) flow/lane/$(2).tcl $(LANE_FLOW_FILES),$(LANE_VT) $(LANE_DONT_USE))

$(LANE)/$(1).odb: $(LANE)/$(1).stamp
	@mkdir -p $(LANE)/logs $(LANE)/reports
	rm -f $$@
	$(LANE_ENV) $(OPENROAD) flow/lane/$(2).tcl > $(LANE)/logs/$(1).log 2>&1 || { tail -30 $(LANE)/logs/$(1).log; exit 1; }
endef

$(eval $(call lane_stage,2_floorplan,floorplan,$(LANE)/1_synth.v,))
$(eval $(call lane_stage,3_pins,pins,$(LANE)/2_floorplan.odb,))
$(eval $(call lane_stage,4_taps,taps,$(LANE)/3_pins.odb,))
$(eval $(call lane_stage,5_power_grid,power_grid,$(LANE)/4_taps.odb,))
$(eval $(call lane_stage,6_scan_cells,scan_cells,$(LANE)/5_power_grid.odb,))
$(eval $(call lane_stage,7_global_place,global_place,$(LANE)/6_scan_cells.odb,$(LANE_SDC)))
$(eval $(call lane_stage,8_scan_chains,scan_chains,$(LANE)/7_global_place.odb,$(LANE_SDC)))
$(eval $(call lane_stage,9_detail_place,detail_place,$(LANE)/8_scan_chains.odb,$(LANE_SDC)))

$(LANE)/reports/timing.stamp: $(LANE)/9_detail_place.odb FORCE
	$(call content_stamp,$< $(LANE_SDC) flow/lane/timing.tcl $(LANE_FLOW_FILES),$(LANE_VT))

$(LANE)/reports/timing_ss.rpt: $(LANE)/reports/timing.stamp
	rm -f $@
	$(LANE_ENV) $(OPENROAD) flow/lane/timing.tcl > $(LANE)/logs/timing.log 2>&1 || { tail -30 $(LANE)/logs/timing.log; exit 1; }

# abstract for the top, one session a corner
LANE_ABSTRACT := $(LANE)/abstract

$(LANE_ABSTRACT)/abstract.stamp: $(LANE)/9_detail_place.odb FORCE
	$(call content_stamp,$< $(LANE_SDC) flow/lane/abstract.tcl $(LANE_FLOW_FILES),$(LANE_VT))

$(LANE_ABSTRACT)/warp_lane.lef: $(LANE_ABSTRACT)/abstract.stamp
	rm -f $(LANE_ABSTRACT)/warp_lane*
	for corner in SS TT FF; do \
		$(LANE_ENV) LANE_CORNER=$$corner $(OPENROAD) flow/lane/abstract.tcl > $(LANE)/logs/abstract_$$corner.log 2>&1 \
			|| { tail -30 $(LANE)/logs/abstract_$$corner.log; exit 1; }; \
	done

# checks
LANE_CHECKED := $(LANE)/8_scan_chains.odb
LANE_SETTINGS ?= flow/lane/settings.tcl

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-early lane-ci lane-detail-place lane-timing lane-abstract lane-wire lane-clean
lane-synth: $(LANE)/1_synth.v
	@grep -E "Number of cells|Chip area" $(LANE)/reports/synth_stat.txt | tail -2

lane-floorplan: $(LANE)/5_power_grid.odb

lane-place: $(LANE_CHECKED) lane-check

lane-check: $(LANE_CHECKED)
	@$(LANE_ENV) LANE_CHECKED=$(LANE_CHECKED) LANE_MODE=func LANE_MODE_SDC=$(LANE_SDC) \
		$(OPENROAD) scripts/check_lane_place.tcl > $(LANE)/logs/check_lane_place_func.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL)" $(LANE)/logs/check_lane_place_func.log; exit $$status
	@$(LANE_ENV) LANE_CHECKED=$(LANE_CHECKED) LANE_MODE=shift LANE_MODE_SDC=$(LANE_SHIFT_SDC) \
		$(OPENROAD) scripts/check_lane_place.tcl > $(LANE)/logs/check_lane_place_shift.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL)" $(LANE)/logs/check_lane_place_shift.log; exit $$status
	@$(LANE_ENV) LANE_CHECKED=$(LANE_CHECKED) LANE_SETTINGS=$(LANE_SETTINGS) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL)" $(LANE)/logs/check_floorplan.log; exit $$status

lane-early: $(LANE_CHECKED)
	signoff run signoff/warp_lane.toml -j $(NUM_CORES) --early $(LANE_CHECKED)

lane-ci: lane-place lane-early

lane-detail-place: $(LANE)/9_detail_place.odb

lane-timing: $(LANE)/reports/timing_ss.rpt
	@grep -E "^(wns|tns|worst)" $<

lane-abstract: $(LANE_ABSTRACT)/warp_lane.lef

lane-wire:
	@mkdir -p $(LANE)/logs
	@$(LANE_ENV) $(OPENROAD) scripts/repeated_wire.tcl > $(LANE)/logs/repeated_wire.log 2>&1; \
		status=$$?; grep "ps/um" $(LANE)/logs/repeated_wire.log; exit $$status

lane-clean:
	rm -rf $(LANE)/orfs $(LANE)/logs $(LANE)/reports $(LANE)/abstract $(LANE)/*.odb $(LANE)/*.v $(LANE)/*.stamp
