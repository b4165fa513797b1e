# ===========================================================================
# hooks/seg_cluster_cts.tcl : the top's aux_clk scan head, balanced
# ===========================================================================
# Sourced by cts.tcl after its branch balancing, which balances the top's
# core_clk branches alone. aux_scan_head (floorplan_seg_cluster.tcl) is the
# top's one aux_clk register: its clock is delayed by a chain of balance
# buffers at its clock pin to the mean arrival at the partitions' aux_clk
# registers (their clock pins' arrival plus their views' insertion), so
# that scan_in[8], whose input delay counts from this register's arrival,
# and the link into partition 0 are timed between clocks that agree.
set aux_head [$block findInst aux_scan_head]
if {$aux_head eq "NULL"} {
    error "cts hook: no aux_scan_head in the top"
}
set aux_box [$aux_head getBBox]
set aux_place [list [expr {[$aux_box xMin] / 1000.0}] [expr {[$aux_box yMin] / 1000.0}]]
set aux_buffers 0
foreach pass {1 2 3} {
    estimate_parasitics -placement
    set target_ps  [block_register_mean_ps aux_clk slow]
    set arrival_ps [mean_arrival_ps [get_pins aux_scan_head/CLK] slow]
    if {$target_ps eq "" || $arrival_ps eq ""} {
        error "cts hook: no aux_clk arrival (target '$target_ps', head '$arrival_ps')"
    }
    set count [expr {int(floor(($target_ps - $arrival_ps) / $cts_balance_step_ps + 0.5))}]
    puts [format "aux scan head: %.1f ps against the partitions' aux registers at %.1f ps, %d buffers" \
        $arrival_ps $target_ps [expr {max(0, $count)}]]
    if {$count <= 0} {
        break
    }
    for {set index 0} {$index < $count} {incr index} {
        buffer_loads aux_scan_head_balance_[incr ::balance_serial] $cts_balance_buffer $aux_place \
            [list [$aux_head findITerm CLK]]
        incr aux_buffers
    }
}
puts "aux scan head: $aux_buffers balance buffers"
