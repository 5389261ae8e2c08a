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
	tests/reset_xcheck/run.sh || status=1; \
	exit $$status
