SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/pinyon_sched.toml

include mk/flow.mk
include mk/backend.mk
include mk/proofs.mk

.PHONY: ci model model-test bench early signoff

ci:
	scripts/ci.sh $(THREADS)

model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi BUILD=$(abspath build/model)

model-test:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

.PHONY: rate-switch xcheck

rate-switch:
	python3 tests/run_rate_switch.py

xcheck:
	tests/reset_xcheck/run.sh

.PHONY: rate-switch-delays pictures

# the rate switch on the final netlist with the sign-off's parasitics at SS and at FF, one corner a run
sim_build := $(flow_build)/sim
signoff_parasitics := build/signoff/pinyon_sched/parasitics

$(sim_build)/%.sdf: $(flow_build)/eco/eco.odb scripts/write_sdf.tcl constraints/full_rate.sdc
	mkdir -p $(@D)
	SDF_CORNER=$* SDF_DB=$< SDF_SPEF=$(signoff_parasitics)/$*.spef SDF_OUT=$@ \
	  openroad -no_init -threads 2 -exit scripts/write_sdf.tcl > $(@D)/write_sdf_$*.log 2>&1

rate-switch-delays: $(sim_build)/SS.sdf $(sim_build)/FF.sdf
	status=0; \
	for corner in SS FF; do \
	  python3 tests/run_rate_switch.py --netlist $(flow_build)/eco/eco.v --sdf $(sim_build)/$$corner.sdf \
	    --corner $$corner --build $(sim_build)/$$corner --threads 2 || status=1; \
	done; \
	exit $$status

# pictures of the final database: placement by unit, global-route congestion, the ck_core tree
pictures: $(flow_build)/placement.png $(flow_build)/congestion.png $(flow_build)/clock_tree.png

$(flow_build)/placement.png: $(flow_build)/eco/eco.odb scripts/pictures.tcl
	PICTURE=placement DATABASE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(openroad) -gui \
	  scripts/pictures.tcl > $(flow_logs)/picture_placement.log

$(flow_build)/congestion.png: $(flow_build)/route/global.odb scripts/pictures.tcl
	PICTURE=congestion DATABASE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(openroad) -gui \
	  scripts/pictures.tcl > $(flow_logs)/picture_congestion.log

$(flow_build)/clock_tree.png: $(flow_build)/eco/eco.odb $(signoff_parasitics)/SS.spef scripts/pictures.tcl
	PICTURE=clock_tree DATABASE=$< SPEF=$(signoff_parasitics)/SS.spef CORNER=SS MODE=full_rate IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(openroad) -gui scripts/pictures.tcl > $(flow_logs)/picture_clock_tree.log

.PHONY: ir-estimate

# the SRAMs' share of the static drop on the grid before placement (runs/12_ir_grid.rst); sign-off measures it
ir-estimate: $(flow_build)/pdn.odb
	GRID_DB=$< $(openroad) scripts/ir_grid_estimate.tcl

.PHONY: handoff

# the hand-off views: GDS, LEF abstract, Liberty per mode at SS, TT and FF, netlists with and without physical
# cells, SPEF per corner, the SDC of each mode, and the comparison of the views against flat timing
handoff: views

# every level from the checkout to GDS, then the sign-off command and the project's own checks;
# each step runs even when an earlier one fails, and the target fails if any did
signoff: handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory backend-checks || status=1; \
	python3 tests/run_rate_switch.py --netlist $(flow_build)/eco/eco.v || status=1; \
	$(MAKE) --no-print-directory rate-switch-delays || status=1; \
	$(MAKE) --no-print-directory proofs || status=1; \
	tests/reset_xcheck/run.sh || status=1; \
	exit $$status
