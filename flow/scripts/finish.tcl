# ===========================================================================
# finish.tcl : fill and final database
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/$::env(FLOW_ROUTED).odb
set reports $out/reports

# ---------------------------------------------------------------------------
# threshold swaps of the ECO's final parasitics
# ---------------------------------------------------------------------------
# Each line names an instance and its SLVT master. The twin has the same
# layout but for its implant, so no wire changes.
set swaps $out/8_eco_swaps.txt
if {$::env(FLOW_ROUTED) eq "8_eco" && [file exists $swaps]} {
    set file [open $swaps]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $lines {
        if {$line eq ""} {
            continue
        }
        set space  [string last " " $line]
        set inst   [[ord::get_db_block] findInst [string range $line 0 [expr {$space - 1}]]]
        set master [[ord::get_db] findMaster [string range $line [expr {$space + 1}] end]]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "finish: cannot make the swap '$line'"
        }
        $inst swapMaster $master
    }
    puts "finish: [llength $lines] threshold swaps of the ECO's final parasitics"
}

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
