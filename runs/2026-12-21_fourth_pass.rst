.. ===========================================================================
.. 2026-12-21_fourth_pass.rst : the top's whole run, and the next pass
.. ===========================================================================

======================================================
Fourth pass: the top's whole run and the next layout
======================================================

The layouts are those of the third pass: the partition of ``c2c904d`` and
the top of ``c8736a5`` on the partition's views, with the top's finish
stage run again so that no net shares an instance's name (commit
``3294b92``). Both levels were then run whole through ``signoff run`` by
``make signoff`` (commit ``7bcf04b``). The changes for the next layout of
both levels were tried on the same databases and are described after the
runs. Slack is at SS with 5% OCV and hold at FF.

1 Top finish with renamed nets
==============================

``make seg_cluster-finish`` reran only the finish stage, since no other
stage's hash had changed, in 6 minutes with ten threads. Twenty nets were
renamed with a ``_net`` suffix (``scan_margin_0`` becomes
``scan_margin_0_net``, as do the partitions' clock tap nets), and the
final netlist now reads in Yosys.

2 Top whole run
===============

``make signoff-seg_cluster SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` ran
``signoff run signoff/seg_cluster.toml --record`` on the top's layout
with the renamed nets. Its first start was stopped by the kernel's
out-of-memory killer (section 5); the second started at 07:51. The machine
was restarted about 3 hours 45 minutes later, while the run was still in
its single-threaded timing audits (the shift audit at SS alone took 65
minutes) and its routing tiles, and the restart ended it. It printed no
verdict, and its report folder was lost with the build cache. The checks
that had reported, read from its log before the restart:

.. table:: Top whole run at ``7bcf04b``, checks reported before the restart

   ==============  ========  ==========================================================================
   check           result    figure or reason
   ==============  ========  ==========================================================================
   lock, design,   PASS
   bench,
   coverage, size
   structure,      PASS      the final netlist with renamed nets reads in Yosys
   equiv, rtl,
   gatesim,
   crossings
   placement,      PASS
   mutants, grid,
   macros,
   corners
   drc             PASS      641 of 3,204 windows drawn by the deck, 8,562 s
   lvs             OPEN      the detailed route's 2 shorts
   parasitics      FAIL      the check passed (every net read parasitics); it failed on its stale
                             pending row, which is now removed
   power           FAIL      the check passed; it failed on its stale pending row, now removed
   electrical      OPEN      slew over 320 ps at 19 pins at SS, 4 at TT, 3 at FF (worst 386.7 ps at
                             ``place22684/A``, a band repeater)
   slack           OPEN      setup -338.4 ps at SS in func (92 endpoints), hold -48.7 ps at FF,
                             -25.6 ps at TT and -8.2 ps at SS
   routing, ir,    not       still running or not started at the restart
   clocks, sdc,    reported
   constrained,
   exceptions,
   levels
   ==============  ========  ==========================================================================

The setup misses are led by partition 0's scan inputs from the top
segment's tail (-338.4 ps from ``fab2_hdr[63]``, -263.8 ps from
``fab3_hdr[21]``, -248.6 ps from ``fab4_hdr[33]``), which section 7 cuts
in func, and then by clock gate enables from ``u_match.grant_start[8]`` at
-54.5 ps. Hold misses at FF are on 23 endpoints of the receive window
(``rx5_tag_valid``, ``rx5_valid``, ``rx3_tag_valid`` and others, section
8); at SS the two misses run from ``fab3_data[152]`` to the SI pin of
``cfg_tx_data[34]`` (-8.2 ps), in both modes.

A whole run of the top takes about four hours with fourteen jobs: DRC
takes 2.4 hours and each mode's timing audit at SS more than one hour on
one thread. The next whole run of the top needs a session of its own
after the top is rebuilt on the next partition.

3 Partition whole run
=====================

The partition's run in ``make signoff`` read the same layout as the runs
of ``c2c904d`` and ``b8293cf`` and repeated their verdict and figures
(1,511 s with twelve jobs)::

    SIGNOFF OPEN seg_port (not signed off): 24 passed; open: slack, clocks, electrical

The run left its folder for the exported netlist empty, while the scripts
of ``make signoff`` read the final netlists from there. They now read the
flow's own final netlists, which are written from the same databases.

4 Project checks on the final netlists
======================================

The project's scripts read the flow's final netlists of both levels (the
top's with its renamed nets) and the whole runs' parasitics, from the
worktree of commit ``1853c9a``, whose flat timing states the functional
false path of section 7.

.. table:: Project checks on the final netlists and layouts

   ============  =======  =================================================================
   script        result   figure
   ============  =======  =================================================================
   scan links    PASS     9 first scan flops, 6 partitions
   scan shift    PASS     9 chains, 75,964 of 75,964 scan flops, longest 9,473
   clock gating  PASS     75,599 of 75,990 flops gated (99.5%)
   SLVT share    PASS     2.0% (partition), 4.5% (top)
   utilization   PASS     53.1% (partition), 66.5% (top, partitions counted)
   idle power    PASS     2.534 of 23.059 mW (11.0%), the partition with its TT SPEF
   flat timing   FAIL     func SS setup -79.3 ps, hold -17.5 ps; FF hold -34.9 ps;
                          shift FF hold -43.8 ps
   IR total      NOT RUN  needs the top's IR report, which the whole run did not reach
   ============  =======  =================================================================

With the scan inputs cut in func, flat timing no longer shows the chain
entry (-415.0 ps in the third pass). Its worst setup, -79.3 ps, is inside
the partitions, as in the partition's own run. Of 6,782 crossings of the
partitions' edges in func, 389 miss setup at SS and 154 miss hold at FF,
led by the receive window of section 8::

    crossing setup -38.51 rx0_sop -> u_port_0/_75753__split_7/ENA
    crossing setup -33.65 bus_addr[3]$_DFFE_PP_/QN -> u_port_0/u_cfg_regs.request_index[0]$_DFFE_PP_/D
    crossing setup -24.51 u_port_5/cell_data[41]$_DFFE_PP_/QN -> fab1_data[41]$_DFFE_PP_/D
    crossing hold -34.94 rx5_tag_valid -> u_port_5/u_ingress.u_tag_port.entry_ahead[13]$_DFFE_PP_/D   (FF)
    crossing hold -17.46 rx4_tag_valid -> u_port_4/u_idle_ctrl.receive_event$_DFF_P_/D   (SS)

The hold misses of the third pass's flat run at SS (-54.5 ps, cell data
into the fabric registers) are gone. That run read the top's parasitics
without the 20 nets named like instances, among them the partitions'
clock taps, which is the likely cause; it was not rerun to confirm it. In shift, hold misses by 43.8 ps at FF on the receive inputs
(45 of 342 crossings), which shift times at 100 MHz like every input.

5 Memory of side-by-side runs
=============================

The first start of the top's run was stopped by the kernel's
out-of-memory killer after 41 minutes (the power check had just passed):
the run's own process held 25 GB beside a partition detailed route of
the next pass, whose router reaches 24.5 GB. The top's run was started
again alone at 07:51 and the partition's route was stopped. The top's run
peaks near 26 GB, so nothing larger than a placement runs beside it.

6 Partition global route by resistance
======================================

The partition routes on M2 to M6 only. On its clock tree database of
``c2c904d``, global routing with layer assignment by resistance (commit
``65961f0``), a fanout limit of 64 for the repair alone and a second round
of endpoint hold chains gave the following estimates.

.. table:: Partition global route, same clock tree database

   =========================  ===============  ===============  ===============
   figure                     ``c2c904d``      by resistance,   by resistance,
                                               one hold round   two hold rounds
   =========================  ===============  ===============  ===============
   setup before repair        -89.8 ps         -38.9 ps         -38.9 ps
   setup after repair         -76.6 ps         -12.8 ps         -24.3 ps
   TNS after repair           -8,050 ps        -301 ps          -908 ps
   hold after repair          -11.1 ps         -5.5 ps          -2.4 ps
   hold cells                 0                28               606
   nets over 64 loads         50               50               0
   cells                      69,410           69,388           70,053
   =========================  ===============  ===============  ===============

After one round, the residue SRAMs' write data still read -5.5 ps of hold
on the second route. The second round took them to -2.4 ps, and setup
lost 11.5 ps on SRAM address pins from ``decode_tag`` (the worst path is
now ``u_ingress.decode_tag[0]`` into ``u_residue_1``'s address). The
net of 106 loads behind one BUFx24, whose 15 loads read 330.5 ps of slew
at FF in the whole runs, now has 43. The detailed route of this database
was stopped at half its first pass (section 5), so these figures are
estimates only.

7 Functional false path to the partitions' scan inputs
======================================================

Partition 0's scan inputs led the top's setup misses in func at -323.9
ps, from the top segment's tail through 18 repeaters. Those pins matter
only in shift, but the partition's view keeps setup arcs at ``scan_in``
in every mode. Ordering the top segment to end beside partition 0 was
tried first at global placement: a serpentine with an even number of rows
and then an out-and-back order left four and then three of the eight
tails 160 to 430 um from the link, since a chain's flops do not reach the
west edge, and the out-and-back order raised the placement's TNS from
-14,660 to -118,629 ps. Neither was kept.

The top's functional SDC now cuts the paths to ``u_port_*/scan_in``
(commit ``c551173``), with its proof in ``scripts/scan_links.py``
(``make scan-links``): inside the partition each ``scan_in`` pin reaches
only SI pins of scan flops, their SE pins follow ``scan_en`` through
buffers and an even number of inverters, and each partition's ``scan_en``
pin follows the top's port the same way. On the final netlists it passed::

    seg_port scan_in[0]: 1 SI pins through 4 cells
    ...
    SCAN_LINKS PASS 9 first scan flops, 6 partitions

It was seen to fail on two bad inputs.

.. table:: Bad inputs of the scan link check

   ========================================  ================================================================
   bad input                                 failure
   ========================================  ================================================================
   first flop of chain 0 with SI and D       ``seg_port scan_in[0] reaches u_ingress.u_tag_port.``
   swapped                                   ``entry_context[166]$_DFFE_PP_/D``, not a scan flop's SI
   that flop's SE behind an inverter         ``.../SE: reaches scan_en through 1 inverters``
   ========================================  ================================================================

Shift mode still times every link at the shift clock. Flat timing states
the same path through the hierarchical pins. The top's whole run of this
record read the SDC before the change.

8 Receive window of the partitions
==================================

At the top, ``rx_valid``, ``rx_sop`` and ``rx_tag_valid`` missed both
setup and hold (record *Third pass*, section 3). Inside the partition,
``rx_valid`` and ``rx_sop`` reach the enables of leaf clock gates of the
receive stage's input registers (``held_data``, ``held_sop``,
``held_eop``, ``held_hdr``, written only when ``rx_valid`` is high). The
gate's clock leads the registers' by about 90 ps and its enable needs
62 ps of setup, so each enable costs about 150 ps more than a D pin.
``rx_tag_valid`` runs about 388 ps at placement: a BUFx2 input buffer with
45 um of wire, the accept term, a four-gate write-select decode and two
buffers back to some 60 multiplexers of each tag queue entry.

Two changes were tried at synthesis, placement and the clock tree (the
tree built, before its repair), on the frozen RTL and outline, one run at
a time with three threads: the receive registers kept out of clock gating
(their enables turned into multiplexers ahead of D), and a tighter budget
on the three pins in the partition's SDC (``-max`` 600, 600 and 550 ps
instead of 400). Figures on the built tree use the SDC of today.

.. table:: Receive pins on the partition's built clock tree, before repair

   ==============================  ===========  ===========  ===========  ===========
   figure                          as built     ungated      budget       both
   ==============================  ===========  ===========  ===========  ===========
   ``rx_valid`` setup              113.8 ps     82.2 ps      105.1 ps     172.4 ps
   ``rx_sop`` setup                119.0 ps     100.4 ps     108.5 ps     183.3 ps
   ``rx_tag_valid`` setup          15.5 ps      0.0 ps       88.3 ps      89.2 ps
   tree setup WNS                  -132.1 ps    -140.7 ps    -125.4 ps    -142.6 ps
   placement WNS                   +16.4 ps     +15.4 ps     -7.2 ps      +16.6 ps
   flops behind clock gates        99.7%        96.5%        99.7%        96.5%
   ==============================  ===========  ===========  ===========  ===========

Ungating alone made the two pins worse, since the slower select tree had
room at placement and was not repaired. The budget alone served
``rx_tag_valid`` only. Both together (commit ``5285798``) move the limit
of ``rx_valid`` and ``rx_sop`` from a gate's enable to a repaired D path,
which leaves setup room at the top for hold delay at the pins. Hold on
the built tree before repair is on short paths with more than 200 ps of
setup to spare. The costs are a mean register latency about 58 ps higher
on the tree and 385 registers clocked every cycle. Idle power, repair,
routing and sign-off of this change have not run. Keeping the tag queue's
entries ungated as well (236 flops, about 94.6% gated) was not tried. An
RTL change that writes ``held_data``, ``held_sop`` and ``held_eop`` every
cycle would remove their enables with no latency cost; it is not made.

9 Top clock arrivals, estimate and extraction
=============================================

The top's registers sit at 1,006.8 ps on the clock tree stage's estimate
and at 892.7 ps with the whole run's SS parasitics, over the same tree. The
means of the 257 clock gates' registers moved by 98 to 136 ps (median
114 ps), so the gated groups stay within 47 ps of each other
(868 to 914 ps). The crossbar's clock gate enables that miss setup do so
on the 5% derate over paths near 900 ps and the gate's own clock lead,
not on a skewed branch.

10 Not run, and open
====================

- The top's whole run has no verdict (section 2): routing, ir, clocks,
  sdc, constrained, exceptions and levels did not report, and the IR total
  over both levels, which reads the top's IR report, has not run.
- The changes of sections 6 to 8 (commits ``65961f0`` to ``1853c9a``) have
  not been carried through a layout and sign-off at either level. The
  top's detailed route cap of 21 passes (``bdff389``) has not run.
- Flat timing still fails (section 4); the receive window and the
  configuration bus crossings need the partition's next layout.
- The partition's port skew (61.9 ps against 44.5 ps) has no change yet.
- No ECO stage has produced a routed result.
