.. ===========================================================================
.. 2026-12-20_clock_tree_global_route.rst : first clock tree and global route
.. ===========================================================================

======================================
First clock tree and global route runs
======================================

These runs built the first clock tree of ``seg_port`` and made a first
global route of ``seg_cluster``, with trial stage scripts that are being
reworked after what the runs showed and are not part of this revision. The partition was the placement of
01:31, at ``DESCRIPTOR_DEPTH`` 2 (the RTL default, with no parameter
given to synthesis), with 49,819 cells, 12,107 flops, 75 clock gates and
46.4% utilization. Its placement had 5.5 ps of setup slack at SS and -8.0
ps of hold at FF. Slack is at SS with 5% OCV and hold at FF. The
parasitics are estimated from the placement, and the SRAM figures rest on
the kit's typical-only views, so all of them are estimates.

1 Clock tree of seg_port
========================

The SRAM clock pins were taken off before ``clock_tree_synthesis``, with
the clock on M5 (``set_wire_rc -clock -layer M5``) and a tree of BUFx4,
BUFx8 and BUFx12. The tree builder made 82 nets, two to four levels deep
below each clock gate, and then balanced the gated branches::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 74 delay buffers

The mean arrival at the registers came out between 446 and 469 ps at SS.
The gate at the head of each branch clocks at about 342 ps (the
``u_gate_cell_buffer.u_icg/CLK`` pin), so the balancing buffers ahead of
the gates hold most of the insertion delay.

2 SRAM clock lead
=================

Each SRAM was hung back on a net of its own gated tree through a buffer
of its own, with the net chosen for an arrival 50 ps ahead of the
registers that drive the macro. The lead came out negative, with every
SRAM but one clocked after its registers::

    macro lead u_cell_buffer.u_slice_3.u_macro            registers  466.4 ps  lead -78.6 ps
    macro lead u_ingress.u_cpl_engine.u_residue_3.u_macro registers  446.5 ps  lead -83.2 ps

The cause is the gating. Every SRAM shares its clock gate with the
registers that drive it (``clk_ingress`` and ``clk_cell_buffer``), and
after balancing no net below the gate is more than a few tens of ps ahead
of those registers. The only net early enough is the gate's own output,
which an ICGx1 drives over up to 100 um to the macros. An SRAM cannot be
fed from the ungated tree, because it would then run while its gate is
closed.

The fix now in ``cts.tcl`` copies each such gate, with the same enable,
for its SRAMs alone, and feeds the copy from the ungated tree, trying the
three taps whose estimate comes nearest and keeping the best. Tried on a
saved tree of the same run, it moved the nine leads from -83 to +20 ps to
-36 to +29 ps, still short of 50. The wire estimate of 0.3 ps per um is
too low for the spread of the residue row, so the taps it picks are too
late. The full stage has not been run with the copy.

3 Timing after the tree
=======================

With the SDC read again after ``set ::clock_tree_built 1``, so that the
port delays count from the register nearest the mean arrival, the stage
reported before repair::

    after tree: setup -189.3 ps, tns -21120.3 ps, hold -145.4 ps
    [INFO RSZ-0094] Found 501 endpoints with setup violations.

The worst endpoint was the enable of a unit clock gate, not an SRAM
path::

       0* |  ... | -189.289 |   -23755.7 |   -21120.3 |    501 | u_gate_ingress.u_icg/ENA

Each unit gate is clocked at about 342 ps, while the register that makes
its enable is clocked with the leaves at about 460 ps, so the gating check
loses the depth of the subtree below the gate, about 120 ps, against the
ideal clock of placement. The next run should clock the registers that
make the unit gates' enables from a tap above their own leaves, or
shorten the subtrees below the gates with larger clusters. Setup repair
made no step in 12 minutes, since the gate's own cell is barred from
sizing and the enable path is short already, so the run was stopped as
not converging. No hold repair, hold-buffer count or skew report came out
of it.

.. table:: seg_port clock tree runs

   ================================  ========  ==========  =========  =======  ==========
   run                               WNS (ps)  TNS (ps)    hold (ps)  cells    note
   ================================  ========  ==========  =========  =======  ==========
   placement (input)                 +5.5      0           -8.0       49,819   ideal clock
   tree, SRAMs on gated nets         -189.3    -21,120     -145.4     --       stopped in repair
   ================================  ========  ==========  =========  =======  ==========

4 Global route of seg_cluster
=============================

The top was routed globally on its placement of 00:47, without a clock
tree, on M2 to M7 with the platform's adjustment of 0.25 on every layer.
The partitions' abstract blocks M1 to M6 over each partition, so the top
crosses them only on M7. The router did not reach zero overflow in its
first passes and was still in its extra iterations (12 of 50 after seven
minutes on one thread) when this record was written. Its overflow and the
congestion in the crossbar band, which cover the design review's widest
cut, are therefore not yet known.

5 Not run
=========

The top's clock tree was not built, since it waits for partition views
written from the partition's tree. The partition's global route was not
run, since it waits for the tree.
