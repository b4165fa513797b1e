.. ===========================================================================
.. 2026-12-21_third_pass.rst : third pass, the top to GDS
.. ===========================================================================

===============================================
Third pass: the top to GDS and its whole run
===============================================

The top's first detailed route (record *Second pass of both levels to
sign-off*, section 4) stalled near 4,800 violations and was stopped with
the session, so the top had no GDS and no whole run. This pass changed the
top's placement and global route, took it through a capped detailed route
to GDS, and ran both levels whole through ``signoff run``. The partition's
layout is still that of ``c2c904d``, and the top is built on its views.
Slack is at SS with 5% OCV and hold at FF. Flow figures are the flow's own
estimates; sign-off figures come from the whole runs.

1 Placement of the top
======================

The first top route ended its first pass with 15,649 violations, 3,168 of
them M2 end-of-line keep-outs after the third, in seven blobs where the
placer had packed the crossbar's AO221 trees to the target density of
0.55 while the band stood nearly empty. The top's own cells take about 3%
of the free area, since the reported utilization of 66% counts the
partitions. At a target of 0.30 (commit ``c210c32``) the band's logic lies
in one spread row across the band's middle, with the crossbar's centre
still the densest part. The partitions' M2 and M3 adjustments of 0.45 and
0.3 were taken over at the same time.

.. table:: Top placement, before and after

   ================  ===========  ===========
   figure            0.55         0.30
   ================  ===========  ===========
   setup             +4.2 ps      +4.6 ps
   hold              -3.7 ps      -3.7 ps
   cells             28,447       29,128
   ================  ===========  ===========

2 Layer assignment by resistance
================================

A partition's cell data took 673 ps to cross the band to a fabric
register in the last top's global route, behind six BUFx12f of about
100 ps each::

     1   14.6   72.0  580.4 1149.7 v u_port_5/cell_data[9] (seg_port)
     1   24.1   24.4   47.2 1196.9 v place19305/Y (BUFx6f_ASAP7_75t_SL)
     1   22.8   24.0  100.9 1297.8 v place19304/Y (BUFx12f_ASAP7_75t_SL)
     ...
     4   23.1   28.7  139.6 1721.9 v place19300/Y (BUFx12f_ASAP7_75t_SL)

Most of that is wire: the route had left the band's long nets on M2 to M4,
at 46 to 20 ohm/um in the kit's layer table, with M6 (12 ohm/um) at 8% of
the wire and M7 unused. ``global_route -resistance_aware`` assigns layers
by resistance on critical nets. Run on the last top's clock tree database
with the new adjustments, from a script outside the flow, it gave:

.. table:: Global route of one clock tree database, with and without

   ==================  =============  ==================
   figure              plain          resistance aware
   ==================  =============  ==================
   setup (estimate)    -349.1 ps      -55.8 ps
   TNS                 -68,665 ps     -19,288 ps
   M6 share of wire    8%             16%
   M7 share of wire    0%             2%
   route time          1 min          11 min
   overflow            0              0
   ==================  =============  ==================

The top's global route stage now routes so, repairs setup in five passes
(it was off), and chains HB1xp67 hold buffers at endpoints still under
5 ps on the routed estimate (commit ``b8293cf``). The partition's path
through the script is unchanged.

3 Top clock tree and global route
=================================

The clock tree stage ran unchanged but for the pin hold chain fix of
``3d791a4``: ``core_rst_n`` no longer passes a chain at partition 0's
corner. The top's registers and the partitions' registers (pin arrival
plus the view's insertion) came out balanced at both corners, measured on
the stage's database:

.. table:: Mean register arrival after the top's tree

   ======  ================  ===================  ==========
   corner  top registers     partition registers  difference
   ======  ================  ===================  ==========
   SS      1,008.3 ps        989.1 ps             +19.2 ps
   FF      662.9 ps          689.9 ps             -27.0 ps
   ======  ================  ===================  ==========

.. table:: Top stages of this pass

   ======================  ==========  ==========  ========  ========  =======
   stage                   WNS (ps)    TNS (ps)    hold      overflow  cells
   ======================  ==========  ==========  ========  ========  =======
   placement               +4.6        0           -3.7      --        29,128
   clock tree, after tree  -196.1      -36,769     -569.2    --        --
   clock tree, repaired    -100.0      -42,678     -53.5     --        57,806
   global route            -88.3       -44,323     -29.8     0         --
   global route, repaired  -27.6       -178        -29.5     0         56,396
   ======================  ==========  ==========  ========  ========  =======

The clock tree stage added 7,257 cells at the receive inputs and 383 at
other endpoints. The setup repair at global route took 1,580 endpoints to
15, and removed 1,567 buffers on the way, most of them hold cells on paths
that the new layers had made critical. The route was judged on its
estimate before the detailed route was started.

The receive window. What is left at global route, setup and hold alike,
sits on the same pins: the partitions' ``rx_sop``, ``rx_valid`` and
``rx_tag_valid``, whose setup slack allows no hold cell. For
``rx0_tag_valid`` into partition 0 on the clock tree database, setup at SS
is -17.6 ps and hold at FF -39.8 ps, so no delay can answer both. The
input's budget counts from a top register at the mean arrival (1,094.8 ps
at SS, 619.0 ps at FF), and the data is captured inside the partition
behind the partition's pin (561.7 ps at SS) and its view's arcs. The two
clock paths share the trunk but not a pin, so 5% OCV applies to each in
full and no reconvergence credit comes back: with about a nanosecond on
each at SS and 650 ps at FF, that is some 100 ps of the window at SS and
65 ps at FF. Inside the partition these three inputs also have the
longest way to their first registers: the view's setup arc at SS is
-37.8 ps for ``rx_tag_valid`` against -244.8 ps for a header bit, with
388.7 ps of insertion, which puts the internal path near 330 ps against
about 125 ps. The fix belongs to the next pass: less insertion on both
sides (the trunk from the west port reaches a partition's pin after
600 ps at SS), and a shorter internal path from these three pins.

4 Top detailed route
====================

The spread placement's route on eight threads ended its first pass with
18,657 violations after 39 minutes, 8,565 of them M2 end-of-line
keep-outs, no better than the first top's 15,649, and it was stopped. The
stage was then capped at four passes (commit ``c8736a5``), to end with a
routed database in about an hour and a half, and run again on ten threads.
The first passes repeated the earlier plateau, and the third and fourth
then cleared it::

    [INFO DRT-0199]   Number of violations = 18657.     (first pass, 39 minutes)
    [INFO DRT-0199]   Number of violations = 4775.      (second pass)
    [INFO DRT-0199]   Number of violations = 4261.      (third pass)
    [INFO DRT-0199]   Number of violations = 291.       (fourth pass)
        Completing 100% with 6 violations.              (fifth pass)

The cap of four gives five passes, and the stage stopped with 6
violations at four places in the band: two shorts (M2 and M3), an M3
spacing to VDD and an M2 end-of-line keep-out. The earlier top route was
stopped early in its fourth pass, the one in which this route fell to
291. A larger cap is the first change for the next top run. A reroute of only
the seven nets involved, with every other net's guides cleared as in the
partition's ECO, was tried on a copy: on four threads it had reached 10%
of its first pass after six minutes with 11.7 GB, since the router still
walks the whole die, and it was stopped.

The estimate from the routed wires read -26.7 ps of setup and -30.1 ps of
hold, against -27.6 ps and -29.5 ps at global route. Finish and the GDS
merge with the partition's GDS took about six minutes.

5 Hold ECO on the routed partition
==================================

The ECO stage's first route (record *Second pass of both levels to
sign-off*, section 5) reached 742,007 violations at 30% of its first pass.
Two causes were found. The routed database keeps every net's global route
guides, so the router took up all 65,664 nets again beside their kept
wires: its log shows 601,835 guides, against the full route's 597,916. And
``detailed_placement``, with nothing locked, moved existing routed cells
(542 of the 1,829 nets it touched came from them). The same effect was
shown on a small design of the kit's own (gcd): with every guide kept,
421 of its 431 untouched nets were rerouted after ten hold buffers were
added.

The stage now locks the existing cells while the new ones legalize (the
largest move was then 4.9 um), destroys the touched nets' wires before the
incremental route ends, and clears the guides of every other net, except
the clock nets with a non-default rule, whose pin vias need their guides
to be repaired (commit ``55aadfa``). On a copy of the routed partition it
placed 867 cells at 424 endpoints and kept 9,546 guides, and the route had
0 violations at 10% of its first pass. Its memory then rose by about 2 GB
a minute, past 20 GB, and the run was stopped twice so as not to starve
the top's route. A trial that destroyed the untouched nets' wires stayed
near 11 GB, so the kept wiring doubles the router's memory here. There is
no routed ECO yet. On the existing nets' extracted parasitics, with the
chain nets unwired, the chains take hold at FF from -11.2 ps (252
endpoints) to -8.4 ps (15 endpoints) and add 81 setup endpoints at SS.

The 15 pins over the slew limit at FF are all loads of one net of 107
pins, driven by a BUFx24, the kit's largest buffer; they need a split of
the net, not a larger driver.

6 Partition whole run at this pass
==================================

``make signoff-seg_port SIGNOFF_JOBS=6`` ran the partition's whole run
again at ``b8293cf``, on the unchanged layout of ``c2c904d``, in about 45
minutes beside the top's flow, and gave the recorded verdict and figures::

    SIGNOFF OPEN seg_port (not signed off): 25 passed; open: slack, clocks, electrical

7 Whole top run and the project's checks
========================================

``signoff run signoff/seg_cluster.toml -j 10 --record`` started on the
layout of ``c8736a5`` beside nothing else heavy. Its DRC cuts the top's
GDS, six partitions included, into windows, draws 641 of its 3,204, and
runs the deck on each in about a minute; it finished after 9,692 s, and
the run had not ended when this record was last written. The checks that had reported:

.. table:: Top whole run of ``c8736a5``, checks reported so far

   ============  =========  ====================================================
   check         result     item
   ============  =========  ====================================================
   lock          pass
   design        pass
   bench         pass       16 of 16
   coverage      pass
   size          pass
   mutants       pass
   rtl           fail       final netlist unreadable (see below)
   structure     fail       final netlist unreadable
   crossings     fail       final netlist unreadable
   equiv         fail       final netlist unreadable
   gatesim       fail       12 of 13, final netlist unreadable
   antenna       fail       nothing failed but a stale pending row (no antenna rules)
   placement     fail       nothing failed but a stale pending row
   lvs           fail       2 shorts from the detailed route
   grid          fail       nothing failed but a stale pending row
   power         fail       final netlist unreadable (activity comes from it)
   ir            fail       final netlist unreadable
   parasitics    fail       the 20 nets named like instances read none
   corners       fail       nothing failed but a stale pending row
   slack         fail       setup -323.9 ps (SS), hold -46.9 ps (FF), both modes
   electrical    fail       slew: 19 pins at SS, 4 at TT, 3 at FF
   drc           fail       nothing failed but a stale pending row (641 of 3,204 windows drawn)
   ============  =========  ====================================================

The final netlist stopped yosys::

    final.v:145567: ERROR: Failed to detect width for identifier \scan_margin_0!

The scan stitch names its margin buffers and their output nets alike, as
does the tap of each partition's clock pin, 20 nets in all, and a Verilog
reader takes such a name for the cell. The finish stage now renames those
nets (commit ``3294b92``). On a copy of the final database with the nets
renamed, ``--only`` runs passed structure and gatesim, and rtl, equiv and
crossings after two changes to the configuration: partition 0's core
chain inputs, which take the top segment's tail in place of the
``scan_in`` ports and are read only while ``scan_en`` is high, are held in
the comparison, and the resets into the partitions are listed as
synchronized inside, where the partition's own run judges them.

Timing had been written by the run for both modes and corners. In func at
SS, 86 endpoints miss setup::

    -0.323875 u_port_0/scan_in[6]  from fab2_hdr[63]$_DFFE_PP_/QN
    -0.230431 u_port_0/scan_in[5]  from fab4_hdr[33]$_DFFE_PP_/QN
    -0.216334 u_port_0/scan_in[3]  from fab3_hdr[21]$_DFFE_PP_/QN
    -0.054467 _25561_/ENA          from u_match.grant_start[8]$_DFFE_PP_/QN

The first three are the top segment's tail into partition 0's chain
inputs, which the partition's view times against ``core_clk`` in func as
well; they are shift paths, met in shift mode, and their route runs from
the crossbar band to the west margin and back. Thirty clock gate enables
of the crossbar miss by up to 54.5 ps. At FF, 22 endpoints miss hold, all
but two of them the receive window of section 3 (worst -46.9 ps at
``u_port_5/rx_tag_valid``), and 19 pins exceed the slew limit at SS (worst
386.7 ps on a band repeater), 4 at TT and 3 at FF.

The project's scripts ran on the final netlists: the partition's from its
whole run and the top's from the renamed copy, since the recorded one
could not be read.

.. table:: Project checks on the final netlists and layouts

   ============  =======  ============================================================
   script        result   figure
   ============  =======  ============================================================
   scan shift    PASS     9 chains, 75,964 of 75,964 scan flops, longest 9,473
   clock gating  PASS     75,599 of 75,990 flops gated (99.5%)
   SLVT share    PASS     2.0% (partition), 4.5% (top)
   utilization   PASS     53.1% (partition), 66.5% (top, partitions counted)
   idle power    PASS     2.534 of 23.059 mW (11.0%)
   flat timing   FAIL     func SS setup -415.0 ps, hold -54.5 ps; FF hold -27.0 ps
   IR total      not run  needs the top's whole run report
   ============  =======  ============================================================

Flat timing read both final netlists, with the partition's SPEF read into
each of its six copies and the top's SPEF from the whole run. Its first
run gave -530 ps of hold at the receive inputs: the script read the SDC
without marking the tree as built, so the port budgets counted from an
ideal clock while the clocks propagated. It now marks the tree built, as
the flow and sign-off do, and the receive inputs come out near sign-off's
figures. Of 6,836 crossings of the partitions' edges in func, 311 miss
setup at SS and 124 miss hold at FF::

    crossing setup -415.04 fab2_hdr[63]$_DFFE_PP_/QN -> u_port_0/u_header_table.dest[2]$_DFFE_PP_/SI
    crossing setup -88.51 bus_addr[3]$_DFFE_PP_/QN -> u_port_0/u_cfg_regs.request_index[0]$_DFFE_PP_/D
    crossing hold -16.29 u_port_3/cell_data[211]$_DFFE_PP_/QN -> fab3_data[211]$_DFFE_PP_/D   (SS)
    crossing hold -26.97 rx5_tag_valid -> u_port_5/u_ingress.u_tag_port.entry_ahead[13]$_DFFE_PP_/D   (FF)

The scan chain's entry into partition 0 leads, as at the top's own level.
The configuration bus into the partitions misses by up to 88.5 ps flat,
where the partition's view showed no miss among the top's worst paths, and
the partition's cell outputs into the fabric registers miss hold by up to
16.3 ps at SS. In shift, setup passes and hold misses by 14.9 ps at FF on
9 crossings.
