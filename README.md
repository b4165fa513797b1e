# Thasos-SEG

Thasos-SEG is the PCIe-to-fabric cell segmenter cluster of a disaggregated
I/O switch, in ASAP7 at 1.125 GHz. One cluster serves six PCIe Gen5 x8
ports. Each port partition `seg_port` turns its controller's
transaction-layer receive stream into 128-byte fabric cells: it splits
memory writes at block boundaries, realigns completions onto their
requester's grid with a 256-tag context store and a residue store for
64-byte split completions, and keeps posted and completion ordering on four
channels. The top `seg_cluster` holds six placements of the hardened
partition and sprays their cells over six fabric planes through a
bit-sliced, credit-arbitrated crossbar, and decodes in-band configuration
packets. The design has 54 SRAM macros, nine in each partition.

![seg_port after placement](runs/seg_port_place.png)

*seg_port after placement at RTL freeze: the four residue macros across
the middle as two mirrored pairs, the context store at the west of the
south band, the cell buffer above the two channels.*

## Targets and results

The RTL is frozen at commit `fb69a16` and the outlines at `2df7954`
(specification, section 15). Figures name the run that made them; each is
recorded in `runs/`. Nothing here is signed off. The partition has been
routed to GDS three times and run whole through `signoff run`; on the
layout of `fc00acf` every check passes but slack, clocks and electrical
(record *seg_port first whole sign-off runs*); the
top has reached global route on the routed partition's views and has had
no whole run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | partition -73.5 ps routed and extracted (301 endpoints), no repair after the clock tree | whole run on the layout of `fc00acf` |
| top, setup at SS with 5% OCV | 889 ps, slack >= 0 | -180.7 ps and hold -131.9 ps after global route without overflow, on the routed partition's views (estimate) | `make seg_cluster-global-route` at `9f44ae1` |
| hold at SS, TT and FF | slack >= 0 | partition -16.2 ps at SS, -34.6 ps at FF (834 endpoints) | whole run on the layout of `fc00acf` |
| latency, first TLP beat to first fabric beat | at most 22 cycles | 15 cycles | bench `+test=latency`, `fb69a16` |
| accepted beats per cycle, lowest port | 1.0 | 1.000, every controller at its latest allowed credit reuse | bench `+test=workload`, `fb69a16` |
| partition outline | near 2:1 at 46% starting utilization | 133.056 x 250.56 um (1.88:1), 46.1% at floorplan, 49.1% after the clock tree | `scripts/utilization.py`, `2df7954`; clock tree record |
| channels between partitions | at most 12 um | 12.096 um (28 sites) | `make seg_cluster-floorplan` |
| SLVT share | at most 35% of cells | 0.3% (partition placement) | `5_place_figures.txt`, `2df7954` |
| flops behind clock gates | at least 92% | 99.7% (partition), 94.7% (top) at synthesis | `scripts/clock_gating.py`, `46cc350` |
| idle standard-cell power | at most 15% of full load | 10.5% (3.02 of 28.79 mW), routed partition with extracted parasitics | `make idle-power` on the layout of `2990380` |
| cells per partition, trial estimate | about 24,000 | 45,859 at `DESCRIPTOR_DEPTH` 2; 57,183 routed | `make seg_port-synth`, `fb69a16`; route at `fc00acf` |
| cells in the top, trial estimate | about 16,000 | 16,639 | `make seg_cluster-synth`, `46cc350` |
| line and branch coverage | at least 90% | 100% and 100% at both levels, no exclusion | whole run, `fc00acf` |
| static IR drop | at most 3% per rail, both levels added | partition alone 0.89% at 88.0 mW; top not measured | whole run on the layout of `fc00acf` |
| skew at port registers | 5% of the period (44.5 ps) | partition 32.3 ps; top 180.1 ps at SS after its tree (estimate) | whole run, `fc00acf`; top clock tree at `9f44ae1` |
| clock slew at register pins | 60 ps | 16 of 12,091 pins over at TT, worst 115.4 ps | whole run, `fc00acf` |
| routing, DRC, LVS, antennas | clean | partition clean (the kit has no antenna rules); top not routed | whole run, `fc00acf` |

## Status

Closed:

- Specification, interface, review table (R1 to R31, each with its
  covering run), verification plan with the first ECO's test cases,
  constraints datasheet and integration notes, all in `doc/`.
- Murphi models of channel ordering, now with the turn between a
  channel's posted and completion heads, and of the completion pipeline
  as built (`make model`, outside CI).
- The RTL at full size, frozen at `fb69a16`. The last changes came from a
  second review of the plan (a channel takes its posted and completion
  heads in turn, and the completion descriptor carries the Completer ID)
  and from the first clock tree and placement runs (no receive port in a
  clock gate's enable, idle events registered beside their ports).
- The self-checking testbench, with twelve runs at both levels, each of
  the second review's cases checked at the ports, 100% line and branch
  coverage, and mutants: 29 of 30 and 19 of 20 at both levels.
- Constraints by mode, and the flow through placement at both levels,
  with the partition placed at +15.6 ps on the frozen RTL and outline.
- The partition from placement to GDS and hand-off views through make:
  an own clock trunk with leaf-level gates (398 ps of insertion at SS,
  +0.4 ps after the tree stage's repair on the placement estimate, the
  cell buffer SRAMs now clocked ahead of their registers), global route
  without overflow, a detailed route clean in 36 minutes, fill, GDS, and
  a timing view and SPEF for each corner, each written in a session of
  its own. The whole sign-off run of the layout of `fc00acf` passes
  every check but slack, clocks and electrical: lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, drc, lvs, power (88.0 mW), ir
  (0.89%), parasitics, corners, sdc, constrained and exceptions.
- Global route of the top without overflow, and the crossbar's widest cut
  measured from it (review finding R12: 30% of the tracks).
- The project's own scripts (scan shift, flat timing, idle power, gating,
  SLVT, utilization, IR total) and `make signoff`, each seen to fail on a
  bad input. Idle power on the routed partition: 10.5% of full load.

Open, with each miss in `signoff/pending`:

- The partition's timing after routing: setup -73.5 ps and hold -34.6 ps
  in the whole run of `fc00acf`, with no repair after the clock tree
  stage, 16 register clock pins over the 60 ps clock slew at TT and 4
  data pins over the slew limit. The routed repair (or an ECO on the
  routed database) and a tree whose branches end on fewer gate clock pins
  come next.
- The top: detailed route, GDS, whole run and the top's tree. On the
  routed partition's views its global route ends without overflow at
  -180.7 ps and -131.9 ps of hold, after 16,720 hold buffers. Its
  registers sit at about 980 ps of insertion behind chains of up to 25
  BUFx12 and spread over 180 ps at SS, so it needs the partition's
  own-trunk construction too. A trial detailed route of the top on
  estimated views had 12,982 violations at 80% of its first pass after 48
  minutes on three threads.
- Flat timing, the scan shift on final netlists, gating, SLVT share and
  the IR total, which need the top's final netlist.
- The partition count is about 1.9 times the requirements' trial estimate
  of 24,000 cells; `DESCRIPTOR_DEPTH` is 2, the nearest allowed value.
- Neither revision's ECO has been made.
- Surviving mutants, with 29 of 30 and 19 of 20 caught at both levels
  (*Thasos-SEG verification*, section 5). At the partition, a realigner
  ready term only returns a credit a cycle later inside a stall, where the
  interface leaves the timing free, and the segmenter's byte counter
  reaches no output. At the top, a clock gate's test enable stuck open and
  an idle-entry reset value make no difference at the ports under the
  specified clocks. The partition's `cfg_rvalid` in reset and
  `cell_pending` while beat 0 waits are caught by a seventh copy of
  the partition that the bench drives at its own pins.
- Rates below one beat per cycle for traffic that does not fill whole
  blocks are stated in the specification: 64-byte split completions that
  park and merge a residue run at about 0.67 beat per cycle, and a run of
  dropped completions at about half a beat per cycle.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 and, for `make model` only, the Debian package
rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the bench, coverage and mutants at both levels beside the flow
through global placement of `seg_port` with its constraint, macro and
supply checks, the early sign-off runs of both levels and the floorplan
and scan check, and closes with a count of the two groups. A trial from a
fresh clone of `2df7954`, with 3 flow threads and 2 signoff jobs on a
loaded machine, passed in 30 minutes. A second, from `08be986`, passed its
function checks in 34 minutes but failed the floorplan check (aux chain
ending on a synchronizer's first stage); after the fix of `e38e0db` the
flow through global placement, the floorplan check and the early runs
passed in the same clone. CI on the landing of `083c647` passed in 19
minutes. Since then the bench drives a seventh partition and the shift
mode's constraint check frees both scan controls; `make ci-flow` and the
floorplan check pass on `0870f51`, and the function checks ran inside the
whole sign-off run of `9f44ae1`, but the whole of `make ci` has not been
run on this commit.

Other targets:

| target | does |
|---|---|
| `make seg_port-place`, `make seg_cluster-place` | synthesis, floorplan, power grid, placement |
| `make signoff` | every level to GDS, `signoff run` whole at each, then the project's own scripts, one line each |
| `make bench` | the bench at both levels through `signoff run --only` |
| `make model` | the Murphi models |
| `make fourstate` | the Icarus four-state run of the control outputs |
| `make depth-sweep` | the workload at `DESCRIPTOR_DEPTH` 2 and 8 |

Build results go to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the kit's SRAM macros |
| `tb/` | the top-level testbench, its activity wrapper and the four-state bench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | stimulus and expected cells written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts and their settings |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification, interface, review, verification, models, constraints, integration |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
