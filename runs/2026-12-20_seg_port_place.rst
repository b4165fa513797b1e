.. ===========================================================================
.. 2026-12-20_seg_port_place.rst : seg_port floorplan and placement runs
.. ===========================================================================

================================
seg_port floorplan and placement
================================

These runs took ``seg_port`` from the first floorplan to a placement that
meets setup at the slow corner. All figures are at SS with 5% OCV and the
27 ps setup uncertainty, with ideal clocks before the clock tree. Hold is
at the fast corner and is not repaired before the tree.

1 Outline from the first synthesis
==================================

The planned outline of 116 x 231 um would have been about 60% full. The
first synthesis gave about 6,900 um2 of cells, scan flops add about 900
um2, and the macros take 7,257 um2, so the core was set to 128.736 x
257.04 um (46% with scan flops), on the 0.432 and 2.16 um grids that rows,
sites and M4 tracks share. Utilization at the floorplan was 46.5 to 46.6%.

2 Routability-driven placement
==============================

On a first trial the routability mode of global placement ran 6,673
iterations in 21 minutes without converging. Without it the stage took
1 minute 40 seconds. The setting ``place_routability 0`` was kept; the
congestion is to be judged at global routing instead. That trial ran on a
stand-in netlist with the nine macros and registers, before the RTL
existed, so the figure says nothing about this design's congestion.

3 Setup repair margin
=====================

The first placement of the real RTL missed by 56.5 ps. The worst path ran
from ``u_ingress.u_rx_stage.held_hdr[29]`` through about 27 levels to
``u_ingress.u_rx_stage.entry[*][48]``, the address-window lookup that is
written into the receive FIFO entry. It ended on a BUFx24 driving 30 fF of
wire with a 178 ps slew. Setup repair stopped at the first endpoints that
closed and left their neighbours short, so its target was moved 15 ps past
zero.

.. table:: Setup repair margin

   ==================================  ========  ==========
   run                                 WNS (ps)  TNS (ps)
   ==================================  ========  ==========
   first, global placement             -204.3    -39,304
   first, placement                    -56.5     -3,626
   second, margin 0                    -30.9     -1,540
   same database, margin 15, 1 round   -3.5      -27
   same database, margin 15, 2 rounds  +3.4      0
   third, new RTL, margin 15           +16.1     0
   ==================================  ========  ==========

The third run (``DESCRIPTOR_DEPTH`` 4) reported::

    setup_wns_ps             16.1
    setup_tns_ps             0.0
    hold_wns_ps              -13.0
    cells                    51880
    slvt_pct                 0.4
    utilization_pct          47.3

The window lookup is still the worst path, with 16 ps to spare.

4 Unconnected supplies
======================

The CI check of the placed design reported::

    FAIL 7372 supply pins are unconnected

Buffers added by timing-driven global placement had no supply
connection. ``global_connect`` now follows global placement and
placement, and the check passes.

5 Tie cell fanout
=================

The electrical report of the third run showed the reset synchronizers'
inputs at a 2,770 ps slew against a 320 ps limit, because synthesis
leaves one TIEHI cell for the whole design. ``repair_tie_fanout`` was
added to placement; it has not yet run on the partition.

6 Depth 2, scan controls and ties
=================================

The partition was placed again on the RTL of commit ``6c5a1bd`` at
``DESCRIPTOR_DEPTH`` 2. The flow now leaves ``scan_en`` and ``test_mode``
free with a 400 ps input delay, so that shift paths can get hold repair.
On a scratch build that timed them at the core period, the 12,000 loads of
``scan_en`` steered timing-driven placement::

    global place   WNS -2412.6 ps   TNS -9,629,031 ps

The chains, ``scan_en`` and ``test_mode`` are now kept out of setup repair
in both placement stages, and hold on them is still timed. Sign-off holds
both controls by case analysis in each mode. ``repair_tie_fanout`` inserted
262 TIEHI and 9 TIELO cells and the electrical report is now empty.

.. table:: seg_port at depth 2

   ==============  ========  ==========  =========  ======  =====  ===========
   stage           WNS (ps)  TNS (ps)    hold (ps)  cells   SLVT   utilization
   ==============  ========  ==========  =========  ======  =====  ===========
   global place    -182.4    -14,134     --         --      --     --
   placement       +5.5      0           -8.0       49,819  1.3%   46.4%
   ==============  ========  ==========  =========  ======  =====  ===========

The window lookup (``u_ingress.u_rx_stage.held_hdr[29]`` to
``u_ingress.u_rx_stage.entry[*][43]``, about 27 stages, one header bit
fanning out to 70 loads) is still the worst path, at +5.5 ps. That margin
will not survive the clock tree and routing: the window hit must be
computed a stage earlier. The next paths are ``u_idle_ctrl.hold_count``
(+17.4 ps), ``cell_pending`` out (+18.0 ps) and ``cell_data[249]`` out
(+19.8 ps). The reset release reaches the synchronizers with 179.5 ps to
spare.

The chains hold 1,508 flops (chain 7: 1,509) and the aux chain 38.

7 Not checked
=============

No global route was run, so there is no overflow or congestion figure
yet. Hold is unrepaired (-13 ps before the tree).
