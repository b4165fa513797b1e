# ===========================================================================
# finish.tcl : fill and final database
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/$::env(FLOW_ROUTED).odb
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
# net names
# ---------------------------------------------------------------------------
# A net named like an instance makes the written netlist ambiguous, since a
# Verilog reader takes the name for the cell (yosys: "Failed to detect
# width for identifier"). The top's scan margin buffers and their outputs
# share names, so such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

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
