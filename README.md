# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/placement.png" width="320" alt="Placement of arawana_pir">

The picture shows the routed block of the release 1.1 build: the eight SRAMs in
blue (four z-banks against the east edge, the front-end memories in the
south), standard cells in grey and clock tree buffers in red.
`doc/layout.png` shows the routed metal of the same build.

## Status

Release 1.1 is signed off. It recovers area at the same function: on a
fresh clone of commit 5bc76b0, `make synth` gave 77,803 logic cells against
88,323 in release 1.0, the block was laid out on a smaller outline, and
`signoff run signoff/arawana_pir.toml` ended with **SIGNOFF PASS** (28
checks passed, the record check writing `runs/signoff.csv`), and
`--release` passed on the same build (29 checks), with every own check
passing but the cell target (`runs/015-release.rst`). The
figures of release 1.0 come from the release build of commit 9afddc3
(`runs/010-release.rst`). The commits after 5bc76b0 change only
documents, run records, files recorded from that build
(`runs/signoff.csv`, `doc/pins.rst` and the pictures), the open items of
`tb/pending`, and checks that the build does not run (`make diff-units`).

| Target (the specification's) | Limit | Release 1.0 (9afddc3) | Release 1.1 (5bc76b0) | Source |
|---|---|---|---|---|
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.517 ns slow, +2.003 typical, +2.697 fast (func); +16.411 slow (shift) | +0.343 ns slow, +2.076 typical, +2.726 fast (func); +16.216 slow (shift) | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.209 slow, +0.112 typical, +0.063 fast | +0.217 slow, +0.114 typical, +0.063 fast (both modes) | sign-off |
| Chained ports, 2.9 ns outside; AXI4-Lite, 7.5 ns | budgets met | met | met, both modes, every corner | sign-off |
| West-to-east latency | exactly 3 cycles | 3 | 3 on every beat | bench runs chains and workload |
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | 499 | bench workload |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.115 to 2.610, cfg_clk 2.227 to 2.558 ns | clk 2.081 to 2.531 ns, cfg_clk 2.187 to 2.471 ns (at least 81 ps inside) | `make check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.495, cfg_clk 0.331 ns | clk 0.450 ns, cfg_clk 0.285 ns | `make check-clocks` |
| Idle standard-cell power | at most 15% of full load | 6.2% typical, 6.1% slow | 6.6% typical (3.55 of 53.63 mW), 6.6% slow, 6.7% fast | `make power-ratio` |
| Starting utilization | 53% | 53.0%, 55.5% routed | 53.0% at the start of placement, 54.9% routed | floorplan check, sign-off |
| Aspect ratio | 1.5 | 1.500 | 1.500 (core 1,678.08 x 2,517.48 um) | floorplan check |
| Outline | at most 4,600,000 um2 | 4,587,242 um2 | 4,274,224 um2 | sign-off |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off, `make check-abstract` |
| Straight routes between neighbours | east pin at the west pin's offset and layer | 54 pairs on Metal3 | 54 pairs on Metal3 | floorplan check |
| Static IR drop | 3% per rail | 0.035% (0.43 mV) | 0.028% (0.34 mV) at assumed TopMetal2 crossings | sign-off |
| Grid current density | technology LEF DC limits | at most 18% (Metal1 rail) | at most 25% of the limit (a Metal1 rail); straps at most 2.5% | `make check-current` |
| Liberty against the routed netlist | within 50 ps at each corner | 25.8, 16.1, 11.0 ps | worst 5.6 ps slow, 2.7 ps typical, 1.2 ps fast | `make check-views` |
| DRC, LVS | clean | 0 markers, LVS clean, extra rules 0 | 0 markers, LVS clean; kit's extra rules: 0 markers | sign-off, `make drc-extra` |
| Cells | planned 64,000 (estimate about 32,000) | 88,323 logic cells | 77,803 logic cells at LANES = 2, 13,803 over the plan | `make check-cells` |

On release 1.1 coverage is 99.10% of lines and 98.31% of branches, and the
mutant check catches 26 of 30 mutants and 20 of 20 in control logic. The
reset simulation and the scan flush through all eight chains of the routed
netlist pass. `make compare-release` finds every port's transactions of
all twelve bench runs equal to those of the release 1.0 RTL, and `make
diff-units` finds each reworked unit equal to its release version on
random stimulus that the bench cases do not reach.

## What is closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), both
review tables (`doc/design_review.rst`), the reference model and its cases,
the RTL of release 1.1 (frozen at commit c8d744a), the locked testbench
with all twelve runs passing, constraints for `func` and `shift`, the new
outline with the vertex unit on the previous-row macro's pin side
(`runs/014-floorplan.rst`), grid, scan, clock trees, routing, GDS, the
hand-off views and their checks, integration notes (`doc/integration.rst`)
and pin order (`doc/pins.rst`), the whole sign-off run with its release
bars, the kit's extra DRC rules, and every own check except the cell
target below.

Open:
- The cell target is missed: 77,803 logic cells against the planned 64,000
  (`make check-cells` fails on it). Three attempts, one on each group of
  units, took 10,520 cells out at the same function; what remains is the
  exact plane arithmetic that the model fixes, about 16,000 cells of
  numerator and reciprocal products in setup, 9,000 in the rasterizer's
  attribute walk and start products, 5,000 in the vertex products and
  4,000 in the lanes' dot products (`doc/plan.rst`, section 8;
  `runs/013-area-recovery.rst`). `tb/pending` lists the miss. A fourth
  attempt, start distances and edge start values formed in setup, gave a
  further 1,655 cells on a working copy and is left for the next release.
- Four mutants survive. Mutant 16 (a normalization pair that no input
  reaches) is equivalent. Mutants 19 and 21 are survivors of release 1.0
  (`runs/008-mutants.rst`). Mutant 31 swaps one plane's x gradient with
  another's, which no bench case shows, because SUN_X is 0 in every case
  and the depth swap changes no z test. The bench is locked, so a killing
  case goes in after release 1.1; `make diff-units` sees such changes.
- The drop is taken at feed points where TopMetal2 straps, assumed every
  200 um, cross the TopMetal1 pins. The chip's real pitch must be
  confirmed at integration. The drop at 400 and 800 um pitches was measured
  on release 1.0 only (`doc/integration.rst`).
- The control unit's parameter copies are ungated, which costs idle power,
  though the ratio is far under its limit.
- The flow's own extracted report reads setup about 0.16 ns below sign-off
  (+0.179 against +0.343 ns), the margin of its 1.12 capacitance factor
  (`runs/012-rc-correlation.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, regenerates the test cases and compares them, runs the sign-off
command on the bench (`lock,design,bench,coverage,mutants`), the flow
through placement with its timing, floorplan and vertex side checks and
equivalence proof, the reset simulation, the scan flush, the early sign-off
run on the placed design, and the own checks' bad cases.

`make signoff` builds the whole design from its sources to GDS and views,
runs the sign-off command and then the own checks: floorplan, vertex unit
side, reset simulation, views at all three corners, clocks, abstract,
cells, strap current density, idle power at three corners, and the scan
flush on the routed netlist. It fails on any failure, and on release 1.1
the cell check fails on the planned size, so `make -k own-checks` runs the
rest. `make signoff-release` runs the release bars on the same build, `make
drc-extra` the kit's extra DRC rules (half an hour, outside CI), and `make
ir-pitches` the drop at other TopMetal2 pitches. `make compare-release`
compares every port's transactions with the release 1.0 RTL over the
twelve bench runs, and `make diff-units` each reworked unit with its
release version on random stimulus; both have `-bad` targets that show
them failing on a planted change. Other targets: `make synth`, `make
place`, `make final`, `make views`, `make bench`, `make clock-sinks`,
`make rc-correlation`.

The project needs the installed `signoff` command, the IHP SG13G2 kit under
`$PDK_ROOT`, the open flow's platform under `$FLOW_HOME`, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run. `build/` holds everything
that the flow makes.

## Releases

Releases are named by their commits. Release 1.1 was built from a fresh
clone of commit 5bc76b0; later commits change no source, script or setting
of the build, only `runs/signoff.csv`, which the record check compares and
which now holds that build's figures. To rebuild it, check out the newest commit
and run `make signoff` (it stops at the cell check, as above), then `make
-k own-checks` and `make signoff-release`. Release 1.0 was built from
commit 9afddc3, with the figures of `runs/010-release.rst`; the clone must
hold the repository's history for the release comparisons.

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
