.. ----------------------------------------------------------------------
.. design_review.rst    Findings of the plan reviews
.. ----------------------------------------------------------------------

===========================
Arawana-PIR Design Review
===========================

1. Findings
===========

The plan was reviewed before design work against the requirements alone, and a
second review worked further cases through it. The table gives each finding
with its failing case, its severity, the fix, and the bench run (``+test=``) or
flow step that covers it. Runs are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Normal and vertex at one post per four cycles cap a 128x128 render at
       about 490 triangles per 1,000 cycles, against one per two cycles.
     - serious
     - The front end runs faster than setup and feeds it through a vertex
       queue, so setup alone sets the rate (see S2 for the final rate).
     - workload, ``FIGURE render_triangles_per_kcycle`` at least 490
   * - R2
     - One copy holding ``tready`` low for its own region serializes the four
       copies and breaks the three-cycle latency.
     - serious
     - No copy lowers ``tready`` for its own work. Render posts go into a
       256-entry queue in the idle horizon macro. Pacing rule and sticky
       overrun error.
     - chains (128-post bursts, 384-cycle gaps, latency 3), overrun
   * - R3
     - Depth forwarding missed the one-cycle case, and row wraps of a box
       broke the pair alternation.
     - serious
     - Reads compare with Z1, Z2 and Z3, skip the SRAM on a match and take
       the newest merged word. Serpentine walk.
     - quads (distances 1 to 3), peak, workload
   * - R4
     - Macros against the west and east edges cannot face logic, and the die
       centre fell inside a z-bank.
     - serious
     - Macros in rows with pin edges facing channels of at least 120 um, in
       four bands.
     - Floorplan check in CI, placed picture
   * - R5
     - SRAM read and hold figures misquoted.
     - minor
     - Every read port is registered at its pins; hold budgeted from 1.05 ns.
     - Placed timing at the slow and fast corners
   * - R6
     - Gating ``cfg_clk`` by access stops status, interrupt and reset.
     - serious
     - Only the register file is gated, by its write enables. Every gate
       enable includes its domain's reset.
     - conflicts (``cfg_irq`` with the bus idle), four-state reset simulation
   * - R7
     - Horizon read-modify-write fails for regions one and two posts wide.
     - serious
     - In-flight horizon writes are forwarded to a read of the same column.
     - narrow (widths 1, 2 and 3)
   * - R8
     - A beat is taken in the first reset cycle and then discarded without
       the specification saying so.
     - serious
     - Ready registers cleared straight from ``rst_n``. The interface
       specification, section 6.2, states the discarded beat.
     - reset_core, reset_both
   * - R9
     - ``cfg_rst_n`` alone loses the chain position or the region bounds of
       running work.
     - serious
     - The ``clk`` side copies the parameters at each command.
     - reset_cfg (mid-sweep, mid-render, mid-readout)
   * - R10
     - Estimated insertion delay of 2.4 to 2.5 ns is close to the 2.7 ns
       ceiling.
     - minor
     - The trunk is planned by script.
     - Own insertion and skew script at the slow corner
   * - S1
     - Triangles larger than two quads slow the render below the permitted
       delivery rate, so a legal stream overruns the queue.
     - serious
     - STATUS.ROOM shows room for one full region row, and the processor
       sends a row only while every receiving instance shows it.
     - overrun (error path), workload and chains (ROOM pacing)
   * - S2
     - Single-port row stores need four accesses per post with two-word
       vertices, so the front end cannot recover from stalls.
     - serious
     - Vertices of 96 bits, two in three words, and heights in two row
       halves, so both stores take three accesses and the front end runs at
       one post every three cycles.
     - workload render figure
   * - S3
     - Readout counting undefined, so a late command waits forever or an
       early next round mixes windows.
     - serious
     - The window count runs continuously, clears after the own last pixel
       and at reset, and the own window goes at once when the count is
       reached. A new round starts after the last window has left.
     - readout_chain
   * - S4
     - AXI4-Lite accepts a command while ``rst_n`` holds the core in reset,
       and a write in the first cycle of ``cfg_rst_n``.
     - serious
     - AW, W and AR ready are cleared from both reset inputs and both
       distributed resets, and a pending command is cancelled by ``rst_n``.
     - reset_core, reset_cfg, reset_both
   * - S5
     - Without a row direction the mask of a sweep with descending rows is
       mirrored against the render pass.
     - serious
     - SWEEP_DIR with DEM_ROWS makes the row counter count down, so the mask
       is addressed by model row. The render pass takes ascending rows only.
     - reverse
   * - S6
     - Two resets released apart at power-up leave one domain in an unknown
       state: IRQ_STATUS stays unknown, or the core takes an unknown command.
     - serious
     - The interface specification requires both resets together at
       power-up, overlapping for at least one ``cfg_clk`` edge.
     - Own reset simulation (``make xcheck``), three alignments
   * - S7
     - With registered readies, an AXI4-Lite request completes its handshake
       at the first ``cfg_clk`` edge that samples a reset.
     - serious
     - At the first edge of ``cfg_rst_n``, which resets the master with the
       port, such a request is discarded with the half of a write already
       held, and responses in progress are dropped. Under ``rst_n`` alone
       the port is not in reset, so the request is carried out and
       answered, and a command in it is cancelled. The interface
       specification, section 6.3, states both.
     - reset_both (a register write and a read at the first ``cfg_clk``
       edge of ``rst_n``, each answered and carried out), reset_core,
       reset_cfg. The monitor expects a response to every request taken at
       the first ``cfg_clk`` edge of ``rst_n`` alone.
   * - S8
     - In the layout each ``scan_out`` is the last flop of its chain, which
       can be unknown after reset in functional mode.
     - minor
     - ``scan_out`` is defined only while ``scan_en`` is high, as the
       interface specification states.
     - Scan flush on the routed netlist (``make scan-flush``)
   * - S9
     - A reverse sweep whose region runs past the model's last row enters
       the region below its last row. Ended at the position of its last
       region post, it stops at the region's first row with no error and
       a valid extent, and no post is taken as the first row, so stale
       horizon state is read.
     - serious
     - A pass ends after ``REGION_W`` x ``REGION_H`` region posts counted
       in arrival order, and the first ``REGION_W`` form the sweep's first
       row. Such a sweep runs to ``dem_in_tlast`` and ends there with
       SWEEP_DONE, ERROR and REGION_ERR, leaving no extent (interface
       specification, sections 4.1 and 4.4).
     - reverse, ending with the case ``reverse`` swept with ``REGION_Y0``
       two rows past the model

2. Review of release 1.1
========================

The changed architecture of release 1.1 (Implementation Specification,
sections 4.2, 4.3, 8.2, 9.2 and 14) was reviewed against the requirements and
the revised plan alone, with the plan's arithmetic run in small scripts. The
findings below were checked against the RTL. Where the RTL already held, the
plan had stated the change incompletely, and only its text was fixed. Unit
runs are those of ``make diff-units``, which drives each reworked unit and its
release version with the same random stimulus.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Normal rounding as written, floor((w + 1) / 2), rounds -0.5 up: gx = 1,
       gy = 0 gives nx = 0 against the model's -1.
     - serious as written
     - None in the RTL, which rounds the magnitude and applies the sign. Plan
       text corrected.
     - ``diff-units`` (normal, tiny and level height fields), bench
   * - V2
     - The third edge value taken as the area less the other two biased
       values misses the bias: vertices (149,221), (23,239), (27,88) cover
       pixel (4,14) wrongly.
     - serious as written
     - None in the RTL, which also subtracts the count of edges that are not
       top-left. Plan text corrected.
     - ``diff-units`` (raster), bench quads and workload
   * - V3
     - A y screen value read without its register at P0+7 or P0+8 takes the
       next post's x projection.
     - serious as written
     - None in the RTL: the vertex is assembled at P0+6 and the whole unit
       advances on one enable. Plan text corrected.
     - ``diff-units`` (vertex, random ready), bench
   * - V4
     - A two-entry vertex queue with the slot taken at the arithmetic's entry
       and the push at P0+8 gives about 397 triangles per 1,000 cycles.
     - serious as written
     - None: the slot is reserved when a post leaves the arithmetic, and the
       rate is measured. Plan text states both.
     - workload (499 triangles per 1,000 cycles)
   * - V5
     - The capture register was stated for repeats two cycles apart only; a
       repeat three cycles apart needs the word for two cycles.
     - minor
     - None in the RTL, which has two capture stages. Plan text corrected.
     - quads (distances 1 to 3), ``diff-units`` (raster)
   * - V6
     - Second-pass pixels taken from the lanes without a register must stay
       aligned with a stalled read.
     - minor
     - A stalled read holds the beat and the lanes' first stages, and the
       later stages move in every cycle. Stated in the plan.
     - ``diff-units`` (raster, same-pair conflicts), workload
   * - V7
     - The fence does not stop the normal unit's outputs and the pose copies
       from crossing the macro row.
     - minor
     - Pose copies are in the fence. The placed block has one signal net of
       the unit with pins on both sides of the macro. Stated in the plan.
     - ``make check-vertex-side``
   * - V8
     - The albedo numerator reaches 255 x 8,191 exactly.
     - minor
     - Wording: "at most". It fits 22 bits.
     - ``diff-units`` (setup)
   * - V9
     - The 26-bit dot product needs the sun vector's range, which section 5
       did not state.
     - minor
     - Stated: 16-bit signed.
     - Bench run reverse, cases sun_max and sun_min

The review also worked these cases and found them to hold: the reciprocal's
range over all 32,768 mantissas and its shared multipliers in setup and the
vertex unit, the setup rounding bias, the 34-bit depth numerator, the area and
box identities, 27-bit edge values with the bias, the raster saturation widths,
the 46-bit walk and its constant low bits, the rsqrt table, bank alternation
at row turns, read-before-reload of every shared register without downstream
holds, reset in mid-pass, peak fragments per cycle with two-pixel beats, and
forwarding at distances one and two.

3. Review of release 1.3
========================

The mask coverage ECO of release 1.3 (Interface Specification, section 4.2,
and Implementation Specification, section 15) was reviewed against the
requirements, the two specifications of release 1.2 and the planned change
alone. The cases below are frames of the patched bench, and Record 018 holds
the runs that show each covering test.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clean 64x64 sweep, ``rst_n`` alone for four cycles, then a render at
       the same origin. Release 1.2 shades it from the sweep's mask, which
       ``rst_n`` does not clear, while 1.3 lights every post with FRAME_ERR
       clear. The change was planned to keep every render that 1.2 defined,
       and this one it alters.
     - serious
     - The rule is kept and the change is stated as deliberate. The
       interface specification, sections 4.2, 4.7 and 6.1, and the
       integration notes state that the processor must sweep again after
       any ``rst_n`` before a render that needs shadows.
     - case ``mask_reset_core``, which fails on the release 1.2 RTL and
       passes on 1.3 (Record 018)
   * - E2
     - A clean 128x128 sweep and render. The mask read for vertex row 127 is
       issued while the normal unit's ``row`` is 128, so a compare on
       ``row`` gives 128 < 128 and lights row 127, which 1.2 shades.
     - serious
     - The rule is written on the vertex's own mask row and column, and the
       compare is made at vertex formation on ``form_row`` and
       ``form_column``, which needs no delay stage.
     - case ``mask_full``, window equal to release 1.2 (Record 018)
   * - E3
     - Extent flops on a gated leaf near the sweep or normal unit. Behind the
       front-end gate they never load at a clean sweep's end, and behind the
       sweep gate a SWEEP accepted after two idle cycles loses the
       invalidation. A leaf drives at most eight sinks, so the 17 flops
       cannot share one.
     - serious
     - The flops sit beside the control unit's region copies on ungated
       ``clk`` leaves with free slots. Six existing leaves take them, and no
       leaf buffer is added. The flops stand under the except list as new
       clock sinks.
     - ECO equivalence proof with clock gates taken as enables, ``make
       check-clocks`` on the ECO layout, case ``mask_idle_err`` (Record 018)
   * - E4
     - Carrying the compare along the two mask read delay stages adds flops
       in the normal unit on the front-end clock, which the scan, clock tree
       and except plans did not count.
     - minor
     - The compare at vertex formation needs no delay stage. A stage added
       later is counted, scanned and listed like the 17 flops.
     - ``[frozen]`` except list of ``signoff/arawana_pir_eco.toml`` at
       commit 513ebf1, scan flush of the ECO netlist (Record 018)
   * - E5
     - A 128x128 sweep whose model ends at region row 100, then a 64x64
       render. Release 1.2 shades rows 0 to 63 from the cut sweep's mask,
       and 1.3 lights them.
     - minor
     - Stated as a deliberate change in the interface specification,
       section 4.2. The frame is already marked by FRAME_ERR.
     - case ``mask_region_err`` (Record 018)

The review also worked these cases and found them to hold: a narrow sweep
followed by a wider render, renders smaller than or offset from the sweep,
the extent of a reverse sweep, ``cfg_rst_n`` alone, commands at the moment a
sweep ends, which busy blocks, the extent during a render, the first render
row, which issues no mask read, ``region_err`` arriving four cycles before
``sweep_done``, and the change's effect on utilization, idle power, bench
and CI size.

4. Review of release 1.4
========================

The spare cell pool of release 1.4 (Implementation Specification, section
16) was reviewed as a plan against the requirements, the architecture, the
project as it stood and the sign-off command's notes. The plan carried each
fix before the pool was built, and Records 022 and 024 hold the runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A cluster has about 34 tied inputs. On one tie-low and one tie-high
       cell a net carries 17 to 30 loads against the kit's fanout limit of
       8, and with the ties marked dont-touch no repair mends it, so every
       cluster fails sign-off. The area estimate near 1% was also low.
     - serious
     - At most eight inputs on a tie net, four tie-low cells and one
       tie-high cell a cluster. Area restated at 2 to 2.5% of cell area.
     - ``make check-spares`` (tie loads, at most 8) and its case
       ``tie_nine``, sign-off electrical checks (Records 022 and 024)
   * - S2
     - A spare flop marked dont-touch at creation stops the clock tree
       builder, yet the pool wants the flops as sinks of the built tree.
     - serious
     - Spares are created after global placement. Gates and ties are marked
       dont-touch at creation, flops are locked and marked only after the
       tree is built.
     - The clock tree stage with spares in (``spare flops held`` in its
       log), ``make check-spares`` (spare flop clocks) and its case
       ``gated_leaf`` (Records 022 and 024)
   * - S3
     - A fix in the register file or the AXI4-Lite logic that needs a flop
       would get a ``clk`` flop, which loads twice in each ``cfg_clk``
       cycle and sees a ``cfg_*`` input half a period early.
     - serious
     - South-strip clusters and clusters near the register file's flops
       hold spare flops on ungated ``cfg_clk`` leaves, counted in that
       tree's insertion, skew and idle power.
     - ``make check-spares`` (spare flops by clock), ``make check-clocks``
       on both clocks (Records 022 and 024)
   * - S4
     - The check demanded every spare input tied, but the flops' clock pins
       are on the tree, and the scan stitch takes every scan flop.
     - minor
     - Spare flops join no chain, the stitch skips ``spare_*``, and the
       check exempts only the flops' clock pins.
     - ``make check-spares`` (spare inputs tied, spare flops off scan),
       ``make check-floorplan`` (spare flops off chains), scan flush of the
       routed netlist (Records 022 and 024)
   * - S5
     - The plan added sign-off allowances for the spares before any run.
     - minor
     - No entry ahead of a run. A failure on the spares would become a
       pending row whose reason starts with 'tool:', with the smallest own
       check for that point.
     - The release build's sign-off runs 025 and 027, which passed with no entry (Record 024)

The review also checked and found sound the idle power with about 200 more
ungated sinks, the outline's growth within the die-area goal, and the sizing
case, since ``front_clock_enable`` includes the render's busy flag, which is
set on the edge of ``render_start``, so a one-gate clear of ``phase`` reaches
its flop.
The release build then measured the idle power at 11.3% of full load at the
typical corner, against 6.7% in release 1.3. That is inside the 15% limit,
but higher than the review expected: the 264 spare flops and their 57 leaf
buffers take about 1.75 mW of the 2.7 mW rise (Record 024).

5. Review of release 1.5
========================

The metal-only ECO of release 1.5 (Implementation Specification, section
17) was reviewed as a plan against the requirements, the spare pool plan,
the project as it stood and the sign-off command's notes. The plan carried
each fix before the ECO was built. Records 025 and 026 hold the runs named
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A clear of ``phase`` to 0 loads the wrong value. From reset the first
       front clock edge comes with ``render_start`` and takes ``phase``
       from 0 to 1, so a clear to 0 would change every render from reset,
       and a check of the patched RTL against itself from reset cannot
       see it.
     - serious
     - ``phase`` loads 1 with ``render_start``, below the reset. Renders
       from reset or after an even history keep release 1.4's cycles.
     - ``make eco-compare``: the twelve runs on both RTLs at the ports,
       identical but for the renders that follow an odd history, each
       listed with its cause (Record 025)
   * - P2
     - The planned failing case does not fail. The abort resets setup, so
       a render cut by an abort leaves ``phase`` at 0, and a case built on
       that route passes on release 1.4 as well.
     - serious
     - The failing case is a completed render that leaves ``phase`` at 1,
       then a second render compared with the same render from reset. The
       abort route is a case that passes on both releases.
     - Cases history and abort: ``make eco-bench`` and ``eco-bench-14`` on
       the RTLs, ``make eco-gate-case`` and ``eco-gate-case-14`` on the
       routed netlists (Records 025 and 026)
   * - P3
     - The rerouted nets goal would fail if it counted only the pulse, the
       gate output and the cut input, since tie nets that used spares leave
       and the new branch of ``render_start`` change too, and the router
       moves neighbours. The ``clock_tree`` item does not compare delays.
     - serious
     - Every net that gains or loses a pin counts (10), with room for 20
       neighbours. The ECO's clocks are measured again.
     - ECO sign-off ``frozen`` and ``goals`` (10 nets rerouted, 0 cells
       added, removed, moved or resized) and ``make eco-check-clocks``
       (Record 026)
   * - P4
     - Antenna repair would add cells. A 2 mm net in segments ending at
       drive-1 and drive-4 inputs can break the antenna ratio, and the
       usual repair inserts diodes.
     - serious
     - No repair that inserts diodes runs. The router's layer changes come
       first, and the list connects the spare diode of the cluster at each
       long segment's receiving input. The layout stage fails on any
       changed cell.
     - ECO sign-off ``frozen`` (base layers, cells added 0) and
       ``antenna``, the stage's own antenna check, and the kit's extra DRC
       rules on the ECO GDS (Record 026)

The review also checked and found sound that the set is reachable, since
``busy[RENDER]`` holds the front clock's enable in the cycle where
``render_start`` is set, and that ``render_start`` and ``render_abort``
never coincide. Back-to-back renders, a render accepted in the cycle after
an abort, the four-cycle reset minimum, the timing of the new path at both
corners and the absence of a new load on ``phase``'s output net were found
sound as well.

6. Review of release 1.6
========================

The idle power recovery of release 1.6 (Implementation Specification,
section 18) was reviewed as a plan against the requirements, the
architecture, the spare pool and release 1.5 plans, the project as it
stood and the sign-off command's notes. The plan carried each fix before
the spare clock gates and the clock-enable change were built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A fix that opens a spare gate on a unit's enable breaks scan and
       function. With the gate's test enable tied low, the flop that the
       fix joins to a chain follows the functional enable in shift, misses
       shift edges, and the scan flush of that chain fails. In function
       mode the unit-group gate is shut in the cycle where a command is
       accepted and at a pass's end, where release 1.3's extent flops would
       have missed their loads (Implementation Specification, section
       15.4).
     - serious
     - Every spare gate has its test enable on ``scan_en`` from creation. A
       fix moves only the functional enable, from the group's tie-low net
       to its tie-high net, and a unit's enable is never used.
     - Own spare check, items ``spare gate enables`` and ``spare gate
       test``, with cases ``gate_tied_high`` and ``eco_unit_enable``; scan
       flush of the routed netlist; Integration Notes, section 9
   * - Q2
     - One gate for each quadrant restarts a quarter of the pool. With
       about 61 spare flops behind each of four ``clk`` gates, the first
       fix that uses one flop restarts all 61 with their leaves and branch,
       about 0.6 mW, which takes idle from about 2.5 to 3.1 mW (about 6%),
       and every later fix in that quadrant inherits the first one's
       enable.
     - serious
     - One spare gate for each region of 8 to 16 spare flops of one clock,
       all at the root, so that opening one restarts about 0.1 to 0.2 mW.
     - Own spare check, item ``flops per spare gate``, with case
       ``gate_seventeen``; power by branch in Record 027
   * - Q3
     - The two idle goals contradict each other. 2.8 mW is 5% of release
       1.5's full load, but full load falls to about 53 to 54 mW once the
       spare branches stop, so an idle figure of 2.7 to 2.8 mW meets the mW
       goal and misses 5% in the same run.
     - serious
     - One goal, the idle share at most 5% of the same run's full load at
       each corner, with full load not above release 1.5's 56.07 mW. No
       fixed idle figure in mW.
     - ``make power-ratio`` at the three corners; power by group in Record
       027
   * - Q4
     - The tree stage cannot take the spare gates as first planned. Marked
       dont-touch at creation, as the pool's cells are, they stop the tree
       builder, which is why spare flops are marked only after the tree,
       and one drive-1 gate is left on about 61 flops against the fanout
       limit. Left touchable, the step that moves every gate but the
       unit-group gates to the middle of its sinks takes them out to their
       regions, and the running trunk follows.
     - serious
     - The spare gates are placed and fixed beside the unit-group gates
       before the tree, left out of the centring step, and marked
       dont-touch only after the tree is built.
     - The flow's clock tree stage; own spare check; sign-off
       ``electrical`` and ``clocks``; power by branch in Record 027

The review also checked and found sound that the locked bench holds release
1.5's phase cases, so the roll-in passes the lock, and that the chains'
payload registers and the parameter copies load only under their enables
while valid and ready stay ungated, so the ports can match release 1.5
cycle for cycle with the three-cycle latency unchanged. Enable timing from
the chained ports and through ``rst_n`` with gates at their sinks, spare
gates without data paths, power windows taken from the run's own FIGURE
lines, outline and utilization, and spare branches that reach no farther
from the root than the unit-group branches were found sound as well, with
the latest ``clk`` sink at 2.575 of 2.7 ns to be watched. The risk that the
timer takes a tied gate as a constant was left to the first clock tree run.
The flow's timer did so in function mode while the sign-off checks passed
(Implementation Specification, section 18.4).
