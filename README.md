# Arawana-PIR

Arawana-PIR renders the predicted terrain image of one 64x64 landmark window
for a lander's navigation processor. It is a flat macro on IHP SG13G2 with a
120 MHz core clock, a 60 MHz AXI4-Lite configuration port and eight SRAMs.
Four instances abut in a row. Elevation posts and finished windows pass from
west to east through every instance in exactly three cycles, while each
instance sweeps a shadow mask, renders its region into a z-buffer and appends
its window to the readout chain.

<img src="doc/placement.png" width="320" alt="Placement of arawana_pir, release 1.4"> <img src="doc/placement_phase_eco.png" width="320" alt="Placement of arawana_pir, release 1.5, with the ECO's cells marked">

The left picture shows the routed block of release 1.4: the eight SRAMs in
blue (four z-banks against the east edge, the front-end memories in the
south), standard cells in grey, clock tree buffers in red and the 132
spare cell clusters in orange. The right one shows release 1.5, whose
cells are the same, with the spares that its metal-only change uses, the
gate that it reconnects and the two registers of the new path in green
(`make eco-picture`). `doc/layout.png` shows the routed metal of release
1.2, and `doc/placement_eco.png` the release 1.3 ECO.

## Status

Release 1.5 sets setup's `phase` register at the start of every render,
so that a render's cycle count and what is read during it no longer depend
on earlier passes (`doc/interface.rst`, section 4.3). It is a metal-only
ECO on the routed database of release 1.4, the first use of its spare
pool: two spare buffers carry `render_start` 2 mm across the block to a
spare mux in front of one existing gate, with two spare diodes on the long
segments (`doc/plan.rst`, section 17). No cell was added, removed, moved
or resized, and only metal and via masks differ from release 1.4. The
mainline sources still build release 1.4, and the change stands as patches
in `eco/phase_clear/` that make applies to a copy, with a change list that
drives the layout stage `flow/eco_metal.tcl`.

Release 1.5 is signed off. It was built from a fresh clone of commit
cc6cbc4, beside the lock, with an empty build folder (Record 026). That
build rebuilt release 1.4's routed DEF byte for byte and applied the ECO
to it. In that build:

- The base configuration gave SIGNOFF PASS in its recording run (lock 2
  of 2) and its release run (record 25 of 25).
- The ECO configuration gave SIGNOFF PASS in its recording run (lock 1 of
  1; frozen 6 of 6; goals 8 of 8) and its release run. Its first recording
  run, inside `make signoff`, was stopped by the kernel for memory while
  the base's release run and the extra DRC ran beside it, and was made
  again alone.
- The kit's extra DRC rules passed on the ECO GDS.
- Every own check of both passed but the listed cell target, the ECO's
  when run again after its second recording run had written the supply
  currents.
- The rtl check passed in all four runs, with 1,385 or 1,386 of 30,735
  points resting on random cycles.

The figures below come from that build unless a row names another
source. Release 1.4's come from Record 024.

| Target (the specification's) | Limit | Release 1.4 (faf5467) | Release 1.5 (cc6cbc4) | Source |
|---|---|---|---|---|
| Setup, 8.333 ns, 0.25 ns uncertainty, 5% OCV | slack at least 0 | +0.323 ns slow, +2.152 typical, +2.766 fast (func); +16.323 slow (shift) | +0.320 ns slow, +2.152 typical, +2.766 fast (func); +16.323 slow (shift) | sign-off |
| Hold, 0.05 ns uncertainty | slack at least 0 | +0.204 slow, +0.100 typical, +0.048 fast (both modes) | +0.204 slow, +0.100 typical, +0.048 fast (both modes) | sign-off |
| Chained ports, 2.9 ns outside; AXI4-Lite, 7.5 ns | budgets met | met, both modes, every corner | met, both modes, every corner | sign-off |
| West-to-east latency | exactly 3 cycles | 3 on every beat | 3 on every beat | bench runs chains and workload |
| Sweep throughput | at least 990 posts per 1,000 cycles | 999 | 999 | bench workload |
| Render throughput | at least 490 triangles per 1,000 cycles | 499 | 499 | bench workload |
| Peak fragments per cycle | the lane count, 2 | 2 | 2 | bench peak |
| Clock insertion delay, slow corner | 2.0 to 2.7 ns | clk 2.141 to 2.575 ns, cfg_clk 2.216 to 2.532 ns | same | `make check-clocks`, `eco-check-clocks` |
| Clock skew, slow corner | at most 0.6 ns | clk 0.434 ns, cfg_clk 0.316 ns | same | as above |
| Idle standard-cell power | at most 15% of full load | 11.3% typical (6.32 of 56.07 mW), 11.2% slow, 11.3% fast | 11.3% typical (6.324 of 56.069 mW), 11.2% slow, 11.3% fast | `make power-ratio`, `eco-power-ratio` |
| Outline | at most 4,600,000 um2 | 4,350,518 um2 (1,702.56 x 2,555.28 um) | same, pins and pin order kept | sign-off |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off |
| Static IR drop | 3% per rail | 0.043% (0.52 mV, VDD) at assumed TopMetal2 crossings every 200 um | 0.043% (0.52 mV, VDD), same feed points | sign-off |
| Grid current density | technology LEF DC limits | Metal1 rail at 21% of its limit | Metal1 rail 0.206 of 1 mA/um, straps at most 2.5% | `make check-current`, `eco-check-current` |
| Liberty against the routed netlist | within 50 ps at each corner | worst 7.7 ps slow, 6.2 typical, 3.8 fast | worst 7.7 ps slow, 6.1 typical, 3.8 fast | `make check-views`, `eco-check-views` |
| DRC, LVS | clean | 0 markers, LVS clean; kit's extra rules: 0 markers | 0 markers, LVS clean; kit's extra rules: 0 markers (2,782 s) | sign-off, `make eco-drc-extra` |
| Cells | planned 64,000 (estimate about 32,000) | 77,840 logic cells, 2,772 spares | the same cells; 5 spares in use | `make check-cells` |
| Coverage and mutants | (project's) | 99.81% lines, 99.40% branches; 26 of 30 mutants | same on the patched RTL, same survivors | sign-off |

The ECO's own goals, set before its first routed run, are met:

| ECO figure | Goal | Release 1.5 | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | sign-off `frozen` |
| Nets rerouted | at most 30 | 10, exactly the nets that gained or lost a pin | sign-off `frozen` |
| Masks that differ | metal and via only | Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 | `make eco-masks` |
| Spares used | listed in the change list | 5 (two buf4, one mux2, two diodes), all listed | `make eco-check-spares` |
| render_start to phase | setup and hold slack at least 0 | 2.400 ns, slack +4.965 ns slow; hold +0.701 ns fast | `make eco-paths` (flow extraction) |

The new case (a render after one that leaves `phase` at 1, against the
same render from reset) fails on the release 1.4 RTL and routed netlist
(476 against 474 cycles, QUEUE_LEVEL 24 against 23) and passes on the
release 1.5 RTL and routed netlist (`make eco-bench-14`,
`eco-gate-case-14`, `eco-bench`, `eco-gate-case`). A render after an
abort passes on both.

## What is closed and open

Closed for release 1.5 (the build of commit cc6cbc4, Record 026):

- `phase` is set by `render_start`, below the reset, in the patched RTL and
  in the metal of the release 1.4 layout. It was listed as open since
  release 1.2. The extra `phase` edges that a raised `scan_en` gives no
  longer carry into the next render, since every render now sets it; no
  case with `scan_en` raised was run on release 1.5.
- The ECO's sign-off configuration (`signoff/arawana_pir_eco.toml`) has a
  `[frozen]` table against the release 1.4 DEF that keeps ports, pins, pin
  order, outline, base layers and clock tree, and goals of 0 cells added,
  removed, moved and resized.
- The spare check takes the change list, names the used spares and fails
  on a spare that is used but not listed (`make eco-check-spares-bad`).
  The mask comparison fails on a moved cell (`make eco-masks-bad`).
- Release 1.4's idle rise is accounted for (Record 025): besides the spare
  flops (0.65 mW) and their leaf buffers (1.10 mW), the ungated trunk that
  reaches them grew from 58 to 137 `clk` buffers (+0.97 mW net of the
  ordinary leaves that it absorbed). No design change was made for it.

Open:
- The ECO's synthesized netlist for sign-off is release 1.4's synthesis
  with the change's one mux, not a full synthesis of the patched RTL.
  Against a full synthesis, which maps the whole flat design anew, the
  sign-off equivalence check left 27 bits of the vertex rotation product
  undecided after 2,071 s (run 028). The rtl check compares the ECO's
  routed netlist directly with the patched RTL and passes. An own proof of
  the patched netlist against the patched RTL ended undecided at its
  budget and was not kept.
- Four renders of the existing bench runs already follow an odd history,
  which the plan did not expect. The reverse run's render of sun_max takes
  one cycle less than on release 1.4 and its paced post stream moves, with
  equal windows and registers; the others change no port (`make
  eco-compare`, each listed with its cause).
- Whether a render leaves `phase` at 1 depends on its content, not on the
  gap before the next frame, so the new case rests on the chosen pair of
  renders. `make eco-bench-14` keeps it failing on the release 1.4 RTL.
- The worst setup slack at the slow corner is 2.8 ps below release 1.4's
  on the same path, whose cells and wires did not change. The inverter at
  `phase`'s output sees 0.73 fF more load in extraction, coupling to the
  rerouted wires beside it.
- With two buf4 cells used, 145 logic cells stand more than 150 um from a
  cluster with no cell in use (at most 176.2 um); every other function of
  the pool still reaches every logic cell within 133.4 um.
- The spare pool is 2.66% of the cell area, above the plan's estimate of 2
  to 2.5%.
- The idle share is 11.3% at the typical corner, inside 15%, of which the
  spare flops and the trunk built to reach them take about 2.7 mW.
- The setup path with the least slack starts at setup's `phase` register.
- Detailed routing's rip-up rounds (commit bc01f7a) have run only on a
  trial layout.
- The cell target is missed: 77,840 logic cells against the planned 64,000
  (`make check-cells` and `make eco-check-cells` fail on it). Three
  attempts, one on each group of units, took 10,520 cells out at the same
  function; what remains is the exact plane arithmetic that the model
  fixes, about 16,000 cells of numerator and reciprocal products in setup,
  9,000 in the rasterizer's attribute walk and start products, 5,000 in
  the vertex products and 4,000 in the lanes' dot products (`doc/plan.rst`,
  section 8; `runs/013-area-recovery.rst`). A fourth attempt gave a
  further 1,655 cells on a working copy and is not in a release.
- Mutants 4, 16, 19, 21 and 104 survive the sign-off draw on the patched
  RTL as on release 1.4. Mutant 16 is equivalent; 19 and 21 change no port
  after reset, and 4 and 104 write partly packed mask words that no render
  reads (`make compare-mutants`, `runs/018-mask-eco.rst`). Mutant 21's
  placed netlist cannot be proved by the equivalence tool, whose run ends
  undecided, which fails.
- The routed netlists of releases 1.2 and 1.3 are not settled by a direct
  equivalence proof against the RTL within its 1,200 s budget.
- The drop is taken at feed points where TopMetal2 straps, assumed every
  200 um, cross the TopMetal1 pins. The chip's real pitch must be
  confirmed at integration.
- The control unit's parameter copies are ungated, which costs idle power.
- The flow's own extracted report reads setup about 0.1 ns below sign-off
  (+0.227 against +0.323 ns in release 1.4), the margin of its 1.12
  capacitance factor (`runs/012-rc-correlation.rst`).
- The mainline sources hold release 1.4; the change rolls in with the next
  new base.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, regenerates the test cases and compares them, runs the sign-off
command on the bench (`lock,design,bench,coverage,mutants`), the flow
through placement with its timing, floorplan and vertex side checks and
equivalence proof, the reset simulation, the scan flush, the early sign-off
run on the placed design and the own checks' bad cases. For the ECO it
applies the patches, runs the patched bench on both RTLs with its bad
case, compares the ports with release 1.4, runs the spare check's ECO
cases and the early sign-off run on the patched netlist.

`make signoff` builds the block from its sources to GDS and views, applies
the release 1.5 ECO to that routed database, runs the sign-off command on
`signoff/arawana_pir.toml` and on `signoff/arawana_pir_eco.toml`, and then
every own check of each. The block's own checks are floorplan, vertex unit
side, reset simulation, views at all three corners, clocks, abstract,
cells, strap current density, idle power at three corners, the scan flush
on the routed netlist, and the spare pool. The ECO's are the same on its
layout, with the spare check taking the change list, the mask comparison
with release 1.4, and the bad cases of both. It prints one line for each
own check, keeps the logs in `build/checks/own` and `build/eco/checks/own`,
and fails at the end if anything failed; only the two cell checks fail, on
the planned size. `make signoff SIGNOFF_FLAGS=--record` writes the runs'
figures to `runs/signoff.csv`, and `make signoff-release` runs the release
bars on both configurations. `make drc-extra` and `make eco-drc-extra` run
the kit's extra DRC rules (over half an hour, outside CI), and `make
ir-pitches` the drop at other TopMetal2 pitches.

The ECO's own targets are in `eco/eco.mk`, `eco/checks.mk` and
`eco/phase_clear/bench.mk`: `make eco-src` (the patched copy), `eco-synth`
(the patched netlist), `eco-resynth` (a full synthesis of the patched
RTL), `eco-layout`, `eco-final`, `eco-paths`, `eco-views`,
`eco-own-checks`, `eco-bench`, `eco-bench-14`, `eco-compare`,
`eco-gate-case`, `eco-gate-case-14`, `eco-check-spares`, `eco-masks` and
`eco-picture`, with `-bad` targets where a check must be seen to fail.
`make power-branches` reports the clock tree's power by clock, branch and
role, with the buffers split by the spare flops in their fanout.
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

Releases are named by their commits. Release 1.5 was built from a fresh
clone of commit cc6cbc4 (`runs/026-release.rst`), which rebuilds
release 1.4 as its start. Release 1.4 was built from a fresh clone of
commit faf5467 (`runs/024-release.rst`). Release 1.3 was built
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

Release 1.5's hand-off files have the same names under `build/eco/views/`,
from the ECO's layout, whose abstract's pins equal release 1.4's:

| File | Contents |
|---|---|
| `build/eco/views/arawana_pir.gds` | Layout of release 1.5 |
| `build/eco/views/arawana_pir.lef` | Abstract, pins equal to release 1.4's |
| `build/eco/views/arawana_pir.v` | Routed netlist of the ECO |
| `build/eco/views/arawana_pir_{slow,typical,fast}.lib` | Timing models |
| `build/eco/views/arawana_pir_{slow,typical,fast}.spef` | Parasitics |
| `build/eco/views/arawana_pir.{func,shift}.sdc` | Constraints of each mode |
| `build/eco/views/arawana_pir.spares.csv` | Spare list with a `used` column giving each used spare's pins and nets |
| `build/eco/masks.txt` | Masks that differ from release 1.4, layer by layer |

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

Release 1.3's ECO patches, sign-off configurations, make targets and the
scripts and checks that only they ran (`flow/eco_cones.py`,
`flow/eco_layout.tcl`, `checks/reclock.py`, and an earlier
`flow/eco_paths.tcl`) have left the mainline, because their start database, the routed block of release
1.2, is no longer built from these sources. Commit 513ebf1 keeps them, and
so does `doc/placement_eco.png`, which its `make eco-picture` wrote. To
rebuild release 1.3, clone the repository with its history, check out
commit 513ebf1 with an empty `build/` folder, and run `make signoff` there
(it ends failing on the two cell checks, as Record 019 gives), then `make
signoff-release` and `make eco-drc-extra`. The lock check compares only
where the lock folder stands beside the checkout.
