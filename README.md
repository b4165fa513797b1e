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

![seg_cluster routed](runs/seg_cluster_route.png)

*seg_cluster routed and filled (layout on the partition of `14b6460`,
flow files of `5e4bbe3`): six partitions in a row over the receive strip, the crossbar's logic spread along the middle
of the band above them.*

## Targets and results

The RTL was frozen at commit `fb69a16` and the outlines at `2df7954`
(specification, section 15). Four changes have come since, each with the
report lines or failing test that called for it: the receive inputs reach
their first flops directly (`de429f7`, `20f3945`), the address windows,
`TC_MAP` and `DEFAULT_DEST` take the free-running clock (`2a01036`), the
crossbar's select clock gates take the matcher's `select_load` as their
enable (`47924c3`), and a context write's drain discards its tag's parks
still in flight (`14b6460`). Figures name the run that made them; each is
recorded in `runs/`. This status was written at the landing that follows
commit `0175df6`. The partition's layout is that of `14b6460` (flow files
of `5e4bbe3`), the top's is built on it (record *Twelfth pass*); figures
marked *eleventh pass* are of the previous layouts (`e89b5f7`, `47924c3`)
and were not measured again.

**The partition `seg_port` is signed off** on the mended RTL: `make
signoff-seg_port` whole ended `SIGNOFF PASS seg_port` (27 passed) on the
layout of `14b6460`: setup +5.8 ps at SS, hold +1.5 ps at FF, port skew
42.3 ps, static drop 0.78%, 92.8 mW, DRC and LVS clean.

**The top `seg_cluster` is not signed off.** Its last whole run, on the layout of `47924c3`,
ended `SIGNOFF FAIL seg_cluster: 27 passed; failed: electrical; open:
slack`: setup -14.8 ps at SS on 6 wire-bound crossbar paths from
partition 0, and two AOI21x1 drivers over 23.04 fF. On the new partition
the top was laid out again to GDS with 11.664 um channels. Its ECO stage,
which now also repairs drivers over their capacitance limit and makes
threshold swaps judged on its final parasitics, ended clean at -22.9 ps
of setup (`u_port_5` to `fab3_data[44]`, a far crossbar path) and -1.4 ps
of hold on its own extraction, so the top still misses timing. No whole
run was made on the new layout, and its views were not written.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | partition +5.8 ps, passes; top -14.8 ps on the layout of `47924c3` (6 of 10,262 endpoints); the new layout reads -22.9 ps at its ECO stage, extracted (flow figure) | partition whole run of the twelfth pass; top whole run of the eleventh pass |
| hold at SS, TT and FF | slack >= 0 | partition +17.0 / +12.2 / +1.5 ps; top passed in func and shift (+3.0 ps at FF) on the layout of `47924c3` | the same runs |
| flat timing across the hierarchy | slack >= 0 | func SS setup -41.8 ps (`cell_ready[0]` into partition 0's macros, over its 500 ps input budget), hold +12.8 ps SS, +3.0 ps FF; shift passes | `make flat-timing`, eleventh pass |
| latency, first TLP beat to first fabric beat | at most 22 cycles | 15 cycles | bench `+test=latency` |
| accepted beats per cycle, lowest port | 1.0 | 1.000 | bench `+test=workload` |
| partition outline | near 2:1 at 46% starting utilization | 133.056 x 250.56 um (1.88:1), 46.2% at floorplan, 53.9% final | `make utilization`, eleventh pass; partition whole run of the twelfth pass |
| channels between partitions | at most 12 um | 11.664 um (27 sites) | `make check-floorplan`, twelfth pass |
| SLVT share | at most 35% of cells | 1.1% (partition), 3.9% (top) | `make vt-mix`, eleventh pass |
| flops behind clock gates | at least 92% | 96.0% of 76,231 flops (partition 96.0%, top 94.7%) | `make clock-gating`, eleventh pass; synthesis of the twelfth pass gives 96.0% and 94.7% again |
| idle standard-cell power | at most 15% of full load | 7.0% (1.841 of 26.322 mW) on quiet ports; 27.2% if the controller toggles its idle receive buses | `make idle-power`, twelfth pass |
| cells per partition, trial estimate | about 24,000 | 46,236 at `DESCRIPTOR_DEPTH` 2; 66,939 placed | `make seg_port-synth` and the partition's whole run, twelfth pass |
| cells in the top, trial estimate | about 16,000 | 16,639 at synthesis; 39,012 in the final netlist | `make seg_cluster-synth`; `make vt-mix`, eleventh pass |
| line and branch coverage | at least 90% | partition 100% and 100% on the bench of `01cd8ef` (99.3% and 99.3% in its whole run, on the bench of `77634b5`); top 100% and 100% | `signoff run --only` coverage, twelfth pass |
| static IR drop | at most 3% per rail, both levels added | 2.43% (VSS 0.72% + 1.72%), 2.37% (VDD); the partition's own drop is now 0.78% | `make ir-total`, eleventh pass |
| skew at port registers | 5% of the period (44.5 ps) | partition 42.3 ps at SS; top clocks check passed in the eleventh pass | partition whole run of the twelfth pass |
| routing, DRC, LVS, antennas | clean | partition clean (the kit has no antenna rules); top clean in the eleventh pass | partition whole run of the twelfth pass |

## Status

Closed:

- Specification, interface, review table, verification plan,
  constraints datasheet and integration notes, all in `doc/`; the Murphi
  models (`make model`, outside CI).
- The RTL at full size, frozen at `fb69a16`, with the four later
  changes above.
- The self-checking testbench, 100% line and branch coverage, mutants
  29 of 30 at both levels, control 20 of 20 at the partition and 19 of 20
  at the top. The completion run holds the cases of the stale residue on
  a reused tag, tight, behind a stalled port with a 50 us completion
  timeout, and with the drain meeting the park in the engine or the
  realigner.
- The partition, signed off on the mended RTL, laid out by make from an
  empty build folder.
- Hand-off views of both levels by `make views`: LEF, netlist, Liberty and
  SPEF per corner and SDC per sign-off mode (integration notes,
  section 6). The top's views have not been written.
- Channels of 11.664 um between partitions, under the 12 um limit, with
  a check in `make check-floorplan`.

Open, with each miss in `signoff/pending`:

- The top is not signed off: its last whole run (layout of `47924c3`)
  failed electrical (2 capacitance pins) with setup open at -14.8 ps; the
  layout on the new partition reached GDS at -22.9 ps setup and -1.4 ps hold
  (ECO stage, extracted), and was not run whole.
- The top's hand-off views (make views writes them) were not written in
  this pass; its layout reached GDS at the end of the session.
- Flat timing failed at `cell_ready` into partition 0 (-41.8 ps) on the
  eleventh pass's layouts: the top delivers it later than the
  partition's 500 ps budget. Not run on this pass's layouts.
- Idle power is 27.2% if a controller drives new values
  on an idle receive bus, because the receive register loads in every
  cycle (`de429f7`); the target's quiet ports pass.
- The partition count is about 1.9 times the trial estimate;
  `DESCRIPTOR_DEPTH` is 2, the nearest allowed value.
- Neither revision's ECO has been made, so no revision has views.
- A copy of the RTL at `DESCRIPTOR_DEPTH` 8 fails `+test=long`; the
  other runs but the completion run were not run at other depths
  (*Thasos-SEG verification*, section 2.1).
- The claimed-park cases of the completion run pass on the RTL before
  the mend as well, so they have not been seen to fail on a bad input.
- Surviving mutants 7 and 101 at the top, and 9 at the partition
  (*Thasos-SEG verification*, section 5).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 and, for `make model` only, the Debian package
rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the bench, coverage and mutants at both levels and the unit
clock gates in idle (`make gate-idle`) beside the flow
through global placement of `seg_port` with its constraint, macro and
supply checks, the early sign-off runs of both levels and the floorplan
and scan check, and closes with a count of the two groups. A trial of
`.ci/run` from a fresh clone of `99669c3`, with an empty HOME, two flow
threads and one signoff job beside the place-and-route runs, passed in
59 minutes (`ci: 2 passed, 0 failed`), most of it in the mutant runs.
CI on the landing of `083c647` passed in 19 minutes.

Other targets:

| target | does |
|---|---|
| `make seg_port-place`, `make seg_cluster-place` | synthesis, floorplan, power grid, placement |
| `make seg_port-finish`, `make seg_cluster-finish` | clock tree, global and detailed route, fill and GDS, on the placement |
| `make seg_port-eco`, `make seg_cluster-eco` | on the routed database, from its extracted slack: threshold-voltage swaps, then what they leave (slew and capacitance drivers up a size ladder, a repeater on a wire-held net, hold chains on the hold path, moved to a macro pin) with every wire routed again from the guides, and threshold swaps judged on its final parasitics, which finish makes; finish reads it at both levels (records *Sixth pass* to *Twelfth pass*) |
| `make views` | the hand-off views of both levels: LEF, netlist, Liberty and SPEF per corner, SDC per sign-off mode, in `build/<level>/abstract` |
| `make check-floorplan` | the floorplan, macro, pin, channel and scan check of both levels' placement; an item of `make signoff`, since the top is placed only on the routed partition's views (CI checks the partition's in `ci-flow`) |
| `make signoff` | every level to GDS, `signoff run` whole at each, then the project's own scripts, one line each |
| `make bench` | the bench at both levels through `signoff run --only` |
| `make model` | the Murphi models |
| `make fourstate` | the Icarus four-state run of the control outputs |
| `make gate-idle` | the bench on the RTL with a watcher on every unit clock gate, which must stay closed in idle |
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
