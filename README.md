# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/placement.png" width="320" alt="Placement of arawana_pir, release 1.6">

The picture shows the routed block of release 1.6 (`make signoff` writes
it): the eight SRAMs in blue (four z-banks against the east edge, the
front-end memories in the south), standard cells in grey, clock tree
buffers in red and the 130 spare cell clusters in orange.
`doc/layout.png` shows the routed metal of release 1.2, and
`doc/placement_eco.png` the release 1.3 ECO.

## Status

Release 1.6 is a new base built from the sources. It holds release 1.5's
function (setup's `phase` register set at every render start, Interface
Specification, section 4.3) as plain sources, and lowers the idle power
(Implementation Specification, section 18):

- Every spare flop stands behind a spare clock gate of its clock, one for
  each region of at most 16 flops, with its functional enable tied low and
  its test enable on `scan_en`. The gates sit by the clock entry beside the
  unit-group gates, so the running trunk ends there. A later fix that uses
  a spare flop opens its gate by moving the enable onto the group's
  tie-high net (integration notes, section 9).
- The control unit's parameter copies and triangle count have clock gates
  of their own, enabled by their load condition with the reset. The ports
  are identical to release 1.5's in every cycle of the twelve bench runs.

Release 1.6 is signed off. It was built from a fresh clone of commit
18277d3, beside the lock, with an empty build folder (Record 027). In
that build the recording run and the release run gave SIGNOFF PASS, the
kit's extra DRC rules passed, and every own check passed but the listed
cell target. The figures below come from that build; release 1.5's come
from Record 026 (the build of commit cc6cbc4).

| Target (the specification's) | Limit | Release 1.5 (cc6cbc4) | Release 1.6 (18277d3) | Source |
|---|---|---|---|---|
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.320 ns slow, +2.152 typical, +2.766 fast (func); +16.323 slow (shift) | +0.292 ns slow, +2.059 typical, +2.715 fast (func); +16.401 slow (shift) | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.204 slow, +0.100 typical, +0.048 fast (both modes) | +0.255 slow, +0.149 typical, +0.079 fast (both modes) | sign-off |
| Chained ports, 2.9 ns outside; AXI4-Lite, 7.5 ns | budgets met | met, both modes, every corner | met, both modes, every corner | sign-off |
| West-to-east latency | exactly 3 cycles | 3 on every beat | 3 on every beat | bench runs chains and workload |
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | 499 | bench workload |
| Peak fragments per cycle | the lane count, 2 | 2 | 2 | bench peak |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.141 to 2.575 ns, cfg_clk 2.216 to 2.532 ns | clk 2.110 to 2.569 ns, cfg_clk 2.188 to 2.503 ns, spare flops included | `make check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.434 ns, cfg_clk 0.316 ns | clk 0.460 ns, cfg_clk 0.315 ns | as above |
| Idle standard-cell power | at most 15% of full load | 11.3% typical (6.32 of 56.07 mW), 11.2% slow, 11.3% fast | 3.9% typical (1.99 of 50.65 mW), 4.0% slow, 3.9% fast | `make power-ratio` |
| Outline | at most 4,600,000 um2 | 4,350,518 um2 (1,702.56 x 2,555.28 um) | same, pins and pin order kept | sign-off |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off |
| Static IR drop | 3% per rail | 0.043% (0.52 mV, VDD) at assumed TopMetal2 crossings every 200 um | 0.048% (0.58 mV, VDD), same feed points | sign-off |
| Grid current density | technology LEF DC limits | Metal1 rail 0.206 of 1 mA/um, straps at most 2.5% | Metal1 rail 0.155 of 1 mA/um, straps at most 2.2% | `make check-current` |
| Liberty against the routed netlist | within 50 ps at each corner | worst 7.7 ps slow, 6.1 typical, 3.8 fast | worst 5.3 ps slow, 1.5 typical, 1.0 fast | `make check-views` |
| DRC, LVS | clean | 0 markers, LVS clean; kit's extra rules: 0 markers | 0 markers, LVS clean; kit's extra rules: 0 markers (2,055 s) | sign-off, `make drc-extra` |
| Cells | planned 64,000 (estimate about 32,000) | 77,840 logic cells, 2,772 spares | 77,625 logic cells, 2,784 spares (130 clusters, 17 gate groups) | `make check-cells` |
| Coverage and mutants | (project's) | 99.81% lines, 99.40% branches; 26 of 30 mutants | 99.81% lines, 98.92% branches; 27 of 30 mutants | sign-off |

The release's own goals (Implementation Specification, section 18.1):

| Goal | Limit | Release 1.5 | Release 1.6 | Source |
|---|---|---|---|---|
| Idle share of the same run's full load | at most 5% at each corner | 11.3% typical, 11.2% slow, 11.3% fast | 3.93% typical, 3.98% slow, 3.95% fast | `make power-ratio` |
| Full-load standard-cell power, typical | not above 56.07 mW | 56.07 mW | 50.65 mW | `make power-ratio` |
| Spare pool in the idle window, typical | at most 0.1 mW | 1.99 mW | 0.059 mW | `make spare-pool`, `make power-branches` |

## What is closed and open

Closed for release 1.6 (the build of commit 18277d3, Record 027):

- Release 1.5's function is in `rtl/` and `tb/` as plain sources (commit
  0a1142a), each file equal to the patched copy that commit cc6cbc4 makes,
  and the lock check passes. The frozen RTL moved to that commit.
- The spare pool no longer runs in idle or at full load: 0.059 mW
  in the idle window against 1.99 mW on release 1.5, both by `make
  power-branches`.
- The control unit's parameter copies, which the plan left ungated, have
  their own clock gates.
- The idle share is 3.93% at the typical corner, against 11.3%.
- Review rows Q1 to Q4 are in `doc/design_review.rst`, each with the check
  that covers it.

Open:
- The cell target is missed: 77,625 logic cells against the
  planned 64,000 (`make check-cells` fails on it, listed in `tb/pending`).
  Three attempts, one on each group of units, took 10,520 cells out at the
  same function; what remains is the exact plane arithmetic that the model
  fixes (`doc/plan.rst`, section 8; `runs/013-area-recovery.rst`).
- The layout tool's timer takes a spare gate with its enable tied low as a
  constant in function mode and lists its flops' clock pins as unclocked;
  the flow's constraint check passes exactly those pins (`make
  constraint-check-bad`). The sign-off command's `clocks` and `constrained`
  checks pass on the same layout.
- Three branches of the gated parameter copies (the hold case of each
  `else if` under its own gate) are never reached in the bench, since the
  gate opens only with the load condition: branch coverage is
  98.92% against 99.40% on release 1.5.
- Mutants 4, 16, 20 and 104 survive the sign-off draw on the new RTL. 20
  is release 1.5's mutant 19 under a new number; 21 left the draw when the
  RTL changed. Mutant 16 is equivalent; 20 changes no port after reset,
  and 4 and 104 write partly packed mask words that no render reads
  (`make compare-mutants`, `runs/018-mask-eco.rst`).
- The spare pool is 2.69% of the cell area, above the plan's
  estimate of 2 to 2.5%.
- Opening one spare gate for a fix restarts about 0.2 mW, an estimate from
  release 1.5's per-cell figures that no run has measured.
- The `clk` root delay target of 2.04 ns was set from routed trials of
  this layout, whose trees differed by up to 0.15 ns in skew, so a later
  change of the tree may need it set again (Record 027).
- The drop is taken at feed points where TopMetal2 straps, assumed every
  200 um, cross the TopMetal1 pins. The chip's real pitch must be
  confirmed at integration.
- The flow's own extracted report reads setup about 0.1 ns below
  sign-off, the margin of its 1.12 capacitance factor
  (`runs/012-rc-correlation.rst`).
- Detailed routing's rip-up rounds (commit bc01f7a) have run only on a
  trial layout.
- The routed netlists of releases 1.2 and 1.3 are not settled by a direct
  equivalence proof against the RTL within its 1,200 s budget.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, regenerates the test cases and compares them, runs the sign-off
command on the bench (`lock,design,bench,coverage,mutants`), the flow
through placement with its timing, floorplan and vertex side checks and
equivalence proof, the reset simulation, the scan flush, the early sign-off
run on the placed design and the own checks' bad cases.

`make signoff` builds the block from its sources to GDS and views, runs the
sign-off command on `signoff/arawana_pir.toml`, and then every own check:
floorplan, vertex unit side, reset simulation, views at all three corners,
clocks, abstract, cells, strap current density, idle power at three corners
with the release goals, the spare pool's idle power, the scan flush on the
routed netlist, the spare pool, and the mask comparison's bad cases. It
prints one line for each own check, keeps the logs in `build/checks/own`,
and fails at the end if anything failed; only the cell check fails, on the
planned size. `make signoff SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`, and `make signoff-release` runs the release
bars. `make drc-extra` runs the kit's extra DRC rules (over half an hour,
outside CI), and `make ir-pitches` the drop at other TopMetal2 pitches.

`make power-groups` reports the power of the load and idle windows by cell
group at the typical corner, and `make power-branches` the clock tree's
power by clock, branch (ungated, gated, or behind a spare gate) and role,
the spare pool, and the registers left on ungated branches by RTL
register. `make compare-release` compares every port's transactions with
the release 1.5 RTL (commit 0a1142a) over the twelve bench runs, `make
compare-mutants` the surviving mutants with the design, and `make
diff-units` each reworked unit with its release version on random
stimulus; each has a `-bad` target that shows it failing on a planted
change. `make mask-paths` reports the worst setup paths of the mask
extent's compare. Other targets: `make synth`, `make place`, `make final`,
`make views`, `make bench`, `make clock-sinks`, `make rc-correlation`.

A later metal-only change of this base uses `eco/metal.mk`: `make
eco-layout ECO_CHANGES=FILE` applies a change list to the routed database
with `flow/eco_metal.tcl`, `make eco-netlist ECO_SYNTH_CHANGES=FILE` gives
its synthesized netlist for sign-off, and `eco-paths`, `eco-check-spares`
and `eco-masks` check it, with `eco-check-spares-bad` and `eco-masks-bad`
showing the checks failing.

The project needs the installed `signoff` command, the IHP SG13G2 kit under
`$PDK_ROOT`, the open flow's platform under `$FLOW_HOME`, KLayout, `patch`,
Tcl, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the steps they run.
`build/` holds everything that the flow makes.

## Releases

Releases are named by their commits. Release 1.6 was built from a fresh
clone of commit 18277d3 (`runs/027-release.rst`). Release 1.5 was
built from a fresh clone of commit cc6cbc4 (`runs/026-release.rst`), which
rebuilds release 1.4 and applies the setup phase ECO to it. Release 1.4
was built from commit faf5467 (`runs/024-release.rst`), release 1.3 from
513ebf1 (`runs/019-release.rst`), release 1.2 from bd542f9, release 1.1
from 5bc76b0 and release 1.0 from 9afddc3, with the figures of
`runs/017-release.rst`, `runs/015-release.rst` and `runs/010-release.rst`.
The clone must hold the repository's history for the release comparisons.

To rebuild release 1.5 or 1.3, clone the repository with its history,
check out commit cc6cbc4 or 513ebf1 with an empty `build/` folder, and run
`make signoff` there, then `make signoff-release` and `make eco-drc-extra`.
Those commits keep each ECO's patches, sign-off configuration, make targets
and bench comparisons, which have left the mainline. Release 1.5's
hand-off files then stand under `build/eco/views/`. The lock check
compares only where the lock folder stands beside the checkout.

The hand-off files of release 1.6 are:

| File | Contents |
|---|---|
| `build/views/arawana_pir.gds` | Layout with the kit's cells and SRAMs merged |
| `build/views/arawana_pir.lef` | Abstract with antenna data, obstructions on Metal1 to TopMetal1 |
| `build/views/arawana_pir.v` | Routed netlist |
| `build/views/arawana_pir_{slow,typical,fast}.lib` | Timing models, one corner each |
| `build/views/arawana_pir_{slow,typical,fast}.spef` | Parasitics of each corner |
| `build/views/arawana_pir.{func,shift}.sdc` | Constraints of each mode |
| `build/views/arawana_pir.spares.csv` | Every spare cell with its cluster or spare gate group, function, cell, place, clock and gate or tie nets |
| `doc/pins.rst`, `doc/integration.rst` | Pin order and integration notes |

The abstract's pins, pin order and outline are release 1.5's.
