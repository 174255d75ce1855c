.. ----------------------------------------------------------------------
.. integration.rst    Notes for placing the block in the processor
.. ----------------------------------------------------------------------

=================================
Arawana-PIR Integration Notes
=================================

Arawana-PIR is placed four times in a row, each instance abutting its
neighbours, with the chained post and readout streams passing straight from
one instance to the next. The figures below come from the release 1.6 build
of commit 18277d3 (Record 027) unless they name another run. Release 1.4
has the function of release 1.3 and carries a pool of spare cells for
metal-only changes (section 9). Release 1.5 is a metal-only change of the
release 1.4 layout that sets the cycle pairing of each render at its start
(section 10). Its base layers, outline, pins and clock trees are release
1.4's, and its figures, from the build of commit cc6cbc4 (Record 026),
equal release 1.4's within 3 ps of setup slack and 0.01 mW of power. Its outline is 1,702.56 um by 2,555.28 um,
against 1,687.68 um by 2,532.60 um in releases 1.1 to 1.3, and every pin
offset moves by the same step (section 2). Commit 513ebf1 still rebuilds
release 1.3 and its views.

Release 1.6 is a new layout built from the sources with the function of
release 1.5. Its spare flops stand behind spare clock gates, and the
control unit's parameter copies have clock gates of their own, to lower
the idle power (sections 8 and 9). Its outline, pin order, pin shapes and
macro places are release 1.5's.

1. Hand-off Views
=================

``make views`` writes the views of the routed block into ``build/views/``
from one copy of the routed DEF, so that every view describes the same
layout. They are listed below.

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
arawana_pir.gds                Layout with the kit's cells and SRAMs merged
arawana_pir.lef                Abstract: outline, pins, supply straps, obstructions,
                               antenna data
arawana_pir.v                  Routed netlist, fill cells removed
arawana_pir_slow.lib           Timing model at slow_1p08V_125C
arawana_pir_typical.lib        Timing model at typ_1p20V_25C
arawana_pir_fast.lib           Timing model at fast_1p32V_m40C
arawana_pir_*.spef             Parasitics of each corner's extraction (slow, typical,
                               fast)
arawana_pir.func.sdc           Constraints of the functional mode
arawana_pir.shift.sdc          Constraints of the shift mode
arawana_pir.spares.csv         Every spare cell with its cluster or spare gate group,
                               function, cell, place, clock port, leaf net and spare
                               gate or tie nets (section 9)
=============================  ==========================================================

A build of commit cc6cbc4 writes the views of release 1.5 under the same
names in ``build/eco/views/``,
with ``arawana_pir.spares.csv`` marking the spares in use, and
``build/eco/masks.txt`` lists the masks that differ from release 1.4:
Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5.

Each timing model and SPEF is written in a session that has only its own
corner loaded, so no corner's delays leak into another's model. The models
are written from the functional constraints without their driving cells, so
the chip's own drivers count once. ``make check-views`` compares every
port's arcs of each model with the routed netlist and its SPEF at the same
corner. The worst differences, on clock-to-output arcs of ``scan_out``, are
5.3 ps at slow, against 50 ps, and 1.5 ps at typical and 1.0 ps at fast
on other ports, on release 1.6.

The abstract obstructs Metal1 to TopMetal1 over the whole block and uses no
TopMetal2. Every input that reaches a gate carries its gate area, every
output its diffusion area, and every connected pin the partial metal and
cut areas of its wiring inside the block, so the chip's antenna check sees
the block's share of each net. The 13 inputs that the block does not read
(``cfg_awaddr[1:0]``, ``cfg_araddr[1:0]``, ``cfg_wdata[31:24]`` and
``cfg_wstrb[3]``) are bare pins without antenna data. ``make
check-abstract`` checks these properties.

In release 1.1 two inputs, ``scan_in[5]`` and ``scan_in[6]``, carry a
repair diode inside the block, which their diffusion area shows. On release
1.0 the highest cumulative ratio inside the block without a diode was 133.7
on ``dem_in_tdata[1]``, against the technology LEF's 200, so a long chip wire
to such a pin may need a diode of its own; that figure was not measured
again on release 1.1. Abutted neighbours join by zero-length wires and add
nothing.

2. Outline and Abutment
=======================

The block measures 1,702.56 um by 2,555.28 um and is placed R0, with
instances side by side along the x axis at a pitch of 1,702.56 um. Against
release 1.3, the outline grew by the spare cells' area over the starting
utilization, and every west and east pin moved 11.34 um north and every
south pin 7.68 um east. Pin order, edges and layers are unchanged. Signal
pins lie on three edges, as the table below shows. The exact order and
offsets are in the Arawana-PIR Pin Order document.

=====  ====  ======  ====================================================
Edge   Pins  Layer   Ports
=====  ====  ======  ====================================================
West   54    Metal3  ``dem_in_*`` and ``ro_in_*``, and the west ``tready``
East   54    Metal3  ``dem_out_*`` and ``ro_out_*``, and the east ``tready``
South  128   Metal2  Clocks, resets, AXI4-Lite, ``irq``, scan
North  0     --      --
=====  ====  ======  ====================================================

Every east pin sits at the same offset and on the same layer as the west pin
that it continues, so neighbours join by straight Metal3 wires of zero
length at abutment. Every chained input is registered at the west edge and
every chained output comes straight from a register at the east edge, with
2.9 ns outside the block at each end (Arawana-PIR Implementation
Specification, section 7).
The west pins of the
first instance and the east pins of the last one are driven and loaded by
the chip.

3. Supply
=========

The supply pins are 23 ``VDD`` and 23 ``VSS`` straps on TopMetal1, 8 um
wide, alternating every 37.8 um, so each net repeats every 75.6 um. The
first ``VDD`` strap is centred 18.9 um from the west edge of the core. They
run the full height of the core. The chip feeds them from TopMetal2 straps
that run east to west, with TopVia2 at each crossing.

The static drop analysis of sign-off takes one feed point at every crossing
of a TopMetal1 strap with a TopMetal2 strap. It assumes TopMetal2 straps
every 200 um, the first 100 um above the south edge. The chip's real pitch
must be confirmed at integration. The drop of the block alone at other
pitches, from ``make ir-pitches``, is given below on the release 1.2
layout, which is that of release 1.1, beside the sign-off figures of
releases 1.4 and 1.6; the other pitches were not run on those. The chip's own drop to the feed
points comes on top.

==================  ====================  ========================
TopMetal2 pitch     Worst static drop     Run
==================  ====================  ========================
200 um              0.048% (0.58 mV)      Release 1.6 sign-off (Record 027)
200 um              0.043% (0.52 mV)      Release 1.4 sign-off (Record 024)
200 um              0.028% (0.34 mV)      Release 1.2 sign-off
400 um              0.031% (0.38 mV)      Release 1.2, ir-pitches
800 um              0.096% (1.15 mV)      Release 1.2, ir-pitches
==================  ====================  ========================

The TopMetal1 straps carry the current along the block's height, so the
drop grows only slowly with the chip's pitch, and even feed points 800 um
apart leave the block far inside the 3% per rail. The chip's share of the
drop limit is what remains after the block's.

The current density of the block's own grid was checked against the DC
limits of the technology LEF by ``make check-current``, from the supply
currents of the release sign-off run. It covers the Metal1 rails, the
Metal2 to Metal4 stubs at the SRAM supply pins, the Metal5 and TopMetal1
straps, and every via array from Via1 to TopVia1. The worst segment is a
Metal1 rail at 0.155 mA/um, 16% of its 1 mA/um limit, on release 1.6
(0.206 mA/um on release 1.4). A TopMetal1 strap reaches 0.337 mA/um, 2.2%
of its limit, even with all its current taken at one end. TopVia2 and the chip's TopMetal2 are not covered.

4. Clocks
=========

``clk`` and ``cfg_clk`` must come from one source, with every rising edge
of ``cfg_clk`` on a rising edge of ``clk``. Both enter on the south edge
near its middle. The insertion delays below run from the clock pin to every
register and SRAM clock pin, with the specification's 5% derates. Four
instances fed by equal chip wires balance within the block's own skew.

===========  ========  ===========  ===========  ===========  ===========
Clock        Corner    Earliest     Latest       Mean         Spread
===========  ========  ===========  ===========  ===========  ===========
``clk``      slow      2.110 ns     2.569 ns     2.345 ns     0.460 ns
``cfg_clk``  slow      2.188 ns     2.503 ns     2.337 ns     0.315 ns
``clk``      typical   1.316 ns     1.603 ns     1.461 ns     0.287 ns
``cfg_clk``  typical   1.351 ns     1.540 ns     1.444 ns     0.189 ns
``clk``      fast      0.862 ns     1.058 ns     0.960 ns     0.196 ns
``cfg_clk``  fast      0.889 ns     1.009 ns     0.949 ns     0.120 ns
===========  ========  ===========  ===========  ===========  ===========

The figures include the 260 spare flops, 244 on ``clk`` and 16 on
``cfg_clk``, behind their spare clock gates, which shift mode opens
(``make check-clocks``, Record 027). In function mode those gates are shut
and the spare flops get no clock edge.

5. Resets
=========

Both resets are synchronous and active low, and each is registered once at
the south edge. ``rst_n`` must be held for at least 4 ``clk`` cycles and
``cfg_rst_n`` for at least 2 ``cfg_clk`` cycles. At power-up both must be
asserted together, overlapping for at least one ``cfg_clk`` edge
(Interface Specification, section 6.1). A reset of ``clk`` alone keeps the
register file and cancels a command that the ``clk`` side has not yet
taken. The four instances may share both resets.

6. Shadow Mask Coverage
=======================

A render takes its shadows only from the last sweep, and only when that
sweep ended cleanly and no ``rst_n`` came after it (Interface Specification,
section 4.2). The processor must therefore sweep again after any ``rst_n``
before a render that needs shadows. This includes a reset of ``clk`` alone,
which keeps the register file and the mask contents. A render in between is
lit everywhere and sets no error bit, so its window cannot be told from a
terrain without shadows.

A sweep that sees ``dem_in_tlast`` before its last region post ends with
REGION_ERR and leaves no shadows either, so the render after it is lit
everywhere. That frame is already marked, because the sweep reports ERROR
with SWEEP_DONE and every readout word of the window carries FRAME_ERR.
Release 1.2 shaded both renders from whatever the mask held.

7. Chain Position and Pacing
============================

Each instance must be given its position in the chain in ``CHAIN_POS``
(0x014) before its first readout, 0 for the westmost instance. The
processor must pace the two streams as follows.

- A region row of a render pass is sent only while ``STATUS.ROOM`` is set
  in every instance that receives that row. A post that finds the queue
  full is dropped and ends the pass with ``OVERRUN``. The Interface
  Specification, section 4.3, gives how soon a STATUS read shows a post.
- Rows of a render pass arrive in ascending model order. A sweep may run in
  either order, as ``SWEEP_DIR`` states.
- A new readout round starts only after the last instance's window has
  left the east edge. Each instance appends its window once it has counted
  ``CHAIN_POS`` windows from the west.
- Every instance takes a READOUT in every round. One that skips a round
  sends its next window out of turn (Interface Specification, section 4.5).

8. Power
========

The standard-cell power below comes from the testbench's workload on the
routed netlist of release 1.6, in its full-load window (render pass) and
its idle window, by ``make power-ratio`` (Record 027). The SRAMs are listed
apart and are not part of the ratio.

========  ===============  ===============  ============  ====================
Corner    Full load (mW)   Idle (mW)        Idle share    SRAMs at load (mW)
========  ===============  ===============  ============  ====================
typical   50.65            1.99             3.9%          6.49
slow      41.61            1.66             4.0%          5.35
fast      61.63            2.43             4.0%          8.69
========  ===============  ===============  ============  ====================

In idle, the spare pool and the control unit's parameter copies stand
still behind their clock gates (Implementation Specification, section 18).
Of the idle power at the typical corner, 1.50 mW is the clock buffers that
still run, 0.23 mW the clock pins of the gates and 0.22 mW the registers
left on ungated branches, which are handshake, status, reset and extent
registers (``make power-groups``). The spare pool draws 0.059 mW, in the two
buffers that feed the spare gates and the gates' clock pins (``make
power-branches``). Release 1.5 drew 6.32 of 56.07 mW (11.3%) at the
typical corner. The sign-off command's own estimate of release 1.6 over the
workload, SRAMs included, is 46.2 mW at its default corner.

9. Spare Cells
==============

The block carries clusters of spare cells, placed, powered, tied and locked
in the base layers (Implementation Specification, section 16). A cluster
holds two each of NAND2, NOR2 and inverter, one each of AND2, OR2, MUX2,
XOR2, AOI21 and OAI21, a buffer of drive 4, two scan flops, an antenna
diode, and four tie-low and one tie-high cells. Every logic cell lies within
150 um of a cluster, and every flop within 150 um of a spare flop of its own
clock. Release 1.6 carries 130 clusters and 17 spare gate groups, 2,784
cells and 38,790 um2, and every logic cell lies within 132.6 um of a
cluster (Record 027). ``arawana_pir.spares.csv`` lists every spare cell.

Every spare flop sits behind the spare clock gate of its region, one gate
for 8 to 16 spare flops of one clock, placed beside the unit-group gates at
the clock entry (Implementation Specification, section 16.5). The gate's
GATE input is on a tie-low net of its own, so the gate is shut in function
mode, and its SCE input is on ``scan_en``, so scan shift clocks the flops.
A tie-high cell beside each gate drives an open net for a later fix. The
list names the gate of each spare flop (``clock_gate``) and the number of
flops behind each gate (``flops``).

A metal-only change may use any spare gate, buffer, flop or diode. It
disconnects the inputs that it uses from their tie nets, connects them and
the output by new wires, and leaves the other cells of the cluster tied. A
spare flop keeps its clock pin on the leaf where it stands, so the trees,
their insertion delay and their skew stay as built. A fix that uses a spare
flop moves its gate's GATE from the tie-low net to the gate's tie-high net
in metal, so that the flop runs on every edge. It also joins the flop to
the nearest scan chain of its clock by metal, from the last flop of that
chain to its ``SCD`` pin and from its ``Q`` to the chain's next stage or
``scan_out``, with ``SCE`` moved from its tie to the ``scan_en`` buffer net
beside it. ``RESET_B`` stays high unless the change needs the
reset. The tie cells and the base cells must not move, and the abstract,
views and pin order are written again after such a change.

A unit's gated enable must not be used to open a spare gate. A unit-group
gate is shut in the cycles where a command is accepted and where a pass
ends (Implementation Specification, section 15.4), so a flop behind it would
miss its loads there. Opening one gate restarts its whole region of 8 to 16
flops, their leaf buffers and the branch from the gate, in idle and at full
load, and adds their clock power to the idle figure, about 0.2 mW by
release 1.5's figures for a spare flop and a running clock buffer (an
estimate; Record 027). A second fix in the same region adds nothing more. The spare check passes a gate as opened only
when the change list moves its GATE onto its own tie-high net.

Release 1.5 used five spares of the release 1.4 layout for its change of
setup's ``phase`` register (Implementation Specification, section 17.2).
Release 1.6 is a new layout with that change in its sources, and no spare
is in use.

10. Render Cycles
=================

From release 1.5 a render pass's cycle count, from the acceptance of
RENDER to RENDER_DONE, and what a register read during it shows depend
only on that pass's configuration and post stream (Interface
Specification, section 4.3). Up to release 1.4 a render that followed
another render could take one cycle more, and a QUEUE_LEVEL read during it
could differ by one entry, when the earlier render had left setup's
``phase`` register at 1. That happens after an odd number of unstalled
front clock edges, which depends on the earlier render's content. A render
after ``rst_n``, after an abort by REGION_ERR or OVERRUN, or after an even
history keeps exactly the cycles of release 1.4, and windows are equal in
every case. A processor that paces its posts by ``STATUS.ROOM`` needs no
change. One that counted on a fixed render length measured after reset now
gets that length for every render.

11. What Was Not Checked
========================

The following were not checked inside the block and remain with chip
integration.

- The antenna check of chip nets into the block. The abstract carries the
  data for it, and inside the block the router's antenna repair and the
  kit's DRC rules pass.
- The drop from the chip's bumps to the TopMetal2 feed points, and the real
  TopMetal2 pitch.
- Timing across abutment with the neighbours' real views. Port budgets
  follow the specification.
- Hold across instances when the chip's clock wires to the four instances
  differ by more than the block's own spread.
- Scan at speed. Shift was timed at 25 MHz only.
