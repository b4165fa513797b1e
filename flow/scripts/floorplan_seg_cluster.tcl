# ===========================================================================
# floorplan_seg_cluster.tcl : partitions and pins of the cluster top
# ===========================================================================

# ---------------------------------------------------------------------------
# partitions
# ---------------------------------------------------------------------------
# West to east along the south edge, all R0, over the receive strip and
# between the side margins.
set partition_y [expr {$core_bottom + $receive_strip}]
for {set i 0} {$i < $partition_count} {incr i} {
    set inst [$block findInst u_port_$i]
    if {$inst eq "NULL"} {
        error "partition u_port_$i not found"
    }
    set x [expr {$core_left + $side_margin + $i * ($partition_width + $partition_channel)}]
    put_macro $inst $x $partition_y R0
}

# ---------------------------------------------------------------------------
# pins
# ---------------------------------------------------------------------------
# receive side: each controller's pins straight under its partition's pins
for {set i 0} {$i < $partition_count} {incr i} {
    set inst [$block findInst u_port_$i]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match rx_* $pin]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        edge_pin "rx${i}_[string range $pin 3 end]" $pin_layer_vertical $x 0
    }
}

# fabric side: bit k of all six planes side by side, so that each crossbar
# slice sits under its pins, with the configuration link in the middle
set fabric {}
foreach {name width} {data 256 hdr 64} {
    for {set k 0} {$k < $width} {incr k} {
        for {set j 0} {$j < 6} {incr j} {
            lappend fabric "fab${j}_$name\[$k\]"
        }
    }
}
foreach name {valid sop credit} {
    for {set j 0} {$j < 6} {incr j} {
        lappend fabric "fab${j}_$name"
    }
}
set configuration [concat [bus cfg_rx_data 64] cfg_rx_valid cfg_rx_sop \
    [bus cfg_tx_data 64] cfg_tx_valid cfg_tx_sop]
set half        [expr {[llength $fabric] / 2}]
set centre      [expr {$core_left + $core_width / 2.0}]
set middle_west [expr {$centre - 30.0}]
set middle_east [expr {$centre + 30.0}]
spread_pins [lrange $fabric 0 [expr {$half - 1}]] $pin_layer_vertical $die_top $core_left $middle_west
spread_pins $configuration $pin_layer_vertical $die_top $middle_west $middle_east
spread_pins [lrange $fabric $half end] $pin_layer_vertical $die_top $middle_east $core_right

# clocks, resets and scan controls on the west edge at the band's height
set band_bottom [expr {$partition_y + $partition_height}]
set west [concat core_clk aux_clk core_rst_n aux_rst_n scan_en test_mode [bus scan_in 9]]
set step [expr {($core_top - $band_bottom) / double([llength $west])}]
set index 0
foreach pin $west {
    edge_pin $pin $pin_layer_horizontal 0 [expr {0.012 + [snap [expr {$band_bottom + ($index + 0.5) * $step}] 0.048]}]
    incr index
}

# Chain outputs face the last partition's chain outputs, level with them,
# because that partition fills the core to the east edge and leaves no room
# for a repeater on a way up to the band.
lassign $scan_segment_return instance pin
set inst [$block findInst $instance]
for {set k 0} {$k < 9} {incr k} {
    set box [[$inst findITerm "$pin\[$k\]"] getBBox]
    edge_pin "scan_out\[$k\]" $pin_layer_horizontal $die_right [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ---------------------------------------------------------------------------
# aux_clk scan head
# ---------------------------------------------------------------------------
# The top has no register on aux_clk, so the input delay of scan_in[8],
# which counts from the mean arrival at the top's registers of its clock,
# counted from an ideal clock, some 530 ps before partition 0's clock pin:
# the whole run of d374ad7 read -447.7 ps of hold in shift at
# scan_in[8] -> u_port_0/scan_in[8]. A scan flop on aux_clk heads the aux
# chain at the top, as the top's own registers head the core_clk chains;
# the clock tree stage balances its clock to the partitions' aux_clk
# registers (hooks/seg_cluster_cts.tcl), and scan_stitch.tcl links it like
# any other top scan flop. In function mode it loads a tie low, and its
# path to partition 0's scan_in[8] stays timed at aux_clk's period.
set aux_head [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] aux_scan_head]
set aux_tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] aux_scan_head_tie]
set aux_low  [odb::dbNet_create $block aux_scan_head_low]
[$aux_tie findITerm L] connect $aux_low
[$aux_head findITerm D] connect $aux_low
[$aux_head findITerm CLK] connect [port_net aux_clk]
[$aux_head findITerm SE] connect [port_net scan_en]
