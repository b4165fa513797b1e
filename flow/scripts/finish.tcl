# ===========================================================================
# finish.tcl : fill and final database
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/8_route.odb
set reports $out/reports

# ---------------------------------------------------------------------------
# fill
# ---------------------------------------------------------------------------
# Fillers carry only the rails. Decap cells are left out, because cells
# added after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# final views
# ---------------------------------------------------------------------------
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_db $out/9_final.odb
write_def $out/9_final.def
write_verilog -remove_cells $physical_only $out/9_final.v
set stage_name 9_final
source $root/flow/scripts/layout_boxes.tcl
