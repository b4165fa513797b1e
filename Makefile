# ===========================================================================
# Makefile : Thasos-SEG build, checks and sign-off
# ===========================================================================
SHELL := /bin/bash

.PHONY: all bench early ci model-all help
all: flow

include model/model.mk
include flow/flow.mk

# ===========================================================================
# Function
# ===========================================================================

SIGNOFF_OUT := build/signoff-runs

bench:
	signoff run signoff/seg_cluster.toml --only lock,design,bench --out $(SIGNOFF_OUT)/seg_cluster_bench
	signoff run signoff/seg_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/seg_port_bench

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

ci: bench ci-flow early check-floorplan
