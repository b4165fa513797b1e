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
flow files of `7d5510e`): six partitions in a row over the receive strip, the crossbar's logic spread along the middle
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
recorded in `runs/`. This status was written at the landing that
corrects the account of the first planted fault (record *First planted
fault*; documents and the patch's description line only). The bench,
coverage, mutant and fault figures come from `make function-checks` at
`677ad86` on the bench of `ad757f6` (record *Planted faults*); the layout and sign-off figures are those of `b09152a`, and no
layout was built since. The partition's layout is that of `14b6460` (flow
files of `5e4bbe3`, record *Twelfth pass*); the top's is built on it,
through the ECO and a closing round (flow files of `7d5510e`, record
*Thirteenth pass*).

**Both levels are signed off.** `make signoff-seg_port` whole ended
`SIGNOFF PASS seg_port` (27 passed) on the partition's layout: setup
+5.8 ps at SS, hold +1.5 ps at FF, port skew 42.3 ps, static drop 0.78%,
92.8 mW, DRC and LVS clean. `make signoff-seg_cluster` whole ended
`SIGNOFF PASS seg_cluster` (29 passed) on the top's layout: setup +3.3 ps at SS
(`u_port_4` to `cfg_tx_data[19]`), hold +0.7 ps at FF, no slew or
capacitance pin over its limit, port skew 29.3 ps, static drop 1.72%,
584.6 mW with the six partitions, DRC and LVS clean. Both levels' hand-off
views are written by `make views`.

**Flat timing across the hierarchy fails** at -38.4 ps (SS, `func`) on
227 of 5,426 crossings into the partitions: the partition's timing views
are built without the constraints' on-chip-variation derates, so the top
closed against input arcs up to about 25 ps lighter than the partition's
own derated paths (*Thasos-SEG timing constraints*, section 2).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | partition +5.8 ps; top +3.3 ps | whole runs, twelfth (partition) and thirteenth (top) passes |
| hold at SS, TT and FF | slack >= 0 | partition +17.0 / +12.2 / +1.5 ps; top +24.0 / +13.3 / +0.7 ps, func and shift | the same runs |
| flat timing across the hierarchy | slack >= 0 | **missed**: func SS setup -38.4 ps (`cell_ready[0]` into partition 0's macros), 227 of 5,426 crossings; hold +17.0 ps SS, +1.5 ps FF; shift passes | `make flat-timing`, thirteenth pass |
| latency, first TLP beat to first fabric beat | at most 22 cycles | 15 cycles | bench `+test=latency` |
| accepted beats per cycle, lowest port | 1.0 | 1.000 | bench `+test=workload` |
| partition outline | near 2:1 at 46% starting utilization | 133.056 x 250.56 um (1.88:1), 46.2% at floorplan, 53.5% final | `make utilization`, thirteenth pass |
| channels between partitions | at most 12 um | 11.664 um (27 sites) | `make check-floorplan`, twelfth pass |
| SLVT share | at most 35% of cells | 0.9% (partition), 4.5% (top) | `make vt-mix`, thirteenth pass |
| flops behind clock gates | at least 92% | 96.0% of 76,255 flops (partition 96.0%, top 94.7%) | `make clock-gating`, thirteenth pass |
| idle standard-cell power | at most 15% of full load | 7.0% (1.841 of 26.322 mW) on quiet ports; 27.2% if the controller toggles its idle receive buses | `make idle-power`, twelfth pass |
| cells per partition, trial estimate | about 24,000 | 46,236 at `DESCRIPTOR_DEPTH` 2; 66,939 placed | `make seg_port-synth` and the partition's whole run, twelfth pass |
| cells in the top, trial estimate | about 16,000 | 16,639 at synthesis; 37,687 in the final netlist | `make seg_cluster-synth`; `make vt-mix`, thirteenth pass |
| line and branch coverage | at least 90% | partition 100% and 100% (837 lines, 433 branches); top 100% and 100% (1,065 and 541) | `make function-checks`, record *Planted faults* |
| static IR drop | at most 3% per rail, both levels added | 2.50% on VDD (partition 0.78% + top 1.72%), 2.43% on VSS (0.72% + 1.71%) | `make ir-total`, thirteenth pass |
| skew at port registers | 5% of the period (44.5 ps) | partition 42.3 ps at SS; top 29.3 ps | whole runs, twelfth and thirteenth passes |
| routing, DRC, LVS, antennas | clean | both levels clean (the kit has no antenna rules) | whole runs, twelfth and thirteenth passes |

## Status

Closed:

- Specification, interface, review table, verification plan,
  constraints datasheet and integration notes, all in `doc/`; the Murphi
  models (`make model`, outside CI).
- The RTL at full size, frozen at `fb69a16`, with the four later
  changes above.
- The self-checking testbench, 100% line and branch coverage, mutants
  29 of 30 at both levels, control 20 of 20 at the partition and 19 of 20
  at the top (record *Planted faults*). The completion run holds the cases
  of the stale residue on a reused tag, tight, behind a stalled port with
  a 50 us completion timeout, and with the drain meeting the park in the
  engine or the realigner.
- Two one-line faults of the partition's RTL that had passed every run
  (the hold of a merge candidate while a write-buffer entry is held, and
  address bit 63 of a 4-DW request) are planted by the sign-off command's
  `faults` check (`[[fault]]` entries, patches in `tests/faults/`), and
  each fails the run that its new case is in: `same_tag_wait_*` in the
  completion run, `window_top_page` in the errors run (*Thasos-SEG
  verification*, section 2.4). The bench's per-TLP arrays hold 8,192
  TLPs, and it refuses a stimulus past them.
- The partition, signed off on the mended RTL, laid out by make from an
  empty build folder.
- The top, signed off on that partition, through its ECO and the closing
  round of `7d5510e` (sizing, slew drivers, useful skew at one crossbar
  output register, hold chains).
- Hand-off views of both levels by `make views`: LEF, netlist, Liberty and
  SPEF per corner, each corner in a session of its own, and SDC per
  sign-off mode (*Thasos-SEG integration notes*, section 6), written for
  both levels on these layouts.
- Channels of 11.664 um between partitions, under the 12 um limit, with
  a check in `make check-floorplan`.
- Scan shift and links, clock gating, SLVT share and utilization on these
  layouts (record *Thirteenth pass*, section 6).

Open, with each miss in `signoff/pending`:

- The whole sign-off runs of both levels, and so their gate-level runs of
  the bench on the final netlists, were made on the bench of `b09152a`.
  The bench has since gained the cases of the planted faults and a larger
  TLP range, which have run on the RTL only: no layout was rebuilt.
- The residue-store comment in `rtl/seg_cpl_engine.sv` says that a
  merge candidate waits only behind a completion of its tag that does not
  park; it also waits while a write-buffer entry is held and, when it must
  read, for a free entry, as *Thasos-SEG design specification*, section
  3.6, states. The RTL file was left unchanged, since any edit of it
  reruns both signed-off layouts.
- Flat timing misses by 38.4 ps at SS on the partitions' inputs
  (`cell_ready`, the receive headers): OpenROAD's `write_timing_model`
  builds the views' arcs without the SDC's derates, so hierarchical
  sign-off, which times the partitions by those views, passes paths that
  flat timing fails. A mend is a view that carries the derates and a top
  laid out again on it.
- Idle power is 27.2% if a controller drives new values
  on an idle receive bus, because the receive register loads in every
  cycle (`de429f7`); the target's quiet ports pass (7.0%, twelfth pass).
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
- `flow/scripts/close.tcl` repeats the legalize-and-route block and size
  ladder of `eco.tcl` and the swap reader of `finish.tcl`; sharing them
  changes files that the partition's stage stamps hash, so it waits for
  the partition's next layout.
- The top's hold is +0.7 ps at FF (`cfg_rx_data[21]` into
  `u_cfg_decode`), and flat timing reads +1.5 ps: little margin for the
  chip's own variation.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 and, for `make model` only, the Debian package
rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the bench, coverage, mutants and planted faults at both levels
and the unit clock gates in idle (`make gate-idle`) beside the flow
through global placement of `seg_port` with its constraint, macro and
supply checks, the early sign-off runs of both levels and the floorplan
and scan check of the partition, and closes with a count of the two
groups. Trials of `.ci/run` from fresh clones with an empty HOME passed
(`ci: 2 passed, 0 failed`): of `0cce6a8` in 16 minutes beside a sign-off
run, of `4f18941` in 14 minutes, and of `677ad86` in 17 minutes.

Other targets:

| target | does |
|---|---|
| `make seg_port-place`, `make seg_cluster-place` | synthesis, floorplan, power grid, placement |
| `make seg_port-finish`, `make seg_cluster-finish` | clock tree, global and detailed route, fill and GDS, on the placement |
| `make seg_port-eco`, `make seg_cluster-eco` | on the routed database, from its extracted slack: threshold-voltage swaps, then what they leave (slew and capacitance drivers up a size ladder, a repeater on a wire-held net, hold chains on the hold path, moved to a macro pin) with every wire routed again from the guides, and threshold swaps judged on its final parasitics, which finish makes; finish reads it at both levels (records *Sixth pass* to *Twelfth pass*) |
| `make seg_cluster-close` | the top's closing round on the ECO's database, judged on its final parasitics: sizing, slew drivers, up to three clock buffers at a register whose outgoing setup, input hold and port-skew room allow, hold chains, every wire routed again (`close.tcl`, record *Thirteenth pass*) |
| `make views` | the hand-off views of both levels: LEF, netlist, Liberty and SPEF per corner, SDC per sign-off mode, in `build/<level>/abstract` |
| `make check-floorplan` | the floorplan, macro, pin, channel and scan check of both levels' placement; an item of `make signoff`, since the top is placed only on the routed partition's views (CI checks the partition's in `ci-flow`) |
| `make signoff` | every level to GDS, `signoff run` whole at each, then the project's own scripts, one line each |
| `make bench` | the bench at both levels through `signoff run --only` |
| `make function-checks` | the bench, coverage, mutants and planted faults at both levels, then `make gate-idle` |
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
| `tests/faults/` | one-line faults that the sign-off command plants (`[[fault]]`), each a patch |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts and their settings |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification, interface, review, verification, models, constraints, integration |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
