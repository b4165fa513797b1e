# ===========================================================================
# layout_boxes.tcl : instance, strap and pin boxes for the picture
# ===========================================================================
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set file  [open $out/reports/$stage_name.boxes w]

proc box_line {file kind box scale} {
    puts $file [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

box_line $file die [$block getDieArea] $scale
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[regexp {^(SDF|DFF|ICG|ASYNC)} $name]} {
        set kind register
    } else {
        set kind cell
    }
    box_line $file $kind [$inst getBBox] $scale
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {M6 M7}} {
                box_line $file strap $wire $scale
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            box_line $file pin $box $scale
        }
    }
}
close $file
