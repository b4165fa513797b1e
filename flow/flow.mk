# ===========================================================================
# flow.mk : stage rules of the implementation flow
# ===========================================================================

# ---------------------------------------------------------------------------
# tools and places
# ---------------------------------------------------------------------------
FLOW_HOME         ?= /opt/orfs/flow
FLOW_THREADS      ?= 6
FLOW_PLACE_TIMING ?= $(if $(filter true,$(CI)),0,1)
FLOW_BUILD        ?= build
FLOW_PYTHON       ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
YOSYS             ?= yosys
OPENROAD          ?= openroad

FLOW_DESIGNS  := seg_port seg_cluster
FLOW_STAGES   := 1_synth 2_floorplan 3_pdn 4_global_place 5_place
FLOW_SDC_seg_port    ?= constraints/seg_port_func.sdc
# Designs whose finish reads the routed database's ECO (route.mk), and
# those whose finish reads the closing round after it (close.tcl).
FLOW_ECO_DESIGNS     ?= seg_port seg_cluster
FLOW_CLOSE_DESIGNS   ?= seg_cluster
FLOW_SDC_seg_cluster ?= constraints/seg_cluster_func.sdc

flow_scripts  := flow/scripts
flow_rtl      := $(sort $(wildcard rtl/*.sv)) flow/cells/seg_clock_gate.v

# ---------------------------------------------------------------------------
# stage inputs
# ---------------------------------------------------------------------------
# A stage reruns when the hash of its scripts, its section of the settings
# and its constraints changes, never on a date alone.
flow_inputs_1_synth        = $(flow_scripts)/synth.tcl $(flow_rtl)
flow_inputs_2_floorplan    = $(flow_scripts)/load.tcl $(flow_scripts)/floorplan.tcl $(flow_scripts)/scan_swap.tcl \
                             $(flow_scripts)/floorplan_$(1).tcl
flow_inputs_3_pdn          = $(flow_scripts)/load.tcl $(flow_scripts)/pdn.tcl
flow_inputs_4_global_place = $(flow_scripts)/load.tcl $(flow_scripts)/global_place.tcl $(flow_scripts)/scan_stitch.tcl
flow_inputs_5_place        = $(flow_scripts)/load.tcl $(flow_scripts)/place.tcl $(flow_scripts)/layout_boxes.tcl \
                             $(flow_scripts)/picture.py

flow_section_1_synth        = synthesis
flow_section_2_floorplan    = floorplan
flow_section_3_pdn          = power grid
flow_section_4_global_place = placement
flow_section_5_place        = placement

flow_timed_stages := 4_global_place 5_place

flow_previous_2_floorplan    = 1_synth.v
flow_previous_3_pdn          = 2_floorplan.odb
flow_previous_4_global_place = 3_pdn.odb
flow_previous_5_place        = 4_global_place.odb

# ---------------------------------------------------------------------------
# rules of one design
# ---------------------------------------------------------------------------
define flow_design
$(1)_out := $(FLOW_BUILD)/$(1)
$(1)_env := FLOW_ROOT=$(CURDIR) FLOW_OUT=$(CURDIR)/$(FLOW_BUILD)/$(1) FLOW_DESIGN=$(1) \
            FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(CURDIR)/$(FLOW_SDC_$(1)) \
            FLOW_PLACE_TIMING=$(FLOW_PLACE_TIMING) \
            FLOW_ROUTED=$(if $(filter $(1),$(FLOW_CLOSE_DESIGNS)),8_close,$(if $(filter $(1),$(FLOW_ECO_DESIGNS)),8_eco,8_route))
$(1)_sdc_files = $(sort $(wildcard constraints/$(1)_*.sdc))

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stamp,$(1),$(stage))))

$$($(1)_out)/1_synth.v: $$($(1)_out)/stamps/1_synth.hash
	@mkdir -p $$($(1)_out)/reports $$($(1)_out)/logs
	$$($(1)_env) $(YOSYS) -c $(flow_scripts)/synth.tcl > $$($(1)_out)/logs/1_synth.log 2>&1 \
	    || { tail -20 $$($(1)_out)/logs/1_synth.log; exit 1; }
	@cat $$($(1)_out)/reports/synth_figures.txt

$$($(1)_out)/2_floorplan.odb: $$($(1)_out)/stamps/2_floorplan.hash
	$$(call flow_openroad,$(1),2_floorplan,floorplan.tcl)

$$($(1)_out)/3_pdn.odb: $$($(1)_out)/stamps/3_pdn.hash
	$$(call flow_openroad,$(1),3_pdn,pdn.tcl)

$$($(1)_out)/4_global_place.odb: $$($(1)_out)/stamps/4_global_place.hash
	$$(call flow_openroad,$(1),4_global_place,global_place.tcl)

$$($(1)_out)/5_place.odb: $$($(1)_out)/stamps/5_place.hash
	$$(call flow_openroad,$(1),5_place,place.tcl)
	$(FLOW_PYTHON) $(flow_scripts)/picture.py $$($(1)_out)/reports/5_place.boxes $$($(1)_out)/reports/5_place.png

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place
$(1)-synth:        $$($(1)_out)/1_synth.v
$(1)-floorplan:    $$($(1)_out)/2_floorplan.odb
$(1)-pdn:          $$($(1)_out)/3_pdn.odb
$(1)-global-place: $$($(1)_out)/4_global_place.odb
$(1)-place:        $$($(1)_out)/5_place.odb
endef

# The stamp also holds the previous stage's output, so a stage whose input
# came out the same is not run again.
define flow_stamp
$(1)_before_$(2) = $(if $(flow_previous_$(2)),$(FLOW_BUILD)/$(1)/$(flow_previous_$(2))) \
                   $(if $(filter 2_floorplan,$(2)),$$($(1)_abstracts))
$(FLOW_BUILD)/$(1)/stamps/$(2).hash: FORCE $$($(1)_before_$(2))
	@$(FLOW_PYTHON) $(flow_scripts)/stage_hash.py $$@ --settings flow/settings/$(1).tcl \
	    --section "$(flow_section_$(2))" --extra "$(FLOW_SDC_$(1)) $(FLOW_HOME)$(if $(filter 4_global_place,$(2)), $(FLOW_PLACE_TIMING))" \
	    $(flow_inputs_$(2)) $(if $(filter $(flow_timed_stages),$(2)),$$($(1)_sdc_files)) $$($(1)_before_$(2))
endef

# flow_openroad DESIGN STAGE SCRIPT
flow_openroad = @mkdir -p $($(1)_out)/reports $($(1)_out)/logs; \
	echo "$(1) $(2)"; \
	$($(1)_env) $(OPENROAD) -no_init -no_splash -exit $(flow_scripts)/$(3) > $($(1)_out)/logs/$(2).log 2>&1 \
	    || { tail -30 $($(1)_out)/logs/$(2).log; exit 1; }

# ---------------------------------------------------------------------------
# partition views for the top
# ---------------------------------------------------------------------------
# The top is built on the routed partition's views, which route.mk writes
# one corner a session, so its floorplan stamp follows them.
seg_port_views        := $(FLOW_BUILD)/seg_port/abstract
seg_cluster_abstracts := $(seg_port_views)/seg_port.lef $(seg_port_views)/seg_port.v \
                         $(foreach mode,func shift,$(seg_port_views)/seg_port_$(mode).sdc) \
                         $(foreach corner,slow fast typical,$(seg_port_views)/seg_port_$(corner).lib \
                                                            $(seg_port_views)/seg_port_$(corner).spef)

$(foreach design,$(FLOW_DESIGNS),$(eval $(call flow_design,$(design))))

# ---------------------------------------------------------------------------
# checks
# ---------------------------------------------------------------------------
.PHONY: flow ci-flow check-floorplan FORCE
FORCE:

flow: seg_port-place seg_cluster-place

# It reads whatever placement the build holds, and fails without one. The
# top is placed on the routed partition's views, so CI, which places the
# partition alone, checks the partition's floorplan in ci-flow, and this
# check of both levels is an item of make signoff.
check-floorplan:
	$(FLOW_PYTHON) scripts/check_floorplan.py seg_port --stage 4_global_place --build $(FLOW_BUILD)
	$(FLOW_PYTHON) scripts/check_floorplan.py seg_cluster --stage 4_global_place --build $(FLOW_BUILD)
	@echo "FLOORPLAN PASS (seg_port and seg_cluster)"

# The partition through global placement, then the flow's own checks of the
# placed database: constraints, macros, supplies, floorplan and scan. Under
# CI the placement runs without timing, to stay short.
ci-flow: $(FLOW_BUILD)/seg_port/4_global_place.odb
	@for mode in func shift; do \
	    $(seg_port_env) FLOW_STAGE=4_global_place FLOW_MODE=$$mode FLOW_SDC=$(CURDIR)/constraints/seg_port_$$mode.sdc \
	        $(OPENROAD) -no_init -no_splash -exit $(flow_scripts)/ci_checks.tcl \
	        > $(FLOW_BUILD)/seg_port/logs/ci_checks_$$mode.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|ci-flow)" $(FLOW_BUILD)/seg_port/logs/ci_checks_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	$(FLOW_PYTHON) scripts/check_floorplan.py seg_port --stage 4_global_place --build $(FLOW_BUILD)
