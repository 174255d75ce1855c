.. ----------------------------------------------------------------------
.. 009-route-repair.rst    Nets round the previous-row SRAM, routed repair
.. ----------------------------------------------------------------------

======================================
Record 009: Repair on the Routed Block
======================================

The repair rounds on the global routes swing widely on this block (clock
tree record). The worst paths all run from ``vertex.stage_valid`` into the
``vertex.projected`` multiplexers, whose logic the placer spreads on both
sides of ``vertex.previous_row``, the 784 um wide SRAM at the west edge of
the south band. Its obstructions cover Metal1 to Metal4, so a net that
crosses it climbs to TopMetal1 or goes round its east end. Nets of 0.22 to
0.31 pF driven by size 1 cells come out of routing, with slews of 3 to
4 ns.

Two trials ran from the clock tree of commit 1752a78.

TopMetal1 at full capacity
--------------------------

With no capacity held back on TopMetal1 (0.15 before), 123 nets had global
routes over the SRAM on TopMetal1 against 77, and the repair rounds
converged (-2.00, -0.69, +0.43 and +0.45 ns). Detailed routing then took
89 s against 18 s and left a new detour::

    2    0.308    3.933    2.964    6.720 ^ _096197_/Y (sg13g2_a22oi_1)

The routed setup slack was -0.632 ns at the slow corner. The setting was
not kept.

Repair on the extracted routed block
------------------------------------

A new stage between detailed routing and fill, ``flow/route_repair.tcl``,
repairs timing and limits on the extracted routed block with the router's
own routed repair (a hook in ``tools/``), which routes each round again,
keeps only rounds that gain, and puts repeaters where wires went round. Its
extraction reads setup at the slow corner better than the flow's own
extracted report, which scales capacitance by 1.12, and close to the
sign-off command's figure, so it aims at 0.4 ns of setup slack.

=================================  ===================  ===================
Figure (slow corner, func)         Trial, before stage  Trial, after stage
=================================  ===================  ===================
Repair's own extraction, setup     -0.108 ns            +0.467 ns
Flow's extracted report, setup     -0.632 ns            +0.032 ns
Flow's extracted report, hold      +0.132 ns            +0.144 ns
Pins over slew or load limits      6                    0
New repeaters                      --                   3
=================================  ===================  ===================

With a margin of 0.15 ns the same trial reached only -0.092 ns in the
flow's report, so the margin was set to 0.4 ns.

On the layout of the release settings, the stage reads +0.556 ns of setup
and +0.038 ns of hold in its own extraction and changes nothing: the routed
DEF is the same byte for byte as without the stage, and the flow's report
stays at +0.279 ns (sign-off +0.517 ns). The stage is kept as the scripted
ECO for a netlist or tree change that brings such a detour back.
