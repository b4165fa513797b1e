.. ===========================================================================
.. constraints.rst : timing constraints of Thasos-SEG
.. ===========================================================================

==============================
Thasos-SEG timing constraints
==============================

The port partition ``seg_port`` and the cluster top ``seg_cluster`` are
timed in two modes, functional (``func``) and scan shift (``shift``). Each
level has one SDC file for each mode, which sets the clock periods and the
scan control values and then sources the level's common file. Times in the
SDC are in ps and capacitances in fF, as in the ASAP7 Liberty. The sign-off
configurations ``signoff/seg_port.timing.toml`` and
``signoff/seg_cluster.timing.toml`` name the modes, the port budgets with
their drivers and loads, and the clock-domain crossings.

.. table:: Constraint files

   ====================================  ========================================
   file                                  contents
   ====================================  ========================================
   constraints/seg_port_func.sdc         partition, functional mode
   constraints/seg_port_shift.sdc        partition, scan shift mode
   constraints/seg_port_common.sdc       partition clocks, ports and exceptions
   constraints/seg_cluster_func.sdc      top, functional mode
   constraints/seg_cluster_shift.sdc     top, scan shift mode
   constraints/seg_cluster_common.sdc    top clocks, ports and exceptions
   ====================================  ========================================

1 Clocks and modes
==================

Both levels have the same two clocks on the same ports. ``aux_clk`` is
asynchronous to ``core_clk``. The two shift clocks stay unrelated too,
because no chain passes from one clock to the other. The clocks are as
follows.

.. table:: Clocks

   ========  ===========  ============  ==================  =================
   clock     func period  shift period  setup uncertainty   hold uncertainty
   ========  ===========  ============  ==================  =================
   core_clk  889 ps       10,000 ps     27 ps               10 ps
   aux_clk   10,000 ps    10,000 ps     27 ps               10 ps
   ========  ===========  ============  ==================  =================

``scan_en`` and ``test_mode`` are held by case analysis: both at 0 in
``func``, so that the clock gates follow their enables and the scan
multiplexers select functional data, and both at 1 in ``shift``. The
resets stay free in both modes.

2 Derates
=========

Every cell and net delay is derated by 5% early and late (0.95 and 1.05),
which is the specification's on-chip variation. The three SRAM macros
(``fakeram_256x64``, ``fakeram_256x128``, ``fakeregfile_64x64``) have only
a typical Liberty view, so their cell delays are derated by 10% each way
(0.90 and 1.10) at every corner. Slack that rests on these views is an
estimate. The top has no SRAM of its own. It times each partition by the
partition's timing view, which does not carry the partition's derates:
OpenROAD's ``write_timing_model`` builds the view's arcs from delays
without them, so ``cell_ready``'s setup arc reads -102.1 ps at SS where
the derated path to the cell buffer's ``ren_in`` gives -77.0 ps. Flat
timing, which derates every cell, is the check of the crossings.

3 Top port budgets
==================

The top's port budgets are the specification's and are counted from the
mean clock arrival at the top's registers. Each budget is the time spent
outside the top, in both directions.

.. table:: Top port budgets (outside the top)

   ======================  ==========================  =======  =========
   interface               ports                       max      min
   ======================  ==========================  =======  =========
   PCIe receive and tag    ``rx<i>_*`` in and out      360 ps   0 ps
   fabric planes           ``fab<j>_*`` in and out     445 ps   0 ps
   configuration link      ``cfg_rx_*``, ``cfg_tx_*``  400 ps   0 ps
   scan chains             ``scan_in``, ``scan_out``   400 ps   0 ps
   ======================  ==========================  =======  =========

The scan budget is the project's own. It holds in both modes, so that the
functional ports keep the same delays while shifting and no endpoint is
left unconstrained. Every minimum is 0, so hold at a port is judged as if
the outside path had no delay.

4 Partition port budgets
========================

The partition's budgets are derived from the top's floorplan. The six
partitions stand in one row on the south edge of a 776 um by 345 um top,
with an 8 um strip of receive port buffers below them and a band of about
90 um above them for the crossbar slices, the plane registers and the
configuration decoder. The crossbar is bit-sliced, so bit k of every
partition's cell bus runs along the band to the slice under the fabric pins
of bit k, at most about 750 um away.

The top's wires were estimated with a chain of ``BUFx8_ASAP7_75t_L``
repeaters on an RC ladder of the platform's layer values, timed in OpenSTA
at the slow corner. A repeated wire costs about 0.50 ps per um on M6 (200 um
between repeaters) and 0.66 ps per um on M4 (150 um), or 0.53 and 0.69 with
the 5% derate. A register's clock-to-output is about 90 ps with the derate.
These are estimates, to be replaced by the top's routed timing.

The time inside the partition is the period less the outside budget and the
27 ps setup uncertainty. The budgets are as follows.

.. table:: Partition port budgets

   ==================================  =======  ======  ====================================  =========
   ports                               outside  inside  outside path                          estimate
   ==================================  =======  ======  ====================================  =========
   ``rx_*``, ``rx_tag_*`` in           400 ps   462 ps  top budget 360, strip buffer 40       400 ps
   ``rx_cr_*``, ``rx_tag_ready`` out   400 ps   462 ps  strip buffer 40, top budget 360       400 ps
   ``cell_*`` out                      650 ps   212 ps  750 um, 6:1 multiplexer, setup        470 ps
   ``cell_ready`` in                   500 ps   362 ps  ready register, up to 400 um          300 ps
   ``cfg_*`` in                        500 ps   362 ps  decoder register, up to 365 um        285 ps
   ``cfg_rvalid``, ``cfg_rdata`` out   500 ps   362 ps  up to 365 um, 6:1 OR, setup           255 ps
   ``scan_in``, ``scan_out``           400 ps   462 ps  neighbouring partition, 12 um         150 ps
   ==================================  =======  ======  ====================================  =========

The receive budget adds the top's 40 ps of buffering in the south strip to
the top's 360 ps. A receive pin lies at most about 60 um from the partition
pin that it feeds, which one ``BUFx4_ASAP7_75t_L`` crosses in about 40 ps,
so the top's own receive path (40 ps plus the partition's 462 ps) fits its
502 ps. The cell outputs keep about 180 ps of margin for detours around
the crossbar's widest cut and for the difference between a partition's
clock arrival and that of the plane registers. The configuration bus is
measured from the decoder in the middle of the band to the outer
partitions.

Every minimum is 0, as at the top. The scan ports use 400 ps in both modes,
so that a chain's last flop and the next partition's first flop stay close
to their edges.

The resets assert asynchronously but are released in step with their own
clock by the chip's reset controller, so that the top's synchronizer and
the six partitions' synchronizers leave reset at the same edge. Their
release is timed like a synchronous input, with recovery and removal
checks at the synchronizers: 150 ps outside the top, for a register of
the chip's reset controller beside the west edge, and 650 ps outside each
partition, for that and the top's reset wiring of up to 860 um at about
0.5 ps per um. That leaves 212 ps inside the partition from its reset pins,
at the centre of the north edge, to the synchronizers.

5 Drivers and loads
===================

Every input is driven by a buffer of drive 8 at most, and every output
carries the load of the next buffer's input and the wire to it. The input
capacitance of ``BUFx4_ASAP7_75t_L`` is 0.53 fF and that of
``BUFx8_ASAP7_75t_L`` 0.82 fF, and a signal wire is about 0.17 fF per um.
The drivers and loads are as follows.

.. table:: Drivers and loads

   =========  ===============================  =====================  =======  =============================
   level      ports                            driver                 load     source
   =========  ===============================  =====================  =======  =============================
   partition  ``core_clk``, ``aux_clk``        BUFx8_ASAP7_75t_L      --       top's clock tree
   partition  receive and tag inputs           BUFx4_ASAP7_75t_L      --       strip buffer
   partition  credit and tag outputs           --                     3 fF     strip buffer and 12 um
   partition  ``cell_ready``, ``cfg_*`` in     BUFx4_ASAP7_75t_L      --       band repeater
   partition  cell and configuration outputs   --                     5 fF     band repeater and 25 um
   partition  resets and scan control          BUFx4_ASAP7_75t_L      --       top's distribution
   partition  ``port_id``                      BUFx2_ASAP7_75t_L      --       tie at the top
   partition  ``scan_in`` / ``scan_out``       BUFx2_ASAP7_75t_L      3 fF     neighbouring partition
   top        clocks                           BUFx8_ASAP7_75t_L      --       chip clock tree
   top        ``rx<i>_*`` in / out             BUFx4_ASAP7_75t_L      3 fF     abutting controller
   top        ``fab<j>_*`` in / out            BUFx8_ASAP7_75t_L      10 fF    plane link, 50 um to repeater
   top        ``cfg_rx_*`` / ``cfg_tx_*``      BUFx8_ASAP7_75t_L      10 fF    configuration link
   top        resets, scan control, scan_in    BUFx4_ASAP7_75t_L      --       chip distribution
   top        ``scan_out``                     --                     5 fF     chip scan routing
   =========  ===============================  =====================  =======  =============================

The top sets a transition limit of 320 ps on its own design, because the
partition's timing views carry no limit on their input pins, and the
resizer would otherwise leave the long nets to partition pins unrepaired.

A session that writes the partition's timing views for the top sets the
Tcl variable ``writing_views`` to 1, which leaves out every driving cell,
because ``write_timing_model`` would add the clock driver's delay to every
arc of the view.

6 Exceptions
============

The constraints contain no multicycle path and one false path inside one
clock, to the partitions' scan inputs in the top's functional mode. Every
exception is listed below with its reason, which the SDC repeats above it.

.. table:: Exceptions

   ===================================  ==========  =======================================================
   exception                            level       reason
   ===================================  ==========  =======================================================
   case analysis on ``scan_en``,        both        fixes the mode: 0 and 0 in ``func``, 1 and 1 in
   ``test_mode``                                    ``shift``
   max delay 889 ps and no hold from    partition   tied to the partition number at the top, it never
   ``port_id``                                      changes while the clocks run
   max delay 889 ps and no hold         partition   asynchronous clocks, crossed only as listed in
   between ``core_clk`` and                         section 7
   ``aux_clk``, both ways
   false path to ``u_port_*/scan_in``   top,        with ``scan_en`` at 0 no value on these pins is
   bits 0 to 7                          ``func``    captured (proof below); ``shift`` times the links;
                                                    the ``aux_clk`` chain's bit 8 stays timed at 10 ns
   false setup path from ``scan_in``    top,        with ``scan_en`` at 0 no value on these ports is
   ports                                ``func``    captured (proof below); ``shift`` times them; hold
                                                    stays timed, so the flow's hold repair, which reads
                                                    ``func``, covers the shift links
   ===================================  ==========  =======================================================

The false paths rest on four facts of the final netlists, which
``make scan-links`` (``scripts/scan_links.py``) checks. Inside the
partition, each ``scan_in`` pin reaches only SI pins of scan flops, through
buffers and hold cells. The SE pin of each of those flops is driven from
the partition's ``scan_en`` through buffers and an even number of
inverters. At the top, each partition's ``scan_en`` pin is driven from the
top's ``scan_en`` port the same way, and each of the top's ``scan_in``
ports reaches only partitions' ``scan_in`` pins and SI pins of the top's
own scan flops, whose SE pins are driven from ``scan_en`` in the same way. The functional SDC holds that port at
0, so every such flop takes D. The partition's timing view has no mode and
keeps its setup arcs at ``scan_in``, which is why the top's SDC names the
pins. The flat timing script states the same path through the
partitions' pins, which are hierarchical there.

Every bound is set with ``-ignore_clock_latency`` and is one core period in
both modes, so a synchronized level or a bit of the held
IDLE_LIMIT word reaches its first register within one core cycle. The hold
check is dropped only on these asynchronous paths. Every clocked port keeps
its hold check.

7 Clock-domain crossings
========================

The partition's idle control is the only logic that crosses between the
clocks. Its source registers go by the names that synthesis gives them,
which are those of the partition's own nets between ``u_idle_ctrl`` and
``u_idle_timer``. Each crossing is listed in
``signoff/seg_port.timing.toml`` as follows.

.. table:: Crossings of seg_port

   ================================  ====================  =============  ============================================
   source                            destination           scheme         reason
   ================================  ====================  =============  ============================================
   ``activity``                      ``aux_clk``           synchronizer   activity level, held over three aux periods
   ``limit_toggle``                  ``aux_clk``           synchronizer   IDLE_LIMIT request toggle
   ``idle_level``                    ``core_clk``          synchronizer   idle level
   ``limit_ack``                     ``core_clk``          synchronizer   IDLE_LIMIT acknowledge
   ``limit_hold``                    ``aux_clk``           qualified      still from toggle to acknowledge, loaded on
                                                                          the synchronized toggle
   ``core_rst_n``, ``aux_rst_n``     reset synchronizers   reset          asserted asynchronously
   ``port_id``                       ``core_clk``          static         tied at the top
   ================================  ====================  =============  ============================================

The top has no ``aux_clk`` register. Its only crossings are the two resets,
which reach the top's own ``core_clk`` reset synchronizer and the
partitions' reset pins.

8 Use in the flow
=================

The flow reads the mode file of its level. Before clock tree synthesis the
port delays count from the clock itself (``-clock``). The flow sources the
same file again after the tree is built, with the global
``clock_tree_built`` set to 1, and the port delays then count from the
register nearest the mean clock arrival at every corner
(``at_mean_arrival``), as sign-off measures them.

A flow SDC that wants hold repair on the shift paths sets ``scan_enable``
and ``test_enable`` to an empty string and sources the common file. Both
pins are then free, with 400 ps outside against ``core_clk``, and the
functional clocks also time the chains. Note that OpenSTA leaves registers
behind a clock gate untimed when the gate's test enable is held at 1, so
the ``shift`` mode is judged by sign-off and not by the flow's own reports.
