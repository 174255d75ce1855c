# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/placement.png" width="320" alt="Placement of arawana_pir, release 1.4">

The picture shows the routed block of release 1.4: the eight SRAMs in blue
(four z-banks against the east edge, the front-end memories in the south),
standard cells in grey, clock tree buffers in red and the 132 spare cell
clusters in orange. `doc/layout.png` shows the routed metal of release
1.2, and `doc/placement_eco.png` the release 1.3 ECO.

## Status

Release 1.4 is a new base for metal-only changes. It rebuilds the block
from its sources, which now hold release 1.3's mask coverage change as
plain RTL, model and bench files (Release 1.3 in the Sources, below), with
the function, ports, registers and cycle counts of release 1.3, and carries
a pool of 132 spare cell clusters, 2,772 cells in all, in its base layers
(`doc/plan.rst`, section 16; `doc/integration.rst`, section 9). Every logic
cell lies within 150 um of a cluster, every flop within 150 um of a spare
flop of its own clock, and `make check-spares` checks the pool on the
routed block. The outline, sized again for 53% starting utilization with
the planned spares, grew from 1,687.68 x 2,532.60 um to 1,702.56 x
2,555.28 um, and every pin moved by one step (11.34 um north on the west
and east edges, 7.68 um east on the south edge) with its order, edge and
layer kept.

Release 1.4 is signed off. It was built from a fresh clone of commit
faf5467, beside the lock, with an empty build folder (Record 024). In that
build:

- `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS, and the lock
  check compared.
- `make signoff-release` gave SIGNOFF PASS, with its record check passing
  against the figures that the first run wrote to `runs/signoff.csv`.
- The kit's extra DRC rules passed.
- Every own check passed but the listed cell target.

The rtl check passed in both runs. Synthesis now gives the array registers
the names that the sign-off command's RTL reader uses, so every netlist
register pairs by name (below). The figures below come from that build
unless a row names another run.

The account of release 1.3 needs one correction. A later clean rebuild of
commit c7fe8ad, which has release 1.3's sources and layout scripts, rebuilt
both routed DEFs of Record 019 byte for byte. It passed the release 1.2
configuration, but failed the ECO configuration's rtl check in both `make
signoff` and `make signoff-release`:

- 536 of 8,072 registers and 256 of 2,036 macro inputs were reported to
  differ.
- Every difference came through registers that had no partner by name:
  1,579 in the RTL, such as `zbuf.stage_forward[4][2]`, and 1,419 in the
  netlist, such as `raster.current_gx[0][0]`. The command pairs such
  registers by guessing, with timed proofs.

The same inputs had passed in Record 019, so release 1.3's verdict did not
repeat. The cause is in the names. The 1,419 netlist registers are array
registers. Synthesis names them by every index, as in
`zbuf.stage_forward[4][1][0]`. The command's RTL reader names them
differently: a memory by its first index and one bit of its word, as in
`zbuf.stage_forward[4][2]`, or any other array as one flat vector. Their
pairing therefore rested on proofs with time limits. The failing run took
2,216 s, against 1,605 to 1,839 s in Record 019, so time is the likely
difference. The failure was not reproduced here: four runs of the check on
a placed block with the old names all passed, one of them on a third of a
core.

Since commit 5da6003, a step after synthesis gives those registers the
reader's names, with the gates unchanged (`tools/README.rst`). In the
release 1.4 build, no netlist register lacked a partner. Only 24 RTL
registers (`raster.edge_value`, which synthesis does not keep) had none.
The rtl check passed in 1,565 s with the kit's extra DRC rules running
beside it, and in 1,555 s in the release run, with the same 1,385 of
30,735 points resting on random cycles.

| Target (the specification's) | Limit | Release 1.3 (513ebf1) | Release 1.4 (faf5467) | Source |
|---|---|---|---|---|
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.346 ns slow, +2.073 typical, +2.724 fast (func); +16.215 slow (shift) | +0.323 ns slow, +2.152 typical, +2.766 fast (func); +16.323 slow (shift) | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.216 slow, +0.114 typical, +0.063 fast (both modes) | +0.204 slow, +0.100 typical, +0.048 fast (both modes) | sign-off |
| Chained ports, 2.9 ns outside; AXI4-Lite, 7.5 ns | budgets met | met, both modes, every corner | met, both modes, every corner | sign-off |
| West-to-east latency | exactly 3 cycles | 3 on every beat | 3 on every beat | bench runs chains and workload |
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | 499 | bench workload |
| Peak fragments per cycle | the lane count, 2 | 2, required exactly by the peak run | 2, required exactly by the peak run | bench peak |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.085 to 2.531 ns, cfg_clk 2.189 to 2.475 ns | clk 2.141 to 2.575 ns, cfg_clk 2.216 to 2.532 ns, spare flops included | `make check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.446 ns, cfg_clk 0.286 ns | clk 0.434 ns, cfg_clk 0.316 ns | `make check-clocks` |
| Idle standard-cell power | at most 15% of full load | 6.7% typical (3.61 of 53.70 mW), 6.7% slow, 6.8% fast | 11.3% typical (6.32 of 56.07 mW), 11.2% slow, 11.3% fast; the spare flops and their leaves take about 1.75 mW | `make power-ratio` |
| Starting utilization | 53% | placement of release 1.2 kept, 55.0% routed | 53.0% planned with 138 spare clusters, 53.8% at placement with the 132 placed | floorplan report and check |
| Aspect ratio | 1.5 | 1.500, outline kept | 1.500 (core 1,692.96 x 2,540.16 um) | floorplan check |
| Outline | at most 4,600,000 um2 | 4,274,224 um2 | 4,350,518 um2 (1,702.56 x 2,555.28 um) | sign-off |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off, `make check-abstract` |
| Straight routes between neighbours | east pin at the west pin's offset and layer | pins and pin order kept, 54 pairs | 54 pairs on Metal3, every pin moved by one step | floorplan check |
| Static IR drop | 3% per rail | 0.028% (0.34 mV) at assumed TopMetal2 crossings every 200 um | 0.043% (0.52 mV, VDD; VSS 0.033%) at the same assumed crossings | sign-off |
| Grid current density | technology LEF DC limits | within the limits | at most 21% of the limit (a Metal1 rail); straps at most 2.5% | `make check-current` |
| Liberty against the routed netlist | within 50 ps at each corner | worst 5.5 ps slow, 2.7 ps typical, 1.2 ps fast | worst 7.7 ps slow, 6.2 ps typical, 3.8 ps fast | `make check-views` |
| DRC, LVS | clean | 0 markers, LVS clean; kit's extra rules: 0 markers | 0 markers, LVS clean; kit's extra rules: 0 markers | sign-off, `make drc-extra` |
| Cells | planned 64,000 (estimate about 32,000) | 77,840 in the patched synthesis; the layout adds 136 cells and removes 8 | 77,840 logic cells; 2,772 spare cells (38,560 um2, 2.66% of cell area) on a line of their own | `make check-cells` |
| Spare pool | every logic cell within 150 um of a cluster | none | 132 clusters, largest distance 133.4 um; every flop within 133.4 um of a spare flop of its clock | `make check-spares` |

On the sources of release 1.4, coverage is 99.81% of lines and 99.40% of
branches, and the mutant check catches 26 of 30 mutants and 19 of 20 in
control logic, release 1.3's figures (`runs/021-rollin.rst`). The reset
simulation and the scan flush through all eight chains of the routed
netlist pass, with the 264 spare flops on no chain.

## What is closed and open

Closed for release 1.4 (the build of commit faf5467, Record 024):

- The mask coverage change is in the sources, with release 1.3's bench,
  coverage and mutant figures (Record 021), and the ECO configuration is
  retired.
- The spare pool is in the flow (`flow/spares.tcl`, Implementation
  Specification section 16), with its own check, hand-off list and bad
  cases, and the review rows S1 to S5.
- The new outline and pin offsets are recorded (`doc/integration.rst`,
  sections 2 and 9).
- The release build passed `make signoff SIGNOFF_FLAGS=--record` and `make
  signoff-release`, with the lock compared and the rtl check passing in
  both runs.
- The kit's extra DRC rules passed, and every own check passed but the
  listed cell target.

Release 1.3 stays closed as recorded in Record 019, with the correction
above.

Open:
- The spare pool is 2.66% of the cell area, above the plan's estimate of 2
  to 2.5%, because the distance rule needs coverage clusters beside the
  macros and edges.
- The spare flops raised the idle share from 6.7% to 11.3% at the typical
  corner, still inside 15%. The 264 spare flops and the 57 leaf buffers that
  drive them take about 1.75 mW of the 2.7 mW rise (`make power-groups`). The rest was not broken
  down, and the clock gate placement of commit 37f73f7 may account for part
  of it. The plan's review had judged the idle power sound with about 200
  more ungated sinks.
- The setup path with the least slack, +0.323 ns at the slow corner, starts
  at setup's `phase` register, the sizing case's register.
- Detailed routing's rip-up rounds (commit bc01f7a) cleared a violation on
  a trial layout, but they did not run in the release build, whose routing
  closed in its first pass.
- The cell target is missed: 77,803 logic cells against the planned 64,000
  in release 1.2 and 77,840 in the patched synthesis of release 1.3, which
  the sources now hold (`make check-cells` fails on it). Three attempts, one on each group of units, took 10,520 cells
  out at the same function; what remains is the exact plane arithmetic
  that the model fixes, about 16,000 cells of numerator and reciprocal
  products in setup, 9,000 in the rasterizer's attribute walk and start
  products, 5,000 in the vertex products and 4,000 in the lanes' dot
  products (`doc/plan.rst`, section 8; `runs/013-area-recovery.rst`).
  `tb/pending` lists the miss. A fourth attempt gave a further 1,655
  cells on a working copy and is not in a release.
- Mutants survive in both draws. On release 1.2, mutant 16 (a
  normalization pair that no input reaches) is equivalent, and mutants 19
  (bank 2's read register loading after idle cycles) and 21 (the readout
  clock gate's test pin inverted) change no port after reset:
  `make compare-mutants` compares both with the design over the twelve
  bench runs and eight random command sequences, 4,409,650 cycles each,
  with no difference, and its bad case is caught. On the patched RTL the
  sign-off command draws two more survivors, mutants 4 and 104, which
  write partly packed mask words during a sweep. Release 1.3 never reads
  the mask after a cut sweep, and the port comparison finds no difference
  in 4,563,030 cycles each (`runs/018-mask-eco.rst`). `make compare-mutants`
  now compares mutants 4, 19, 21 and 104 with the design on the sources.
  Mutant 21's placed netlist cannot be proved by the equivalence tool,
  whose run ends undecided, which fails.
- The routed netlists of releases 1.2 and 1.3 are not settled by a direct
  equivalence proof against the RTL within its 1,200 s budget (1,012 and
  1,044 points undecided); the ECO is proved through its synthesis in two
  steps instead.
- With `scan_en` raised in the RTL, the open clock gates give setup's
  `phase` register extra edges, and `render_start` does not clear it, so a
  render's pairing of cycles can shift (a QUEUE_LEVEL read during a pass
  gives 84 against 83). Windows stay equal, and the `func` mode holds
  `scan_en` at 0 (`runs/016-sun-cases.rst`).
- The drop is taken at feed points where TopMetal2 straps, assumed every
  200 um, cross the TopMetal1 pins. The chip's real pitch must be
  confirmed at integration.
- The control unit's parameter copies are ungated, which costs idle power,
  though the ratio stays under its limit (11.3% in release 1.4).
- The flow's own extracted report reads setup about 0.1 to 0.16 ns below
  sign-off (+0.182 against +0.346 ns on the ECO, +0.227 against +0.323 ns
  in release 1.4), the margin of its 1.12 capacitance factor
  (`runs/012-rc-correlation.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, regenerates the test cases and compares them, runs the sign-off
command on the bench (`lock,design,bench,coverage,mutants`), the flow
through placement with its timing, floorplan and vertex side checks and
equivalence proof, the reset simulation, the scan flush, the early sign-off
run on the placed design and the own checks' bad cases.

`make signoff` builds the block from its sources to GDS and views, runs
the sign-off command on `signoff/arawana_pir.toml`, and then every own
check: floorplan, vertex unit side, reset simulation, views at all three
corners, clocks, abstract, cells, strap current density, idle power at
three corners, the scan flush on the routed netlist, and the spare pool. It prints one line
for each own check, keeps the logs in `build/checks/own`, and fails at the
end if anything failed; only the cell check fails, on the planned size.
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`, and `make signoff-release` runs the release bars.
`make drc-extra` runs the kit's extra DRC rules (over half an hour,
outside CI), and `make ir-pitches` the drop at other TopMetal2 pitches.
`make mask-paths` reports the worst setup paths of the mask extent's
compare on the routed block at the slow corner, with their delays beside
their slack. `make power-groups` reports the power of the load and idle
windows by cell group at the typical corner, with the spare flops' leaf
buffers apart. `make compare-release` compares every
port's transactions with the release 1.0 RTL over the twelve bench runs,
`make compare-mutants` the surviving mutants with the design, and `make
diff-units` each reworked unit with its release version on random
stimulus; each has a `-bad` target that shows it failing on a planted
change. Other targets: `make synth`, `make place`, `make final`, `make
views`, `make bench`, `make clock-sinks`, `make rc-correlation`.

The project needs the installed `signoff` command, the IHP SG13G2 kit under
`$PDK_ROOT`, the open flow's platform under `$FLOW_HOME`, KLayout, `patch`,
and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the steps they run.
`build/` holds everything that the flow makes.

## Releases

Releases are named by their commits. Release 1.4 was built from a fresh
clone of commit faf5467 (`runs/024-release.rst`). Release 1.3 was built
from a fresh clone of commit 513ebf1 (`runs/019-release.rst`), and that
commit rebuilds it (see below). Release 1.2 was built from
commit bd542f9, release 1.1 from 5bc76b0 and release 1.0 from 9afddc3, with
the figures of `runs/017-release.rst`, `runs/015-release.rst` and
`runs/010-release.rst`; the clone must hold the repository's history for
the release comparisons.

The hand-off files of a build are:

| File | Contents |
|---|---|
| `build/views/arawana_pir.gds` | Layout with the kit's cells and SRAMs merged |
| `build/views/arawana_pir.lef` | Abstract with antenna data, obstructions on Metal1 to TopMetal1 |
| `build/views/arawana_pir.v` | Routed netlist |
| `build/views/arawana_pir_{slow,typical,fast}.lib` | Timing models, one corner each |
| `build/views/arawana_pir_{slow,typical,fast}.spef` | Parasitics of each corner |
| `build/views/arawana_pir.{func,shift}.sdc` | Constraints of each mode |
| `build/views/arawana_pir.spares.csv` | Every spare cell with its cluster, function, cell, place and clock or tie net |
| `doc/pins.rst`, `doc/integration.rst` | Pin order and integration notes |

Release 1.3's hand-off files have the same names under `build/eco/views/`
of a build of commit 513ebf1, and its abstract's pins equal those of
release 1.2.

## Release 1.3 in the sources

From commit 1cf3608 on, `rtl/`, `model/`, `tb/` and `tests/cases/` hold
the mask coverage change of release 1.3 as plain sources, and the frozen
RTL is that commit's (`doc/plan.rst`, sections 12 and 15). Every RTL, model
and bench file equals the patched copy that commit 513ebf1 makes, the model
regenerates every case unchanged, and the twelve bench runs, coverage
(99.81% of lines, 99.40% of branches) and the mutant check (26 of 30, 19 of
20 in control logic) give release 1.3's figures (`runs/021-rollin.rst`).
A full rebuild of these sources is a new layout, not release 1.3's.

The ECO's patches, its sign-off configurations, its make targets and the
scripts and checks that only they ran (`flow/eco_cones.py`,
`flow/eco_layout.tcl`, `flow/eco_paths.tcl`, `checks/reclock.py`) have left
the mainline, because their start database, the routed block of release
1.2, is no longer built from these sources. Commit 513ebf1 keeps them, and
so does `doc/placement_eco.png`, which its `make eco-picture` wrote. To
rebuild release 1.3, clone the repository with its history, check out
commit 513ebf1 with an empty `build/` folder, and run `make signoff` there
(it ends failing on the two cell checks, as Record 019 gives), then `make
signoff-release` and `make eco-drc-extra`. The lock check compares only
where the lock folder stands beside the checkout.
