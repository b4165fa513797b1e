.. ===========================================================================
.. 2026-12-20_seg_port_clock_tree.rst : seg_port clock tree runs
.. ===========================================================================

=========================
seg_port clock tree runs
=========================

These runs built the clock tree of ``seg_port`` with ``flow/scripts/cts.tcl``
(``make seg_port-cts``, seven threads). The trials of 03:41 to 04:44 used
the placement of 02:15 (49,819 cells, +5.5 ps). The run of 05:47 used the
placement that ``make seg_port-place FLOW_BUILD=build/freeze`` made at 05:46
from commit ``46cc350`` (46,607 cells, -39.7 ps, 118 clock gates), copied
into ``build/seg_port``. Slack is at SS with 5% OCV and parasitics
estimated from the placement, hold is at FF, and every figure is from the
stage's own reports.

1 Cause of the enable misses
============================

The first tree missed by 189.3 ps at ``u_gate_ingress.u_icg/ENA``, as the
trial had. The clock path shows the cause. The unit gate sat two buffers
below the clock port, with the rest of the tree and some of the tree
builder's balancing delay below it, so the gate clocked at 125 ps while
the registers below it clocked at up to 513 ps::

     2    9.0   22.7   47.2   89.9 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     3    5.2   66.3   49.6  176.2 ^ u_gate_ingress.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     ...
    20   17.9   37.6   62.8  511.1 ^ clkbuf_leaf_13__45837_/Y (BUFx8_ASAP7_75t_L)
                38.0    2.2  513.3 ^ u_ingress.u_rx_stage.entry[6][374]$_DFFE_PP_/CLK

``rx_valid`` is budgeted 400 ps from the register nearest the mean arrival
(the one above), so the enable reaches the gate 388 ps later than with an
ideal clock, against 361.8 ps of ideal slack. A gating check loses the
depth of the tree below its gate, and the synthesised gates lost up to
307 ps on enables launched from another unit. Their ideal slack starts at
+72.4 ps (``_83439_``, 22 registers), so no tree that hangs them high can
meet them.

The tree builder's balancing was also coarse. On the second tree the
registers spread from 420.0 to 548.7 ps, and the ingress unit (6,957
registers, median 457.7 ps) ran about 75 ps ahead of every other unit.

2 Changes
=========

The stage now does the following, with the settings in the clock tree
section of ``flow/settings/seg_port.tcl``.

- Every synthesised gate with more than 24 registers is copied, one copy
  for each group of at most 24 nearby registers (596 copies on the
  placement of 02:15, 666 on that of 05:46), and the enables are buffered
  before the tree is built. A gate then sits one or two buffers above its
  registers. The unit gates are sized up to ICGx4, because each drives a
  tree of several hundred sinks.
- After the tree, the unit gates are delayed by buffers at their clock pins
  to the latest unit's mean arrival, and then every gate below a unit to
  the 90th percentile of the gates' means, twice, with BUFx2.
- The SRAMs are hung on the output of their unit gate, through a BUFx8
  beside the gate and one beside each macro, and trimmed with BUFx4 at the
  macro towards a lead of 50 ps.

The gate copies have the same clock, enable and test enable as their
original, so they change no function, and sign-off's equivalence treats
clock gates as enables.

.. table:: Trees on the placement of 02:15, before setup repair

   =========================================  ========  ==========  =========  ========
   tree                                       WNS (ps)  TNS (ps)    hold (ps)  skew (ps)
   =========================================  ========  ==========  =========  ========
   stock, SRAMs on the unit gates             -189.3    -43,011     -95.0      --
   gates copied, enables not buffered         -361.2    -109,832    -126.1     128.7
   gates copied, balanced                     -159.6    -48,980     -87.4      --
   copies in groups of 16, unit gates ICGx4   -190.8    -62,461     -71.4      --
   copies only above 200, 64 registers each   -226.5    -60,118     -136.3     --
   =========================================  ========  ==========  =========  ========

The balancing, tried alone on the second tree's database, took the spread
of the registers' arrivals from 128.7 to 48.9 ps. Smaller groups lost what
they gained, since the enable must then be buffered out to every copy, and
larger ones kept two or three buffer levels below the gate. Setup repair
on the balanced tree (20 passes, 18 minutes on two threads) reached
-90.8 ps and -405.6 ps TNS, with ``u_gate_ingress.u_icg/ENA`` worst. That
enable took ``rx_valid``, and commit ``02908a3`` has since taken the
receive ports off it.

3 Result
========

The stage on the freeze placement took 31 minutes. Its figures, from
``reports/6_cts_figures.txt`` and ``6_cts_clock.txt``, are as follows.

.. table:: seg_port clock tree, placement of 05:46

   ================================  ==============  ===============
   figure                            after the tree  after repair
   ================================  ==============  ===============
   setup WNS at SS (ps)              -243.5          -170.5
   setup TNS at SS (ps)              -112,378        -3,119
   hold WNS at FF (ps)               -85.6           -33.3
   hold TNS (ps)                     --              -3,179
   gate copies                       666             666
   tree and balance buffers          3,434 and 518   3,434 and 518
   hold buffers (BUFx2)              --              5,876
   cells                             --              62,530
   utilization                       --              49.4%
   ================================  ==============  ===============

The hold repair printed ``Inserted 511 hold buffers`` (RSZ-0032), but the
database gained 5,876 BUFx2 over it, so the table counts instances. With a
hold margin of 10 ps the same repair stopped at 11,814 buffers on the
placement of 04:53 (RSZ-0060); the margin is 0 here and 5 ps at global
route.

The insertion delay and skew at the registers, from the stage's own
report (``clock_report.tcl``), are as follows. Every register on a port
path is among them.

.. table:: Clock arrival at the registers

   ==========  ======  =========  =========  ========  ========  ===========  ================
   clock       corner  registers  mean (ps)  min (ps)  max (ps)  skew (ps)    off mean (ps)
   ==========  ======  =========  =========  ========  ========  ===========  ================
   core_clk    SS      12,045     625.2      598.1     673.3     75.1         48.0
   core_clk    FF      12,045     388.4      368.1     417.1     49.0         28.7
   aux_clk     SS      40         126.3      123.9     127.9     4.0          2.4
   aux_clk     FF      40         74.4       73.8      75.0      1.2          0.6
   ==========  ======  =========  =========  ========  ========  ===========  ================

The worst endpoints after repair are not the unit gates any more::

    _75625_/ENA                                    -159.5   from cfg_valid, 500 ps outside
    u_idle_ctrl.hold_count[0]$_DFFE_PP_/D          -153.8
    activity$_DFF_P_/D                             -112.9
    idle$_DFF_P_/D                                 -52.8
    u_gate_cfg_regs.u_icg/ENA                      -23.5
    u_ingress.u_rx_stage.entry[1][45]$_DFFE_PP_/D  -18.3

``cfg_valid`` reaches ``_75625_/ENA`` through 356 ps of logic after its
500 ps budget, and the gate is clocked 118 ps ahead of the register that
the budget counts from.

4 SRAM clock lead
=================

The ingress SRAMs are clocked early enough, since the ingress unit gate
sits about 300 ps above its registers. The cell buffer SRAMs are not. On
the placement of 02:15 their unit gate clocked only 23 registers and one
synthesised gate, so the tree builder hangs it low, and its output reaches
the four macros, through two buffers, level with the registers that write
them.

The leads, from the mean arrival at the registers that drive each macro's
inputs to its clock pins, are as follows.

.. table:: SRAM clock lead

   ==========================================  ============  ============  =============
   macro                                       lead SS (ps)  lead FF (ps)  trim buffers
   ==========================================  ============  ============  =============
   ``u_cell_buffer.u_slice_0.u_macro``         6.4           9.2           0
   ``u_cell_buffer.u_slice_1.u_macro``         9.4           13.3          0
   ``u_cell_buffer.u_slice_2.u_macro``         5.9           8.2           0
   ``u_cell_buffer.u_slice_3.u_macro``         2.8           6.3           0
   ``u_ingress.u_cpl_engine.u_context``        115.5         74.8          3
   ``u_ingress.u_cpl_engine.u_residue_0``      88.0          45.7          2
   ``u_ingress.u_cpl_engine.u_residue_1``      91.3          48.0          2
   ``u_ingress.u_cpl_engine.u_residue_2``      89.6          47.2          2
   ``u_ingress.u_cpl_engine.u_residue_3``      88.1          45.6          2
   ==========================================  ============  ============  =============

The trim is estimated from the first buffer's step and never goes below
the target, so the ingress macros stop 38 to 66 ps above it at SS. The
lead shrinks to about half at FF with the rest of the tree, and there the
ingress macros keep 45.6 to 74.8 ps.

The lead cannot reach 50 ps at the cell buffer without a clock source
earlier than ``u_gate_cell_buffer``. The smallest change is in the RTL: a
``seg_clock_gate`` of its own in ``seg_sram_cell``, with the unit's enable,
fed from ``core_clk`` ahead of the unit gate, which the flow can then tap
50 ps ahead of the registers. Until then the macros' 50 ps input hold
falls to hold repair.

5 Open
======

- Setup is 170.5 ps short after the stage, on port-fed enables and the
  idle control (section 3), which needed a change in the RTL rather than
  in the tree. The frozen RTL makes it (section 6), but its tree still
  misses by 244.8 ps before repair at the enables of gate copies.
- The registers on port paths lie up to 48.0 ps from the mean at SS,
  against sign-off's 5% of the period (44.5 ps).
- Hold is 33.3 ps short after the stage, and 5,876 hold buffers went in
  for 2,964 endpoints. On the tree of 02:15, 1,541 of the 2,328 endpoints
  under 10 ps of hold were scan inputs, 665 data inputs and 107 the cell
  buffer's write data.
- The cell buffer SRAMs are clocked 3 to 9 ps ahead at SS, not 50.
- The trials on the placement of 02:15 and 04:53 are not rerun on the
  freeze placement, and their figures are not comparable with it.

6 Frozen RTL
============

The same stage ran once on the frozen RTL and outline (commit ``2df7954``,
``make seg_port-finish FLOW_BUILD=build/freeze FLOW_THREADS=6``), whose
idle events are registered beside their ports. The misses of section 3
from ``cfg_valid`` and the idle control are gone. The tree itself came out
as before::

    sram u_cell_buffer.u_slice_3.u_macro              lead    2.4 ps  trim buffers 0
    sram u_ingress.u_cpl_engine.u_context.u_macro     lead  113.7 ps  trim buffers 3
    after tree: setup -244.8 ps, tns -73626.5 ps, hold -83.7 ps
       0* | ... | -244.798 |   -33404.2 |   -73626.5 |   1481 | _75763__split_1/ENA

The worst endpoint before repair is now the enable of a copy of a
synthesised gate, whose clock arrives ahead of the registers that launch
its enable. The cell buffer SRAMs led their registers by 2.4 to 8.1 ps and
the ingress SRAMs by 97.5 to 113.7 ps at SS. The run was stopped in setup
repair to free the machine for the routes, so this tree has no repaired
figures, and no route on the frozen RTL has been made.
