# ===========================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/3_pdn.odb
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics

# CI places without timing to stay short, since it judges constraints,
# macros and supplies rather than slack.
set modes {}
if {![info exists ::env(FLOW_PLACE_TIMING)] || $::env(FLOW_PLACE_TIMING)} {
    lappend modes -timing_driven
}
if {$place_routability} {
    lappend modes -routability_driven
}
# Seeded registers: each group of instance names gets a strip of the seed
# box, west to east, and its registers sit on every seed_row_step-th row of
# the strip, evenly spaced. They are held fixed through global placement, so
# that the logic between them and their other ends gathers round them, and
# are then freed for legalisation and repair.
set seeded {}
if {[info exists place_seed_groups] && [llength $place_seed_groups]} {
    lassign $place_seed_box seed_x0 seed_y0 seed_x1 seed_y1
    set seed_block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_count 0
    set site_width [[[lindex [$seed_block getRows] 0] getSite] getWidth]
    set row_ys {}
    foreach row [$seed_block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y >= $seed_y0 * $dbu && $y + [[$row getSite] getHeight] <= $seed_y1 * $dbu} {
            lappend row_ys $y
        }
    }
    set kept {}
    foreach y [lsort -integer -unique $row_ys] {
        if {[incr row_count] % $seed_row_step == 1 || $seed_row_step == 1} {
            lappend kept $y
        }
    }
    set row_ys $kept
    set strip [expr {($seed_x1 - $seed_x0) / [llength $place_seed_groups]}]
    set index 0
    foreach group $place_seed_groups {
        set insts {}
        foreach name $group {
            set inst [$seed_block findInst $name]
            if {$inst eq "NULL"} {
                error "place_seed_groups: no instance $name"
            }
            lappend insts $inst
        }
        set per_row [expr {int(ceil([llength $insts] / double([llength $row_ys])))}]
        set step [expr {$strip / $per_row}]
        set x_left [expr {$seed_x0 + $index * $strip}]
        set slot 0
        foreach inst $insts {
            set y [lindex $row_ys [expr {$slot / $per_row}]]
            set x [expr {round(($x_left + ($slot % $per_row) * $step) * $dbu / $site_width) * $site_width}]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend seeded $inst
            incr slot
        }
        incr index
    }
    puts [format "seeded %d registers in %d strips of %.1f um, %d rows" \
        [llength $seeded] [llength $place_seed_groups] $strip [llength $row_ys]]
}

global_placement {*}$modes -density $place_density

foreach inst $seeded {
    $inst setPlacementStatus PLACED
}

source $root/flow/scripts/scan_stitch.tcl

# Buffers from timing-driven placement join the supplies here.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_stage 4_global_place
