# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance, each beat three cycles after it was
accepted while the east neighbour is ready, while each instance sweeps a
shadow mask, renders its region into a z-buffer and appends its window to
the readout chain.

<img src="doc/placement.png" width="320" alt="Placement of arawana_pir, release 1.7">

The picture shows the routed block of release 1.7 (`make signoff` writes
it): the eight SRAMs in blue (four z-banks against the east edge, the
front-end memories in the south), standard cells in grey, clock tree
buffers in red and the 136 spare cell clusters in orange.
`doc/layout.png` shows the routed metal of release 1.2, and
`doc/placement_eco.png` the release 1.3 ECO.

## Status

Release 1.7 is a new layout of release 1.6, with its outline and pins,
with two mends at the ports and a constrained offset between the clock
pins:

- A request taken at the first `cfg_clk` edge of `rst_n` alone is carried
  out and answered, since the port and the register file are not in
  reset. Only the first edge of `cfg_rst_n` discards a request (Interface
  Specification, section 6.3).
- A pass ends after `REGION_W` x `REGION_H` region posts counted in
  arrival order, so a reverse sweep whose region runs past the model's
  last row runs to `dem_in_tlast` and ends there with REGION_ERR
  (Interface Specification, section 4.1).
- `cfg_clk` may lag `clk` at the pins by up to 0.5 ns and lead it by up to
  0.25 ns. The functional constraints take the offset as uncertainty on
  the paths between the clocks, and timing closes with it (integration
  notes, section 4).

The locked bench of this release fails reset_both and reverse on release
1.6's RTL and passes all twelve runs on release 1.7's. The other nine runs
are identical at every port in every cycle (`make compare-release`).

Release 1.7 is signed off. It was built from a fresh clone of commit
cf60724, beside the lock, with an empty build folder (Record 028). In that
build the recording run and the release run gave SIGNOFF PASS, the kit's
extra DRC rules passed, and every own check passed but the listed cell
target. The commits after cf60724 change documents and `tools/README.rst`
only. The figures below come from that build; release 1.6's come from
Record 027 (the build of commit 18277d3).

| Target (the specification's) | Limit | Release 1.6 (18277d3) | Release 1.7 (cf60724) | Source |
|---|---|---|---|---|
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.292 ns slow, +2.059 typical, +2.715 fast (func); +16.401 slow (shift) | +0.402 ns slow, +1.793 typical, +2.469 fast (func); +15.966 slow (shift) | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.255 slow, +0.149 typical, +0.079 fast (both modes) | +0.216 slow, +0.116 typical, +0.055 fast (both modes) | sign-off |
| Paths between the clocks, pin offset | (integration) | coincident edges only | `cfg_clk` 0.5 ns late to 0.25 ns early: worst +0.149 ns hold, +0.623 ns setup | routed timing reports |
| Chained ports, 2.9 ns outside; AXI4-Lite, 7.5 ns | budgets met | met, both modes, every corner | met, both modes, every corner | sign-off |
| West-to-east latency | 3 cycles | 3 on every beat with the east ready | 3 on every beat with the east ready | bench runs chains and workload |
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | 499 | bench workload |
| Peak fragments per cycle | the lane count, 2 | 2 | 2 | bench peak |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.110 to 2.569 ns, cfg_clk 2.188 to 2.503 ns | clk 2.154 to 2.577 ns, cfg_clk 2.097 to 2.400 ns, spare flops included | `make check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.460 ns, cfg_clk 0.315 ns | clk 0.423 ns, cfg_clk 0.303 ns | as above |
| Idle standard-cell power | at most 15% of full load | 3.9% typical (1.99 of 50.65 mW), 4.0% slow, 3.9% fast | 4.0% typical (2.05 of 51.53 mW), 4.0% slow, 4.0% fast | `make power-ratio` |
| Outline | at most 4,600,000 um2 | 4,350,518 um2 (1,702.56 x 2,555.28 um) | same, pins and pin order kept | sign-off |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off |
| Static IR drop | 3% per rail | 0.048% (0.58 mV, VDD) at assumed TopMetal2 crossings every 200 um | 0.046% (0.55 mV, VDD), same feed points | sign-off |
| Grid current density | technology LEF DC limits | Metal1 rail 0.155 of 1 mA/um, straps at most 2.2% | Metal1 rail 0.228 of 1 mA/um, straps at most 2.3% | `make check-current` |
| Liberty against the routed netlist | within 50 ps at each corner | worst 5.3 ps slow, 1.5 typical, 1.0 fast | worst 3.6 ps slow, 2.4 typical, 1.7 fast | `make check-views` |
| DRC, LVS | clean | 0 markers, LVS clean; kit's extra rules: 0 markers (2,055 s) | 0 markers, LVS clean; kit's extra rules: 0 markers (2,583 s) | sign-off, `make drc-extra` |
| Cells | planned 64,000 (estimate about 32,000) | 77,625 logic cells, 2,784 spares | 77,186 logic cells, 2,913 spares (136 clusters, 18 gate groups) | `make check-cells` |
| Coverage and mutants | (project's) | 99.81% lines, 98.92% branches; 27 of 30 mutants | 99.81% lines, 98.92% branches; 27 of 30 mutants | sign-off |

The own goals of release 1.6 stay in force (Implementation Specification,
section 18.1):

| Goal | Limit | Release 1.6 | Release 1.7 | Source |
|---|---|---|---|---|
| Idle share of the same run's full load | at most 5% at each corner | 3.93% typical, 3.98% slow, 3.95% fast | 3.98% typical, 4.00% slow, 4.03% fast | `make power-ratio` |
| Full-load standard-cell power, typical | not above 56.07 mW | 50.65 mW | 51.53 mW | `make power-ratio` |
| Spare pool in the idle window, typical | at most 0.1 mW | 0.059 mW | 0.062 mW | `make spare-pool`, `make power-branches` |

## What is closed and open

Closed for release 1.7 (the build of commit cf60724, Record 028):

- A request at the first `cfg_clk` edge of `rst_n` alone gets its
  response, and a command in it is cancelled (bench reset_both and
  reset_core, review row S7).
- A reverse sweep whose region runs past the model's last row ends at
  `dem_in_tlast` with REGION_ERR and leaves no extent (bench reverse,
  review row S9).
- The offset between `clk` and `cfg_clk` at the pins is constrained and
  closed, and the integration notes, section 4, give each direction's
  worst slack at each corner.
- The Interface Specification states the chains after an east stall, the
  registers that each reset clears, FRAME_ERR, the ROOM latency, arming,
  READOUT_DONE and the new conflict cases.
- The floorplan holds the core at release 1.6's size, so the outline, the
  pin offsets and the pin order document are release 1.6's. A first build
  (commit 8190c84) had sized the core from the new RTL's area and moved
  every pin (Record 028).
- `runs/signoff.csv` holds only this configuration's rows.

Open:
- The cell target is missed: 77,186 logic cells against the
  planned 64,000 (`make check-cells` fails on it, listed in `tb/pending`).
  Three attempts, one on each group of units, took 10,520 cells out at the
  same function; what remains is the exact plane arithmetic that the model
  fixes (`doc/plan.rst`, section 8; `runs/013-area-recovery.rst`).
- The `clk` root delay target of 2.14 ns was set from routed trials, not
  derived. Two further trials (Record 028) missed the insertion window's
  50 ps margin: the routed spread moved by up to 0.08 ns of skew between
  layouts with equal global routes, so a later netlist change may need the
  target set again.
- Full-load power rose by 0.88 mW against release 1.6 and was not split
  into its causes. The idle figure moves with the clock tree: the first
  build of commit 8190c84 drew 1.65 mW in idle, this one 2.05 mW.
- The port's drop of a command written while the core reset is seen is
  redundant for a legal `rst_n`, and no test applies a shorter one.
- The layout tool's timer takes a spare gate with its enable tied low as a
  constant in function mode and lists its flops' clock pins as unclocked;
  the flow's constraint check passes exactly those pins (`make
  constraint-check-bad`). The sign-off command's `clocks` and `constrained`
  checks pass on the same layout.
- Branch coverage is 98.92%: 9 of 833 branches are never reached in the
  bench. Four are the hold cases of the gated parameter copies and
  triangle count, which open only with their load condition, one is a
  write response held while `cfg_bready` is low, and four lie in setup and
  the vertex unit's saturation and default cases.
- Mutants 4, 16, 20 and 104 survive the sign-off draw. Mutant 16 is
  equivalent; 20 changes no port after reset, and 4 and 104 write partly
  packed mask words that no render reads (`make compare-mutants`,
  `runs/018-mask-eco.rst`).
- The spare pool is 2.80% of the cell area, above the plan's
  estimate of 2 to 2.5%.
- Opening one spare gate for a fix restarts about 0.2 mW, an estimate from
  release 1.5's per-cell figures that no run has measured.
- The drop is taken at feed points where TopMetal2 straps, assumed every
  200 um, cross the TopMetal1 pins. The chip's real pitch must be
  confirmed at integration.
- The flow's own extracted report reads setup about 0.1 ns below
  sign-off, the margin of its 1.12 capacitance factor
  (`runs/012-rc-correlation.rst`). The slack of the paths between the
  clocks comes from that report.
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
the release 1.6 RTL (commit 18277d3) over the twelve bench runs, `make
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

Releases are named by their commits. Release 1.7 was built from a fresh
clone of commit cf60724 (`runs/028-release.rst`), and release 1.6 from a
fresh clone of commit 18277d3 (`runs/027-release.rst`). Release 1.5 was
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

The hand-off files of release 1.7 are:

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
