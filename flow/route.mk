# ===========================================================================
# route.mk : clock tree, routing, finish and hand-off views
# ===========================================================================
# Included after flow.mk, whose stamp and openroad rules these reuse.

ROUTE_STAGES := 6_cts 7_global_route 8_route 9_finish

flow_inputs_6_cts          = $(flow_scripts)/load.tcl $(flow_scripts)/cts.tcl $(flow_scripts)/clock_tree_procs.tcl \
                             $(flow_scripts)/clock_report.tcl $(wildcard $(flow_scripts)/hooks/$(1)_cts.tcl)
flow_inputs_7_global_route = $(flow_scripts)/load.tcl $(flow_scripts)/global_route.tcl $(flow_scripts)/congestion_map.py \
                             $(flow_scripts)/clock_tree_procs.tcl $(flow_scripts)/hold_procs.tcl \
                             $(wildcard $(flow_scripts)/hooks/$(1)_global_route.tcl)
flow_inputs_8_route        = $(flow_scripts)/load.tcl $(flow_scripts)/route.tcl
flow_inputs_9_finish       = $(flow_scripts)/load.tcl $(flow_scripts)/finish.tcl $(flow_scripts)/gds.py \
                             $(flow_scripts)/wire_boxes.py $(flow_scripts)/layout_boxes.tcl $(flow_scripts)/picture.py

flow_section_6_cts          = clock tree
flow_section_7_global_route = global route
flow_section_8_route        = detailed route
flow_section_9_finish       = finish

flow_previous_6_cts          = 5_place.odb
flow_previous_7_global_route = 6_cts.odb
flow_previous_8_route        = 7_global_route.odb
flow_previous_9_finish       = $(if $(filter $(1),$(FLOW_CLOSE_DESIGNS)),8_close.odb,$(if $(filter $(1),$(FLOW_ECO_DESIGNS)),8_eco.odb,8_route.odb))

flow_timed_stages += 6_cts 7_global_route 8_route 8_eco 8_close

# Setup repair and hold chains on the routed database from extracted
# slack. Finish reads its result for the designs in FLOW_ECO_DESIGNS.
flow_inputs_8_eco   = $(flow_scripts)/load.tcl $(flow_scripts)/eco_extract.tcl $(flow_scripts)/eco.tcl \
                      $(flow_scripts)/eco_threshold.tcl \
                      $(flow_scripts)/clock_tree_procs.tcl $(flow_scripts)/hold_procs.tcl
flow_section_8_eco  = eco
flow_previous_8_eco = 8_route.odb

# A closing round on the ECO's database, judged on its final parasitics:
# sizing, slew drivers, useful skew at the last setup misses and hold
# chains, with every wire routed again. Finish reads it for the designs in
# FLOW_CLOSE_DESIGNS.
flow_inputs_8_close   = $(flow_scripts)/load.tcl $(flow_scripts)/close.tcl $(flow_scripts)/clock_tree_procs.tcl \
                        $(flow_scripts)/hold_procs.tcl $(flow_scripts)/clock_report.tcl
flow_section_8_close  = close
flow_previous_8_close = 8_eco.odb

# The platform's files are read where they lie, never copied in.
route_platform  := $(FLOW_HOME)/platforms/asap7
route_lefs      := $(route_platform)/lef/asap7_tech_1x_201209.lef \
                   $(route_platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(route_platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(route_platform)/lef/$(macro).lef)
route_cell_gds  := $(route_platform)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(route_platform)/gds/asap7sc7p5t_28_SL_220121a.gds

# The kit ships no GDS for its fakeram and fakeregfile macros, so their
# cells stay empty in the merged GDS and sign-off reads their LEF instead.
route_empty     := fake.*

# ---------------------------------------------------------------------------
# rules of one design
# ---------------------------------------------------------------------------
define route_design
$(foreach stage,$(ROUTE_STAGES) 8_eco 8_close,$(eval $(call flow_stamp,$(1),$(stage))))

$$($(1)_out)/6_cts.odb: $$($(1)_out)/stamps/6_cts.hash
	$$(call flow_openroad,$(1),6_cts,cts.tcl)

# The map is drawn before the overflow is judged, so that it can be read.
$$($(1)_out)/7_global_route.odb: $$($(1)_out)/stamps/7_global_route.hash
	$$(call flow_openroad,$(1),7_global_route,global_route.tcl)
	$(FLOW_PYTHON) $(flow_scripts)/congestion_map.py $$($(1)_out)/7_global_route.guide \
	    $$($(1)_out)/reports/7_global_route_congestion.png $$($(1)_out)/reports/7_global_route_congestion.txt \
	    $$(route_adjustment_$(1)) $$(route_bands_$(1))
	@! grep -E "GRT-0115|GRT-0116" $$($(1)_out)/logs/7_global_route.log

$$($(1)_out)/8_route.odb: $$($(1)_out)/stamps/8_route.hash
	$$(call flow_openroad,$(1),8_route,route.tcl)

$$($(1)_out)/8_eco.odb: $$($(1)_out)/stamps/8_eco.hash
	$$(call flow_openroad,$(1),8_eco_extract,eco_extract.tcl)
	$$(call flow_openroad,$(1),8_eco,eco.tcl)

$$($(1)_out)/8_close.odb: $$($(1)_out)/stamps/8_close.hash
	$$(call flow_openroad,$(1),8_close,close.tcl)

$$($(1)_out)/9_final.gds: $$($(1)_out)/stamps/9_finish.hash
	$$(call flow_openroad,$(1),9_finish,finish.tcl)
	$(OPENROAD) -python -no_init -no_splash $(flow_scripts)/wire_boxes.py $$($(1)_out)/9_final.odb \
	    $$($(1)_out)/9_final.wires > $$($(1)_out)/logs/9_wires.log 2>&1 || { tail -20 $$($(1)_out)/logs/9_wires.log; exit 1; }
	$(FLOW_PYTHON) $(flow_scripts)/gds.py $$($(1)_out)/9_final.def $$@ --top $(1) --wires $$($(1)_out)/9_final.wires \
	    --tech $(route_platform)/KLayout/asap7.lyt --lef $(route_lefs) $$($(1)_gds_lefs) \
	    --merge $(route_cell_gds) $$($(1)_gds_merge) --allow-empty '$(route_empty)' \
	    > $$($(1)_out)/logs/9_gds.log 2>&1 || { tail -20 $$($(1)_out)/logs/9_gds.log; exit 1; }
	$(FLOW_PYTHON) $(flow_scripts)/picture.py $$($(1)_out)/reports/9_final.boxes $$($(1)_out)/reports/9_final.png

.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-close $(1)-finish
$(1)-cts:          $$($(1)_out)/6_cts.odb
$(1)-global-route: $$($(1)_out)/7_global_route.odb
$(1)-route:        $$($(1)_out)/8_route.odb
$(1)-eco:          $$($(1)_out)/8_eco.odb
$(1)-close:        $$($(1)_out)/8_close.odb
$(1)-finish:       $$($(1)_out)/9_final.gds
endef

# Congestion map: the routing layers' adjustment and, for the top, the
# crossbar band in um from the die's origin.
route_adjustment_seg_port    := 0.25
route_adjustment_seg_cluster := 0.25
route_bands_seg_cluster      := band:261.36:352.08

# ---------------------------------------------------------------------------
# hand-off views
# ---------------------------------------------------------------------------
# Both levels: LEF, netlist, Liberty and SPEF of each corner, and the SDC of
# each sign-off mode. One session a corner, so that each view keeps its own
# clock-to-output, and one a mode. The views follow a content stamp of what
# they read, as the stages do.
VIEW_CORNERS := slow fast typical
VIEW_MODES   := func shift

define views_design
$(1)_views      := $(FLOW_BUILD)/$(1)/abstract
$(1)_view_files := $$($(1)_views)/$(1).lef $$($(1)_views)/$(1).v \
                   $$(foreach mode,$(VIEW_MODES),$$($(1)_views)/$(1)_$$(mode).sdc) \
                   $$(foreach corner,$(VIEW_CORNERS),$$($(1)_views)/$(1)_$$(corner).lib $$($(1)_views)/$(1)_$$(corner).spef)

$(FLOW_BUILD)/$(1)/stamps/views.hash: FORCE $(FLOW_BUILD)/$(1)/9_final.gds
	@$(FLOW_PYTHON) $(flow_scripts)/stage_hash.py $$@ --settings flow/settings/$(1).tcl --section finish \
	    --extra "$(FLOW_SDC_$(1)) $(FLOW_HOME)" $(flow_scripts)/load.tcl $(flow_scripts)/views.tcl \
	    $$($(1)_sdc_files) $(FLOW_BUILD)/$(1)/9_final.odb

$$($(1)_views)/$(1)_%.lib $$($(1)_views)/$(1)_%.spef: $(FLOW_BUILD)/$(1)/stamps/views.hash
	@mkdir -p $$(@D) $(FLOW_BUILD)/$(1)/logs
	$$($(1)_env) FLOW_CORNER=$$* $(OPENROAD) -no_init -no_splash -exit $(flow_scripts)/views.tcl \
	    > $(FLOW_BUILD)/$(1)/logs/views_$$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/views_$$*.log; exit 1; }

$$(foreach mode,$(VIEW_MODES),$$($(1)_views)/$(1)_$$(mode).sdc): $$($(1)_views)/$(1)_%.sdc: $(FLOW_BUILD)/$(1)/stamps/views.hash
	@mkdir -p $$(@D) $(FLOW_BUILD)/$(1)/logs
	$$($(1)_env) FLOW_CORNER=slow FLOW_VIEW_MODE=$$* $(OPENROAD) -no_init -no_splash -exit $(flow_scripts)/views.tcl \
	    > $(FLOW_BUILD)/$(1)/logs/views_$$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/views_$$*.log; exit 1; }

$$($(1)_views)/$(1).lef $$($(1)_views)/$(1).v: $$($(1)_views)/$(1)_slow.lib

.PHONY: $(1)-views
$(1)-views: $$($(1)_view_files)
endef

$(foreach design,$(FLOW_DESIGNS),$(eval $(call views_design,$(design))))

seg_cluster_gds_lefs  := $(abspath $(seg_port_views)/seg_port.lef)
seg_cluster_gds_merge := $(FLOW_BUILD)/seg_port/9_final.gds

$(foreach design,$(FLOW_DESIGNS),$(eval $(call route_design,$(design))))

.PHONY: views
views: seg_port-views seg_cluster-views

# ---------------------------------------------------------------------------
# power grid variants
# ---------------------------------------------------------------------------
# Each variant, M5 pitch:M6 pitch:M5 width in um, rebuilds the grid on the
# partition's placement and writes its drop at every cell (ir_study.tcl).
IR_VARIANTS ?= 5.4:5.4:0.12 4.32:5.4:0.12 5.4:4.32:0.12 5.4:5.4:0.216 5.4:5.4:0.312

.PHONY: seg_port-ir-study
seg_port-ir-study: $(FLOW_BUILD)/seg_port/5_place.odb
	@for variant in $(IR_VARIANTS); do \
	    set -- $$(echo $$variant | tr : ' '); \
	    dir=$(FLOW_BUILD)/seg_port/ir_study/m5_$$1_m6_$$2_w$$3; mkdir -p $$dir; \
	    $(seg_port_env) IR_ODB=$(CURDIR)/$< IR_M5_PITCH=$$1 IR_M6_PITCH=$$2 IR_M5_WIDTH=$$3 IR_OUT=$(CURDIR)/$$dir \
	        $(OPENROAD) -no_init -no_splash -exit $(flow_scripts)/ir_study.tcl > $$dir/log 2>&1 \
	        || { tail -20 $$dir/log; exit 1; }; \
	    echo "$$variant $$(grep 'Worstcase IR drop' $$dir/log | tr '\n' ' ')"; \
	done
