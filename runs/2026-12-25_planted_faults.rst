.. ===========================================================================
.. 2026-12-25_planted_faults.rst : two one-line faults and the cases for them
.. ===========================================================================

=========================================================
Planted faults: two one-line faults that passed every run
=========================================================

Two one-line faults of the partition's RTL passed every run of the bench
at commit ``82bc082``: the same-tag wait of ``residue_hold`` ANDed with
``pinned_any`` (``rtl/seg_cpl_engine.sv``, line 378), and the 4-DW page
built from ``header[94:64]`` (``rtl/seg_hdr_decode.sv``, line 75). The
RTL was not changed. The build folder was empty at the start (a new
machine), and no layout was built in this pass.

1 Finding what the first fault changes
======================================

The Murphi model ``cpl_rtl`` was run on a scratch copy with the same
change at four settings (4 threads each)::

    default constants                                 No error found, 1,662,197 states, 66 s
    TAGS=3 SHAPES=1                                   No error found,   396,694 states, 43 s
    TAGS=3 SHAPES=1 QUEUE_DEPTH=3 URGENT_AGE=6        No error found,   839,294 states, 72 s
    TAGS=3 SHAPES=2                                   No error found, 4,141,699 states, 290 s

Every output of the cluster was then compared cycle by cycle between two
scratch Verilator builds (the RTL, and the RTL with the fault) over the
twelve runs as they stood. Only the completion run differed, and only in
``rx4_cr_cplh`` and ``rx4_cr_cpld``, one cycle early, in
``c2_stale_buffer``. A trace of the engine there showed the same-tag
completion taken in the last engine cycle of the merge ahead of it
(``residue_hold`` low with ``engine_same_tag`` high and ``pinned_any``
low). Two exploratory cases of a merge behind a merge of another tag, at
gaps of 0 to 5 cycles, from the SRAM and from the write buffer, showed no
difference at the ports and were not kept.

2 A bench fault found on the way
================================

The completion run numbers 4,184 TLPs at ``82bc082``, and the bench's
per-TLP arrays held 4,096. A first form of the same-tag case failed on
the RTL itself with ``routing word 0000009081f1e1e1 expected
000000908000e1e0``: its context write, which must wait for the first beat
of TLP 4187, went out at once. The arrays now hold 8,192 TLPs, and the
bench refuses a stimulus past them, or past its queue arrays; on the old
bound the completion run stops with ``ERROR: TLP 4096 of test completion
is past the bench's 4096 TLPs``.

3 Cases
=======

``same_tag_wait_*`` in the completion run, and ``window_top_page`` in the
errors run (*Thasos-SEG verification*, section 2.4). The same-tag case
compares credit gaps against a reference pair of two tags. Its first form
compared each second completion's own credit loop and read step 0 for
first requests of 32 bytes, because there the context write takes a cycle
of the receive bus between the two completions; the gap between the two
completions' last-beat credits does not depend on that. The completion
run's figures on the RTL::

    credit of TLP 4185 7 cycles after TLP 4184's, reference TLP 4187 6 cycles after TLP 4186's, step 1, expected 1
    credit of TLP 4197 5 cycles after TLP 4196's, reference TLP 4199 4 cycles after TLP 4198's, step 1, expected 1
    credit of TLP 4209 4 cycles after TLP 4208's, reference TLP 4211 3 cycles after TLP 4210's, step 1, expected 1
    credit of TLP 4221 8 cycles after TLP 4220's, reference TLP 4223 7 cycles after TLP 4222's, step 1, expected 1

(one line of each size; the other two ports of each size read the same).
The run now takes 83,407 cycles. On scratch copies of the RTL at
``DESCRIPTOR_DEPTH`` 2 to 8 (one core each) the completion run passed at
every depth, in 83,407 to 83,431 cycles.

4 Planted faults
================

Both faults are ``[[fault]]`` entries of ``signoff/seg_cluster.toml`` and
``signoff/seg_port.toml``, with their patches in ``tests/faults/``.
``signoff run signoff/seg_cluster.toml --only lock,faults -j 8``::

    PASS  faults       2 of 2 items passed, 42 s

The same on a scratch copy of the project with the bench and cases of
``82bc082`` (and the new entries)::

    FAIL  faults       0 of 2 items passed, 42 s
            fail residue_hold_pins: no item of bench:run/test=completion,seed=3 went from pass to fail
            fail page_high_bit: no item of bench:run/test=errors,seed=5 went from pass to fail

The first fault, planted, fails the completion run with ``credit of TLP
4185 6 cycles after TLP 4184's, reference TLP 4187 6 cycles after TLP
4186's: step 0, expected 1``; the second fails the errors run with
``plane 0 cell at cycle 3902 port 4 channel 0 class 0 seq 18: routing word
000000080012c4a4 expected 000000100000c4e4``.

5 Function checks
=================

``make function-checks SIGNOFF_JOBS=12`` (bench, coverage, mutants and
faults at both levels through ``signoff run --only``, then ``make
gate-idle``)::

    seg_cluster: PASS lock, design, bench (16 of 16 items, 25 s)
    PASS  coverage     lines 100 % (1065 of 1065), branches 100 % (541 of 541)
    PASS  mutants      all 29 of 30 caught (2 others proved equivalent), control 19 of 20 (3 others proved equivalent), 507 s
            note: survivor 7 (all): rtl/seg_clock_gate.sv:15: u_port_0.u_gate_cell_buffer.test_enable stuck at 1 in 'enable | test_enable', in the logic of u_port_5.u_gate_header_table.enable_latched
            note: survivor 101 (control): rtl/seg_idle_ctrl.sv:94: u_port_1.u_core_reset.second_stage_n inverted in 'idle_synced_last <= 1'b0;', in the logic of u_port_1.u_idle_ctrl.idle_synced_last
    PASS  faults       2 of 2 items passed, 24 s
    seg_port: PASS lock, design, bench (16 of 16 items, 22 s)
    PASS  coverage     lines 100 % (837 of 837), branches 100 % (433 of 433)
    PASS  mutants      all 29 of 30 caught (0 others proved equivalent), control 20 of 20 (1 others proved equivalent), 98 s
            note: survivor 9 (all): rtl/seg_realigner.sv:124: '!stage1_valid' stuck at 0 in '!stage1_valid || stage2_open', in the logic of u_ingress.u_realigner.stage1_ready
    PASS  faults       2 of 2 items passed, 23 s
    GATE_IDLE PASS (0 of 12 runs failed)

It took 11 minutes 16 seconds. The lines of coverage and mutants are
joined from their items in each run's ``report.json``.

6 Not run
=========

No layout was built and no whole sign-off run was made in this pass. The
sign-off figures of both levels are those of the twelfth and thirteenth
passes, whose whole runs simulated the bench of that time on the final
netlists (``gatesim``). The two new cases and the larger TLP range have
run on the RTL only.

7 CI
====

``.ci/run`` on a fresh clone of ``677ad86`` with an empty home folder
ended ``ci: 2 passed, 0 failed`` in 16 minutes 46 seconds, the planted
faults passing at both levels (``PASS  faults  2 of 2 items passed``).
