# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/layout.png" width="240" alt="Routed layout of arawana_pir">

The picture is the routed block of commit 004be3d: the four z-banks against
the east edge, the front-end SRAMs in the south, TopMetal1 supply straps
running north to south.

## Status

`signoff run signoff/arawana_pir.toml` gives **SIGNOFF PASS** (29 checks
passed, none open) on the routed block of commit 004be3d with the sign-off
configuration of commit dfd7d2c; its figures are in `runs/signoff.csv`. The
targets that the sign-off command does not measure are met by the project's
own checks, except the cell count, which is far above the estimate, as listed
below.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | bench workload |
| West-to-east latency | exactly 3 cycles | 3 on every beat | bench chains, workload |
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.681 ns slow, +2.058 typical, +2.695 fast | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.242 ns slow, +0.076 fast | sign-off |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.149 to 2.699, cfg_clk 2.238 to 2.606 | `make check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.550, cfg_clk 0.368 | `make check-clocks` |
| Starting utilization | 53% | 53.0% (55.4% routed) | floorplan check, sign-off |
| Aspect ratio | 1.5 | 1.500 (core 1,739.04 x 2,608.20 um) | floorplan check |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | sign-off routing |
| Static IR drop | 3% per rail | 0.039% (0.47 mV) at assumed TopMetal2 crossings | sign-off ir |
| Strap current density | technology LEF DC limits | at most 0.38 of 15 mA/um (TopMetal1) | `make check-current` |
| Liberty against routed netlist | within 50 ps | worst 32.8 ps (slow) | `make check-views` |
| DRC, LVS | clean | 0 and clean (kit's extra rules not run) | sign-off |
| Cells | about 32,000 (estimate) | 88,323 logic cells at LANES = 2 | `make check-cells` |
| Idle standard-cell power | at most 15% of full load | 6.6% at typical (3.93 of 59.40 mW) and slow (3.21 of 48.82 mW) | `make power-ratio` |

## What is closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), integration notes and pin order, the
reference model and its cases, the RTL (frozen at commit fa9fea7), the
testbench with all twelve runs passing, coverage (99.0% of lines, 98.1% of
branches), mutants (26 of 30, and 18 of 20 in control logic), constraints for
`func` and `shift`, floorplan, grid, scan, clock trees, routing, GDS, the
hand-off views, the whole sign-off run, and the own checks (reset
simulation, scan flush, clocks, views, cells, strap current, idle power).

Open:
- The block has 88,323 logic cells, 2.76 times the estimate of about 32,000,
  though within the sign-off size bar. The exact plane arithmetic of setup and
  the rasterizer sets the size (`doc/plan.rst`, section 8).
- The kit's extra DRC rules are left out of the regular run (`[decks]` in the
  configuration) and are run only at release.
- The drop is taken at feed points where TopMetal2 straps, assumed every
  200 um, cross the TopMetal1 pins (`signoff/arawana_pir.sources.toml`); the
  chip's real strap pitch must be confirmed at integration.
- Six mutants survive; their causes are in `runs/` and none has a port-level
  test (redundant mask rewrites, the SRAM read register, a clock gate's test
  pin, the z-buffer's empty flag, a reciprocal stall case).
- The insertion delay of `clk` is 1 ps inside its ceiling.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, regenerates the test cases and compares them, runs the sign-off
command on the bench (`lock,design,bench,coverage,mutants,goals`), the flow
through placement with its timing, floorplan check and equivalence proof,
the reset simulation, the scan flush, and the early sign-off run on the
placed design.

`make signoff` builds the whole design from its sources to GDS and views,
runs the sign-off command and then the own checks. Other targets:
`make synth`, `make place`, `make final`, `make views`, `make bench`.

The project needs the installed `signoff` command, the IHP SG13G2 kit under
`$PDK_ROOT`, the open flow's platform under `$FLOW_HOME`, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run. `build/` holds everything
that the flow makes.
