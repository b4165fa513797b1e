.. ===========================================================================
.. integration.rst : chip integration notes for Thasos-SEG
.. ===========================================================================

============================
Thasos-SEG integration notes
============================

Thasos-SEG is the PCIe-to-fabric cell segmenter cluster ``seg_cluster``. It
holds six placements of the hardened port partition ``seg_port`` and serves
six PCIe Gen5 x8 controllers, and a chip carries four clusters. It is built
in ASAP7, runs at 1.125 GHz and routes on M1 to M7. The receive streams
enter on the south edge in the controllers' port order, the fabric links
and the configuration link leave on the north edge, and clocks, resets and
scan inputs enter on the west edge. The outline is about 776 by 345 um, an
estimate until RTL freeze (*Thasos-SEG design specification*, section 6.4).

The ports, formats, registers and reset behaviour are given in *Thasos-SEG
ports, formats and registers* (the interface specification). The budgets
at the cluster's pins are given in the design specification, section 11.3.

1 Revisions
===========

The cluster is handed over in two revisions. The base revision is the
frozen design. The second revision adds two changes as ECOs on the routed
partition, and the one changed partition serves all six placements. The
changes are described in the design specification, section 12. Both
revisions are handed over with their partition and top databases, their
sign-off configurations and their idle-power figures.

2 What the cluster needs from its neighbours
============================================

The cluster relies on its neighbours for the rules below. The PCIe
controller here means its receive side, and the transmit path is the
port's own transmit path, which drives the tag port. The rules are as
follows, each stated in full in the named section of the interface
specification.

.. table:: Neighbour rules

   ==========================  ==============================================  ========
   neighbour                   rule                                            section
   ==========================  ==============================================  ========
   PCIe controller             starts from the initial credits after every     3.3
                               reset, starts a TLP only while it holds a
                               header credit of its class, and sends each
                               beat only while it holds a beat credit
   PCIe controller             keeps one beat pool for all three classes,      3.3
                               counts one credit per 32-byte beat, checks
                               it beat by beat, and can use a returned
                               credit within 4 cycles
   PCIe controller             sends the beats of one TLP in order and never   3.1
                               interleaves TLPs
   transmit path               writes a tag's context before the tag's read    4
                               request leaves, and writes a tag again only
                               after the last completion of its previous
                               request has been sent on ``rx_*``
   fabric plane                returns its whole cell credit after every       11
                               reset, one pulse a cycle, starting no earlier
                               than edge E3 of section 1.1, and one pulse
                               for every cell it frees later
   fabric far end              restores each channel's order from the cell     5.1
                               sequence number, because the cells of one
                               channel can take different planes
   configuration partner       marks word 0 with ``cfg_rx_sop`` and keeps the  12
                               stated spacing between packets
   ==========================  ==============================================  ========

The controllers' receive sides, the transmit paths' tag ports, the planes'
receive sides and the configuration link partner must be reset with the
cluster's ``core_rst_n``. A TLP, cell or packet cut by the reset is then
discarded at both ends, and no credit counted before the reset survives it
(interface specification, section 1.2). A neighbour that is not reset with
the cluster can overrun the receive FIFO, misframe a cut cell or packet, or
leave a plane without credit.

3 Clocks and resets
===================

The clock and reset pins are on the west edge.

.. table:: Clock and reset pins

   ==============  =============================================================
   pin             use
   ==============  =============================================================
   ``core_clk``    1.125 GHz core clock, every port's clock
   ``aux_clk``     100 MHz, asynchronous to ``core_clk``, idle timers only
   ``core_rst_n``  core reset, active low, asserted asynchronously
   ``aux_rst_n``   aux reset, active low, asserted asynchronously
   ==============  =============================================================

In scan shift both clock pins carry 100 MHz shift clocks, ``scan_en`` is
high, and ``test_mode`` opens every clock gate. ``test_mode`` is low in
functional operation.

Each reset is released through a synchronizer in the top and in every
partition. The release should be timed to its clock at the cluster's pin,
so that every synchronizer in the cluster sees it at the same edge. The
first cycle in which each port accepts a transfer after a reset, and what a
reset of one domain alone does, are given in section 1 of the interface
specification. A reset of ``aux_rst_n`` alone leaves core traffic running
and needs nothing from the neighbours.

The clock tree of the cluster taps each partition's clock pin at the
centre of its north edge. The cluster's insertion delay to its interface
registers is carried in its Liberty view, and the chip's clock tree must
balance the neighbours' registers against it.

4 Power
=======

The cluster's supplies are fed on M7. Static IR drop inside the cluster is
at most 3% of the supply, 1.0% in each partition and 2.0% in the top,
measured from the cluster's supply pins. Any drop in the chip's grid up to
those pins is outside this budget and must be allowed for by the chip. The
54 SRAM macros take 186 mW for IR analysis. The idle and full-load power of
each revision are given in the run records.

5 Frozen items for the ECOs
===========================

The ECOs of the second revision leave the following items exactly as in the
base revision.

.. table:: Frozen items

   ===============  =============================================================
   item             what stays
   ===============  =============================================================
   clock tree       every clock buffer and its place, so the insertion delay at
                    the pins does not move, with new flops on existing leaves
   macros           all 54 macros, their places and orientations
   pins             every pin's name, layer and place
   outline          the partition and cluster outlines
   scan chains      the chains' order and ports, with new flops in existing chains
   ===============  =============================================================

Each ECO adds or moves at most 2% of a partition's cells. The LEF views keep
their size and pins, and the cluster's place on the die does not change.
The netlists, layouts, parasitics and timing views change, and the scan
chains grow by the flops that each ECO adds, so the test program's chain
lengths must be taken from the second revision's netlist.

6 Hand-off views
================

``make views`` builds the hand-off views of both levels from the routed
databases, and ``make rebuild`` builds them from a clean checkout. Each
level's views are written to ``build/<level>/abstract``, one OpenROAD
session for each corner and one for each mode, as follows.

.. table:: Hand-off views

   =========  ====================================  ============================================
   view       kind                                  files
   =========  ====================================  ============================================
   GDS        layout                                ``build/<level>/9_final.gds``
   LEF        abstract: size, pins and              ``<level>.lef``
              obstructions
   Liberty    timing model, from the ``func``       ``<level>_slow.lib``, ``<level>_fast.lib``,
              constraints with both scan controls   ``<level>_typical.lib`` (SS, FF and TT)
              free
   netlist    final Verilog                         ``<level>.v``
   SPEF       parasitics of the routed layout,      ``<level>_slow.spef``,
              one extraction rule set for every     ``<level>_fast.spef``,
              corner                                ``<level>_typical.spef``
   SDC        constraints of a sign-off mode, as    ``<level>_func.sdc``, ``<level>_shift.sdc``
              the mode's file reads
   =========  ====================================  ============================================

The Liberty views leave out the input drivers, because the timing model
would add the clock driver's delay to every arc, and carry the level's
clock insertion delay in their arcs. They carry no on-chip variation: the
timing model is built from delays without the 5% and 10% derates of
*Thasos-SEG timing constraints*, section 2, so an input's setup arc can be some
25 ps lighter than the level's own derated path. A chip that times the
cluster by these views keeps that margin at the cluster's inputs, or
times it flat. The views of a revision are built
the same way from that revision's routed database; neither revision's
ECO has been made, so only the base layout has views. The sign-off
configurations of each level stand beside the views, in ``signoff/``.
