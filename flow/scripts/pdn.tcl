# ===========================================================================
# pdn.tcl : power grid with M5 straps over the macros
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/2_floorplan.odb

# ---------------------------------------------------------------------------
# supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# standard cell grid
# ---------------------------------------------------------------------------
# M5 runs upright over everything, and the pins of the level are its top
# layer: M6 for a partition, M7 for the top. M5 takes its own pitch where
# the settings give pdn_m5_pitch, since its via stacks down to the rails
# set the drop while M6 carries the routing's upper layer.
if {![info exists pdn_m5_pitch]} {
    set pdn_m5_pitch $pdn_strap_pitch
}
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach layer $pdn_top_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.544 -spacing 0.192 -pitch $pdn_top_pitch -offset 1.0
    add_pdn_connect -grid core -layers [list M6 $layer] -cut_pitch {0.34 0.08}
}

# ---------------------------------------------------------------------------
# macro grids
# ---------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width: M5 straps cross
# them at twice the core density and join M6 above.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pdn_m5_pitch / 2.0}] -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

foreach block $abstract_blocks {
    define_pdn_grid -name $block -voltage_domains CORE -macro -cells $block -halo {0 0 0 0}
    add_pdn_connect -grid $block -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# ---------------------------------------------------------------------------
# checks
# ---------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_stage 3_pdn
