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
set pdn_strap_pitch       5.4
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
