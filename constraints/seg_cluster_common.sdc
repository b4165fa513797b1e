# ===========================================================================
# seg_cluster_common.sdc : seg_cluster constraints shared by both modes
# ===========================================================================

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name aux_clk  -period $aux_period  [get_ports aux_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ===========================================================================
# Test controls
# ===========================================================================

# Hold scan_en and test_mode at the mode's values, so that func times the
# functional paths with closed clock gates and shift times only the chains.
# The flow passes an empty value to leave a pin free for hold repair.
if {$scan_enable ne ""} {
    set_case_analysis $scan_enable [get_ports scan_en]
}
if {$test_enable ne ""} {
    set_case_analysis $test_enable [get_ports test_mode]
}

# ===========================================================================
# Drivers and loads
# ===========================================================================

# PCIe controllers abut the south edge, fabric planes drive long repeated
# wires to the north edge, and the chip's own tree drives the clocks. A
# session that writes the cluster's timing views sets writing_views and
# leaves the drivers out, because write_timing_model adds the clock
# driver's delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk aux_clk}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_rst_n aux_rst_n}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rx*_data* rx*_hdr* rx*_valid rx*_sop rx*_eop rx*_tag_valid rx*_tag_id* rx*_tag_context*}]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports fab*_credit]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports cfg_rx_*]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode scan_in*}]
}

set_load  3 [get_ports {rx*_cr_* rx*_tag_ready}]
set_load 10 [get_ports {fab*_data* fab*_hdr* fab*_valid fab*_sop}]
set_load 10 [get_ports cfg_tx_*]
set_load  5 [get_ports scan_out*]

# The partitions' views carry no transition limit on their input pins, so
# the resizer left 212 partition pins over 320 ps on the placement of
# 0c4f247 (1,090 ps at u_port_5/cfg_addr[1]). The design's own limit puts
# them under repair at every stage.
set_max_transition 320 [current_design]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set aux_outside  [at_mean_arrival aux_clk]

# PCIe receive and tag context, south edge
set receive_inputs  [get_ports {rx*_data* rx*_hdr* rx*_valid rx*_sop rx*_eop rx*_tag_valid rx*_tag_id* rx*_tag_context*}]
set receive_outputs [get_ports {rx*_cr_* rx*_tag_ready}]
set_input_delay  {*}$core_outside -max 360 $receive_inputs
set_input_delay  {*}$core_outside -min   0 $receive_inputs
set_output_delay {*}$core_outside -max 360 $receive_outputs
set_output_delay {*}$core_outside -min   0 $receive_outputs

# Fabric planes, north edge
set fabric_outputs [get_ports {fab*_data* fab*_hdr* fab*_valid fab*_sop}]
set_input_delay  {*}$core_outside -max 445 [get_ports fab*_credit]
set_input_delay  {*}$core_outside -min   0 [get_ports fab*_credit]
set_output_delay {*}$core_outside -max 445 $fabric_outputs
set_output_delay {*}$core_outside -min   0 $fabric_outputs

# Configuration link, north edge
set_input_delay  {*}$core_outside -max 400 [get_ports cfg_rx_*]
set_input_delay  {*}$core_outside -min   0 [get_ports cfg_rx_*]
set_output_delay {*}$core_outside -max 400 [get_ports cfg_tx_*]
set_output_delay {*}$core_outside -min   0 [get_ports cfg_tx_*]

# Scan chains: bits 7 to 0 are core_clk chains, bit 8 the aux_clk chain
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 400 $core_scan_inputs
set_input_delay  {*}$core_outside -min   0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min   0 $core_scan_outputs

set_input_delay  {*}$aux_outside  -max 400 [get_ports {scan_in[8]}]
set_input_delay  {*}$aux_outside  -min   0 [get_ports {scan_in[8]}]
set_output_delay {*}$aux_outside  -max 400 [get_ports {scan_out[8]}]
set_output_delay {*}$aux_outside  -min   0 [get_ports {scan_out[8]}]

# Scan controls, where the flow leaves them free
foreach {pin value} [list scan_en $scan_enable test_mode $test_enable] {
    if {$value eq ""} {
        set_input_delay {*}$core_outside -max 400 [get_ports $pin]
        set_input_delay {*}$core_outside -min   0 [get_ports $pin]
    }
}

# ===========================================================================
# Resets
# ===========================================================================

# Both resets assert asynchronously but are released in step with their own
# clock by the chip's reset controller, so that the top's synchronizer and the
# six partitions' synchronizers all leave reset at the same edge. The release
# is timed as a synchronous input, with recovery and removal checks at the
# synchronizers and at the partitions' reset pins.
set_input_delay {*}$core_outside -max 150 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min   0 [get_ports core_rst_n]
set_input_delay {*}$aux_outside  -max 150 [get_ports aux_rst_n]
set_input_delay {*}$aux_outside  -min   0 [get_ports aux_rst_n]
