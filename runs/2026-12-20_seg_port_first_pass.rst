.. ===========================================================================
.. 2026-12-20_seg_port_first_pass.rst : seg_port from placement to GDS
.. ===========================================================================

===============================
seg_port first pass to routing
===============================

This run rebuilt ``seg_port`` from the frozen RTL on a new machine, with
``make seg_port-place`` and then ``seg_port-cts``, ``seg_port-global-route``
and ``seg_port-route``, at commit ``083c647`` with the settings of
``2e91c55``. Placement and the tree ran with eight and four threads, and the
detailed route with eight beside two other runs. Slack is at SS with 5%
OCV, hold at FF, with parasitics estimated from the placement or the global
route as each stage states.

1 Placement
===========

The placement came out close to the freeze run (+16.3 ps, 46,771 cells),
as the figures of ``reports/5_place_figures.txt`` show::

    setup_wns_ps             15.6
    setup_tns_ps             0.0
    hold_wns_ps              -11.6
    cells                    46963
    utilization_pct          47.2

2 Clock tree
============

Three trees were built on this placement and stopped before repair, to
see whether the tree builder's own options shorten the insertion delay.

.. table:: Trees on the placement, before repair

   ================================================  ========  ========  =========  =========  =========
   tree builder options                              WNS (ps)  TNS (ps)  hold (ps)  mean (ps)  skew (ps)
   ================================================  ========  ========  =========  =========  =========
   as committed                                      -244.8    -73,627   -83.7      644.4      44.9
   ``-delay_buffer_derate 0``                        -244.8    -73,627   -83.7      --         --
   ``-delay_buffer_derate 0 -no_insertion_delay``    -334.4    -83,103   -304.0     --         --
   ================================================  ========  ========  =========  =========  =========

The derate changed nothing, and without the insertion delay of the gates
the units were no longer balanced, so the stage keeps the committed
options. The worst path shows where the 644 ps go. The unit gates sit
behind six to twenty BUFx12 that the tree builder adds to balance the
units, then behind the stage's own BUFx2 balance chains, and each gate copy
drives a two-level subtree of its own. The copy's clock pin is therefore
60 ps ahead of its registers, and up to 160 ps ahead of registers in the
launching unit::

     2    8.6   20.0   56.4   98.0 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    2.6   12.5   33.4  171.3 ^ delaybuf_103_core_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     1    1.4   10.7   22.7  487.2 ^ u_gate_header_table.u_icg/GCLK (ICGx4_ASAP7_75t_L)
    13   30.3   42.1   46.8  600.4 ^ clkbuf_4_6_0_clk_header_table/Y (BUFx12_ASAP7_75t_L)
     1    1.5   23.2   27.8  628.2 ^ _75758__split_1/GCLK (ICGx1_ASAP7_75t_L)
    10   10.7   20.4   30.6  688.1 ^ clkbuf_1_1__f__75758__split_1_clock/Y (BUFx12_ASAP7_75t_L)

The stage then repaired setup in 20 passes and hold in one, in 31 minutes.

.. table:: seg_port clock tree stage

   ================================  ==============  ===============
   figure                            after the tree  after repair
   ================================  ==============  ===============
   setup WNS at SS (ps)              -244.8          -43.1
   setup TNS at SS (ps)              -73,627         -1,168
   hold WNS at FF (ps)               -83.7           -6.1
   skew at the registers, SS (ps)    44.9            68.2
   insertion mean, SS / FF (ps)      644.4 / --      617.3 / 382.0
   gate copies                       666             666
   tree and balance buffers          3,407 and 702   3,407 and 702
   hold buffers                      --              6,258
   cells                             --              63,254
   utilization                       --              51.8%
   ================================  ==============  ===============

Setup repair swapped eight clock buffers to SLVT, all on the branch to the
ingress unit's gate (``clkbuf_0_core_clk``, ``clkbuf_leaf_8_core_clk`` and
that gate's balance chain), which is why the skew rose from 44.9 to
68.2 ps. The tree's cells must be kept out of repair.

The residue and context SRAMs lead their registers by 97.6 to 123.3 ps at
SS and 52.4 to 78.7 ps at FF. The cell buffer SRAMs are 7.7 to 13.4 ps
late at SS and 0.9 to 6.7 ps early at FF, because they hang on the same
unit gate as their registers.

3 Global route
==============

With 0.45 on M2 and 0.3 on M3 (0.25 above), the route ended without
overflow::

    Total          3257423        805119           24.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 568231 um

.. table:: seg_port global route

   ==================================  ========  ==========  =========  ========
   state                               WNS (ps)  TNS (ps)    hold (ps)  overflow
   ==================================  ========  ==========  =========  ========
   clock tree, placement estimate      -43.1     -1,168      -6.1       --
   first global route                  -164.7    -39,618     -53.4      0
   after repair_design, second route   -238.6    -81,257     -46.6      0
   ==================================  ========  ==========  =========  ========

The worst path is again a gate copy's enable, now with two long wires:
``_47063_`` (AND3x1) takes 136.9 ps and ``_47066_`` (AND3x4) 224.9 ps into
36.8 fF. Setup and hold repair at this stage stay off, as before.

4 Detailed route
================

The router ran with eight threads beside two other runs of three and four,
with the passes capped at 20. It ended clean in seven passes, in 2 h 49 min
and at a peak of 24.8 GB. Pin access took 4 min 23 s.

.. table:: Detailed route passes

   ======  ==========  ============
   pass    violations  elapsed
   ======  ==========  ============
   0       16,408      38 min 54 s
   1       2,275       1 h 3 min
   2       1,364       40 min 13 s
   3       43          18 min 54 s
   4       5           2 min 0 s
   5       5           1 min 18 s
   6       0           4 min 14 s
   ======  ==========  ============

The first pass's violations were spread over M2 to M5, most of them
end-of-line keep-outs on M2 (3,915) and spacing on M3 (1,616). The kit has
no antenna rules, so no round of antenna repair ran. Timing on the global
route's estimate stayed where the global route left it::

    setup_wns_ps             -239.6
    setup_tns_ps             -81545.8
    hold_wns_ps              -46.4
    cells                    63299

5 Finish and views
==================

The finish stage first stopped at the first SLVT cell, because the filler
list held only LVT fillers::

    [ERROR DPL-0050] No fillers found for SLVTN.

The list now holds the SLVT fillers too. The GDS then merged with the
fakeram and fakeregfile cells empty, as the kit ships no GDS for them
(146 cells, 112 MB). The three timing views, the SPEF of each corner, the
abstract LEF, the netlist and the SDC were written by
``make seg_port-views``, one corner a session, in 2 minutes.

.. figure:: seg_port_route.png

   seg_port after detailed route and fill, on the first pass's tree.

6 Not done
==========

No setup or hold repair ran after the tree, so the routed partition
misses setup by about 240 ps at the gate copies' enables on the global
route's estimate. The own trunk of record *seg_port clock trunk and leaf
gates* replaces this tree.
