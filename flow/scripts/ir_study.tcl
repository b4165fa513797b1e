# ===========================================================================
# ir_study.tcl : static drop of a power grid variant on a placed database
# ===========================================================================
# Rebuilds the grid of a placed database with the strap pitches in
# IR_M5_PITCH and IR_M6_PITCH and the M5 strap width IR_M5_WIDTH (um), and
# writes the drop of VDD and VSS at every cell, fed over every M6 strap,
# from the placement's vectorless power at SS, to IR_OUT. It compares grids
# on one placement; sign-off's figure, from the routed layout and its own
# activity, is the one that counts.
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
read_db $::env(IR_ODB)
read_stage_sdc $::env(FLOW_SDC)
set_layer_parasitics
estimate_parasitics -placement

pdngen -ripup
pdngen -reset
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(IR_M5_WIDTH) -spacing 0.072 -pitch $::env(IR_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(IR_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$::env(IR_M5_PITCH) / 2.0}] -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS \
        -error_file $::env(IR_OUT)/$net.err -voltage_file $::env(IR_OUT)/$net.volt
}
