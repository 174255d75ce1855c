.. ----------------------------------------------------------------------
.. 025-phase-eco.rst    Setup phase ECO on the release 1.4 layout
.. ----------------------------------------------------------------------

=======================================
Record 025: Setup Phase ECO, Release 1.5
=======================================

Release 1.5 sets setup's ``phase`` register with ``render_start``, so that
a render's cycles do not depend on earlier passes (Interface
Specification, section 4.3; Implementation Specification, section 17). It
is a metal-only ECO on the routed database of release 1.4, which ``make``
rebuilds from the mainline sources to the DEF of Record 024 (SHA-256
8c71cdaf...). The runs below were made in the working tree on the way to
the release commit of Record 026.

Patch and cases
---------------

``eco/phase_clear/rtl.patch`` gives ``pir_setup`` the ``render_start``
input and loads ``phase`` with 1 when it is set, below the reset.
``tb.patch`` adds two cases. The model carries no cycle counts and is not
patched. Each render of narrow3 is timed from the AXI acceptance of RENDER
to the rise of ``cfg_irq`` for RENDER_DONE, which resolves two cycles.

==========================  ===========  ===========  ===================
Render of narrow3           Release 1.4  Release 1.5  1.4 routed netlist
==========================  ===========  ===========  ===================
From reset                  474          474          474
After narrow2 (history)     476          474          476
After a cut render (abort)  474          474          not run
==========================  ===========  ===========  ===================

In the history case 4 of the 58 QUEUE_LEVEL reads differ on release 1.4,
the first 154 cycles after acceptance (24 against 23 from reset). On
release 1.5 every read is equal in both cases. ``make eco-bench`` passed
12 of 12 runs on the patched RTL, and ``make eco-bench-14`` found exactly
the history case failing on the release 1.4 RTL. Its bad case,
``eco-bench-14-bad``, fails as it must on the patched RTL's runs and on
logs with a check failed outside the cases.

The gap before the second frame start does not set the parity, against
what the plan assumed. ``phase`` holds during phase-1 stalls, so a render
leaves it at 1 when its unstalled front clock edges are odd, which depends
on the render's content. Gaps of 4 to 40 cycles changed nothing for the
quads, narrow2 and clamp_depth cases. The parity was read from
``setup.phase`` in simulation when narrow2 was chosen. A scratch copy of
the RTL in which the abort did not clear ``phase`` failed the abort case
(476 against 474), so that case does test the abort route.

Port comparison with release 1.4
--------------------------------

``make eco-compare`` runs the twelve runs on both RTLs with the port
recorder, with the release 1.4 bench and with the patched one. With the
release 1.4 bench, 11 runs are identical at every port in every cycle.
The reverse run is equal in its windows and registers but not identical.
Its render of sun_max follows that of reverse, which leaves ``phase`` at
1, and takes 2,941 cycles on release 1.4 against 2,940 on 1.5, so the
ROOM-paced post stream moves from edge 10,985 on. The narrow run's renders
of narrow2, narrow3 and clamp_albedo also follow an odd history, but their
extra cycle does not reach the ports. With the patched bench the narrow
run differs as well, since the release 1.4 bench fails there by design.
These are the only differences, each listed with its cause in
``eco/phase_clear/bench.mk``. The plan had expected none, because it took
no existing run to start a render after an odd history.

Spare mapping and layout
------------------------

In the release 1.4 netlist the term ``!rst & !phase`` of the flop's data
cone lies inside the nand2b ``_092107_``. A spare mux in cluster c071, 18
um from it, gives ``phase & !render_start`` at its inverted input, and two
spare buf4 cells in c009 and c035 carry ``render_start`` from its register
across the block. The spare diodes of c035 and c071 sit on the two long
segments (section 17.2 of the Implementation Specification lists each
connection). ``flow/eco_metal.tcl`` applied ``eco/phase_clear/changes.txt``
in 7 s:

::

   251696 cells kept, 10 pin changes, 10 nets touched
   touched  control.render_start               6 pins      323.1 um
   touched  eco_phase_held                     2 pins       20.1 um
   touched  eco_render_start_far               3 pins      840.5 um
   touched  eco_render_start_near              3 pins     1012.4 um
   touched  net13102                           7 pins      521.9 um

The router's first iteration ended with no violation, the antenna check
found none, and no instance changed. The pulse runs about 2,020 um from
the register to the mux: about 170 um of the register's net to c009, then
the two new nets of 1,012 and 841 um. The mask comparison lists Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5, with 0 of 11 base layers differing and 253,747
placed cell instances unchanged.

Timing of the new path, from ``make eco-paths`` (the flow's extraction):

===============================  ============  ===========================
Path                             Slow corner   Fast corner
===============================  ============  ===========================
render_start to phase, setup     2.400 ns,     slack +6.913 ns
                                 slack +4.965
render_start to phase, hold      --            slack +0.701 ns
phase to phase through the mux   --            hold slack +0.650 ns
===============================  ============  ===========================

The register's output now drives 70 fF with a 0.45 ns slew at the slow
corner. The path delay lies inside the plan's 1.5 to 2.5 ns.

Sign-off runs
-------------

Run 028, the whole ECO configuration on this layout, gave SIGNOFF FAIL
with two checks failing. The record check failed because
``runs/signoff.csv`` still held release 1.3's ECO rows. The equivalence
check ended in an error:

::

   ERROR equiv        5 of 6 items passed, 2071 s
           error registers: 27 of 9491 registers' next states are undecided:
           vertex.rotated_q[10], vertex.rotated_q[11], ... and 22 more

``files.synth`` was then a full synthesis of the patched RTL. That
synthesis gave 76,831 logic cells against release 1.4's 77,840 from a
one-line change, because the technology mapping of the whole flat design
moves with any change. Its vertex rotation multiplier therefore differs in
structure from the one in the layout, and the proof of the 27 product bits
did not end. The rtl check of the same run, which compares the ECO
netlist with the patched RTL, passed (7 of 7).

The ECO's synthesized netlist is now release 1.4's synthesis with the
change list's logic (``flow/eco_netlist.py`` with
``eco/phase_clear/synth_changes.txt``): one mux between ``_004241_``, the
copy of ``phase`` at ``_092107_``, and that gate. Its cone of ``phase``
has the function of the full synthesis's, ``!rst & (render_start | !phase
| tri_valid & !tri_ready)``. With it, run 029 (``--only
equiv,frozen,goals``) passed equivalence in 81 s, and frozen measured 0
cells added, removed, moved and resized and 10 nets rerouted, exactly the
touched nets, against the goal of 30. An own proof of that netlist against
the patched RTL with the equivalence tool ended undecided on 977 points at
its 1,200 s budget, with 1,979 registers unpaired, and was not kept; the
sign-off rtl check of the routed netlist stands for that link.

Own checks on the ECO layout passed: floorplan, reset simulation, views
(every port within 50 ps), clocks (clk 2.141 to 2.575 ns, skew 0.434 ns;
cfg_clk 2.216 to 2.532 ns, skew 0.316 ns, release 1.4's figures), abstract
(236 pins, 1,702.56 by 2,555.28 um), strap current (Metal1 0.206 mA/um),
idle power 11.3% (6.324 of 56.069 mW, typical), the scan flush of all
eight chains and the spare check with the list. The cell check fails on
the listed target. A first pass of the views and clock checks read a stale
DEF of an earlier ECO from the build folder, because the second make takes
the layout as given. The ECO's views and power are now cleared when its
DEF changes, and the figures above come from the pass after that.

Idle power of release 1.3 against 1.4
-------------------------------------

``make power-groups`` ran on the release 1.3 ECO layout (the build of
commit 513ebf1) and the release 1.4 layout, each with its own dump of the
same workload. The dumps' windows are equal. ``make power-branches`` then
split the clock buffers by clock, branch, role and the spare flops in
their fanout. Figures are mW at the typical corner in the idle window.

==========================================  ========  ========  ======
Group                                       1.3       1.4       Change
==========================================  ========  ========  ======
Spare cells (264 flops draw the power)      0         0.649     +0.649
Clock buffers of leaves with spare flops    0         1.099     +1.099
Other clock buffers                         2.067     3.033     +0.966
Clock gates                                 0.221     0.221     0
Registers                                   1.312     1.310     -0.002
Other                                       0.012     0.012     0
Total                                       3.613     6.325     +2.712
==========================================  ========  ========  ======

The remaining 0.97 mW is the ungated trunk. The spare flops hang on the
root nets of both clocks, so the tree builder extends the always-running
part of each tree to every cluster. Ungated ``clk`` trunk buffers went
from 58 to 137 and their wire from 11.6 to 29.6 mm (+1.20 mW), and 43 of
them feed nothing but spare flops. Ungated leaves without spare flops fell
from 76 to 47 (-0.24 mW), because 136 ordinary registers now share leaves
with spare flops. Counted that way, the spares cost 0.84 mW at the leaves
and 1.23 mW in the trunk. Clock gates and registers are unchanged, and the
power per trunk buffer is about 15 uW in both releases. No design change
was made for this in release 1.5.
