# ===========================================================================
# Makefile : Thasos-SEG build, checks and sign-off
# ===========================================================================
SHELL := /bin/bash

.PHONY: all bench function-checks flow-checks early ci fourstate depth-sweep
all: flow

include model/model.mk
include flow/flow.mk

# ===========================================================================
# Function
# ===========================================================================

SIGNOFF_OUT := build/signoff-runs
SIGNOFF_JOBS ?= 4

bench:
	signoff run signoff/seg_cluster.toml --only lock,design,bench --out $(SIGNOFF_OUT)/seg_cluster_bench
	signoff run signoff/seg_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/seg_port_bench

# The bench, its coverage and its mutants at both levels, one level after
# the other. Coverage is held from the RTL freeze on.
function-checks:
	signoff run signoff/seg_cluster.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/seg_cluster_function
	signoff run signoff/seg_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/seg_port_function

fourstate:
	python3 scripts/fourstate.py

depth-sweep:
	python3 scripts/depth_sweep.py --threads 4

# ===========================================================================
# Early sign-off on placed and synthesized views
# ===========================================================================

early: build/seg_port/4_global_place.odb build/seg_cluster/1_synth.v
	signoff run signoff/seg_port.toml --early build/seg_port/4_global_place.odb --out $(SIGNOFF_OUT)/seg_port_early
	signoff run signoff/seg_cluster.toml --early build/seg_cluster/1_synth.v --out $(SIGNOFF_OUT)/seg_cluster_early

# ===========================================================================
# Continuous integration
# ===========================================================================

# The function checks and the flow checks run side by side, each into its
# own log, and a closing line counts them.
ci:
	@mkdir -p build
	@$(MAKE) function-checks > build/ci-function.log 2>&1 & function_job=$$!; \
	$(MAKE) flow-checks > build/ci-flow.log 2>&1; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	passed=0; failed=0; \
	for step in function:$$function_status flow:$$flow_status; do \
	    name=$${step%%:*}; status=$${step#*:}; \
	    echo "=== $$name checks (build/ci-$$name.log)"; \
	    grep -E "^(PASS|FAIL|N/A|SIGNOFF)|^ +(fail|note: survivor)|^ci-flow|Error" build/ci-$$name.log; \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -40 build/ci-$$name.log; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

flow-checks:
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
