.. ----------------------------------------------------------------------
.. integration.rst    Notes for placing the block in the processor
.. ----------------------------------------------------------------------

=================================
Arawana-PIR Integration Notes
=================================

Arawana-PIR is placed four times in a row, each instance abutting its
neighbours, with the chained post and readout streams passing straight from
one instance to the next. The figures below come from the release 1.7 build
of commit cf60724 (Record 028) unless they name another run. The outline is
1,702.56 um by 2,555.28 um, and the pin order, pin shapes and macro places
are those of releases 1.4 to 1.6. A pool of spare cells serves metal-only
changes (section 9).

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

Each timing model and SPEF is written in a session that has only its own
corner loaded, so no corner's delays leak into another's model. The models
are written from the functional constraints without their driving cells, so
the chip's own drivers count once. ``make check-views`` compares every
port's arcs of each model with the routed netlist and its SPEF at the same
corner. The worst differences are 3.6 ps at slow, against 50 ps, and
2.4 ps at typical and 1.7 ps at fast.

The abstract obstructs Metal1 to TopMetal1 over the whole block and uses no
TopMetal2. Every input that reaches a gate carries its gate area, every
output its diffusion area, and every connected pin the partial metal and
cut areas of its wiring inside the block, so the chip's antenna check sees
the block's share of each net. The 13 inputs that the block does not read
(``cfg_awaddr[1:0]``, ``cfg_araddr[1:0]``, ``cfg_wdata[31:24]`` and
``cfg_wstrb[3]``) are bare pins without antenna data. ``make
check-abstract`` checks these properties.

One input, ``dem_in_tdata[24]``, carries a repair diode inside the block,
which its diffusion area shows. The highest cumulative ratio inside the
block without a diode was 133.7 on ``dem_in_tdata[1]`` when last measured,
on release 1.0, against the technology LEF's 200, so a long chip wire to such
a pin may need a diode of its own. Abutted neighbours join by zero-length wires and add
nothing.

2. Outline and Abutment
=======================

The block measures 1,702.56 um by 2,555.28 um and is placed R0, with
instances side by side along the x axis at a pitch of 1,702.56 um. Signal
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
pitches, from ``make ir-pitches``, was last run on the release 1.2 layout
and is given below beside the sign-off figure of release 1.7, which was not
run at other pitches. The chip's own drop to the feed points comes on top.

==================  ====================  ========================
TopMetal2 pitch     Worst static drop     Run
==================  ====================  ========================
200 um              0.046% (0.55 mV)      Release 1.7 sign-off (Record 028)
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
Metal1 rail at 0.228 mA/um, 23% of its 1 mA/um limit, beside the root
buffers at the clock entry. A TopMetal1 strap reaches 0.350 mA/um, 2.3% of
its limit, even with all its current taken at one end. TopVia2 and the chip's TopMetal2 are not covered.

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
``clk``      slow      2.154 ns     2.577 ns     2.369 ns     0.423 ns
``cfg_clk``  slow      2.097 ns     2.400 ns     2.237 ns     0.303 ns
``clk``      typical   1.328 ns     1.601 ns     1.471 ns     0.273 ns
``cfg_clk``  typical   1.296 ns     1.492 ns     1.387 ns     0.196 ns
``clk``      fast      0.867 ns     1.051 ns     0.960 ns     0.184 ns
``cfg_clk``  fast      0.858 ns     0.994 ns     0.921 ns     0.136 ns
===========  ========  ===========  ===========  ===========  ===========

The figures include the 272 spare flops, 252 on ``clk`` and 20 on
``cfg_clk``, behind their spare clock gates, which shift mode opens
(``make check-clocks``, Record 028). In function mode those gates are shut
and the spare flops get no clock edge.

The paths between the two clocks are timed as synchronous paths. At the
pins ``cfg_clk`` may lag ``clk`` by up to 0.5 ns and lead it by up to
0.25 ns at every corner, which covers a ``cfg_clk`` divided from the source
and delayed by the divider and its wiring. The functional constraints add
that offset to the uncertainty of these paths only. A lag comes off the
hold slack from ``clk`` to ``cfg_clk`` and the setup slack from ``cfg_clk``
to ``clk``, and a lead comes off the other two. About 40 register groups
cross: the command, the error clears and the parameter copies into ``clk``,
and STATUS data, IRQ_STATUS, ``cfg_irq`` and the port's open flag into
``cfg_clk``. The port timing models do not show these paths.

The table gives the worst slack in each direction with the offset taken,
from the flow's routed timing (``build/flow/reports``, files
``route_timing_func_*.crossings.txt``, Record 028).

==========================  ========  ===========  ===========
Paths                       Corner    Setup        Hold
==========================  ========  ===========  ===========
``clk`` to ``cfg_clk``      slow      +0.623 ns    +1.234 ns
``cfg_clk`` to ``clk``      slow      +1.458 ns    +0.815 ns
``clk`` to ``cfg_clk``      typical   +1.787 ns    +0.540 ns
``cfg_clk`` to ``clk``      typical   +2.289 ns    +0.399 ns
``clk`` to ``cfg_clk``      fast      +2.442 ns    +0.149 ns
``cfg_clk`` to ``clk``      fast      +2.681 ns    +0.157 ns
==========================  ========  ===========  ===========

The worst setup path into ``cfg_clk`` ends at the port's open flag, and
the worst from ``cfg_clk`` at a parameter copy at the slow corner and at
``scan_out[7]`` at the others. Beyond the window, the fast corner leaves
0.149 ns more lag and 0.157 ns more lead.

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
routed netlist, in its full-load window (render pass) and its idle window,
by ``make power-ratio`` (Record 028). The SRAMs are listed apart and are not
part of the ratio.

========  ===============  ===============  ============  ====================
Corner    Full load (mW)   Idle (mW)        Idle share    SRAMs at load (mW)
========  ===============  ===============  ============  ====================
typical   51.53            2.05             4.0%          6.49
slow      42.39            1.70             4.0%          5.36
fast      62.59            2.52             4.0%          8.70
========  ===============  ===============  ============  ====================

In idle, the spare pool and the control unit's parameter copies stand
still behind their clock gates (Implementation Specification, section 18).
Of the idle power at the typical corner, 1.78 mW is clock power, that of
the buffers that still run and the gates' clock pins, 0.25 mW the
registers and 0.01 mW the other cells. The registers that still take a
clock edge in idle are handshake, status, reset and extent registers. The
spare pool draws 0.062 mW, in the buffers that feed
the spare gates and the gates' clock pins (``make spare-pool``). The
sign-off command's own estimate over the workload, SRAMs included, is
46.8 mW at its default corner.

9. Spare Cells
==============

The block carries clusters of spare cells, placed, powered, tied and locked
in the base layers (Implementation Specification, section 16). A cluster
holds two each of NAND2, NOR2 and inverter, one each of AND2, OR2, MUX2,
XOR2, AOI21 and OAI21, a buffer of drive 4, two scan flops, an antenna
diode, and four tie-low and one tie-high cells. Every logic cell lies within
150 um of a cluster, and every flop within 150 um of a spare flop of its own
clock. The block carries 136 clusters and 18 spare gate groups, 2,913
cells and 40,588 um2, and every logic cell lies within 134.8 um of a
cluster (Record 028). ``arawana_pir.spares.csv`` lists every spare cell.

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

No spare is in use.

10. Render Cycles
=================

A render pass's cycle count, from the acceptance of RENDER to RENDER_DONE,
and what a register read during it shows depend only on that pass's
configuration and post stream (Interface Specification, section 4.3), so a
render after reset and any later render with the same inputs take the same
cycles. A processor that paces its posts by ``STATUS.ROOM`` needs nothing
more.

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
