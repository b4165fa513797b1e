# ===========================================================================
# seg_cluster.tcl : flow settings of the cluster top
# ===========================================================================

# ---------------------------------------------------------------------------
# synthesis
# ---------------------------------------------------------------------------
set synth_top             seg_cluster
set synth_parameters      {}
set synth_blackboxes      {seg_port}
set synth_vt              {L}
set synth_clockgate_min   4
set synth_clockgate_exclude {}
set synth_period_ps       889
set abstract_blocks       {seg_port}

# ---------------------------------------------------------------------------
# floorplan
# ---------------------------------------------------------------------------
# Six partitions of 133.056 x 250.56 um stand in a row with 11.664 um
# channels (27 sites, under the 12 um limit), over an 8.64 um strip for the
# receive buffers and under a 90.72 um band for the crossbar. Every size is
# a multiple of 0.432 um in x and 2.16 um in y, so partition pins land on
# the top's tracks. The west margin of 11.664 um and the east margin of
# 11.232 um hold rows for the buffers on the links to the chain pins of the
# outer partitions, which face those edges.
set partition_count       6
set partition_width       133.056
set partition_height      250.56
set partition_channel     11.664
set side_margin           11.664
set receive_strip         8.64
set crossbar_band         90.72
set core_width            879.552
set core_height           349.92
set core_margin           2.16
set macro_halo            1.0
set tap_distance          25
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set scan_chains_core      8
set scan_chains_aux       1
set macro_partitions      {u_port_0 R0 u_port_1 R0 u_port_2 R0 u_port_3 R0 u_port_4 R0 u_port_5 R0}

# ---------------------------------------------------------------------------
# power grid
# ---------------------------------------------------------------------------
set pdn_pin_layer         M7
set pdn_strap_pitch       5.4
set pdn_top_layers        {M7}
set pdn_top_pitch         10.8

# ---------------------------------------------------------------------------
# placement
# ---------------------------------------------------------------------------
# The top's chain segment runs ahead of the partitions: its tail feeds
# partition 0, and partition 5 returns to the chain outputs.
set route_layers          {M2 M7}
set clock_layers          {M4 M7}
# The first detailed route of the top stalled at 4,782 violations after
# three passes (100 minutes), 3,168 of them M2 end-of-line keep-outs, in
# seven blobs where the placer had packed the crossbar's AO221 trees to the
# target density while the band stood nearly empty (the top's own cells take
# about 3% of the free area). A lower target spreads them over more tracks.
set place_density         0.30
set place_routability     0
set setup_margin_ps       0
set place_repair_rounds   2
set scan_segment_tail     {u_port_0 scan_in}
set scan_segment_return   {u_port_5 scan_out}

# ---------------------------------------------------------------------------
# clock tree
# ---------------------------------------------------------------------------
# The top has no SRAM and no unit gates. core_clk runs on a repeated trunk
# of BUFx16f, at most 100 um apart, from the west port to a centre buffer,
# one buffer for each half and one for each of six columns, a partition
# wide; each column drives its partition's clock tap and a buffer each for
# the band's gates and registers above it, below which the tree builder
# builds. The taps are delayed to the latest, and the band's branches to
# the partitions' registers, whose insertion the views carry. Leaf gates
# drive their registers directly, as in the partition. aux_clk, which
# reaches only the partitions, gets a trunk of the same shape: the tree
# builder's own spread its six clock pins over 244 ps at SS in a trial.
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer       BUFx12_ASAP7_75t_L
set cts_cluster_size      20
set cts_cluster_diameter  40
set cts_early_masters     {}
set cts_macro_lead_ps     0
set cts_lead_tolerance_ps 8
set cts_macro_buffer      BUFx8_ASAP7_75t_L
set cts_trim_buffer       BUFx4_ASAP7_75t_L
set cts_macro_trim_limit  8
set cts_gate_split        24
set cts_gate_sinks        24
set cts_unit_gate_cell    ICGx4_ASAP7_75t_L
set cts_leaf_gate_cell    ICGx4_ASAP7_75t_L
set cts_strong_gate_cell  ICGx5_ASAP7_75t_L
set cts_leaf_gate_slew_ps 60
set cts_sink_slew_ps      60
set cts_driver_sizes      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_split_buffer      BUFx12_ASAP7_75t_L
set cts_enable_buffer     BUFx4_ASAP7_75t_L
set cts_trunk_clock       core_clk
set cts_trunk_buffer      BUFx16f_ASAP7_75t_L
set cts_trunk_columns     6
set cts_trunk_repeat_um   100
set cts_trunk_other_clocks {aux_clk}
set cts_other_clocks      {}
set cts_balance_buffer    BUFx2_ASAP7_75t_L
set cts_balance_step_ps   22
set cts_balance_levels    {2 2}
set cts_block_clock       core_clk
set cts_block_tap_buffer  BUFx12_ASAP7_75t_L
set cts_chain_min_length  8
set cts_setup_margin_ps   10
set cts_hold_margin_ps    0
# Receive inputs run straight to the partitions and miss hold by about
# 40 ps after the tree; each gets a chain of HB4xp67 (about 28 ps at FF and
# 55 ps at SS each, the kit's hold buffer, which the repairs otherwise
# leave alone). Every other endpoint under the margin then gets one at its
# own pin, in place of the resizer's hold repair.
set cts_port_hold_cell          HB4xp67_ASAP7_75t_L
set cts_endpoint_hold_cell      HB4xp67_ASAP7_75t_L
set cts_hold_driver_cell        BUFx4_ASAP7_75t_L
set cts_port_hold_step_fast_ps  28
set cts_port_hold_step_slow_ps  55
set cts_hold_buffer_pct   40
set cts_repair_passes     20

# ---------------------------------------------------------------------------
# global route
# ---------------------------------------------------------------------------
# M2 and M3 keep more of their tracks for pin access, as in the partition,
# where the same adjustments made its detailed route converge.
set grt_layer_adjustments  {M2 0.45 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set grt_region_adjustments {}
set grt_setup_margin_ps    5
# The crossbar's wires run up to 700 um, and the plain route left them on
# M2 to M4 (46 to 20 ohm/um): a partition's cell data took 673 ps to cross
# the band. Layer assignment by resistance put critical nets on M6 and M7
# and took the worst estimate from -349.1 to -55.8 ps on the same clock
# tree database, for 11 minutes a route against one.
set grt_resistance_aware   1
set grt_setup_repair       1
# The resizer's hold repair is too slow here (see the clock tree section),
# so endpoints under the margin on the routed estimate get chains of the
# kit's smallest hold buffer (about 10 ps at FF and 18 ps at SS) at their
# own pins, as at the clock tree stage.
set grt_hold_repair        0
set grt_hold_margin_ps     5
# SI links between band registers lost 7.5 ps of hold from the global
# route estimate to the routed and extracted ECO database of 0c4f247
# (fab2_hdr[24] to gen_slice[8].u_slice.clear[4]/SI, -7.0 ps at FF), so
# the scan input chains (hook) count from 20 ps.
set grt_si_hold_margin_ps  20
set grt_hold_cell          HB1xp67_ASAP7_75t_L
set grt_hold_driver_cell   BUFx4_ASAP7_75t_L
set grt_hold_step_fast_ps  10
# A chained HB1xp67 takes 26.6 to 38.7 ps at SS with its wire, so the
# chains' setup cap counts 30 ps a cell.
set grt_hold_step_slow_ps  30
set grt_hold_buffer_pct    40
set grt_repair_passes      5
# The whole run of the layout of c8736a5 read 19 pins over the 320 ps slew
# limit at SS after extraction (worst 386.7 ps at a band repeater's input),
# where the repair had kept the default 10% of margin on the estimate. The
# partition's repair keeps 25% for the same reason.
set grt_slew_margin_pct    25

# ---------------------------------------------------------------------------
# detailed route
# ---------------------------------------------------------------------------
# Two routes of the top have stalled in M2 end-of-line keep-outs: 15,649,
# 5,120 and 4,782 violations after three passes in 100 minutes, and 18,657
# after the first pass of the spread placement. Four passes end the stage
# with a routed database, whatever it still holds, in about an hour and a
# half; sign-off's DRC then counts what is left. The route of c8736a5
# then went 18,657 -> 4,775 -> 4,261 -> 291 -> 6 in five passes (about 100
# minutes on ten threads): the plateau was the router's early passes, and
# the fourth and fifth converged, so later passes are let run to clear the
# last few.
set drt_end_iteration      20

# ---------------------------------------------------------------------------
# finish
# ---------------------------------------------------------------------------
# The filler placer takes only fillers of a gap's own threshold implant, and
# stopped at the first SLVT cell with the LVT fillers alone (DPL-0050).
set fill_cells             {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# eco
# ---------------------------------------------------------------------------
# Threshold swaps on the routed database (eco_threshold.tcl), then, as in
# the partition, the repair of what they leave: slew drivers up a size
# ladder, hold chains at endpoints under the margin where setup keeps room
# for them, and a route of the touched nets alone. The layout of d374ad7
# read 22 slew pins over 320 ps at SS (placement buffers, worst 379.6 ps)
# and -21.5 ps of hold at FF on receive pins into the partitions
# (rx3_tag_valid, rx4_data), with no ECO stage run at the top.
set eco_mode               threshold
set eco_threshold_passes   4
set eco_slew_limit_ps      310
set eco_repair             1
set eco_slew_rounds        6
set eco_slew_repeater      BUFx4_ASAP7_75t_L
set eco_slew_ladder        {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    {BUFx4f BUFx6f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set eco_setup_repair       1
set eco_setup_passes       5
# Every wire is routed again from the guides. With only the touched nets
# (about 600 after the slew repair) the router stopped at 60% of its
# first pass with DRT-1231 at a scan flop's SE pin on an untouched net
# (u_cfg_decode.overflow_count[8]), tenth pass.
set eco_reroute            all
set eco_short_rounds       2
set eco_hold_margin_ps     5
set eco_hold_cell          HB1xp67_ASAP7_75t_L
set eco_hold_step_fast_ps  10
set eco_hold_step_slow_ps  30
set eco_chain_setup_margin_ps 20
set eco_setup_margin_ps    5
set eco_hold_driver_cell   BUFx4_ASAP7_75t_L
# ---------------------------------------------------------------------------
# close
# ---------------------------------------------------------------------------
# A closing round on the ECO's database (close.tcl). The ECO of the layout
# of 14b6460 ended at -22.9 ps of setup (u_port_5 to fab3_data[44], a
# crossbar path 600 um long, on SLVT repeaters that the threshold swaps
# could not speed), -1.4 ps of hold (u_cfg_decode) and, read on its own
# final parasitics, two load pins at 330.9 and 329.1 ps against the 320 ps
# limit, which it had judged before its route: a BUFx4 slew repeater and a
# partition input. Sizing alone took the setup miss to -11.1 ps on those
# parasitics. The band's output registers at the ends of such paths keep
# 148 to 240 ps of setup to their output ports and 62 to 96 ps of hold at
# their data pins, so the rest is taken by a later clock at the register,
# in BUFx2 steps of about 17 ps at SS and 9 ps at FF, within 40 ps of the
# port registers' mean arrival (sign-off's rule: 5% of the period, 44.45
# ps). Slew is judged at 305 ps, under the limit by the 15 ps that the
# route of a resized driver's pins may add.
set close_setup_margin_ps  8
set close_slew_limit_ps    305
set close_skew_cell        BUFx2_ASAP7_75t_L
set close_skew_cells       3
set close_port_offset_ps   40
