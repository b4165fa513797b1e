# ===========================================================================
# seg_port_common.sdc : seg_port constraints shared by both modes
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

# The top taps both clock pins from its tree, buffers the receive side in
# its south strip and drives the north ports from its band. A session that
# writes the top's timing views sets writing_views and leaves the drivers
# out, because write_timing_model adds the clock driver's delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk aux_clk}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_rst_n aux_rst_n}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports port_id*]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rx_data* rx_hdr* rx_valid rx_sop rx_eop}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rx_tag_valid rx_tag_id* rx_tag_context*}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports cell_ready]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_in*]
}

set_load 3 [get_ports {rx_cr_* rx_tag_ready}]
set_load 5 [get_ports {cell_data* cell_hdr* cell_valid cell_pending}]
set_load 5 [get_ports {cfg_rvalid cfg_rdata*}]
set_load 3 [get_ports scan_out*]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The fakeram views exist only at the typical corner, so their own delays
# take 10% each way instead of 5%.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set aux_outside  [at_mean_arrival aux_clk]

# Receive and tag context, south edge
set receive_inputs  [get_ports {rx_data* rx_hdr* rx_valid rx_sop rx_eop rx_tag_valid rx_tag_id* rx_tag_context*}]
set receive_outputs [get_ports {rx_cr_* rx_tag_ready}]
set_input_delay  {*}$core_outside -max 400 $receive_inputs
set_input_delay  {*}$core_outside -min   0 $receive_inputs

# The top reaches rx_valid, rx_sop and rx_tag_valid over about 1 ns of
# uncommon clock path, where its OCV takes about 100 ps at SS and 65 ps at FF.
# These three get a tighter internal budget, so that placement repair
# shortens the paths behind them and leaves the top room for hold delay.
# Each reaches its first register through at most one gate: rx_tag_valid
# is registered (with rx_tag_ready) before the tag queue's write select.
set_input_delay  {*}$core_outside -max 600 [get_ports {rx_valid rx_sop rx_tag_valid}]
set_output_delay {*}$core_outside -max 400 $receive_outputs
set_output_delay {*}$core_outside -min   0 $receive_outputs

# Cell port, north edge
set cell_outputs [get_ports {cell_data* cell_hdr* cell_valid cell_pending}]
set_input_delay  {*}$core_outside -max 500 [get_ports cell_ready]
set_input_delay  {*}$core_outside -min   0 [get_ports cell_ready]
set_output_delay {*}$core_outside -max 650 $cell_outputs
set_output_delay {*}$core_outside -min   0 $cell_outputs

# Configuration bus, north edge
set config_inputs  [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set config_outputs [get_ports {cfg_rvalid cfg_rdata*}]
set_input_delay  {*}$core_outside -max 500 $config_inputs
set_input_delay  {*}$core_outside -min   0 $config_inputs
set_output_delay {*}$core_outside -max 500 $config_outputs
set_output_delay {*}$core_outside -min   0 $config_outputs

# Scan chains, west to east: bits 7 to 0 are core_clk chains, bit 8 the aux_clk chain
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
# Asynchronous inputs
# ===========================================================================

set async_bound 889

# Both resets assert asynchronously but are released in step with their own
# clock at the cluster's pins, so that every synchronizer of a domain leaves
# reset at the same edge. The release is timed as a synchronous input, which
# gives recovery and removal checks at the synchronizers. The top's reset
# wiring takes up to 650 ps of the core period.
set_input_delay {*}$core_outside -max 650 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min   0 [get_ports core_rst_n]
set_input_delay {*}$aux_outside  -max 650 [get_ports aux_rst_n]
set_input_delay {*}$aux_outside  -min   0 [get_ports aux_rst_n]

# port_id is tied to the partition number at the top and never changes
# while the clocks run. Keep a loose bound and no hold check.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports port_id*]
set_false_path -hold -from [get_ports port_id*]

# ===========================================================================
# Clock crossings
# ===========================================================================

# core_clk and aux_clk are asynchronous. The idle control passes four levels
# through two-flop synchronizers and IDLE_LIMIT as a word that stays still
# from its toggle until the acknowledge returns. Bound every crossing to one
# core period, so that a level reaches its first stage within one cycle and
# the word's bits land together, and drop the meaningless hold check.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks core_clk] -to [get_clocks aux_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks aux_clk]
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks aux_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks aux_clk] -to [get_clocks core_clk]
