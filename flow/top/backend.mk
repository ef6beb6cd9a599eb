TOP_LANE_GDS := build/lane/17_final.gds
TOP_TIMING_RUNS := func_SS func_FF shift_SS shift_FF

# the final database is made from the routed one, or from its ECO with TOP_ECO=1
TOP_ECO ?= 0
ifeq ($(TOP_ECO),1)
TOP_ROUTED_STAGE := eco
TOP_ROUTED_DB := $(TOP_BUILD)/5_eco.odb
else
TOP_ROUTED_STAGE := route
TOP_ROUTED_DB := $(TOP_BUILD)/5_route.odb
endif

export TOP_LANE_GDS TOP_ROUTED_DB

.PHONY: top-cts top-route top-eco top-final

# content keys of the stages after placement

$(TOP_KEYS)/cts: $(TOP_KEYS)/place TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/place $(TOP_KEYS)/lane $(TOP_FLOW)/cts.tcl constraints/warp_engine.func.sdc

$(TOP_KEYS)/route: $(TOP_KEYS)/cts TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/cts $(TOP_FLOW)/route.tcl constraints/warp_engine.func.sdc

$(TOP_KEYS)/eco: $(TOP_KEYS)/route TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/route $(TOP_FLOW)/eco.tcl constraints/warp_engine.func.sdc constraints/warp_engine.shift.sdc

$(TOP_KEYS)/final: $(TOP_KEYS)/$(TOP_ROUTED_STAGE) TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/$(TOP_ROUTED_STAGE) $(TOP_FLOW)/final.tcl $(TOP_LANE_GDS)

$(TOP_KEYS)/timing: $(TOP_KEYS)/final TOP_FORCE
	@$(TOP_FLOW)/stamp.sh $@ $(TOP_KEYS)/final constraints/warp_engine.func.sdc constraints/warp_engine.shift.sdc

# stages

$(eval $(call top_stage,cts,4_cts,$(TOP_BUILD)/3_2_place.odb,cts.tcl))
$(eval $(call top_stage,route,5_route,$(TOP_BUILD)/4_cts.odb,route.tcl))
$(eval $(call top_stage,eco,5_eco,$(TOP_BUILD)/5_route.odb,eco.tcl))
$(eval $(call top_stage,final,6_final,$(TOP_ROUTED_DB),final.tcl))

# timing of the final database, one session for each mode and corner
$(TOP_BUILD)/reports/6_final_timing.rpt: $(TOP_KEYS)/timing $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_LOGS) $(dir $@)
	rm -f $@
	for run in $(TOP_TIMING_RUNS); do \
	  TOP_REPORT_MODE=$${run%_*} TOP_REPORT_CORNER=$${run#*_} $(OPENROAD_RUN) $(TOP_FLOW)/final.tcl \
	    > $(TOP_LOGS)/6_final_$$run.log 2>&1 || { tail -30 $(TOP_LOGS)/6_final_$$run.log; exit 1; }; \
	done
	cat $(foreach run,$(TOP_TIMING_RUNS),$(TOP_BUILD)/reports/6_final_$(run).rpt) > $@

top-cts: $(TOP_BUILD)/4_cts.odb
	@cat $(TOP_BUILD)/reports/4_cts.rpt

top-route: $(TOP_BUILD)/5_route.odb
	@cat $(TOP_BUILD)/reports/5_1_repair.rpt $(TOP_BUILD)/reports/5_2_global_route.rpt $(TOP_BUILD)/reports/5_3_route.rpt

top-eco: $(TOP_BUILD)/5_eco.odb
	@cat $(TOP_BUILD)/reports/5_eco.rpt

top-final: $(TOP_BUILD)/reports/6_final_timing.rpt
	@grep -E "^(6_final|setup|hold|violations)" $<
