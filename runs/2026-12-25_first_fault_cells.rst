.. ===========================================================================
.. 2026-12-25_first_fault_cells.rst : the first planted fault loses cells
.. ===========================================================================

======================================================
First planted fault: cells left in the partition
======================================================

The record *Planted faults* found the planted fault
``residue_hold_pins`` (``rtl/seg_cpl_engine.sv`` line 378,
``(engine_same_tag && !engine_parks) || pinned_any`` made an AND) to
change only the timing of a receive credit, and *Thasos-SEG
verification*, section 2.4, the fault's patch and the README said so.
That was wrong. The fault removes two waits of a merge candidate: the
hold while the write buffer holds an entry for a completion ahead of it
(*Thasos-SEG design specification*, section 3.6, "so that one entry at
most is held at a time"), and the same-tag wait while no entry is held.
The first of them had been left out of the account, and an input that
needs it loses cells. The runs that had missed it were a cycle-by-cycle
comparison of the cluster's outputs over the twelve runs of the bench, in
which no case parks three tags and merges them back to back, and four
runs of the model ``cpl_rtl``, whose three-tag runs have only the request
of three beats from offset 0 and which does not catch a cycle of states
that never drains (*Thasos-SEG protocol models*, section 3.5).

The RTL, the bench and the cases did not change in this pass; no layout
was built.

1 The input that loses cells
============================

A scratch copy of the bench's case generator (not committed) built three
tests on port 0, each a case of ``model/gen_cases.py``'s helpers::

    for tag in tags:
        t.tag(0, tag, case_context(0, 0x40 + tag, 24, 56))
    for k, tag in enumerate(tags):
        case_completion(t, 0, tag, 56, 24, 8, gap=RESIDUE_SETTLE if k == 0 else 0)
    for tag in tags:
        case_completion(t, 0, tag, 0x40, 16, 16)

that is, contexts of reads of 24 bytes at Lower Address 56, one-beat
completions of 8 bytes that park, back to back, then one-beat completions
of 16 bytes at offset 64 that merge, back to back, on tags 0 to n-1. Two
scratch Verilator 5.046 builds of the cluster bench, the RTL and the RTL
with ``tests/faults/residue_hold_pins.patch``, ran them at 0.889 ns::

    tags  RTL                                      fault
    2     BENCH PASS, 2 cells, 702 cycles          BENCH PASS, 2 cells, 702 cycles
    3     BENCH PASS, 3 cells, 709 cycles          BENCH FAIL: no quiet after 8000 cycles: 3 cells missing
                                                     port 0 channel 0 class 1: next expected cell 1 (TLP 3)
    5     BENCH PASS, 5 cells, 721 cycles          BENCH PASS, 5 cells, 721 cycles

With the fault and three tags no cell comes out in the bench's 8,000
cycles of waiting, while every plane has credit for it throughout.

2 The fault on the bench as committed
=====================================

The same fault build ran the twelve runs of ``design.json`` with the
cases of ``ad757f6``. Eleven pass. The completion run fails with 12
errors, each a ``same_tag_wait_*`` credit step (``credit of TLP 4185 6
cycles after TLP 4184's, reference TLP 4187 6 cycles after TLP 4186's:
step 0, expected 1`` and eleven like it), and checks all 3,345 of its
cells. So no run of the bench loses a cell to the fault, and the
sign-off command's ``faults`` check catches it through that case's
timing check, as before. No case for the three-tag input was added.

3 Documents
===========

*Thasos-SEG verification*, section 2.4 (the table's change column and
the paragraph on the first fault), the description line of
``tests/faults/residue_hold_pins.patch`` and the README's closed items
now name the hold of a merge candidate while a write-buffer entry is
held, and give the three-tag input. The sentences that the fault shows
only in time and that no cell, residue or context goes wrong are gone;
the model's runs are cited as runs.

``signoff run signoff/seg_port.toml --only lock,faults -j 8`` on the
changed patch::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 46 s

4 CI
====

``.ci/run`` on a fresh clone of ``4ed9845`` with an empty home folder
ended ``ci: 2 passed, 0 failed`` in about 16 minutes, the planted faults
passing at both levels (``PASS  faults  2 of 2 items passed``).
``27c5893`` after it rewraps one paragraph of section 2.4 and changes no
words.
