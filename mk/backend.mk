view_corners := SS TT FF
view_folder := $(flow_build)/views
view_work := $(flow_build)/view_work
modes := full_rate low_rate scan_shift

.PHONY: scan cts route eco gds views final backend-checks

scan: $(flow_build)/scan/stitched.odb
cts: $(flow_build)/cts/cts.odb
route: $(flow_build)/final/final.odb
eco: $(flow_build)/eco/eco.odb
gds: $(flow_build)/eco/eco.gds
views: $(foreach mode,$(modes),$(foreach corner,$(view_corners),$(view_folder)/pinyon_sched_$(mode)_$(corner).lib)) \
	$(foreach corner,$(view_corners),$(view_folder)/pinyon_sched_$(corner).spef $(view_folder)/compare_full_rate_$(corner).rpt) \
	$(view_folder)/pinyon_sched.lef $(view_folder)/pinyon_sched.gds $(view_folder)/pinyon_sched.v \
	$(view_folder)/pinyon_sched_physical.v $(foreach mode,$(modes),$(view_folder)/$(mode).sdc)
final: gds $(flow_build)/routed.png

# scan chains by placement, then the clock tree
$(flow_stamps)/scan_stitch: $(flow_build)/place.odb flow/scan_stitch.tcl $(timing_inputs) FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/scan/stitched.odb: $(flow_stamps)/scan_stitch
	$(call run_stage,scan_stitch)

$(flow_build)/scan/chains.txt: $(flow_build)/scan/stitched.odb

$(flow_stamps)/cts: $(flow_build)/scan/stitched.odb flow/cts.tcl $(timing_inputs) FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/cts/cts.odb: $(flow_stamps)/cts
	$(call run_stage,cts)

# global route with repair on its parasitics, then detailed route, fill, final database, DEF and netlist
$(flow_stamps)/route: $(flow_build)/cts/cts.odb flow/route.tcl $(timing_inputs) FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/route/global.odb: $(flow_stamps)/route
	$(call run_stage,route)

$(flow_stamps)/detail_route: $(flow_build)/route/global.odb flow/detail_route.tcl $(timing_inputs) FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/final/final.odb: $(flow_stamps)/detail_route
	$(call run_stage,detail_route)

$(flow_build)/final/final.def $(flow_build)/final/final.v: $(flow_build)/final/final.odb

# the last setup and hold repair on extracted parasitics, with the touched nets routed again
$(flow_stamps)/eco: $(flow_build)/final/final.odb flow/eco.tcl constraints/full_rate.sdc FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/eco/eco.odb: $(flow_stamps)/eco
	$(call run_stage,eco)

$(flow_build)/eco/eco.def $(flow_build)/eco/eco.v: $(flow_build)/eco/eco.odb

$(flow_stamps)/gds: $(flow_build)/eco/eco.def flow/gds.py FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/eco/eco.gds: $(flow_stamps)/gds
	@mkdir -p $(flow_logs)
	klayout -zz -r flow/gds.py > $(flow_logs)/gds.log 2>&1 || { tail -n 20 $(flow_logs)/gds.log; exit 1; }

# Hand-off views, each written from the final database in a session of its own
$(flow_stamps)/views: $(flow_build)/eco/eco.odb flow/views.tcl $(timing_inputs) FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

view_session = VIEW_DB=$(flow_build)/eco/eco.odb VIEW_FOLDER=$(view_folder) VIEW_WORK=$(view_work)
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))

$(view_folder)/pinyon_sched.lef: $(flow_stamps)/views
	@mkdir -p $(flow_logs)
	VIEW_STEP=abstract $(view_session) $(openroad) -log $(flow_logs)/views_abstract.log flow/views.tcl > /dev/null \
	  || { tail -n 20 $(flow_logs)/views_abstract.log; exit 1; }

$(view_folder)/pinyon_sched.v $(view_folder)/pinyon_sched_physical.v: $(view_folder)/pinyon_sched.lef

$(view_folder)/pinyon_sched_%.spef: $(flow_stamps)/views
	@mkdir -p $(flow_logs)
	VIEW_STEP=parasitics VIEW_CORNER=$* $(view_session) $(openroad) -log $(flow_logs)/views_spef_$*.log flow/views.tcl \
	  > /dev/null || { tail -n 20 $(flow_logs)/views_spef_$*.log; exit 1; }

# one corner and one mode a session, named pinyon_sched_<mode>_<corner>.lib
$(view_folder)/pinyon_sched_%.lib: $(flow_stamps)/views $(foreach corner,$(view_corners),$(view_folder)/pinyon_sched_$(corner).spef) \
    $(foreach mode,$(modes),constraints/$(mode).sdc)
	@mkdir -p $(flow_logs)
	VIEW_STEP=timing VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) $(view_session) \
	  $(openroad) -log $(flow_logs)/views_$*.log flow/views.tcl > /dev/null || { tail -n 20 $(flow_logs)/views_$*.log; exit 1; }

# the block's flat timing first, then the views in a parent of their own
$(view_folder)/compare_%.rpt: $(view_folder)/pinyon_sched_%.lib $(view_folder)/pinyon_sched.lef scripts/compare_views.tcl
	@mkdir -p $(flow_logs)
	COMPARE_SIDE=flat VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) $(view_session) \
	  $(openroad) -log $(flow_logs)/compare_flat_$*.log scripts/compare_views.tcl > /dev/null \
	  || { tail -n 20 $(flow_logs)/compare_flat_$*.log; exit 1; }
	COMPARE_SIDE=view VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) $(view_session) \
	  $(openroad) -log $(flow_logs)/compare_view_$*.log scripts/compare_views.tcl > /dev/null \
	  || { tail -n 20 $(flow_logs)/compare_view_$*.log; exit 1; }

# the stream of the final database's DEF, written in the session that wrote the database
$(view_folder)/pinyon_sched.gds: $(flow_build)/eco/eco.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(view_folder)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# a picture of the routed block
$(flow_build)/routed.png: $(flow_build)/eco/eco.odb flow/image.tcl
	IMAGE_STAGE=routed QT_QPA_PLATFORM=offscreen $(openroad) -log $(flow_logs)/image_routed.log flow/image.tcl > /dev/null

# own checks on the routed design
# each check runs even when an earlier one fails, and the target fails if any did
backend-checks: $(flow_build)/eco/eco.odb $(flow_build)/scan/chains.txt
	status=0; \
	CHECK_DB=$(flow_build)/eco/eco.odb CHECK_MODE=full_rate $(openroad) scripts/check_clock.tcl || status=1; \
	CHECK_DB=$(flow_build)/eco/eco.odb CHECK_MODE=low_rate $(openroad) scripts/check_clock.tcl || status=1; \
	python3 scripts/check_vt.py $(flow_build)/eco/eco.v || status=1; \
	tests/scan_shift/run.sh $(flow_build)/eco/eco.v $(flow_build)/scan/chains.txt || status=1; \
	exit $$status
