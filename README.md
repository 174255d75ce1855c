# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/placement_eco.png" width="320" alt="Placement of arawana_pir, release 1.3">

The picture shows the routed block of release 1.3: the eight SRAMs in blue
(four z-banks against the east edge, the front-end memories in the south),
standard cells in grey, clock tree buffers in red and the 136 cells that the
mask coverage ECO added in green, beside the control unit. Every other cell
stands where release 1.2 placed it. `doc/placement.png` shows the release
1.2 block and `doc/layout.png` its routed metal.

## Status

Release 1.3 is the mask coverage ECO on the routed database of release
1.2. A render now takes a vertex's shadow from the mask only where the last
sweep that ended cleanly since `rst_n` covered its post, and lights every
other vertex, so no window depends on mask bits that no register shows
(Interface Specification, section 4.2). At commit 513ebf1 the RTL, the
flow's scripts and settings, the constraints and the bench of release 1.2
stood as they were, so `make` rebuilt the release 1.2 database to the same
routed DEF. The ECO's RTL, model and bench changes were patches in
`eco/mask_coverage/`, and the layout change a scripted stage on the routed
database (`flow/eco_cones.py`, `flow/eco_layout.tcl`) with its own sign-off
configuration, `signoff/arawana_pir_eco.toml`. The sources now hold the
change (Release 1.3 in the Sources, below). Two outcomes change on
purpose: after any `rst_n` the processor must sweep again before a render
that needs shadows, and a render after a sweep cut by REGION_ERR is lit
everywhere (`doc/integration.rst`, section 6, Shadow Mask Coverage).

Release 1.3 is signed off. On a fresh clone of commit 513ebf1, `make
signoff SIGNOFF_FLAGS=--record` ended the sign-off command with **SIGNOFF
PASS** on both configurations (28 checks passed for release 1.2, 29 for
the ECO, the record check writing `runs/signoff.csv`) and passed every own
check on both but the cell target, and `make signoff-release` passed on
both (29 and 30 checks). The kit's extra DRC rules found 0 markers on the
ECO layout. The routed DEF of release 1.2 rebuilt byte for byte, and the
ECO's routed DEF equals that of its development run (`runs/019-release.rst`,
`runs/018-mask-eco.rst`). The table gives release 1.2, built from commit
bd542f9, beside release 1.3.

| Target (the specification's) | Limit | Release 1.2 (bd542f9) | Release 1.3 (513ebf1) | Source |
|---|---|---|---|---|
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.343 ns slow, +2.076 typical, +2.726 fast (func); +16.216 slow (shift) | +0.346 ns slow, +2.073 typical, +2.724 fast (func); +16.215 slow (shift) | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.217 slow, +0.114 typical, +0.063 fast (both modes) | +0.216 slow, +0.114 typical, +0.063 fast (both modes) | sign-off |
| Chained ports, 2.9 ns outside; AXI4-Lite, 7.5 ns | budgets met | met, both modes, every corner | met, both modes, every corner | sign-off |
| West-to-east latency | exactly 3 cycles | 3 on every beat | 3 on every beat | bench runs chains and workload |
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | 499 | bench workload |
| Peak fragments per cycle | the lane count, 2 | 2, required exactly by the peak run | 2, required exactly by the peak run | bench peak |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.081 to 2.531 ns, cfg_clk 2.187 to 2.471 ns | clk 2.085 to 2.531 ns, cfg_clk 2.189 to 2.475 ns, 17 new sinks on six ungated leaves | `make check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.450 ns, cfg_clk 0.285 ns | clk 0.446 ns, cfg_clk 0.286 ns | `make check-clocks` |
| Idle standard-cell power | at most 15% of full load | 6.6% typical (3.55 of 53.63 mW), 6.6% slow, 6.7% fast | 6.7% typical (3.61 of 53.70 mW), 6.7% slow, 6.8% fast | `make power-ratio` |
| Starting utilization | 53% | 53.0% at the start of placement, 54.9% routed | placement of release 1.2 kept, 55.0% routed | floorplan check, sign-off |
| Aspect ratio | 1.5 | 1.500 (core 1,678.08 x 2,517.48 um) | 1.500, outline kept | floorplan check, frozen |
| Outline | at most 4,600,000 um2 | 4,274,224 um2 | 4,274,224 um2 | sign-off |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off, `make check-abstract` |
| Straight routes between neighbours | east pin at the west pin's offset and layer | 54 pairs on Metal3 | pins and pin order kept, 54 pairs | floorplan check, frozen |
| Static IR drop | 3% per rail | 0.028% (0.34 mV) at assumed TopMetal2 crossings every 200 um; 0.031% at 400 um, 0.096% at 800 um | 0.028% (0.34 mV) at the same assumed crossings | sign-off |
| Grid current density | technology LEF DC limits | at most 25% of the limit (a Metal1 rail); straps at most 2.5% | within the limits | `make check-current` |
| Liberty against the routed netlist | within 50 ps at each corner | worst 5.6 ps slow, 2.7 ps typical, 1.2 ps fast | worst 5.5 ps slow, 2.7 ps typical, 1.2 ps fast | `make check-views` |
| DRC, LVS | clean | 0 markers, LVS clean; kit's extra rules: 0 markers | 0 markers, LVS clean; kit's extra rules: 0 markers | sign-off, `make eco-drc-extra` |
| Cells | planned 64,000 (estimate about 32,000) | 77,803 logic cells at LANES = 2, 13,803 over the plan | 77,840 in the patched synthesis; the layout adds 136 cells and removes 8 | `make check-cells` |

The ECO's own goals, set from the planned patch, are met: 136 cells added
(at most 150), 0 moved (at most 0) and 254 nets rerouted (at most 300).
Its netlist is proved equal to the patched RTL in two proofs with clock
gates taken as enables, and the eight new cases pass on the patched RTL
and its netlists while every case but two fails on the release 1.2 RTL
(`runs/018-mask-eco.rst`).

On release 1.3, as on 1.2 with the clamp frames, coverage is 99.81% of
lines and 99.40% of branches. The mutant check of release 1.2 catches 27
of 30 mutants and 20 of 20 in control logic; on the patched RTL, whose draw
differs, it catches 26 of 30 and 19 of 20, and the two new survivors are
listed below. The reset simulation and the scan flush through all eight
chains of each routed netlist pass. Two cases drive the lanes' depth and
albedo past their clamps in both releases, and `make compare-release`
finds every port's transactions of the twelve bench runs of release 1.2
equal to those of the release 1.0 RTL.

## What is closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`, section 15
for the ECO), the review tables with rows E1 to E5 (`doc/design_review.rst`),
the reference model and its cases, the RTL of release 1.1 (frozen at commit
c8d744a, unchanged in 1.2) and the ECO's patches of release 1.3, the
testbench with all twelve runs passing in both releases, the lanes' depth
and albedo clamps, constraints for `func` and `shift`, the outline, grid,
scan, clock trees, routing and GDS of release 1.2 and of the ECO layout,
the hand-off views and their checks on both, integration notes
(`doc/integration.rst`) and pin order (`doc/pins.rst`), the whole sign-off
run with its release bars on both configurations, the kit's extra DRC
rules on both layouts, and every own check on both except the cell target
below.

Open:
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
- The routed netlists of both releases are not settled by a direct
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
  though the ratio is far under its limit.
- The flow's own extracted report reads setup about 0.16 ns below sign-off
  (+0.182 against +0.346 ns on the ECO), the margin of its 1.12
  capacitance factor (`runs/012-rc-correlation.rst`).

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
three corners, and the scan flush on the routed netlist. It prints one line
for each own check, keeps the logs in `build/checks/own`, and fails at the
end if anything failed; only the cell check fails, on the planned size.
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`, and `make signoff-release` runs the release bars.
`make drc-extra` runs the kit's extra DRC rules (over half an hour,
outside CI), and `make ir-pitches` the drop at other TopMetal2 pitches.
`make mask-paths` reports the worst setup paths of the mask extent's
compare on the routed block at the slow corner, with their delays beside
their slack. `make compare-release` compares every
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

Releases are named by their commits. Release 1.3 was built from a fresh
clone of commit 513ebf1 (`runs/019-release.rst`), and that commit rebuilds
it (see below). Release 1.2 was built from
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
