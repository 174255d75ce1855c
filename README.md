# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/placement.png" width="320" alt="Placement of arawana_pir">

The picture shows the routed block of the release 1.2 build, whose layout is
that of release 1.1: the eight SRAMs in blue (four z-banks against the east
edge, the front-end memories in the south), standard cells in grey and clock
tree buffers in red. `doc/layout.png` shows the routed metal of the same
build.

## Status

Release 1.2 is signed off. It adds bench cases with the sun vector off the
row axis and changes no RTL, script or setting of the layout. On a fresh
clone of commit bd542f9, `make signoff` ended the sign-off command with
**SIGNOFF PASS** (28 checks passed, the record check writing
`runs/signoff.csv`) and passed every own check but the cell target, and
`make signoff-release` passed on the same build (`runs/017-release.rst`).
Its routed DEF equals that of release 1.1 byte for byte, so every layout
figure is the same, and only the peak fragment figure moved, now taken
from the peak run. The figures of release 1.1 come from the release build
of commit 5bc76b0 (`runs/015-release.rst`). The commits after bd542f9
change only documents, run records and `runs/signoff.csv`, recorded from
that build.

| Target (the specification's) | Limit | Release 1.1 (5bc76b0) | Release 1.2 (bd542f9) | Source |
|---|---|---|---|---|
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.343 ns slow, +2.076 typical, +2.726 fast (func); +16.216 slow (shift) | +0.343 ns slow, +2.076 typical, +2.726 fast (func); +16.216 slow (shift) | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.217 slow, +0.114 typical, +0.063 fast (both modes) | +0.217 slow, +0.114 typical, +0.063 fast (both modes) | sign-off |
| Chained ports, 2.9 ns outside; AXI4-Lite, 7.5 ns | budgets met | met, both modes, every corner | met, both modes, every corner | sign-off |
| West-to-east latency | exactly 3 cycles | 3 on every beat | 3 on every beat | bench runs chains and workload |
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | 499 | bench workload |
| Peak fragments per cycle | the lane count, 2 | 2 (figure read from the workload run as 1) | 2, required exactly by the peak run | bench peak |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.081 to 2.531 ns, cfg_clk 2.187 to 2.471 ns | clk 2.081 to 2.531 ns, cfg_clk 2.187 to 2.471 ns (at least 81 ps inside) | `make check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.450 ns, cfg_clk 0.285 ns | clk 0.450 ns, cfg_clk 0.285 ns | `make check-clocks` |
| Idle standard-cell power | at most 15% of full load | 6.6% typical (3.55 of 53.63 mW), 6.6% slow, 6.7% fast | 6.6% typical (3.55 of 53.63 mW), 6.6% slow, 6.7% fast | `make power-ratio` |
| Starting utilization | 53% | 53.0% at the start of placement, 54.9% routed | 53.0% at the start of placement, 54.9% routed | floorplan check, sign-off |
| Aspect ratio | 1.5 | 1.500 (core 1,678.08 x 2,517.48 um) | 1.500 (core 1,678.08 x 2,517.48 um) | floorplan check |
| Outline | at most 4,600,000 um2 | 4,274,224 um2 | 4,274,224 um2 | sign-off |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off, `make check-abstract` |
| Straight routes between neighbours | east pin at the west pin's offset and layer | 54 pairs on Metal3 | 54 pairs on Metal3 | floorplan check |
| Static IR drop | 3% per rail | 0.028% (0.34 mV) | 0.028% (0.34 mV) at assumed TopMetal2 crossings every 200 um; 0.031% at 400 um, 0.096% at 800 um | sign-off, `make ir-pitches` |
| Grid current density | technology LEF DC limits | at most 25% of the limit (a Metal1 rail) | at most 25% of the limit (a Metal1 rail); straps at most 2.5% | `make check-current` |
| Liberty against the routed netlist | within 50 ps at each corner | worst 5.6 ps slow, 2.7 ps typical, 1.2 ps fast | worst 5.6 ps slow, 2.7 ps typical, 1.2 ps fast | `make check-views` |
| DRC, LVS | clean | 0 markers, LVS clean; kit's extra rules: 0 markers | 0 markers, LVS clean; kit's extra rules: 0 markers | sign-off, `make drc-extra` |
| Cells | planned 64,000 (estimate about 32,000) | 77,803 logic cells | 77,803 logic cells at LANES = 2, 13,803 over the plan | `make check-cells` |

On release 1.2 coverage is 99.10% of lines and 98.31% of branches, and the
mutant check catches 27 of 30 mutants and 20 of 20 in control logic. The
reset simulation and the scan flush through all eight chains of the routed
netlist pass. Five cases set SUN_X to +32767, -32768, +1, -1 and 8192 over
ridged terrain seen from a turned camera, and pass against the model
(`runs/016-sun-cases.rst`). `make compare-release` finds every port's
transactions of all twelve bench runs, the sun frames included, equal to
those of the release 1.0 RTL.

## What is closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), both
review tables (`doc/design_review.rst`), the reference model and its cases,
the RTL of release 1.1 (frozen at commit c8d744a, unchanged in 1.2), the
testbench with all twelve runs passing, the sun vector off the row axis,
mutant 31, constraints for `func` and `shift`, the outline with the vertex
unit on the previous-row macro's pin side (`runs/014-floorplan.rst`), grid,
scan, clock trees, routing, GDS, the hand-off views and their checks,
integration notes (`doc/integration.rst`) and pin order (`doc/pins.rst`),
the whole sign-off run with its release bars, the kit's extra DRC rules,
the drop at wider TopMetal2 pitches on the release layout, and every own
check except the cell target below.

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
  further 1,655 cells on a working copy and is not in a release.
- Three mutants survive. Mutant 16 (a normalization pair that no input
  reaches) is equivalent. Mutant 19 (bank 2's read register loading after
  idle cycles) changes no port from power-up. Mutant 21 (the readout clock
  gate's test pin inverted) changes no port after reset; scan insertion
  moves the pin onto `scan_en`, so the scan flush passes on it, and the
  equivalence proof of its placed netlist ends undecided, which fails
  (`runs/016-sun-cases.rst`).
- The depth and albedo clamps of the lanes are reached by no bench case.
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
runs the sign-off command and then every own check: floorplan, vertex unit
side, reset simulation, views at all three corners, clocks, abstract,
cells, strap current density, idle power at three corners, and the scan
flush on the routed netlist. It prints one line for each own check, keeps
their logs in `build/checks/own`, and fails at the end if the sign-off
command or any check failed; on release 1.2 only the cell check fails, on
the planned size. `make signoff SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv` from the run's figures. `make signoff-release` runs the
release bars on the same build, `make drc-extra` the kit's extra DRC rules
(half an hour, outside CI), and `make ir-pitches` the drop at other
TopMetal2 pitches. `make compare-release` compares every port's
transactions with the release 1.0 RTL over the twelve bench runs, and
`make diff-units` each reworked unit with its release version on random
stimulus; both have `-bad` targets that show them failing on a planted
change. Other targets: `make synth`, `make place`, `make final`, `make
views`, `make bench`, `make clock-sinks`, `make rc-correlation`.

The project needs the installed `signoff` command, the IHP SG13G2 kit under
`$PDK_ROOT`, the open flow's platform under `$FLOW_HOME`, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run. `build/` holds everything
that the flow makes.

## Releases

Releases are named by their commits. Release 1.2 was built from a fresh
clone of commit bd542f9; later commits change no source, script or setting
of the build, only documents, run records and `runs/signoff.csv`, which the
record check compares and which now holds that build's figures. To rebuild
it, check out the newest commit and run `make signoff` (it ends failing on
the cell check alone, as above) and `make signoff-release`. Release 1.1
was built from commit 5bc76b0 and release 1.0 from commit 9afddc3, with
the figures of `runs/015-release.rst` and `runs/010-release.rst`; the clone
must hold the repository's history for the release comparisons.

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
