.. ----------------------------------------------------------------------
.. 014-floorplan.rst    Outline and vertex fence of release 1.1
.. ----------------------------------------------------------------------

=============================================
Record 014: Outline and Vertex Unit Placement
=============================================

The recovered netlist of run 013 was laid out on an outline derived again
from 53% starting utilization and an aspect of 1.5, with the previous-row
macro turned to face north and the vertex unit fenced on its pin side for
placement. The run also took the flow's timing to the platform's cell
library, which sign-off reads (run 012).

Cause
-----

In release 1.0 the previous-row macro, 784 um wide at the west end of the
front-end band, faced south into the channel. The vertex unit reads it
every cycle and feeds setup in the middle band, so the placer spread the
unit across the macro: 40% of its cells south of it, 18% north and the rest
beside its east end. Nets from one side to the other climbed to TopMetal1
or went round the east end, and each repair round at global route moved
them, so the rounds swung.

Fix
---

The macro now faces north (MX). ``flow/regions.tcl`` fences the cells that
the area breakdown charges to the vertex unit and its pose parameter
registers, listed from the synthesized netlist, over the macro and 370 um
north of it, 1,000 um wide from the west edge. Buffers, inverters and ties
that mostly meet the fence join it, at the start of placement and after
the placer's repair. The fence is released after legalization. A first
version charged no cell to the registers behind a clock gate's enable, and
57 enable gates stayed south of the macro; the breakdown now charges them
(commit d29f728). Repair after the clock tree had also moved two clock
gates' test enables onto the ``scan_en`` port net, which sign-off's port
buffer rule failed in a trial run; the port net is now left as built.

Results
-------

``make check-vertex-side`` reads the placed DEF. The 1.0 figures are from
the release layout rebuilt in run 012, the 1.1 figures from the release
build of commit 5bc76b0, whose routed DEF equals the working build's.

==========================================  ==============  ==============
Figure                                      Release 1.0     Release 1.1
==========================================  ==============  ==============
Core (um)                                   1,739.04 x      1,678.08 x
                                            2,608.20        2,517.48
Die area (um2)                              4,587,242       4,274,224
Utilization at the start of placement       53.0%           53.0%
Vertex cells south of the macro             5,759 (40%)     0
Signal nets with pins on both sides         166             1
Median detour round the east end            784 um          516 um
Repair rounds at global route (setup, ns)   -1.78, -2.06,   -1.09, then
                                            -0.14, -0.30    +0.150 after
                                            after           the first
Routed setup before the routed repair       +0.556          +0.453
Flow's extracted report, slow, func         +0.279          +0.179
Flow's extracted report, fast hold          +0.035          +0.060
==========================================  ==============  ==============

The repair at global route now closes in its first round, and the routed
block has positive setup slack before the routed repair stage, which then
has nothing to repair. The one net with pins on both sides comes from the
normal unit in the channel.

The flow's extracted report reads 0.18 ns at the slow corner in the
``func`` mode, with 1.12 times the nominal capacitance, against +0.363 ns
in sign-off's trial on the same layout; the routed repair's own
extraction, at nominal capacitance, reads +0.453. Run 012 gives the 1.12
factor's margin.

Clock trees (``make check-clocks``, slow corner): clk 2.081 to 2.531 ns,
skew 0.450 ns; cfg_clk 2.187 to 2.471 ns, skew 0.285 ns (release 1.0:
2.115 to 2.610 and 0.495; 2.227 to 2.558 and 0.331).
