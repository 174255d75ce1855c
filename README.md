# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/layout.png" width="240" alt="Placed layout of arawana_pir">

The picture is the placed block of commit 013a634: the four z-banks against
the east edge, the front-end SRAMs in the south, logic in the channels.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the flow
through placement are in place, and the clock tree, routing and the whole
sign-off run are the next work. The figures below come from commit 013a634
(placement run 002 and bench run of `signoff run --only lock,design,bench`).

| Target (the specification's) | Limit | Measured | State |
|---|---|---|---|
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | met (bench) |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | met (bench) |
| West-to-east latency | exactly 3 cycles | 3 on every beat checked | met (bench) |
| Core clock, setup at slow corner | 8.333 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.399 ns at placement | met before clock tree |
| Hold, slow and fast | 0.05 ns uncertainty | -0.465 and -0.195 ns at placement | open, SRAM inputs, repaired after tree |
| Starting utilization | 53% | 53.0% (54.03% after placement repair) | met |
| Aspect ratio | 1.5 | 1.500 (1,738.56 x 2,608.20 um core) | met |
| Cells | about 32,000 (estimate), 64,000 in the limits | 88,565 logic cells at LANES = 2 | over the estimate |
| Clock insertion delay and skew | 2.0 to 2.7 ns, 0.6 ns | not measured yet | open |
| Idle standard-cell power | at most 15% of full load | not measured yet | open |
| Static IR drop | 3% per rail | not measured yet | open |
| DRC, LVS | clean | no GDS yet | open |
| Liberty against routed netlist | within 50 ps | no views yet | open |

## What is closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the reference model and its cases, the whole
RTL at full size, the testbench, constraints for `func` and `shift`, the
floorplan, power grid, scan replacement and stitching, placement, and the
floorplan check.

Open items stand in `tb/pending` and `signoff/pending` with their figures.
The main ones are the AXI4-Lite ready edge at the start of a reset (bench runs
`reset_core`, `reset_cfg`, `reset_both`, `chains`), the size of the block
against the 32,000-cell estimate (see `doc/plan.rst`, section 8), and
everything from the clock tree onwards.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, regenerates the test cases and compares them, runs the sign-off
command on the bench (`lock,design,bench,mutants`), the flow through
placement with its timing, floorplan check and equivalence proof, and the
early sign-off run on the placed design.

Other targets: `make synth`, `make place`, `make timing`, `make cts`,
`make route`, `make final`, `make bench`, `make early`.

The project needs the installed `signoff` command, the IHP SG13G2 kit under
`$PDK_ROOT`, the open flow's platform under `$FLOW_HOME`, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run. `build/` holds everything
that the flow makes.
