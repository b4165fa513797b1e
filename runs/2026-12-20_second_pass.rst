.. ===========================================================================
.. 2026-12-20_second_pass.rst : second pass of both levels to sign-off
.. ===========================================================================

===============================================
Second pass of both levels to sign-off
===============================================

The partition's whole run of ``fc00acf`` (record *seg_port first whole
sign-off runs*) failed on slack, clocks and electrical, and the top had
only reached global route behind the tree builder's own tree. This pass
changed the clock tree stage at both levels and the global route stage of
the partition (commit ``c2c904d``), and took both levels from a clean build
folder to sign-off. Slack is at SS with 5% OCV and hold at FF. Flow figures
are the flow's own estimates; sign-off figures come from the whole runs.

1 Partition clock tree and hold
===============================

Clock slew. In the whole run of ``fc00acf``, 16 register clock pins were
over the 60 ps limit at TT, at the ends of tree-builder branches that
carried 15 gate clock pins. The stage now sizes up each clock buffer that
leaves a sink over 60 ps at SS, and where the wire sets the slew (up to
116 ps behind a BUFx16f in the first try) it splits the driver's loads in
two by place, each half under a BUFx12, or copies a gate with half its
registers. The branch balancing that follows takes up the level added.
Eighteen drivers were sized up and 65 cells added; two sinks stayed at
60.0 and 60.8 ps at SS.

Hold at scan inputs. The whole run of ``fc00acf`` missed hold by up to
34.6 ps at FF on 834 endpoints, most of them scan inputs, after a repair
with no margin on placement parasitics. A minimum delay of 25 ps on the
scan inputs, handed to the resizer, found 13,102 endpoints and made no
step in ten minutes, because its hold repair recomputes the design's
worst slack for every buffer::

    #7  sta::Sta::worstSlack(sta::MinMax const*)
    #8  rsz::RepairHold::repairEndHold(...)

Since a scan input's setup is free at the shift clock, each scan input
under 25 ps of hold slack now gets its own chain of HB4xp67, the kit's hold
buffer (about 28 ps at FF), sized from its slack. That took about a minute
and added 12,227 cells. The resizer then repaired the rest to a margin of
10 ps.

Setup at global route. The global route stage now repairs setup in five
passes on the route's parasitics, and keeps 25% slew margin in its design
repair, where four pins had reached 419 ps after extraction. Its hold
repair stays off: with 15 ps of margin it found 10,691 endpoints and made
no step in five minutes.

.. table:: Partition stages on the frozen RTL

   ======================  ==========  ==========  ========  ========  =======
   stage                   WNS (ps)    TNS (ps)    hold      overflow  cells
   ======================  ==========  ==========  ========  ========  =======
   placement               +16.4       0           -13.2     --        47,170
   clock tree, after tree  -132.1      -34,599     -80.1     --        --
   clock tree, repaired    -31.7       -1,450      +10.0     --        69,257
   global route            -89.8       -12,837     -7.3      0         --
   global route, repaired  -76.6       -8,050      -11.1     0         69,410
   ======================  ==========  ==========  ========  ========  =======

The setup repair at global route reached -62.4 ps on the first route, and
the second route, which places the repair's wires, gave back 14 ps. The
worst path is the receive stage's held header into the FIFO entries, as in
every run since the freeze: a BUFx24 drives bit 40 of all eight entries
and reaches them at a slew of 183 ps.

The registers' insertion is 419.5 ps at SS, spread over 69.3 ps, and the
cell buffer SRAMs lead their registers by 82.9 to 92.2 ps at SS and 49.3 to
56.9 ps at FF.

2 Top clock tree
================

The top's tree came from the tree builder, which put the band's registers
about 980 ps behind the port, behind chains of up to 25 BUFx12, spread over
180.1 ps at SS and 107 ps after the partitions' registers. The wire itself
is part of the cause: at 19 ohm/um, 440 um of M5 has some 300 ps of RC
delay.

The top now builds ``core_clk`` and ``aux_clk`` on a trunk of BUFx16f,
repeated at most every 100 um and balanced by construction. The port
drives a line to a centre buffer, which drives a buffer at the middle of
each half, which drives one buffer for each of six columns, one partition
wide, every line of one level with the same number of repeaters. A column
buffer drives its partition's clock tap and one buffer each for the gates
and the registers of the band above it, and the tree builder builds only
below those. The taps are then delayed to the latest tap, and each band
branch to the partitions' registers, whose insertion comes from the views.
Gates drive their registers directly, as in the partition.

Hold at the top. About 2,700 receive inputs run straight to the
partitions' pins and missed hold by about 40 ps after the tree, because
their data is launched at the top's mean register and captured a
nanosecond of insertion later inside the partition, with 5% OCV on both.
The resizer's hold repair made no step on them in ten minutes. Each such
input now gets a BUFx4 for the partition's pin and a chain of HB4xp67 sized
from its slack and held to its setup slack, and every other endpoint under
the margin gets a chain at its own pin.

The changes were judged on partition views written from the partition's
clock tree database with estimated parasitics (not kept). The table gives
the tree builder's figures from the run on the routed views of ``9f44ae1``
(record *seg_cluster toward routing*, section 2) beside the column trunk's
on the trial views, so the two also differ in their views. The aux spread
of the tree builder was measured on the trial views.

.. table:: Top clock tree on trial views

   ====================================  ==================  ==================
   figure                                tree builder        column trunk
   ====================================  ==================  ==================
   top registers, mean at SS             982.4 ps            1,018.6 ps
   top registers, spread at SS           180.1 ps            64.6 ps
   top registers after partitions, SS    107 ps              22 to 29 ps
   partition aux pins, spread at SS      244 ps              4 ps
   setup after the stage                 -150.2 ps           -106.8 ps
   hold after the stage                  -121.5 ps           -57.0 ps
   hold cells                            16,720              8,613
   cells after the stage                 67,177              57,910
   stage time, 4 threads                 about 60 min        20 min
   global route                          -180.7 ps, 0 ovfl   -170.5 ps, 0 ovfl
   ====================================  ==================  ==================

The hold left is at the receive inputs ``rx_valid`` and ``rx_tag_valid``,
whose setup slack of +25 and -18 ps allows no more delay. The worst setup
path runs from partition 0's ``cell_hdr`` to a fabric header register 700
um east, behind seven placement buffers.

3 Partition route and whole run
===============================

The partition routed clean in 78 minutes on eight threads, against 35 at
``fc00acf``, with the 12,227 hold cells in its rows. The first pass left
9,102 violations and the second 1,058. The
estimate from the routed wires gave -76.4 ps and hold -11.1 ps. The views
were then written one corner a session.

The whole run ``signoff run signoff/seg_port.toml --record -j 6`` took
2,100 s beside the top's flow and ended::

    SIGNOFF OPEN seg_port (not signed off): 24 passed; open: slack, clocks, electrical

.. table:: Partition whole runs, before and after

   ======================  =====================  =====================
   figure                  ``fc00acf``            ``c2c904d``
   ======================  =====================  =====================
   setup at SS             -73.5 ps, 301 ends     -79.3 ps, 480 ends
   hold at FF              -34.6 ps, 834 ends     -11.2 ps, 247 ends
   hold at SS              -16.2 ps               +14.8 ps
   clock slew, worst       115.4 ps (16 over)     52.8 ps
   port skew at SS         32.3 ps                61.9 ps (31 over)
   slew misses             4 at SS                15 at FF, 330.5 ps
   placed cells            57,183                 64,526
   power                   88.0 mW                89.1 mW
   IR drop                 0.89%                  0.89%
   utilization             49.6%                  53.6%
   ======================  =====================  =====================

The clock slew is closed and hold is a third of what it was, but the
splits that closed the slew left 31 port registers late. The held header
registers of the receive stage sit at 471.8 ps against a mean of 409.9 ps
at SS, below a split buffer that the gate balancing, which only delays
early gates towards the median, cannot answer. The worst setup path now
ends at a gate copy's enable::

    fail setup/func/SS: -0.079268 ns (at least 0), cell_write_channel[1]$_DFFE_PP_/QN to _75765__split_1/ENA; 480 of 25940 endpoints miss

The worst hold path is a residue buffer register into a residue SRAM's
write data, which needs 50 ps of hold. No repair ran after detailed route.

4 Top on the routed partition's views
=====================================

The top was then built by ``make seg_cluster-finish`` with eight threads
on the partition's views of ``c2c904d``, from its synthesis onward (commit
``91f363e``). It placed at +4.2 ps and hold -3.7 ps, with 28,447 cells and
66.4% utilization.

.. table:: Top stages on the routed partition's views

   ======================  ==========  ==========  ========  ========  =======
   stage                   WNS (ps)    TNS (ps)    hold      overflow  cells
   ======================  ==========  ==========  ========  ========  =======
   placement               +4.2        0           -3.7      --        28,447
   clock tree, after tree  -204.2      -45,291     -568.5    --        --
   clock tree, repaired    -268.5      -37,535     -54.5     --        57,480
   global route            -252.5      -84,308     -33.1     0         57,571
   ======================  ==========  ==========  ========  ========  =======

The top's registers came out at 1,004.9 ps at SS, spread over 53.8 ps
(29.8 ps at the port registers), against the partitions' registers at
about 990 ps. The stage added 7,268 cells at the receive inputs and 709 at
other endpoints. The setup repair had reached -73.0 ps before the hold
chains, and one chain then cost 195 ps: the chain for ``core_rst_n`` at
partition 0's pin was placed at the partition's lower left corner, since
the procedure took the instance's box for a partition's pin, and its
HB4xp67 drove some 250 um of wire::

     1    0.6   45.4  357.6 1675.7 ^ pin_hold_443_buffer/Y (HB4xp67_ASAP7_75t_L)
     1   53.9  116.3   78.9 1754.7 ^ pin_hold_442_buffer/Y (BUFx4_ASAP7_75t_L)
               616.6  200.5 1955.1 ^ u_port_0/core_rst_n (seg_port)

The procedure now places a partition pin's chain at the pin. That change
came after this layout and has not been run in the flow. Run alone on the
trial views' repaired tree, it added 401 cells at 311 endpoints and left
setup at -93.1 ps, where the earlier procedure took it from -93.1 to
-109.6 ps.

The detailed route started from the global route on eight threads and
converged slowly, in contrast to the partition's::

    Completing 100% with 15649 violations.     (first pass, 40 minutes)
    Completing 100% with 5120 violations.      (second pass, 50 minutes)
    Completing 100% with 4782 violations.      (third pass, 10 minutes)

It was still running when this record was written, so the top has no GDS
and no whole run. The cause has not been found. The global route's
congestion map is the first place to look: M2 has 10,826 gcells over
their adjusted capacity, and the band's M2 a mean demand of 0.37 of its
tracks, against 0.39 for the earlier top with the tree builder's tree.

5 Hold ECO on the routed partition
==================================

A scripted stage, ``make seg_port-eco``, reads the routed database,
extracts it and reads the parasitics into each corner, adds hold chains
of HB1xp67 (about 10 ps a cell at FF) at each endpoint under 5 ps of hold,
held to its setup slack, legalizes, and routes again only the nets of new
or moved cells. Extraction alone annotated one corner and read +44.5 ps of
setup, so the stage writes the SPEF and reads it with ``-corner`` for each
corner, after which its figures equal the whole run's::

    routed: setup -79.3 ps, hold -11.2 ps
    hold chains: 424 endpoints, 867 cells, 1829 nets to route again

Its detailed route then failed. After nine minutes with no violation at
20% of the first pass it reported 742,007 at 30%, with 26.5 GB in use, and
it was stopped so as not to starve the top's route::

    Completing 20% with 0 violations.
    Completing 30% with 742007 violations.

The cause is not known yet. The candidates are the guides that the
incremental global route gave every net, the wires of moved cells that
the stage did not destroy (it compares placements, and legalization may
flip a cell in place), and cells legalized over existing wires. The stage
stands beside the chain, finish still reads ``8_route.odb``, and no layout
in this record contains its chains.
