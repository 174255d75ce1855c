.. ----------------------------------------------------------------------
.. 004-route.rst    Clock trees, routing and the first routed sign-off
.. ----------------------------------------------------------------------

===================================
Record 004: Clock Trees and Routing
===================================

The placed block of the frozen RTL (commit fa9fea7) was taken through the
clock tree, global and detailed routing, fill and GDS by ``make final``,
with the stages of commit 004be3d. Sign-off's placement, electrical, slack,
routing and clocks checks were run on the result between layouts.

The first trees missed their window. The latest ``clk`` sink arrived at up
to 2.91 ns at the slow corner, with up to 0.79 ns of skew. Three causes were
read from the clock reports and the layout: the unit-group clock gates had
been moved by the tree builder to the middle of their loads, so the ungated
trunk ran some 1.5 mm north; the trunk nets detoured in global routing; and
the skew bound left to the tree builder was loose. The gates are now placed
by script just north of the clock entry and fixed, the trunks are routed on
Metal4 to TopMetal1, and the tree is built with a skew bound of 0.08 ns.

The first routed sign-off run then failed electrical::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst _109978_/B1 2.56 ns (at most 2.507)
    fail port_buffers: 145 ports meet logic with no buffer or pad between

Ports are now buffered after the tree, and repair on the global routes
keeps a 10% margin on slew and capacitance.

=================================  ===============  ===============
Figure                             First routing    Commit 004be3d
=================================  ===============  ===============
clk insertion, slow, latest        2.91 ns          2.699 ns
clk skew, slow                     0.79 ns          0.550 ns
Electrical check                   3 items failed   19 of 19 passed
Sign-off setup slack               --               +0.681 ns
Sign-off hold slack                --               +0.076 ns
Router violations after routing    --               0
Overflow in global routing         --               0
=================================  ===============  ===============

The insertion delay of ``clk`` is 1 ps inside its 2.7 ns ceiling, and its
skew 50 ps inside 0.6 ns, so a later change to the netlist can break
either. The latency target of the tree was set from estimates before
routing, and it has not been tuned again after routing.
