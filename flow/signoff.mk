SIGNOFF_LANE := build/signoff/warp_lane
SIGNOFF_TOP := build/signoff/warp_engine
SIGNOFF_STATUS := build/signoff/status
CHECK_OUT := build/checks/final
CHECK_THREADS := 4
CHECK_STA := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_RUN := python3 scripts/checks/run_check.py

.PHONY: signoff signoff-lane signoff-top signoff-top-whole own-checks own-checks-run handoff

# full sign-off of both levels from a clean checkout
# Each step records its exit status and the next one runs regardless, so
# that every check has a figure. The target fails at the end if any step
# failed, and prints the verdicts.
signoff: signoff-lane signoff-top own-checks
	@echo "sign-off steps:"; fail=0; \
	for file in $(SIGNOFF_STATUS)/*; do \
	  printf '  %-28s %s\n' "$$(basename $$file)" "$$(cat $$file)"; \
	  [ "$$(cut -d' ' -f1 $$file)" = 0 ] || fail=1; \
	done; exit $$fail

define recorded
	@mkdir -p $(SIGNOFF_STATUS) $(CHECK_OUT)
	@{ $(2) ; } > $(CHECK_OUT)/$(1).out 2>&1; status=$$?; \
	  echo "$$status $$(grep -E '^(SIGNOFF|CHECK) ' $(CHECK_OUT)/$(1).out | tail -1)" > $(SIGNOFF_STATUS)/$(1); \
	  tail -3 $(CHECK_OUT)/$(1).out
endef

signoff-lane: lane-final lane-views
	rm -rf $(SIGNOFF_STATUS)
	$(call recorded,signoff_warp_lane,signoff run signoff/warp_lane.toml --out $(SIGNOFF_LANE))

# the top's levels check reads the partition's run in build/signoff
# The top's sign-off runs in groups, one at a time, each on the cores that
# suit it. A whole run at two cores drew 45 of the DRC's 575 windows in 44
# minutes (signoff-top-6, stopped); with more cores its timing, LVS and DRC
# sessions side by side need more memory than this 47 GB machine has (four
# runs side by side took about 40 GB and were stopped, signoff-top-2c and
# -2d). The timing group writes into $(SIGNOFF_TOP), where the own checks
# read the netlist and the parasitics. signoff-top-whole makes the whole run
# with --record, for a machine with more memory.
SIGNOFF_TOP_RUN := signoff run signoff/warp_engine.toml
SIGNOFF_TOP_TIMING := parasitics,slack,corners,clocks,electrical,sdc,constrained,exceptions
SIGNOFF_TOP_ROUTE := routing,antenna
SIGNOFF_TOP_IR := power,ir
SIGNOFF_TOP_STRUCTURE := size,equiv,rtl,gatesim,structure,crossings,frozen,rebuilt,placement,macros,grid,levels,faults
SIGNOFF_TOP_FUNCTION := lock,design,bench,coverage,mutants,goals
signoff-top: signoff-lane
	$(MAKE) --no-print-directory top-final
	$(call recorded,signoff_warp_engine,$(SIGNOFF_TOP_RUN) -j 3 --only $(SIGNOFF_TOP_TIMING) --out $(SIGNOFF_TOP))
	$(call recorded,signoff_top_lvs,$(SIGNOFF_TOP_RUN) -j 2 --only lvs --out build/signoff/top_lvs)
	$(call recorded,signoff_top_drc,$(SIGNOFF_TOP_RUN) -j 12 --only drc --out build/signoff/top_drc)
	$(call recorded,signoff_top_route,$(SIGNOFF_TOP_RUN) -j 4 --only $(SIGNOFF_TOP_ROUTE) --out build/signoff/top_route)
	$(call recorded,signoff_top_ir,$(SIGNOFF_TOP_RUN) -j 2 --only $(SIGNOFF_TOP_IR) --out build/signoff/top_ir)
	$(call recorded,signoff_top_structure,$(SIGNOFF_TOP_RUN) -j 3 --only $(SIGNOFF_TOP_STRUCTURE) --out build/signoff/top_structure)
	$(call recorded,signoff_top_function,$(SIGNOFF_TOP_RUN) -j 3 --only $(SIGNOFF_TOP_FUNCTION) --out build/signoff/top_function)

signoff-top-whole: signoff-lane
	$(MAKE) --no-print-directory top-final
	$(call recorded,signoff_warp_engine_whole,$(SIGNOFF_TOP_RUN) --record --out build/signoff/warp_engine_whole)

# the project's own checks on the signed-off layouts
# They read the netlists and parasitics that the sign-off runs wrote, one
# mode and corner a session.
CHECK_TIMING_ENV = CHECK_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v CHECK_LANE_NETLIST=$(SIGNOFF_LANE)/layout/final.v \
  CHECK_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(3).spef CHECK_LANE_SPEF=$(SIGNOFF_LANE)/parasitics/$(3).spef \
  CHECK_SDC=constraints/warp_engine.$(1).sdc CHECK_LANE_SDC=constraints/warp_lane.$(1).sdc CHECK_MODE=$(1) CHECK_CORNER=$(3) \
  CHECK_REPORT=$(CHECK_OUT)/$(4)_$(1)_$(3).rpt CHECK_BUILD=$(CHECK_OUT)

# own-checks-run runs them on the sign-off folders as they stand
own-checks: signoff-top
	$(MAKE) --no-print-directory own-checks-run

# each check is a target of its own, so that make -j runs them side by side
OWN_CHECK_NAMES := flat_timing_func_SS flat_timing_func_FF flat_timing_shift_SS flat_timing_shift_FF clock_table_SS clock_table_TT clock_table_FF gray_report_SS gray_report_TT gray_report_FF slvt_share floorplan_targets four_state_sim scan_shift_sim
.PHONY: $(addprefix own-check-,$(OWN_CHECK_NAMES))
own-checks-run: $(addprefix own-check-,$(OWN_CHECK_NAMES))

own-check-flat_timing_func_SS:
	$(call recorded,flat_timing_func_SS,$(call CHECK_TIMING_ENV,func,slow,SS,flat_timing) $(CHECK_RUN) flat_timing --log $(CHECK_OUT)/flat_timing_func_SS.log -- $(CHECK_STA) scripts/checks/flat_timing.tcl)

own-check-flat_timing_func_FF:
	$(call recorded,flat_timing_func_FF,$(call CHECK_TIMING_ENV,func,fast,FF,flat_timing) $(CHECK_RUN) flat_timing --log $(CHECK_OUT)/flat_timing_func_FF.log -- $(CHECK_STA) scripts/checks/flat_timing.tcl)

own-check-flat_timing_shift_SS:
	$(call recorded,flat_timing_shift_SS,$(call CHECK_TIMING_ENV,shift,slow,SS,flat_timing) $(CHECK_RUN) flat_timing --log $(CHECK_OUT)/flat_timing_shift_SS.log -- $(CHECK_STA) scripts/checks/flat_timing.tcl)

own-check-flat_timing_shift_FF:
	$(call recorded,flat_timing_shift_FF,$(call CHECK_TIMING_ENV,shift,fast,FF,flat_timing) $(CHECK_RUN) flat_timing --log $(CHECK_OUT)/flat_timing_shift_FF.log -- $(CHECK_STA) scripts/checks/flat_timing.tcl)

own-check-clock_table_SS:
	$(call recorded,clock_table_SS,$(call CHECK_TIMING_ENV,func,slow,SS,clock_table) $(CHECK_RUN) clock_table --log $(CHECK_OUT)/clock_table_SS.log -- $(CHECK_STA) scripts/checks/clock_table.tcl)

own-check-clock_table_TT:
	$(call recorded,clock_table_TT,$(call CHECK_TIMING_ENV,func,typical,TT,clock_table) $(CHECK_RUN) clock_table --log $(CHECK_OUT)/clock_table_TT.log -- $(CHECK_STA) scripts/checks/clock_table.tcl)

own-check-clock_table_FF:
	$(call recorded,clock_table_FF,$(call CHECK_TIMING_ENV,func,fast,FF,clock_table) $(CHECK_RUN) clock_table --log $(CHECK_OUT)/clock_table_FF.log -- $(CHECK_STA) scripts/checks/clock_table.tcl)

own-check-gray_report_SS:
	$(call recorded,gray_report_SS,$(call CHECK_TIMING_ENV,func,slow,SS,gray_report) $(CHECK_RUN) gray_report --log $(CHECK_OUT)/gray_report_SS.log -- $(CHECK_STA) scripts/checks/gray_report.tcl)

own-check-gray_report_TT:
	$(call recorded,gray_report_TT,$(call CHECK_TIMING_ENV,func,typical,TT,gray_report) $(CHECK_RUN) gray_report --log $(CHECK_OUT)/gray_report_TT.log -- $(CHECK_STA) scripts/checks/gray_report.tcl)

own-check-gray_report_FF:
	$(call recorded,gray_report_FF,$(call CHECK_TIMING_ENV,func,fast,FF,gray_report) $(CHECK_RUN) gray_report --log $(CHECK_OUT)/gray_report_FF.log -- $(CHECK_STA) scripts/checks/gray_report.tcl)

own-check-slvt_share:
	$(call recorded,slvt_share,$(CHECK_RUN) slvt_share --log $(CHECK_OUT)/slvt_share.log -- python3 scripts/checks/slvt_share.py $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_LANE)/layout/final.v)

own-check-floorplan_targets:
	$(call recorded,floorplan_targets,CHECK_TOP_DB=$(TOP_BUILD)/6_final.odb CHECK_LANE_DB=$(LANE)/17_final.odb CHECK_LANE_FLOORPLAN_DB=$(LANE)/2_floorplan.odb $(CHECK_RUN) floorplan_targets --log $(CHECK_OUT)/floorplan_targets.log -- openroad -no_init -no_splash -exit scripts/checks/floorplan_targets.tcl)

own-check-four_state_sim:
	$(call recorded,four_state_sim,$(CHECK_RUN) four_state_sim --log $(CHECK_OUT)/four_state_sim.log -- python3 scripts/checks/four_state_sim.py --build $(CHECK_OUT)/four_state)

own-check-scan_shift_sim:
	$(call recorded,scan_shift_sim,$(CHECK_RUN) scan_shift_sim --log $(CHECK_OUT)/scan_shift_sim.log -- python3 scripts/checks/scan_shift_sim.py --build $(CHECK_OUT)/scan_shift $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_LANE)/layout/final.v)

# hand-off views of warp_engine for the chip top
# The top's Liberty is written one corner a session, like the partition's.
HANDOFF := build/handoff
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := SS TT FF
LANE_VIEW_FOLDER := build/lane/views

$(TOP_KEYS)/views: $(TOP_KEYS)/final TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/final $(TOP_FLOW)/views.tcl $(TOP_FLOW)/handoff_sdc.tcl \
	  constraints/warp_engine.func.sdc constraints/warp_engine.shift.sdc $(wildcard $(LANE_VIEW_FOLDER)/*.lib)

$(TOP_VIEWS)/warp_engine.lef: $(TOP_KEYS)/views $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_LOGS) $(@D)
	for corner in $(TOP_VIEW_CORNERS); do \
	  TOP_VIEW_CORNER=$$corner TOP_VIEWS=$(TOP_VIEWS) TOP_LANE_VIEWS=$(LANE_VIEW_FOLDER) $(OPENROAD_RUN) $(TOP_FLOW)/views.tcl \
	    > $(TOP_LOGS)/views_$$corner.log 2>&1 || { tail -30 $(TOP_LOGS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  TOP_SDC_MODE=$$mode TOP_VIEWS=$(TOP_VIEWS) TOP_LANE_VIEWS=$(LANE_VIEW_FOLDER) $(OPENROAD_RUN) $(TOP_FLOW)/handoff_sdc.tcl \
	    > $(TOP_LOGS)/handoff_sdc_$$mode.log 2>&1 || { tail -30 $(TOP_LOGS)/handoff_sdc_$$mode.log; exit 1; }; \
	done

handoff: $(TOP_VIEWS)/warp_engine.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/warp_engine $(HANDOFF)/lane_phy
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/warp_engine/warp_engine.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/warp_engine/warp_engine.v
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/warp_engine/warp_engine.spef
	cp $(TOP_VIEWS)/warp_engine.lef $(TOP_VIEWS)/warp_engine_slow.lib $(TOP_VIEWS)/warp_engine_typical.lib \
	  $(TOP_VIEWS)/warp_engine_fast.lib $(HANDOFF)/warp_engine/
	cp $(TOP_VIEWS)/warp_engine.func.sdc $(TOP_VIEWS)/warp_engine.shift.sdc $(HANDOFF)/warp_engine/
	cp views/lane_phy/lane_phy.sv views/lane_phy/lane_phy.lib views/lane_phy/lane_phy.lef $(HANDOFF)/lane_phy/
	cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' | sort | xargs sha256sum > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	@cat $(HANDOFF)/MANIFEST
