# ===========================================================================
# seg_port.tcl : flow settings of the port partition
# ===========================================================================

# ---------------------------------------------------------------------------
# synthesis
# ---------------------------------------------------------------------------
set synth_top             seg_port
set synth_parameters      {}
set synth_blackboxes      {}
set synth_vt              {L}
set synth_clockgate_min   4
set synth_clockgate_exclude {}
set synth_period_ps       889
set abstract_blocks       {}

# ---------------------------------------------------------------------------
# floorplan
# ---------------------------------------------------------------------------
# The frozen RTL gives 7,370 um2 of cells with scan flops beside 7,257 um2
# of macros: 128.736 x 246.24 um holds them at 46%. Both sizes sit on the
# 0.432 and 2.16 um grids that rows, sites and M4 tracks share.
set core_width            128.736
set core_height           246.24
set core_margin           2.16
set macro_halo            1.0
set tap_distance          25
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set scan_chains_core      8
set scan_chains_aux       1

# Macros by instance name: the residue row across the middle as two mirrored
# pairs facing channels A and B, the context store at the west edge of the
# south band facing east, and the cell buffer in pairs over the two channels
# with their pins facing out of the channel.
set macro_residue         {u_residue_0 MY u_residue_1 R0 u_residue_2 MY u_residue_3 R0}
set macro_context         {u_context MY}
set macro_cell_buffer     {u_slice_0 R0 u_slice_1 MY u_slice_2 R0 u_slice_3 MY}
set cell_buffer_gap       4.32

# ---------------------------------------------------------------------------
# power grid
# ---------------------------------------------------------------------------
set pdn_pin_layer         M6
# The whole run of the layout of 2a01036 read 1.0109% of VSS drop against
# the partition's 1.0% share. A pitch of 4.32 um on M5 and M6 left 3
# overflows on M5 at the first global route and setup at -82.8 ps after
# repair, against -20.3 ps at 5.4 um on the same placement. On the
# placement, M5 at 4.32 um alone halves the VSS drop (3.42 to 1.79 mV)
# and M6 at 4.32 um gains 2% (make seg_port-ir-study, record *Eighth
# pass*, sections 2 and 3), so M5 takes the closer pitch and M6, whose
# straps are wider and block more of the routing, stays at 5.4 um.
set pdn_strap_pitch       5.4
set pdn_m5_pitch          4.32
set pdn_top_layers        {}
set pdn_top_pitch         0

# ---------------------------------------------------------------------------
# placement
# ---------------------------------------------------------------------------
set route_layers          {M2 M6}
set clock_layers          {M4 M6}
set place_density         0.62
set place_routability     0
# Setup repair aims 15 ps past zero, because it otherwise stops on the
# first endpoints that close and leaves their neighbours short.
set setup_margin_ps       15
# The receive window change left the partition's first repair at -51.7 ps
# (72 FIFO destination bits behind the address-map decode), and one more
# repair on the same placement reached +1.2 ps.
set place_repair_rounds   2
# The address windows' 904 registers are seeded in the south band, in one
# strip for each window, just under the residue row. Left by the
# configuration port at the north edge, they drew the window compare
# there, and the receive change's first global route read -37.6 ps on
# held_hdr -> decode -> FIFO destination bits, with 150 um of wire north
# and 190 um back. The windows take the free-running clock (rtl), so the
# configuration unit's gate clocks only registers by the port: its
# request, read data, counter and idle limit registers are seeded there,
# where they were placed before the change. With the windows on that gate,
# its tree ran from the north edge to the south band, which put the
# request registers 110 ps after the clock's mean and left cfg_valid
# -139.0 ps short of the gate's enable at global route.
set window_groups {}
for {set window 0} {$window < 8} {incr window} {
    set names {}
    foreach {field width} {window_base 52 window_limit 52 window_dest 8 window_enable 1} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names [format {u_cfg_regs.%s\[%d\]$_DFFE_PP_} $field [expr {$window * $width + $bit}]]
        }
    }
    lappend window_groups $names
}
set port_groups [list \
    {glob:u_cfg_regs.request*} \
    {glob:cfg_rdata*} \
    {glob:cfg_rvalid* glob:idle_limit*} \
    {glob:u_cfg_regs.count*}]

# The unit clock gates go where the clock trunk expects them: five by the
# clock port at the north edge and the ingress gate at the top of the
# south band's logic, as global placement put them before the seeds.
set place_seed_cells {
    u_gate_cfg_regs.u_icg        57.2 222.2
    u_gate_issue.u_icg           53.9 210.9
    u_gate_order_queues.u_icg    53.8 206.8
    u_gate_header_table.u_icg    53.6 202.0
    u_gate_cell_buffer.u_icg     53.9 200.1
    u_gate_ingress.u_icg         54.2 169.8
}
set place_seeds [list \
    {21.0 66.0 113.0 82.5} 2 $window_groups \
    {56.0 228.0 96.0 248.0} 3 $port_groups]

# ---------------------------------------------------------------------------
# clock tree
# ---------------------------------------------------------------------------
# The clock port feeds an own trunk to the unit gates, and the tree builder
# builds only below them. Synthesised gates with more than 24 registers are
# copied, one copy per group of 24 nearby registers, and every gate below
# a unit drives its registers directly. A unit gate with more than 150
# sinks is copied too, which splits the ingress gate in four. A leaf gate
# whose output slew passes 60 ps at SS is swapped for ICGx5. ICGx8DC would
# be faster, but its enable setup reached 100 ps at the slew of a shared
# enable. The SRAMs hang on copies of their unit gates at the trunk taps,
# trimmed towards a lead of 50 ps over the registers that drive them,
# which the macros' 50 ps input hold needs. A trim buffer moves the lead
# by 40 to 50 ps, so leads up to 95 ps are kept. A tree buffer that drives
# a clock sink above 60 ps of slew at SS is swapped for the next size.
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer       BUFx12_ASAP7_75t_L
set cts_cluster_size      20
set cts_cluster_diameter  40
set cts_early_masters     {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set cts_macro_lead_ps     50
set cts_lead_tolerance_ps 45
set cts_macro_buffer      BUFx8_ASAP7_75t_L
set cts_trim_buffer       BUFx4_ASAP7_75t_L
set cts_macro_trim_limit  8
set cts_gate_split        24
set cts_gate_sinks        24
set cts_unit_gate_cell    ICGx4_ASAP7_75t_L
set cts_unit_gate_sinks   150
set cts_sram_gate_cell    ICGx4_ASAP7_75t_L
set cts_sram_driver       BUFx16f_ASAP7_75t_L
set cts_leaf_gate_cell    ICGx4_ASAP7_75t_L
set cts_strong_gate_cell  ICGx5_ASAP7_75t_L
set cts_leaf_gate_slew_ps 60
set cts_sink_slew_ps      60
set cts_driver_sizes      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_split_buffer      BUFx12_ASAP7_75t_L
set cts_enable_buffer     BUFx4_ASAP7_75t_L
set cts_trunk_clock       core_clk
set cts_trunk_buffer      BUFx16f_ASAP7_75t_L
set cts_other_clocks      {aux_clk}
set cts_balance_buffer    BUFx2_ASAP7_75t_L
set cts_balance_step_ps   22
set cts_balance_levels    {2 2}
set cts_balance_percentile 0.5
set cts_setup_margin_ps   15
# Hold is repaired here with 10 ps of margin, and scan inputs with 15 ps
# more, by chains of HB4xp67 (about 28 ps a cell at FF), against the
# 34.6 ps that the routed tree took from them in the whole sign-off run of
# fc00acf.
set cts_hold_margin_ps    10
set cts_scan_hold_extra_ps 15
set cts_scan_hold_cell    HB4xp67_ASAP7_75t_L
set cts_scan_hold_step_ps 28
set cts_hold_buffer_pct   40
set cts_repair_passes     20

# ---------------------------------------------------------------------------
# global route
# ---------------------------------------------------------------------------
# The first detailed route of the partition (0.25 on every layer) had not
# finished its first pass after 41 minutes, with about 11,000 violations.
# M2 and M3, which carry the pin access of ASAP7's M1 pins, keep more of
# their tracks free for it here, so that fewer through routes crowd it.
set grt_layer_adjustments  {M2 0.45 M3 0.3 M4 0.25 M5 0.25 M6 0.25}
set grt_region_adjustments {}
set grt_setup_margin_ps    10
# With the clock tree stage's repair on placement parasitics alone, the
# whole sign-off run of fc00acf ended at -73.5 ps of setup (301 endpoints)
# and -34.6 ps of hold at FF (834 endpoints, most at scan inputs). Setup is
# repaired here on the global route's parasitics: five passes took the
# estimate from -80.8 to -62.4 ps in about five minutes. Hold repair here,
# with a margin of 15 ps, found 10,691 endpoints and made no step in five
# minutes, so hold takes its margin at the clock tree stage instead, with
# more at the scan inputs.
set grt_setup_repair       1
set grt_hold_repair        0
# The partition routes on M2 to M6 only. Layer assignment by resistance
# took the routed estimate of the clock tree database of c2c904d from
# -89.8 to -38.9 ps before repair (the worst path's last net, 8 loads on
# M2/M3, had 197 ps of slew), and the repair from -76.6 to -12.8 ps.
set grt_resistance_aware   1
# What the routed estimate leaves under 10 ps of hold gets chains of the
# kit's smallest hold buffer at its own pin, as at the top, in two rounds:
# after one, the residue SRAMs' write data still read -5.5 ps on the
# second route. The whole run of c2c904d read -11.2 ps at FF there.
set grt_hold_margin_ps     10
set grt_hold_cell          HB1xp67_ASAP7_75t_L
set grt_hold_driver_cell   BUFx4_ASAP7_75t_L
set grt_hold_step_fast_ps  10
# A chained HB1xp67 takes 26.6 to 38.7 ps at SS with its wire, so the
# chains' setup cap counts 30 ps a cell.
set grt_hold_step_slow_ps  30
set grt_hold_rounds        2
# The residue stores' write data read -6.6 ps at FF in the whole run of
# the layout of 2a01036 (15 endpoints, u_residue_2/wd_in) where this
# stage's estimate had closed at +2.3 ps: the macros need 50 ps of hold.
# Their pins keep 12 ps more here. Chained at wd_in, the extra margin took
# this stage's setup from -16.5 to -48.4 ps (ninth pass), since the tag
# decode's long path ends through the same gate as the data register's
# short one; the chains now go on the hold path, off the long one
# (hold_procs.tcl).
set grt_pin_hold_extra     {*.u_residue_?.u_macro/wd_in* 12}
set grt_hold_buffer_pct    40
# Four data pins reached 419 ps of slew at SS after extraction, over the
# 320 ps limit, where the repair had kept 10% of margin on the estimate.
# In the whole runs of c2c904d, 15 loads of one net of 106 behind a BUFx24
# reached 330.5 ps at FF (308.5 at SS) while the estimate passed, so the
# repair also splits nets of more than 64 loads.
set grt_slew_margin_pct    25
set grt_max_fanout         64
set grt_repair_passes      5

# ---------------------------------------------------------------------------
# detailed route
# ---------------------------------------------------------------------------
# The router's passes are capped so that a run that does not converge still
# ends with a routed database, whose remaining violations sign-off's DRC
# then counts.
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
# Setup repair and hold chains on the routed database, from extracted
# slack; the finish stage reads its result. The global route of 1853c9a
# left -35.0 ps of setup (estimate) on residue SRAM write data behind a
# chain of two HB1xp67 and a BUFx4 (38.7, 26.6 and 36.2 ps at SS, where the
# chain's sizing assumed 18 ps a cell), whose logic ahead, a BUFx6f with
# 39 loads and an AO21 at 78.9 ps, the repair at global route had not
# reached again once the chains were in. The repair here holds the chains
# as they are. HB1xp67 takes about 10 ps at FF and 18 ps at SS at a light
# load.
# The stage swaps threshold voltage alone (eco_threshold.tcl). The other
# mode, sizing with hold chains and a reroute, failed sign-off's DRC on
# stacked V1-V2 vias without an M2 end-cap; the cause was the extraction in
# the stage's own session (eco_extract.tcl), and that mode has not been run
# since.
set eco_mode               threshold
# The swaps left 7 slew pins at SS and 15 endpoints under the hold margin
# at FF in the whole run of the layout of 2a01036 (residue store write
# data, -6.6 ps), so what they leave goes on to the repair: slew drivers a
# size up, hold chains at the endpoints, and a reroute of the touched nets
# alone, with the extraction kept out of the stage's session.
set eco_repair             1
# Three rounds took four BUFx2 drivers to BUFx5 and left 3 nets over the
# aim in the eighth pass, each round still gaining; six rounds reach BUFx10.
set eco_slew_rounds        6
# What the ladder leaves is held by its wire: the net of place5361, BUFx12
# at the ladder's end, read 490 ps at its loads 118 um south at every
# corner in the ninth pass's whole run. It takes a repeater halfway.
set eco_slew_repeater      BUFx4_ASAP7_75t_L
set eco_slew_ladder        {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    {BUFx4f BUFx6f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set eco_threshold_passes   4
set eco_slew_limit_ps      310
set eco_setup_repair       1
set eco_setup_passes       5
# Every wire is routed again from the guides (see eco.tcl), as at the top.
# With the touched nets alone, the 693 hold cells of the layout of 14b6460
# left 43 violations (EOL keep-out and shorts on M2 and M3, in the channel
# west of residue 1) after both short rounds.
set eco_reroute            all
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone,
# so the block keeps 8 ps.
set eco_hold_margin_ps     8
set eco_hold_cell          HB1xp67_ASAP7_75t_L
set eco_hold_step_fast_ps  10
# The repair of the eighth pass chained 94 endpoints with 185 cells and
# took setup from +6.8 to -15.2 ps: at SS a chained HB1xp67 takes 26.6 to
# 38.7 ps with its wire, not 18. A chain now counts 30 ps a cell at SS
# and keeps 20 ps of setup after it.
set eco_hold_step_slow_ps  30
set eco_chain_setup_margin_ps 20
set eco_setup_margin_ps    5
# The same repair left two M2 shorts between chain nets and neighbours
# whose wires were held; up to two rounds route the nets that the router
# names again.
set eco_short_rounds       2
set eco_hold_driver_cell   BUFx4_ASAP7_75t_L
