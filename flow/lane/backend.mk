LANE_BACK_FILES := flow/lane/setup.tcl flow/lane/settings.tcl flow/lane/backend.tcl flow/lane/port_buffers.tcl
LANE_VIEWS := $(LANE)/views
LANE_TIMING_RUNS := func_SS func_TT func_FF shift_SS shift_FF
LANE_VIEW_CORNERS := SS TT FF

# lane_back_stage: name, script, inputs, constraints read by the script
define lane_back_stage
$(LANE)/$(1).stamp: $(3) FORCE
	$$(call content_stamp,$(3) $(4) flow/lane/$(2).tcl $(LANE_BACK_FILES),$(LANE_VT) $(LANE_DONT_USE))

$(LANE)/$(1).odb: $(LANE)/$(1).stamp
	@mkdir -p $(LANE)/logs $(LANE)/reports
	rm -f $$@
	$(LANE_ENV) $(OPENROAD) flow/lane/$(2).tcl > $(LANE)/logs/$(1).log 2>&1 || { tail -30 $(LANE)/logs/$(1).log; exit 1; }
endef

# lane_extraction: database stem
define lane_extraction
$(LANE)/$(1).spef.stamp: $(LANE)/$(1).odb FORCE
	$$(call content_stamp,$(LANE)/$(1).odb flow/lane/extract.tcl $(LANE_BACK_FILES),)

$(LANE)/$(1).spef: $(LANE)/$(1).spef.stamp
	rm -f $$@
	$(LANE_ENV) LANE_TIMED_DB=$(LANE)/$(1).odb $(OPENROAD) flow/lane/extract.tcl > $(LANE)/logs/$(1)_extract.log 2>&1 \
		|| { tail -30 $(LANE)/logs/$(1)_extract.log; exit 1; }
endef

$(eval $(call lane_back_stage,10_cts,cts,$(LANE)/9_detail_place.odb,$(LANE_SDC)))
$(eval $(call lane_back_stage,11_post_cts,post_cts,$(LANE)/10_cts.odb,$(LANE_SDC)))
$(eval $(call lane_back_stage,12_shift_hold,shift_hold,$(LANE)/11_post_cts.odb,$(LANE_SHIFT_SDC)))
$(eval $(call lane_back_stage,13_global_route,global_route,$(LANE)/12_shift_hold.odb,$(LANE_SDC)))
$(eval $(call lane_back_stage,14_detail_route,detail_route,$(LANE)/13_global_route.odb,))
$(eval $(call lane_extraction,14_detail_route))
$(eval $(call lane_back_stage,14_1_ports,ports,$(LANE)/14_detail_route.odb $(LANE)/14_detail_route.spef,$(LANE_SDC)))
$(eval $(call lane_extraction,14_1_ports))
# The ECO starts from the port stage, which checks that every port has its
# buffer from placement and splits the nets over the slew limit on the routed
# database.
LANE_ECO_INPUT := 14_1_ports
export LANE_ECO_INPUT
$(eval $(call lane_back_stage,15_eco,eco,$(LANE)/$(LANE_ECO_INPUT).odb $(LANE)/$(LANE_ECO_INPUT).spef,$(LANE_SDC)))
$(eval $(call lane_back_stage,16_fill,fill,$(LANE)/15_eco.odb,))
$(eval $(call lane_back_stage,17_final,final,$(LANE)/16_fill.odb,))
$(eval $(call lane_extraction,17_final))

# timing of the final database, one session for each mode and corner
$(LANE)/reports/timing.final.stamp: $(LANE)/17_final.odb $(LANE)/17_final.spef FORCE
	$(call content_stamp,$(LANE)/17_final.odb $(LANE)/17_final.spef $(LANE_SDC) $(LANE_SHIFT_SDC) flow/lane/final_timing.tcl $(LANE_BACK_FILES),$(LANE_TIMING_RUNS))

$(LANE)/reports/timing_final.txt: $(LANE)/reports/timing.final.stamp
	rm -f $@
	for run in $(LANE_TIMING_RUNS); do \
		$(LANE_ENV) LANE_MODE=$${run%_*} LANE_CORNER=$${run#*_} LANE_TIMED_DB=$(LANE)/17_final.odb \
			$(OPENROAD) flow/lane/final_timing.tcl > $(LANE)/logs/timing_$$run.log 2>&1 \
			|| { tail -30 $(LANE)/logs/timing_$$run.log; exit 1; }; \
	done
	cat $(foreach run,$(LANE_TIMING_RUNS),$(LANE)/reports/timing_$(run).txt) > $@

# views for the top, one session a corner
$(LANE_VIEWS)/views.stamp: $(LANE)/17_final.odb $(LANE)/17_final.spef FORCE
	$(call content_stamp,$(LANE)/17_final.odb $(LANE)/17_final.spef $(LANE_SDC) flow/lane/views.tcl $(LANE_BACK_FILES),$(LANE_VIEW_CORNERS))

$(LANE_VIEWS)/warp_lane.lef: $(LANE_VIEWS)/views.stamp
	rm -f $(LANE_VIEWS)/warp_lane*
	for corner in $(LANE_VIEW_CORNERS); do \
		$(LANE_ENV) LANE_CORNER=$$corner $(OPENROAD) flow/lane/views.tcl > $(LANE)/logs/views_$$corner.log 2>&1 \
			|| { tail -30 $(LANE)/logs/views_$$corner.log; exit 1; }; \
	done

# early views for the top's placement, from the routed database before the
# ECO, one session a corner
LANE_EARLY_VIEWS := $(LANE)/early_views
$(LANE_EARLY_VIEWS)/views.stamp: $(LANE)/14_detail_route.odb $(LANE)/14_detail_route.spef FORCE
	$(call content_stamp,$(LANE)/14_detail_route.odb $(LANE)/14_detail_route.spef $(LANE_SDC) flow/lane/views.tcl $(LANE_BACK_FILES),$(LANE_VIEW_CORNERS))

$(LANE_EARLY_VIEWS)/warp_lane.lef: $(LANE_EARLY_VIEWS)/views.stamp
	rm -f $(LANE_EARLY_VIEWS)/warp_lane*
	for corner in $(LANE_VIEW_CORNERS); do \
		$(LANE_ENV) LANE_CORNER=$$corner LANE_VIEW_STAGE=14_detail_route LANE_VIEW_FOLDER=early_views $(OPENROAD) flow/lane/views.tcl \
			> $(LANE)/logs/early_views_$$corner.log 2>&1 || { tail -30 $(LANE)/logs/early_views_$$corner.log; exit 1; }; \
	done

.PHONY: lane-cts lane-route lane-eco lane-final lane-views lane-early-views
lane-early-views: $(LANE_EARLY_VIEWS)/warp_lane.lef
	@ls $(LANE_EARLY_VIEWS)

lane-cts: $(LANE)/12_shift_hold.odb
	@cat $(LANE)/reports/11_post_cts.txt $(LANE)/reports/12_shift_hold.txt

lane-route: $(LANE)/14_detail_route.odb
	@cat $(LANE)/reports/13_global_route.txt $(LANE)/reports/14_detail_route.txt

lane-eco: $(LANE)/15_eco.odb
	@cat $(LANE)/reports/15_eco.txt

lane-final: $(LANE)/reports/timing_final.txt
	@grep -E "^(mode|corner|setup_wns|hold_wns|.*_violations)" $<

lane-views: $(LANE_VIEWS)/warp_lane.lef
	@ls $(LANE_VIEWS)
