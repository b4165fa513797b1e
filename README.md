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

*seg_port after placement: the four residue macros across the middle as
two mirrored pairs, the context store at the west of the south band, the
cell buffer above the two channels.*

## Targets and results

Placement figures come from the RTL of commit `6c5a1bd` and the flow of
commit `2e30deb`, bench figures from commit `f2e1728`; each run is recorded
in `runs/`.
Nothing here is signed off yet: the whole `signoff run` has not been run
at either level, and the design has not been routed.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | +5.5 ps after placement, TNS 0 (ideal clocks, hold not yet repaired) | `make seg_port-place` |
| top, setup at SS with 5% OCV | 889 ps, slack >= 0 | +6.7 ps after placement, TNS 0, on the partition's abstract (estimate) | `make seg_cluster-place` |
| latency, first TLP beat to first fabric beat | at most 22 cycles | 15 cycles | bench `+test=latency` |
| accepted beats per cycle, lowest port | 1.0 | 1.000, with every controller at its latest allowed credit reuse | bench `+test=workload` |
| partition outline | near 2:1 at 46% | 128.736 x 257.04 um (2.0:1), 46.4% after placement | `make seg_port-place` |
| channels between partitions | at most 12 um | 12 um | `make seg_cluster-floorplan` |
| SLVT share | at most 35% of cells | 1.3% (partition), 0.3% (top) | placement reports |
| flops behind clock gates | at least 92% | 99.4% (partition), 90.9% (top alone), 99.0% (cluster) | synthesis reports |
| cells per partition, trial estimate | about 24,000 | 49,686 at `DESCRIPTOR_DEPTH` 2 (49,819 placed) | `make seg_port-synth` |
| cells in the top, trial estimate | about 16,000 | 16,947 (28,753 placed, with repair and scan buffers) | `make seg_cluster-synth` |
| static IR drop | at most 3% per rail | not measured | -- |
| idle standard-cell power | at most 15% of full load | not measured | -- |
| hold at FF, routing, DRC, LVS, antennas | clean | not run | -- |

## Status

Closed in this revision:

- Specification (`doc/`), review table with the covering test of each
  finding, interface specification, integration notes and constraints
  datasheet.
- Murphi models of channel ordering and of the completion pipeline as
  built (`make model`, outside CI).
- The whole RTL at full size, the self-checking top-level testbench with a
  Python reference model, and the bench passing at both levels.
- Constraints by mode, and the flow through placement at both levels,
  with setup met after placement at both.
- Mutants at both levels: 29 of 30 and 19 of 20 at the top, 29 of 30 and
  17 of 20 at the partition.

Open, with each miss in `signoff/pending`:

- The partition count is about twice the requirements' trial estimate of
  24,000 cells at every allowed depth; `DESCRIPTOR_DEPTH` is set to 2, the
  nearest.
- Clock trees, routing, GDS, hand-off views, the whole `signoff run`,
  coverage, gate-level simulation, the scan shift simulation, IR drop and
  idle power are not done yet.
- Neither revision's ECO has been made.
- The partition's worst path after placement, the address-window lookup
  written into the receive FIFO entry, has only 5.5 ps to spare and will
  need the window hit computed a stage earlier before routing.
- Surviving mutants with no difference at the cluster's ports: a clock
  gate's test enable stuck open and an idle-entry reset value at the top;
  a realigner ready term, the segmenter's byte counter, and the
  partition's `cfg_rvalid` and `cell_pending` during reset and stalls,
  which need a bench at the partition's own pins.
- Rates below one beat per cycle for traffic that does not fill whole
  blocks are stated in the specification: 64-byte split completions that
  park and merge a residue run at about 0.67 beat per cycle.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 and, for `make model` only, the Debian package
rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the bench and mutants at both levels beside the flow through
global placement of `seg_port` with its constraint, macro and supply
checks, the early sign-off runs of both levels and the floorplan and scan
check, and closes with a count of the two groups. It took about 24 minutes
on a loaded machine (commit `2e30deb`).

Other targets:

| target | does |
|---|---|
| `make seg_port-place`, `make seg_cluster-place` | synthesis, floorplan, power grid, placement |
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
| `tb/` | the top-level testbench and the four-state bench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | stimulus and expected cells written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts and their settings |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification, interface, review, models, constraints, integration |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
