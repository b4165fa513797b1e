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
# Seeded registers. place_seeds lists regions, each a box (x0 y0 x1 y1 in
# um), a row step and a list of groups. Each group gets a strip of its box,
# west to east, and its registers sit on every row_step-th row of the
# strip, evenly spaced. A group lists instance names, or glob patterns
# after "glob:". The registers are held fixed through global placement, so
# that the logic between them and their other ends gathers round them, and
# are then freed for legalisation and repair.
set seeded {}
if {[info exists place_seeds]} {
    set seed_block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site_width [[[lindex [$seed_block getRows] 0] getSite] getWidth]
    set all_insts [$seed_block getInsts]
    foreach {box row_step groups} $place_seeds {
        lassign $box seed_x0 seed_y0 seed_x1 seed_y1
        set row_ys {}
        foreach row [$seed_block getRows] {
            set y [lindex [$row getOrigin] 1]
            if {$y >= $seed_y0 * $dbu && $y + [[$row getSite] getHeight] <= $seed_y1 * $dbu} {
                lappend row_ys $y
            }
        }
        set kept {}
        set row_count 0
        foreach y [lsort -integer -unique $row_ys] {
            if {$row_count % $row_step == 0} {
                lappend kept $y
            }
            incr row_count
        }
        set row_ys $kept
        set strip [expr {($seed_x1 - $seed_x0) / [llength $groups]}]
        set index 0
        foreach group $groups {
            set insts {}
            foreach name $group {
                if {[string match glob:* $name]} {
                    set pattern [string range $name 5 end]
                    set found [lsort [lmap inst $all_insts {
                        expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
                    }]]
                    if {![llength $found]} {
                        error "place_seeds: nothing matches $pattern"
                    }
                    lappend insts {*}[lmap found_name $found {$seed_block findInst $found_name}]
                } else {
                    set inst [$seed_block findInst $name]
                    if {$inst eq "NULL"} {
                        error "place_seeds: no instance $name"
                    }
                    lappend insts $inst
                }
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
        puts [format "seeded %d groups in a box of %.1f x %.1f um, %d rows" \
            [llength $groups] [expr {$seed_x1 - $seed_x0}] [expr {$seed_y1 - $seed_y0}] [llength $row_ys]]
    }
    puts "seeded [llength $seeded] registers"
}

# Seeded cells: place_seed_cells lists instance names with a point each
# (x y in um), held the same way.
if {[info exists place_seed_cells]} {
    set seed_block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach {name x y} $place_seed_cells {
        set inst [$seed_block findInst $name]
        if {$inst eq "NULL"} {
            error "place_seed_cells: no instance $name"
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus LOCKED
        lappend seeded $inst
    }
    puts "seeded [expr {[llength $place_seed_cells] / 3}] cells at points"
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
