# ===========================================================================
# floorplan_seg_port.tcl : macros and pins of the port partition
# ===========================================================================

# ---------------------------------------------------------------------------
# macros
# ---------------------------------------------------------------------------
set residue_width  16.72
set residue_height 84.0
set channel_width  [expr {($core_width - 4 * $residue_width) / 2.0}]
set residue_y      [snap [expr {$core_bottom + ($core_height - $residue_height) / 2.0}] 2.16]

# residue row: M0 | channel A | M1 M2 | channel B | M3
set residue_x [list \
    $core_left \
    [expr {$core_left + $residue_width + $channel_width}] \
    [expr {$core_left + 2 * $residue_width + $channel_width}] \
    [expr {$core_right - $residue_width}]]
foreach {name orientation} $macro_residue x $residue_x {
    put_macro [find_macro $name] $x $residue_y $orientation
}

# context store: west edge, centred in the south band
lassign $macro_context name orientation
set context_y [snap [expr {$core_bottom + ($residue_y - $core_bottom - 42.0) / 2.0}] 2.16]
put_macro [find_macro $name] $core_left $context_y $orientation

# cell buffer: one pair over each channel, pins facing outwards
set slice_width    8.36
set slice_y        [snap [expr {$residue_y + $residue_height + $cell_buffer_gap}] 0.048]
set channel_a      [expr {$core_left + $residue_width}]
set channel_b      [expr {$core_left + 3 * $residue_width + $channel_width}]
set slice_x [list \
    $channel_a \
    [expr {$channel_a + $channel_width - $slice_width}] \
    $channel_b \
    [expr {$channel_b + $channel_width - $slice_width}]]
foreach {name orientation} $macro_cell_buffer x $slice_x {
    put_macro [find_macro $name] $x $slice_y $orientation
}

# ---------------------------------------------------------------------------
# pins
# ---------------------------------------------------------------------------
# clocks and resets at the north centre
set centre [snap [expr {$die_right / 2.0}] 0.048]
set index  0
foreach pin {core_rst_n core_clk aux_clk aux_rst_n} {
    edge_pin $pin $pin_layer_vertical [expr {0.012 + $centre + ($index - 1.5) * 0.96}] $die_top
    incr index
}

# scan chains k run from south to north, in from the west, out at the east
set chains [expr {$scan_chains_core + $scan_chains_aux}]
for {set k 0} {$k < $chains} {incr k} {
    set y [expr {0.012 + [snap [expr {$core_bottom + ($k + 0.5) * $core_height / $chains}] 0.048]}]
    edge_pin "scan_in\[$k\]"  $pin_layer_horizontal 0 $y
    edge_pin "scan_out\[$k\]" $pin_layer_horizontal $die_right $y
}

# receive side: tag port and header at the west, under the context store,
# then the payload across the rest of the edge
set south [concat \
    [bus rx_tag_context 64] [bus rx_tag_id 8] rx_tag_valid rx_tag_ready \
    [bus rx_hdr 128] rx_valid rx_sop rx_eop \
    rx_cr_ph rx_cr_pd rx_cr_nph rx_cr_npd rx_cr_cplh rx_cr_cpld \
    [bus rx_data 256]]
spread_pins $south $pin_layer_vertical 0 $core_left $core_right

# cell side: payload halves at either end, header and configuration in the
# middle around the clocks
set north_west [bus cell_data 128]
set north_mid  [concat [bus cell_hdr 64] cell_valid cell_pending cell_ready \
    [bus port_id 3] scan_en test_mode]
set north_cfg  [concat cfg_valid cfg_write [bus cfg_addr 12] [bus cfg_wdata 64] cfg_rvalid [bus cfg_rdata 64]]
set north_east [bus cell_data 256 128]
set middle_west [expr {$core_left + 0.3 * $core_width}]
set middle_east [expr {$core_left + 0.7 * $core_width}]
spread_pins $north_west $pin_layer_vertical $die_top $core_left $middle_west
spread_pins $north_mid  $pin_layer_vertical $die_top $middle_west [expr {$centre - 2.4}]
spread_pins $north_cfg  $pin_layer_vertical $die_top [expr {$centre + 2.4}] $middle_east
spread_pins $north_east $pin_layer_vertical $die_top $middle_east $core_right
