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

# The bench and its mutants at both levels, one level after the other.
function-checks:
	signoff run signoff/seg_cluster.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/seg_cluster_function
	signoff run signoff/seg_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/seg_port_function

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

# The flow checks run beside the function checks: make -j2 ci.
ci: function-checks flow-checks

flow-checks:
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
