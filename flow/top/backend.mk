TOP_BACK_THREADS := 8
# the detailed router's last pass, counted from 0 (flow/top/detail_route.tcl)
TOP_ROUTE_END_ITER ?= 24
TOP_LANE_GDS := build/lane/17_final.gds
TOP_TIMING_RUNS := func_SS func_FF shift_SS shift_FF

# The back end starts from the placed database as it stands and never rebuilds
# it: placement is made by its own targets, and a placement from another
# folder is taken with TOP_PLACED_DB=PATH.
TOP_PLACED_DB ?= $(TOP_BUILD)/3_2_place.odb
TOP_PLACED_BUILD := $(if $(wildcard $(TOP_PLACED_DB)),,$(TOP_PLACED_DB))

# partition views. The top is clocked and routed with the views that it was
# placed with (TOP_LANE_VIEWS, the early views), and repaired after routing
# and timed with the partition's final views (TOP_FINAL_LANE_VIEWS) once they
# exist. Both have the same LEF, which the keys check, so a new partition
# layout with the same outline and pins leaves the top's routing standing.
TOP_LANE_VIEWS ?= $(TOP_LANE_ABSTRACT)
TOP_BACK_LANE_LEF := $(TOP_LANE_VIEWS)/warp_lane.lef
TOP_BACK_LANE_SLOW := $(firstword $(wildcard $(TOP_LANE_VIEWS)/warp_lane_slow.lib $(TOP_LANE_VIEWS)/warp_lane_SS.lib))
TOP_BACK_LANE_FAST := $(firstword $(wildcard $(TOP_LANE_VIEWS)/warp_lane_fast.lib $(TOP_LANE_VIEWS)/warp_lane_FF.lib))
TOP_FINAL_LANE_VIEWS ?= $(if $(wildcard build/lane/views/warp_lane.lef),build/lane/views,$(TOP_LANE_VIEWS))
TOP_FINAL_LANE_LEF := $(TOP_FINAL_LANE_VIEWS)/warp_lane.lef
TOP_FINAL_LANE_SLOW := $(firstword $(wildcard $(TOP_FINAL_LANE_VIEWS)/warp_lane_slow.lib))
TOP_FINAL_LANE_FAST := $(firstword $(wildcard $(TOP_FINAL_LANE_VIEWS)/warp_lane_fast.lib))

# the final database is made from the routed database's ECO, or with
# TOP_ECO=0 from the routed database as it stands. The ECO starts from the
# global routes (TOP_ECO_FROM=global_route, one detailed route in all) or
# from the detailed route (route).
TOP_ECO ?= 1
TOP_ECO_FROM ?= global_route
TOP_ECO_INPUT := $(if $(filter route,$(TOP_ECO_FROM)),route,global_route)
TOP_ECO_INPUT_DB := $(TOP_BUILD)/$(if $(filter route,$(TOP_ECO_FROM)),5_route,5_2_global_route).odb
# The routed ECO database is then repaired on its own extraction
# (TOP_ECO_FIX=1, the default: eco_fix_shift.tcl, eco_fix.tcl,
# eco_fix_groute.tcl and eco_fix_route.tcl), which routes only the nets that
# it changes. Without it (TOP_ECO_FIX=0) the scan_clk balance that the ECO's
# shift session made on the first global routes does not hold on the
# detailed route: shift hold -368.2 ps at SS on top-final-7.
TOP_ECO_FIX ?= 1
# TOP_ECO_FIX_SETUP=0 (the default) repairs hold alone and routes only the
# nets that the shift and hold repairs change; with 1 the functional session
# repairs slew and setup too, whose 6,683 nets the detailed route around the
# kept wires has not routed (top-eco-fix-route-2).
TOP_ECO_FIX_SETUP ?= 0
ifeq ($(TOP_ECO),1)
ifeq ($(TOP_ECO_FIX),1)
TOP_ROUTED_STAGE := eco_fix_route
TOP_ROUTED_DB := $(TOP_BUILD)/5_eco_fix.odb
TOP_ROUTED_DRC := $(TOP_BUILD)/reports/5_eco_fix_route_drc.rpt
else
TOP_ROUTED_STAGE := eco_route
TOP_ROUTED_DB := $(TOP_BUILD)/5_eco.odb
TOP_ROUTED_DRC := $(TOP_BUILD)/reports/5_eco_route_drc.rpt
endif
else
TOP_ROUTED_STAGE := route
TOP_ROUTED_DB := $(TOP_BUILD)/5_route.odb
TOP_ROUTED_DRC := $(TOP_BUILD)/reports/5_3_route_drc.rpt
endif
# The router's last violations are mended on the routed database
# (route_fix.tcl), whose output the final stage reads.
TOP_FIXED_DB := $(TOP_BUILD)/5_route_fix.odb

TOP_BACK_ENV := TOP_THREADS=$(TOP_BACK_THREADS) TOP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) TOP_PLACED_DB=$(TOP_PLACED_DB) \
  TOP_LANE_LEF=$(TOP_BACK_LANE_LEF) TOP_LANE_LIB=$(TOP_BACK_LANE_SLOW) TOP_LANE_LIB_FAST=$(TOP_BACK_LANE_FAST) \
  TOP_LANE_GDS=$(TOP_LANE_GDS) TOP_ROUTED_DB=$(TOP_FIXED_DB) TOP_ECO_FROM=$(TOP_ECO_INPUT) TOP_ECO_FIX_SETUP=$(TOP_ECO_FIX_SETUP)
TOP_BACK_RUN := $(TOP_BACK_ENV) openroad -no_init -no_splash -threads $(TOP_BACK_THREADS) -exit
TOP_FINAL_ENV := $(TOP_BACK_ENV) \
  TOP_LANE_LEF=$(TOP_FINAL_LANE_LEF) TOP_LANE_LIB=$(TOP_FINAL_LANE_SLOW) TOP_LANE_LIB_FAST=$(TOP_FINAL_LANE_FAST)
TOP_FINAL_RUN := $(TOP_FINAL_ENV) openroad -no_init -no_splash -threads $(TOP_BACK_THREADS) -exit

.PHONY: top-cts top-route top-eco top-eco-fix top-final top-picture

# content keys of the stages after placement

$(TOP_KEYS)/lane_views: $(TOP_PLACED_BUILD) TOP_FORCE
	@cmp -s $(TOP_LANE_LEF) $(TOP_BACK_LANE_LEF) || { echo "the partition LEF that the top was placed with, \
	  $(TOP_LANE_LEF), differs from the back end's, $(TOP_BACK_LANE_LEF)"; exit 1; }
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_BACK_LANE_LEF) $(TOP_BACK_LANE_SLOW) $(TOP_BACK_LANE_FAST)

$(TOP_KEYS)/final_lane_views: TOP_FORCE
	@cmp -s $(TOP_LANE_LEF) $(TOP_FINAL_LANE_LEF) || { echo "the partition LEF that the top was placed with, \
	  $(TOP_LANE_LEF), differs from the final views', $(TOP_FINAL_LANE_LEF)"; exit 1; }
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_FINAL_LANE_LEF) $(TOP_FINAL_LANE_SLOW) $(TOP_FINAL_LANE_FAST)

$(TOP_KEYS)/cts: $(TOP_KEYS)/lane_views $(TOP_PLACED_BUILD) TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/lane_views $(TOP_PLACED_DB) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/rc.tcl \
	  $(TOP_FLOW)/cts.tcl constraints/warp_engine.func.sdc

$(TOP_KEYS)/repair: $(TOP_KEYS)/cts TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/cts $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/repair.tcl constraints/warp_engine.func.sdc

$(TOP_KEYS)/global_route: $(TOP_KEYS)/repair TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/repair $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/route.tcl $(TOP_FLOW)/groute.tcl \
	  constraints/warp_engine.func.sdc

$(TOP_KEYS)/route: $(TOP_KEYS)/global_route TOP_FORCE
	@mkdir -p $(TOP_KEYS) && echo $(TOP_ROUTE_END_ITER) > $(TOP_KEYS)/route_end_iter
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/global_route $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/open_nets.tcl $(TOP_KEYS)/route_end_iter

$(TOP_KEYS)/eco_shift: $(TOP_KEYS)/$(TOP_ECO_INPUT) $(TOP_KEYS)/final_lane_views TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/$(TOP_ECO_INPUT) $(TOP_KEYS)/final_lane_views $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/rc.tcl \
	  $(TOP_FLOW)/eco_shift.tcl constraints/warp_engine.shift.sdc scripts/clock_gate_liberty.tcl

$(TOP_KEYS)/eco: $(TOP_KEYS)/eco_shift TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/eco_shift $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/groute.tcl \
	  constraints/warp_engine.func.sdc

$(TOP_KEYS)/eco_route: $(TOP_KEYS)/eco TOP_FORCE
	@mkdir -p $(TOP_KEYS) && echo $(TOP_ROUTE_END_ITER) > $(TOP_KEYS)/route_end_iter
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/eco $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/open_nets.tcl $(TOP_KEYS)/route_end_iter

$(TOP_KEYS)/eco_fix_extract: $(TOP_KEYS)/eco_route TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/eco_route $(TOP_FLOW)/eco_fix_common.tcl $(TOP_FLOW)/eco_fix_extract.tcl

$(TOP_KEYS)/eco_fix_shift: $(TOP_KEYS)/eco_fix_extract $(TOP_KEYS)/final_lane_views TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/eco_fix_extract $(TOP_KEYS)/final_lane_views $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/rc.tcl \
	  $(TOP_FLOW)/eco_fix_common.tcl $(TOP_FLOW)/eco_fix_shift.tcl constraints/warp_engine.shift.sdc scripts/clock_gate_liberty.tcl

$(TOP_KEYS)/eco_fix: $(TOP_KEYS)/eco_fix_shift TOP_FORCE
	@mkdir -p $(TOP_KEYS) && echo $(TOP_ECO_FIX_SETUP) > $(TOP_KEYS)/eco_fix_setup
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/eco_fix_shift $(TOP_FLOW)/eco_fix_common.tcl $(TOP_FLOW)/eco_fix.tcl \
	  constraints/warp_engine.func.sdc scripts/spef_drop_nets.py $(TOP_KEYS)/eco_fix_setup

$(TOP_KEYS)/eco_fix_groute: $(TOP_KEYS)/eco_fix TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/eco_fix $(TOP_FLOW)/eco_fix_groute.tcl $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/corners.tcl \
	  $(TOP_FLOW)/rc.tcl $(TOP_FLOW)/open_nets.tcl

$(TOP_KEYS)/eco_fix_route: $(TOP_KEYS)/eco_fix_groute TOP_FORCE
	@mkdir -p $(TOP_KEYS) && echo $(TOP_ROUTE_END_ITER) > $(TOP_KEYS)/route_end_iter
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/eco_fix_groute $(TOP_FLOW)/eco_fix_route.tcl $(TOP_FLOW)/open_nets.tcl $(TOP_KEYS)/route_end_iter

$(TOP_KEYS)/route_fix: $(TOP_KEYS)/$(TOP_ROUTED_STAGE) TOP_FORCE
	@mkdir -p $(TOP_KEYS) && echo $(TOP_ROUTE_END_ITER) $(TOP_ROUTED_DB) $(TOP_ROUTED_DRC) > $(TOP_KEYS)/route_fix_input
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/$(TOP_ROUTED_STAGE) $(TOP_FLOW)/route_fix.tcl $(TOP_FLOW)/open_nets.tcl \
	  $(TOP_KEYS)/route_fix_input

$(TOP_KEYS)/final: $(TOP_KEYS)/route_fix TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/route_fix $(TOP_FLOW)/final.tcl $(TOP_LANE_GDS)

$(TOP_KEYS)/timing: $(TOP_KEYS)/final $(TOP_KEYS)/final_lane_views TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/final $(TOP_KEYS)/final_lane_views $(TOP_FLOW)/final_timing.tcl \
	  constraints/warp_engine.func.sdc constraints/warp_engine.shift.sdc scripts/clock_gate_liberty.tcl

# stages, one database each

# as in top.mk, the database that a stage reads is an order-only prerequisite
# stage, database, script, database read, runner (TOP_BACK_RUN if empty)
define top_back_stage
$(TOP_BUILD)/$(2).odb: $(TOP_KEYS)/$(1) | $(4)
	@mkdir -p $(TOP_LOGS)
	TOP_STAGE_LOG=$(TOP_LOGS)/$(2).log $(if $(5),$(5),$(TOP_BACK_RUN)) $(TOP_FLOW)/$(3) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -30 $(TOP_LOGS)/$(2).log; exit 1; }
endef

$(eval $(call top_back_stage,cts,4_cts,cts.tcl))
$(eval $(call top_back_stage,repair,5_1_repair,repair.tcl,$(TOP_BUILD)/4_cts.odb))
$(eval $(call top_back_stage,global_route,5_2_global_route,route.tcl,$(TOP_BUILD)/5_1_repair.odb))
$(eval $(call top_back_stage,route,5_route,detail_route.tcl,$(TOP_BUILD)/5_2_global_route.odb))
$(eval $(call top_back_stage,eco_shift,5_eco_shift,eco_shift.tcl,$(TOP_ECO_INPUT_DB),$(TOP_FINAL_RUN)))
$(eval $(call top_back_stage,eco,5_eco_global_route,eco.tcl,$(TOP_BUILD)/5_eco_shift.odb,$(TOP_FINAL_RUN)))
$(eval $(call top_back_stage,eco_route,5_eco,detail_route.tcl,$(TOP_BUILD)/5_eco_global_route.odb,TOP_DROUTE_STAGE=eco $(TOP_FINAL_RUN)))
# the extraction writes a SPEF file and no database
$(TOP_BUILD)/5_eco_fix.spef: $(TOP_KEYS)/eco_fix_extract | $(TOP_BUILD)/5_eco.odb
	@mkdir -p $(TOP_LOGS)
	$(TOP_BACK_RUN) $(TOP_FLOW)/eco_fix_extract.tcl > $(TOP_LOGS)/5_eco_fix_extract.log 2>&1 || { tail -30 $(TOP_LOGS)/5_eco_fix_extract.log; exit 1; }
$(eval $(call top_back_stage,eco_fix_shift,5_eco_fix_shift,eco_fix_shift.tcl,$(TOP_BUILD)/5_eco_fix.spef,$(TOP_FINAL_RUN)))
$(eval $(call top_back_stage,eco_fix,5_eco_fix_repair,eco_fix.tcl,$(TOP_BUILD)/5_eco_fix_shift.odb,$(TOP_FINAL_RUN)))
$(eval $(call top_back_stage,eco_fix_groute,5_eco_fix_global_route,eco_fix_groute.tcl,$(TOP_BUILD)/5_eco_fix_repair.odb,$(TOP_FINAL_RUN)))
$(eval $(call top_back_stage,eco_fix_route,5_eco_fix,eco_fix_route.tcl,$(TOP_BUILD)/5_eco_fix_global_route.odb,$(TOP_FINAL_RUN)))
$(eval $(call top_back_stage,route_fix,5_route_fix,route_fix.tcl,$(TOP_ROUTED_DB),\
  TOP_ROUTE_FIX_INPUT=$(basename $(notdir $(TOP_ROUTED_DB))) TOP_ROUTE_FIX_DRC=$(TOP_ROUTED_DRC) $(TOP_BACK_RUN)))
$(eval $(call top_back_stage,final,6_final,final.tcl,$(TOP_FIXED_DB),$(TOP_FINAL_RUN)))

# timing of the final database, one session for each mode and corner
$(TOP_BUILD)/reports/6_final_timing.rpt: $(TOP_KEYS)/timing | $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_LOGS) $(dir $@)
	rm -f $@
	for run in $(TOP_TIMING_RUNS); do \
	  $(TOP_FINAL_ENV) TOP_REPORT_MODE=$${run%_*} TOP_REPORT_CORNER=$${run#*_} \
	    openroad -no_init -no_splash -threads $(TOP_BACK_THREADS) -exit $(TOP_FLOW)/final_timing.tcl \
	    > $(TOP_LOGS)/6_final_$$run.log 2>&1 || { tail -30 $(TOP_LOGS)/6_final_$$run.log; exit 1; }; \
	done
	cat $(foreach run,$(TOP_TIMING_RUNS),$(TOP_BUILD)/reports/6_final_$(run).rpt) > $@

$(TOP_BUILD)/warp_engine_route.png: $(TOP_BUILD)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) python3 scripts/layout_picture.py $(TOP_BUILD)/6_final.def $@ 900 \
	  $(abspath $(TOP_BACK_LANE_LEF)) > $(TOP_LOGS)/picture.log 2>&1 || { tail -30 $(TOP_LOGS)/picture.log; exit 1; }

top-cts: $(TOP_BUILD)/4_cts.odb
	@cat $(TOP_BUILD)/reports/4_cts.rpt

top-route: $(TOP_BUILD)/5_route.odb
	@cat $(TOP_BUILD)/reports/5_1_repair.rpt $(TOP_BUILD)/reports/5_2_global_route.rpt $(TOP_BUILD)/reports/5_3_route.rpt

top-eco: $(TOP_BUILD)/5_eco.odb
	@cat $(TOP_BUILD)/reports/5_eco.rpt $(TOP_BUILD)/reports/5_eco_route.rpt

top-eco-fix: $(TOP_BUILD)/5_eco_fix.odb
	@cat $(TOP_BUILD)/reports/5_eco_fix_shift.rpt $(TOP_BUILD)/reports/5_eco_fix.rpt $(TOP_BUILD)/reports/5_eco_fix_groute.rpt \
	  $(TOP_BUILD)/reports/5_eco_fix_route.rpt

top-final: $(TOP_BUILD)/reports/6_final_timing.rpt $(TOP_BUILD)/warp_engine_route.png
	@grep -E "^(6_final|setup|hold|violations)" $<

top-picture: $(TOP_BUILD)/warp_engine_route.png
