# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/placement.png" width="320" alt="Placement of arawana_pir">

The picture shows the routed block of the release build: the eight SRAMs in
blue (four z-banks against the east edge, the front-end memories in the
south), standard cells in grey and clock tree buffers in red.
`doc/layout.png` shows the routed metal of the same build.

## Status

Release 1.0 is signed off. On a fresh clone of commit 9afddc3,
`make signoff` rebuilt the block from its sources and ended with
**SIGNOFF PASS** (29 checks passed) and every own check passing, and
`signoff run signoff/arawana_pir.toml --release` passed on the same build
(`runs/010-release.rst`). Every figure below comes from that build unless a
row says otherwise.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.517 ns slow, +2.003 typical, +2.697 fast (func); +16.411 slow (shift) | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.209 ns slow, +0.112 typical, +0.063 fast (both modes) | sign-off |
| Chained ports, 2.9 ns outside; AXI4-Lite, 7.5 ns | budgets met | met, both modes, every corner | sign-off |
| West-to-east latency | exactly 3 cycles | 3 on every beat | bench runs chains and workload |
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | bench workload |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.115 to 2.610 ns, cfg_clk 2.227 to 2.558 ns (at least 90 ps inside) | `make check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.495 ns, cfg_clk 0.331 ns (derates included) | `make check-clocks` |
| Idle standard-cell power | at most 15% of full load | 6.2% typical (3.65 of 59.36 mW), 6.1% slow, 6.2% fast | `make power-ratio` |
| Starting utilization | 53% | 53.0% at the start of placement, 55.5% routed | floorplan check, sign-off |
| Aspect ratio | 1.5 | 1.500 (core 1,739.04 x 2,608.20 um) | floorplan check |
| Outline | at most 4,600,000 um2 | 4,587,242 um2 | sign-off |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | sign-off, `make check-abstract` |
| Straight routes between neighbours | east pin at the west pin's offset and layer | 54 pairs on Metal3 | floorplan check |
| Static IR drop | 3% per rail | 0.035% (0.43 mV) at assumed TopMetal2 crossings | sign-off |
| Grid current density | technology LEF DC limits | at most 18% of the limit (a Metal1 rail); straps at most 2.5% | `make check-current` |
| Liberty against the routed netlist | within 50 ps at each corner | worst 25.8 ps slow, 16.1 ps typical, 11.0 ps fast | `make check-views` |
| DRC, LVS | clean | 0 markers, LVS clean; kit's extra rules: 0 markers (run 011) | sign-off, `make drc-extra` |
| Cells | about 32,000 (estimate) | 88,323 logic cells at LANES = 2 | `make check-cells` |

Coverage is 99.0% of lines and 98.1% of branches, and the mutant check
catches 27 of 30 mutants and 19 of 20 in control logic. The reset simulation
and the scan flush through all eight chains of the routed netlist pass.

## What is closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the reference model and its cases, the RTL
(frozen at commit fa9fea7), the testbench with all twelve runs passing,
constraints for `func` and `shift`, floorplan, grid, scan, clock trees,
routing, GDS, the hand-off views and their checks, integration notes
(`doc/integration.rst`) and pin order (`doc/pins.rst`), the whole sign-off
run with its release bars, the kit's extra DRC rules, and the own checks.

Open:
- The block has 88,323 logic cells, 2.76 times the estimate of about 32,000,
  though within the sign-off size bar. The exact plane arithmetic of setup
  and the rasterizer sets the size (`doc/plan.rst`, section 8).
- Four mutants survive. Each changes no port in any sequence, as
  `runs/008-mutants.rst` argues: the z-buffer's empty flag, the read
  register of z-bank 2, the readout clock gate's test pin and a stall case
  of the vertex reciprocal.
- The repair rounds on the global routes do not converge smoothly. Nets of
  the vertex unit that cross the 784 um wide previous-row SRAM on the west
  edge can be routed round its east end, 1.2 mm, and the rounds swing
  between -2.1 and -0.1 ns before routing settles at a positive slack
  (`runs/007-clock-tree.rst`). A change of the tree or the repair can bring
  such a net back. The repair stage on the routed block then mends it, as a
  trial showed (-0.632 to +0.032 ns in the flow's report,
  `runs/009-route-repair.rst`), but only a channel through that band would
  remove the cause.
- The drop is taken at feed points where TopMetal2 straps, assumed every
  200 um, cross the TopMetal1 pins. The chip's real pitch must be
  confirmed at integration (drop at other pitches in `doc/integration.rst`).
- The control unit's parameter copies are ungated and take about 30% of
  the idle power, which is still far under its limit.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, regenerates the test cases and compares them, runs the sign-off
command on the bench (`lock,design,bench,coverage,mutants`), the flow
through placement with its timing, floorplan check and equivalence proof,
the reset simulation, the scan flush, the early sign-off run on the placed
design, and the own checks' bad cases.

`make signoff` builds the whole design from its sources to GDS and views,
runs the sign-off command and then the own checks: floorplan, reset
simulation, views at all three corners, clocks, abstract, cells, strap
current density, idle power at three corners, and the scan flush on the
routed netlist. It fails on any failure. `make signoff-release` runs the
release bars on the same build, `make drc-extra` the kit's extra DRC rules
(over an hour, outside CI), and `make ir-pitches` the drop at other
TopMetal2 pitches. Other targets: `make synth`, `make place`, `make final`,
`make views`, `make bench`, `make clock-sinks`.

The project needs the installed `signoff` command, the IHP SG13G2 kit under
`$PDK_ROOT`, the open flow's platform under `$FLOW_HOME`, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run. `build/` holds everything
that the flow makes.

## Release 1.0

Release 1.0 is the tag `v1.0`. Its build ran on a fresh clone of commit
9afddc3. The commits after it up to the tag change only documents, run
records, the list of checks of the CI bench run, and `runs/signoff.csv`,
which now holds this build's own figures for the sign-off record check. The
release build took 74 minutes from an empty build folder to the end of the
release run (`runs/010-release.rst`).

To rebuild it, clone the repository, check out `v1.0` and run
`make signoff`, then `make signoff-release`. The hand-off files are then:

| File | Contents |
|---|---|
| `build/views/arawana_pir.gds` | Layout with the kit's cells and SRAMs merged |
| `build/views/arawana_pir.lef` | Abstract with antenna data, obstructions on Metal1 to TopMetal1 |
| `build/views/arawana_pir.v` | Routed netlist |
| `build/views/arawana_pir_{slow,typical,fast}.lib` | Timing models, one corner each |
| `build/views/arawana_pir_{slow,typical,fast}.spef` | Parasitics of each corner |
| `build/views/arawana_pir.{func,shift}.sdc` | Constraints of each mode |
| `doc/pins.rst`, `doc/integration.rst` | Pin order and integration notes |
