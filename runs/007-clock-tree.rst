.. ----------------------------------------------------------------------
.. 007-clock-tree.rst    Clock trees rebuilt from the routed figures
.. ----------------------------------------------------------------------

====================================
Record 007: Clock Trees from Routing
====================================

The routed block of commit 004be3d had ``clk`` arriving between 2.149 and
2.699 ns at the slow corner, 1 ps inside the specification's 2.7 ns, with
0.550 ns of skew. The trees were rebuilt from the placed block of the
frozen RTL so that both clocks sit at least 50 ps inside every bound,
that is, between 2.05 and 2.65 ns with at most 0.55 ns of skew. Trials ran
from the same placement, stage by stage, each judged at global route and
the chosen one taken through routing. ``make clock-sinks`` lists the
latest and earliest sinks with their paths through the tree.

Cause
-----

Both ends of the routed spread were sinks behind the clock gates that
synthesis inferred (1,712 gates of five to eight registers). The tree
builder drove many of these gated nets with a size 2 buffer, some across
180 um of wire to a leaf buffer, and routing and extraction lengthened
exactly these wires most. The latest sink of 004be3d::

    vertex.stage_valid[6]/CLK          early 2.382 late 2.699 at 749,571
      clkbuf_leaf_0__002056_  sg13g2_buf_8   2.686 at 742,389
      clkbuf_0__002056_       sg13g2_buf_2   2.444 at 747,567
      clockgate$_1604         sg13g2_slgcp_1 2.205 at 739,567

The earliest was behind the render group's gate, through another size 2
buffer at the fifth level (``raster.current_qy_last[1]``, early 2.149 ns).
The late arrivals spread from 2.40 to 2.70 ns, with 92 sinks over 2.60 ns.
The root delay had been set from estimates after the tree, which read the
middle of the spread 0.24 ns earlier than extraction did.

Fix
---

- The tree is built of buffers of size 4, 8 and 16 only.
- After the first global route, the trees are evened out on their global
  routes by the router's own command (a hook in ``tools/``), before the
  repair rounds.
- The root delay target is 2.14 ns, from the routed figures of the trial
  with the new buffer list, and the last root buffer is sized among sizes
  1 to 8 to land nearest it.
- Antenna diodes now go in with each repair round on the global routes,
  and the figures after the last round are printed.

Trials
------

The trial with the new buffers and the old target (2.08 ns) routed from
2.025 to 2.543 ns: the skew shrank to 0.518 ns, but the earliest sink fell
under 2.05 ns. Raising the target to 2.17 ns routed from 2.105 to
2.600 ns, but its repair rounds on the global routes did not converge
(setup -2.39, -1.59, -2.02 and finally -0.98 ns at the slow corner), and
routing left -0.323 ns. The failing net runs from 272,400 to 260,570 um
across ``vertex.previous_row``, the 784 um wide SRAM on the west edge, and
its global route went round the macro's east end, 1.2 mm in all::

    2    0.218    3.242    2.548    6.753 ^ _096207_/Y (sg13g2_o21ai_1)

Putting the antenna diodes into each round did not change that trial. The
chosen settings (target 2.14 ns and the tree evened out) repaired to
-0.30 ns at global route and routed with +0.279 ns. The rounds on the
global routes still swing (-1.78, -2.06, -0.14 and -0.30 ns), which is
left open: nets of the vertex unit that cross ``vertex.previous_row``
depend on how the router climbs over the macro.

Results
-------

Slow corner, derates included, every register and SRAM clock pin. The
routed figures come from ``make check-clocks`` on the views of each
build, the others from the stage reports.

=================================  ===============  ===============  ===============
Figure                             004be3d          Trial, 2.08 ns   This run
=================================  ===============  ===============  ===============
clk after the tree (estimate)      1.988 - 2.372    1.905 - 2.265    1.986 - 2.366
clk at global route                1.988 - 2.514    1.863 - 2.324    1.979 - 2.380
clk skew at global route           0.526            0.462            0.401
clk routed                         2.149 - 2.699    2.025 - 2.543    2.115 - 2.610
clk routed skew                    0.550            0.518            0.495
cfg_clk routed                     2.238 - 2.606    2.167 - 2.482    2.227 - 2.558
cfg_clk routed skew                0.368            0.316            0.331
Tree buffers (clk and cfg_clk)     2,449            --               2,320
Size 1 and 2 buffers in the tree   1,090            --               0
Routed setup, func, slow (flow)    +0.330 ns        +0.413 ns        +0.279 ns
Routed hold, fast (flow)           +0.041 ns        --               +0.035 ns
=================================  ===============  ===============  ===============

The routed ``clk`` now keeps 115 ps above 2.0 ns, 90 ps under 2.7 ns and
105 ps under the 0.6 ns skew bound; ``cfg_clk`` keeps 227, 142 and 269 ps.
Late arrivals of ``clk`` spread from 2.35 to 2.61 ns, 490 sinks over
2.55 ns. The latest sink now is ``setup.plane[1].product_6[2]``, behind a
synthesized gate in the north (late 2.610 ns), and the earliest
``control.pose_t[20]``, on an ungated branch near the root (early
2.117 ns). Of the 0.495 ns of skew, about 0.27 ns is the 5% derates on
either side of one sink's arrival.

The slack figures in the table are the flow's own extracted timing. The
sign-off command's figures for this layout are in the release record.
