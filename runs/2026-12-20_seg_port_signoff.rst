.. ===========================================================================
.. 2026-12-20_seg_port_signoff.rst : first whole sign-off runs of seg_port
.. ===========================================================================

====================================
seg_port first whole sign-off runs
====================================

Two whole runs of ``signoff run signoff/seg_port.toml --record -j`` read
the routed partition. The first read the first pass's tree (record
*seg_port first pass to routing*, commit ``2990380``) with three jobs and
was stopped after 2,600 s, once the second layout was routed. The second
read the own trunk (record *seg_port clock trunk and leaf gates*, commit
``9f44ae1``) with four jobs. Both ran beside flow runs.

1 Verdicts by check
===================

The table gives each check's result in both runs. A check that passed
under a pending row is counted as passed here; its row has since been
removed.

.. table:: Whole runs of seg_port

   ===========  ===============================  ==========================================
   check        first pass tree (``2990380``)    own trunk (``9f44ae1``)
   ===========  ===============================  ==========================================
   lock         pass                             pass
   design       pass                             pass
   bench        pass                             pass
   coverage     pass                             pass
   size         pass                             pass
   structure    20 unread inputs                 netlist not read
   crossings    pass                             netlist not read
   equiv        scan outputs and flops differ    netlist not read
   rtl          scan outputs and flops differ    netlist not read
   gatesim      ``test=errors`` fails, final     netlist not read
   placement    pass                             pass
   macros       pass                             pass
   grid         pass                             pass
   routing      pass                             pass
   antenna      pass (no rules in the kit)       pass (no rules in the kit)
   lvs          pass                             pass
   power        pass                             netlist not read
   ir           pass, 0.85% VDD, 0.89% VSS       netlist not read
   parasitics   pass                             135 nets without parasitics
   corners      pass                             pass
   slack        setup -213.8 ps, hold -30.3 ps   setup -64.0 ps, hold -15.4 ps
   electrical   79 slew misses at SS             3 slew misses at SS
   clocks       not reached                      16 clock pins over 60 ps at TT
   sdc          not reached                      pass
   constrained  not reached                      pass
   exceptions   not reached                      pass
   ===========  ===============================  ==========================================

2 Causes and fixes
==================

Scan in the comparisons. The synthesised netlist has no scan, so equiv and
rtl compared the chains' outputs and every scan flop's next state. The
configuration now lists the scan insertion under ``[[inserted]]``, with
``scan_en`` and ``test_mode`` held at 0.

Unread inputs. ``cfg_addr[2:0]`` and ``rx_tag_context[63:47]`` are
ignored and reserved by the interface, and are listed under ``[[allow]]``
with that reason.

Test mode in gate simulation. The final netlist failed the bench's errors
run from every start, at its first configuration read::

    ERROR at 19.1 ns: partition: read data 0000000000000000 expected 000000000000e4e4 under mask ffffffffffffffff

That run sets ``test_mode``, which the specification lets open only the
unit gates. The floorplan stage had tied the test enables of the gates
that synthesis infers to ``test_mode`` too, and those gates hold their
registers' enables, so every register loaded on every edge. They now take
``scan_en``, which opens them for the shift alone. The specification and
interface say so, and the flow's constraint check now frees both scan
controls in the shift mode.

Names of the new tree's buffers. The own trunk gave each buffer and its
output net one name (``_12146__gates``), and the final netlist failed to
read in every check that reads it::

    ERROR: Cannot add cell `\_12146__gates' because a signal with the same name was already created

The same 135 nets came out of extraction without parasitics. The buffers
now carry the suffix ``_buffer``.

Timing. On the first pass's tree, setup missed by 213.8 ps at SS at the
gate copies' enables (814 endpoints). On the own trunk it misses by
64.0 ps (236 endpoints, worst at a residue SRAM's write data from
``u_ingress.emit_kind[0]``), and hold by 15.4 ps at SS and 13.7 ps at FF
(329 endpoints at FF, the worst at a scan input), with recovery and removal on
``core_rst_n`` within 4 ps. No repair has run after the clock tree stage.

Clock slew. On the own trunk, 16 of 12,091 register clock pins pass the
60 ps limit at TT, worst 95.2 ps at ``u_ingress.u_rx_stage.held_hdr[109]``,
where the tree builder ends a branch with 15 gate clock pins.

3 Figures
=========

The first run was stopped before its report was written. Its power,
summed from ``power/instances.tsv``, was 62.5 mW on sign-off's workload,
and its IR drop 0.85% on VDD and 0.89% on VSS (``ir/VDD.log``,
``ir/VSS.log``).

4 Run with the fixes
====================

A third whole run, with eight jobs, read the layout of ``fc00acf``
(record *seg_port clock trunk and leaf gates*, section 7), which has both
fixes. Every check passed but three, and the checks that failed above on
the netlist now pass: gatesim (the errors run included), equiv and rtl
with the scan held off, structure with the listed inputs, crossings,
power, ir and parasitics. The run took 1,158 s.

.. table:: Open checks at fc00acf

   ==========  ============================================================
   check       figure
   ==========  ============================================================
   slack       setup -73.5 ps at SS (301 endpoints), hold -34.6 ps at FF
               (834 endpoints), removal -2.2 ps on ``core_rst_n``
   clocks      16 of 12,091 register clock pins over 60 ps at TT, worst
               115.4 ps
   electrical  4 pins over the 320 ps slew limit at SS, worst 419 ps
   ==========  ============================================================

Its figures are 88.0 mW of power, of which 71.8 mW are the macros', 0.89%
of IR drop, 49.6% utilization, 388 ps of clock latency and 32.3 ps of skew
at the port registers. The run's figures are in ``runs/signoff.csv``. Its
verdict was SIGNOFF FAIL only because the pending list still named the
checks that now pass; those rows are removed.
