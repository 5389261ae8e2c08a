THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

flow_build := build/pinyon_sched
flow_logs := $(flow_build)/logs
flow_reports := $(flow_build)/reports
flow_stamps := $(flow_build)/stamps

rtl_files := $(sort $(wildcard rtl/*.sv))
timing_inputs := flow/libraries.tcl flow/wire_rc.tcl constraints/full_rate.sdc

# The platform sets its own DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 has no scan twin,
# and barring it makes every flop a DFFHQN for the swap to SDFH.
synth_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(flow_build)/orfs RESULTS_DIR=$(CURDIR)/$(flow_build)/synth \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(synth_dont_use)'

openroad := openroad -exit -no_init -threads $(THREADS)

# A stage reruns when the content behind its stamp changes, not its date: the stamp is rewritten only then.
define stamp
	@mkdir -p $(dir $@)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(flow_logs)
	$(openroad) -log $(flow_logs)/$(1).log flow/$(1).tcl > /dev/null || { tail -n 20 $(flow_logs)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place flow-ci flow-checks FORCE

synth: $(flow_build)/synth/1_synth.odb
floorplan: $(flow_build)/pdn.odb
place: $(flow_build)/place.odb $(flow_reports)/place_full_rate.rpt $(flow_reports)/place_low_rate.rpt $(flow_build)/place.png
flow-ci: $(flow_build)/global_place.odb
	$(MAKE) --no-print-directory flow-checks CHECK_DB=$<

# synthesis, which reads only the clock period from the constraints
$(flow_stamps)/synth: $(rtl_files) flow/config.mk constraints/full_rate.sdc FORCE
	$(call stamp,cat $(rtl_files) flow/config.mk; grep -h create_clock constraints/full_rate.sdc; echo '$(synth_dont_use)')

$(flow_build)/synth/1_synth.odb: $(flow_stamps)/synth
	$(orfs) clean_synth
	$(orfs) synth

# floorplan, scan swap, taps and power grid
$(flow_stamps)/floorplan: $(flow_build)/synth/1_synth.odb flow/floorplan.tcl FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/floorplan.odb: $(flow_stamps)/floorplan
	$(call run_stage,floorplan)

$(flow_stamps)/scan: $(flow_build)/floorplan.odb flow/scan_swap.tcl FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/scan.odb: $(flow_stamps)/scan
	$(call run_stage,scan_swap)

$(flow_stamps)/tapcell: $(flow_build)/scan.odb flow/tapcell.tcl FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/tapcell.odb: $(flow_stamps)/tapcell
	$(call run_stage,tapcell)

$(flow_stamps)/pdn: $(flow_build)/tapcell.odb flow/pdn.tcl FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/pdn.odb: $(flow_stamps)/pdn
	$(call run_stage,pdn)

# placement
$(flow_stamps)/global_place: $(flow_build)/pdn.odb flow/global_place.tcl $(timing_inputs) FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/global_place.odb: $(flow_stamps)/global_place
	$(call run_stage,global_place)

$(flow_stamps)/place: $(flow_build)/global_place.odb flow/place.tcl $(timing_inputs) FORCE
	$(call stamp,cat $(filter-out FORCE,$^))

$(flow_build)/place.odb: $(flow_stamps)/place
	$(call run_stage,place)

# placed timing at SS in both functional modes, and a picture
$(flow_reports)/place_%.rpt: $(flow_build)/place.odb flow/report.tcl flow/libraries.tcl constraints/%.sdc
	@mkdir -p $(flow_reports)
	MODE=$* $(openroad) -log $(flow_logs)/report_$*.log flow/report.tcl > $@

$(flow_build)/place.png: $(flow_build)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(openroad) -log $(flow_logs)/image.log flow/image.tcl > /dev/null

# The checks run on every call. Shift is read there for its objects only (see check_unconstrained.tcl).
flow-checks:
	CHECK_DB=$(CHECK_DB) CHECK_MODE=full_rate $(openroad) scripts/check_unconstrained.tcl
	CHECK_DB=$(CHECK_DB) CHECK_MODE=low_rate $(openroad) scripts/check_unconstrained.tcl
	CHECK_DB=$(CHECK_DB) CHECK_MODE=scan_shift $(openroad) scripts/check_unconstrained.tcl
	openroad -python -no_init -exit scripts/check_floorplan.py $(flow_build)/pdn.odb $(CHECK_DB)
