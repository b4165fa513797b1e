# ===========================================================================
# Makefile : Thasos-SEG build, checks and sign-off
# ===========================================================================
SHELL := /bin/bash

.PHONY: all bench function-checks flow-checks early ci fourstate depth-sweep gate-idle
all: flow

include model/model.mk
include flow/flow.mk
include flow/route.mk

# ===========================================================================
# Function
# ===========================================================================

SIGNOFF_OUT := build/signoff-runs
SIGNOFF_JOBS ?= 4
# --record writes a whole run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

bench:
	signoff run signoff/seg_cluster.toml --only lock,design,bench --out $(SIGNOFF_OUT)/seg_cluster_bench
	signoff run signoff/seg_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/seg_port_bench

# The bench, its coverage, its mutants and the planted faults of the
# [[fault]] entries at both levels, one level after
# the other, then the unit clock gates in idle. Coverage is held from the
# RTL freeze on.
function-checks:
	signoff run signoff/seg_cluster.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/seg_cluster_function
	signoff run signoff/seg_port.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/seg_port_function
	$(MAKE) gate-idle

# The gate watchers reach inside the design, which the sign-off bench may
# not, so they run in a build of their own on the RTL.
gate-idle:
	python3 scripts/gate_idle.py --threads $(SIGNOFF_JOBS)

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
	    grep -E "^(PASS|FAIL|N/A|SIGNOFF|GATE_IDLE)|^ +(fail|note: survivor)|^ci-flow|Error" build/ci-$$name.log; \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -40 build/ci-$$name.log; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

flow-checks:
	$(MAKE) ci-flow
	$(MAKE) early

# ===========================================================================
# Sign-off of both levels and the project's own checks
# ===========================================================================

# Whole runs write to the command's default folders, where the top's levels
# check finds the partition's run. The scripts read the parasitics that
# those runs extract, and the flow's final netlists, written from the same
# databases: a finished run had left its exported netlist folder empty.
SIGNOFF_RUNS    := build/signoff
SCRIPTS_OUT     := build/scripts
SCRIPT_THREADS  ?= 2
SLOW_CORNER     ?= SS
FAST_CORNER     ?= FF
TYPICAL_CORNER  ?= TT

port_final  := $(FLOW_BUILD)/seg_port/9_final.v
top_final   := $(FLOW_BUILD)/seg_cluster/9_final.v
port_spef    = $(SIGNOFF_RUNS)/seg_port/parasitics/$(1).spef
top_spef     = $(SIGNOFF_RUNS)/seg_cluster/parasitics/$(1).spef

signoff_items := rebuild check-floorplan signoff-seg_port signoff-seg_cluster scan-shift scan-links flat-timing idle-power clock-gating \
                 gate-idle vt-mix utilization ir-total

.PHONY: signoff rebuild signoff-seg_port signoff-seg_cluster scan-shift scan-links flat-timing idle-power clock-gating \
        gate-idle vt-mix utilization ir-total

# Every item runs, whatever the one before gave, and each prints one line at
# the end. signoff exits 0 on OPEN, so its verdict line is read instead.
signoff:
	@mkdir -p $(SCRIPTS_OUT)
	@rm -f $(SCRIPTS_OUT)/signoff.summary.new; \
	failed=0; \
	for item in $(signoff_items); do \
	    echo "=== $$item ($(SCRIPTS_OUT)/$$item.log)"; \
	    $(MAKE) --no-print-directory $$item > $(SCRIPTS_OUT)/$$item.log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E "^(SIGNOFF|FLOORPLAN|SCAN_SHIFT|SCAN_LINKS|FLAT_TIMING|IDLE_POWER|CLOCK_GATING|GATE_IDLE|VT_MIX|UTILIZATION|IR_TOTAL) " $(SCRIPTS_OUT)/$$item.log | tail -1); \
	    echo "$$item $$status $${verdict:-no verdict line}" >> $(SCRIPTS_OUT)/signoff.summary.new; \
	    word=$$(echo "$$verdict" | cut -d" " -f2); \
	    if [ $$status -ne 0 ] || { [ $$item != rebuild ] && [ "$$word" != PASS ]; }; then \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	mv $(SCRIPTS_OUT)/signoff.summary.new $(SCRIPTS_OUT)/signoff.summary; \
	echo "=== summary (item, exit status, verdict)"; \
	cat $(SCRIPTS_OUT)/signoff.summary; \
	echo "signoff: $$failed of $(words $(signoff_items)) items failed"; \
	[ $$failed -eq 0 ]

# From a clean checkout to GDS and the hand-off views, through the flow.
rebuild: seg_port-finish seg_cluster-finish views

signoff-seg_port:
	signoff run signoff/seg_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-seg_cluster:
	signoff run signoff/seg_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

scan-shift:
	python3 scripts/scan_shift.py --top $(top_final) --port $(port_final) \
	    --build $(SCRIPTS_OUT)/scan_shift --threads $(SCRIPT_THREADS)

# The proof behind the functional false path to the partitions' scan inputs.
scan-links:
	python3 scripts/scan_links.py --top $(top_final) --port $(port_final)

flat-timing:
	python3 scripts/flat_timing.py --top $(top_final) --port $(port_final) \
	    --top-spef slow=$(call top_spef,$(SLOW_CORNER)) --port-spef slow=$(call port_spef,$(SLOW_CORNER)) \
	    --top-spef fast=$(call top_spef,$(FAST_CORNER)) --port-spef fast=$(call port_spef,$(FAST_CORNER)) \
	    --build $(SCRIPTS_OUT)/flat_timing --threads $(SCRIPT_THREADS)

idle-power:
	python3 scripts/idle_power.py --netlist $(port_final) --spef $(call port_spef,$(TYPICAL_CORNER)) \
	    --build $(SCRIPTS_OUT)/idle_power --threads $(SCRIPT_THREADS)

clock-gating:
	python3 scripts/clock_gating.py --port $(port_final) --top $(top_final)

vt-mix:
	python3 scripts/vt_mix.py --port $(port_final) --top $(top_final)

utilization:
	python3 scripts/utilization.py --build $(FLOW_BUILD) --port-def $(FLOW_BUILD)/seg_port/9_final.def \
	    --top-def $(FLOW_BUILD)/seg_cluster/9_final.def

ir-total:
	python3 scripts/ir_total.py --port $(SIGNOFF_RUNS)/seg_port/report.json --top $(SIGNOFF_RUNS)/seg_cluster/report.json
