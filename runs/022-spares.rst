.. ----------------------------------------------------------------------
.. 022-spares.rst    Spare cell pool of release 1.4
.. ----------------------------------------------------------------------

==================================
Record 022: Spare Cell Pool
==================================

Release 1.4 rebuilds the block from the sources of commit 1cf3608 (Record
021) with a pool of spare cells (Implementation Specification, section 16).
The runs below were made on the working copy while the pool was developed.
The last of them, on commit cbee151, built the routed DEF with SHA-256
a40a2546..., which the release build of commit 3d6e2b7 rebuilt byte for
byte (Record 023). Every sign-off run printed ``signoff 1.6d``.

Development
-----------

The first version created the clusters after the first, wire-driven global
placement, on a 200 um grid over the whole core, and counted only the cells
that stood outside the macro halos. On its routed block the own spare check
found 961 logic cells beyond 150 um, most of them in the south strip under
the horizon macro and west of the upper z-bank pair, where the
timing-driven placement put logic that had not been there. It also found
``clk`` flops of the south strip up to 346.8 um from a ``clk`` spare
flop.

Three changes followed. The clusters are now created after the
timing-driven global placement, which became a stage of its own
(``flow/place_global.tcl``), so they stand where the logic ends up. A cell
that global placement left over a halo is taken at the halo's nearest edge,
and the port pins count as logic, since the port buffers stand there. The
coverage pass also runs for the flops of each clock against the spare flops
of that clock, and the second flop of a cluster takes the other clock where
eight or more flops of that clock stand within reach. The grid pitch went
from 200 to 190 um, so that the grid alone leaves no corner of a square
beyond the 135 um placing reach, and squares that logic fills to under a
tenth get no grid cluster. The second pool in the table below had the
halo and clock changes but was still created after the first placement; a
third, after the timing-driven placement but without the port pins, left
33 port and hold buffers at the east edge beyond 150 um.

=====================================  ===========  ===========  ===========
Figure                                 First pool   Second pool  Release
=====================================  ===========  ===========  ===========
Clusters                               123          125          134
Grid, dense and coverage clusters      69, 33, 21   69, 33, 23   77, 34, 23
Spare cells                            2,583        2,625        2,814
Logic cells beyond 150 um              961          176          0
Largest distance to a cluster          281.9 um     266.0 um     134.0 um
Largest flop to a like spare flop     346.8 um     175.9 um     133.4 um
=====================================  ===========  ===========  ===========

The outline plans 138 clusters (one for each 190 um square of the core
area left beside the macros, plus a half for dense squares and coverage),
292.1 um2 each. The release block has 134.

Release layout
--------------

``make check-spares`` on the routed DEF a40a2546... passed every item::

    PASS  cluster complete     134 of 134 clusters complete against 16 mix cells, 4 tie-low and 1 tie-high
    PASS  distance             largest 134.0 um (_135391_ to c019), mean 61.8 um over 91162 logic cells, limit 150 um, 0 beyond
    PASS  spare inputs tied    4690 of 4690 spare inputs on a tie of their own cluster, clock pins excepted
    PASS  tie loads            most 8 loads on a tie net (spare_c000_lo_0), limit 8
    PASS  spare outputs open   2010 spare outputs, 0 loaded
    PASS  spare flop clocks    268 of 268 spare flops on ungated leaves of their clock (clk 249, cfg_clk 19)
    PASS  spare flops by clock largest distance to a spare flop of the same clock clk 133.4 um (post_filter.queue_wdata[20]$_DFFE_PP_), cfg_clk 124.9 um (cfg.pose_r[118]$_DFFE_PP_), limit 150 um
    PASS  clock leaf sinks     77 leaves with spare flops, most 8 sinks (clknet_leaf_100_clk), limit 8
    PASS  spare flops off scan 268 spare flops, 8 scan_in ports traced, 9488 scan flops reached
    PASS  hand-off count       2814 spare cells in the DEF, 2814 in build/views/arawana_pir.spares.csv
    INFO  spare cells          2814, 39143.9 um2, 2.69% of 1456516.9 um2 of standard cells without fill

``make check-spares-bad`` passes on the good case and fails on each bad
case: a removed cluster (cluster complete, distance and hand-off count), a
loaded spare output, a spare flop on a gated leaf, and a tie net of nine
loads. The check takes about 4 s on the routed DEF of 111 MB.

The pool came out at 2.69% of the standard-cell area, above the plan's
estimate of 2 to 2.5%, because the distance rule needs 23 coverage clusters
beside the macros, the bus band and the edges, and the dense squares take 34.
Every spare cell stood at the same place and with the same cell in the DEF
of the spare stage and in the final DEF of the first pool (a script compared
all 2,583), so repair, the tree builder and fill left them alone.

Sign-off on the pool
--------------------

Two whole sign-off runs were made on the working copy, before the release
record existed for this layout: trial 1 on the first pool and trial 2 on
the release layout. Each failed only the record check, whose figures were
those of release 1.3 (cell area 1.457 against 1.402 million um2, power
53.3 against 49.7 mW). No check failed on a spare cell, so no sign-off
entry for the spares was made. The rtl check passed in both, with 1,384
and 1,385 of 30,747 compare points resting on random cycles, in 1,856 s and
1,611 s. In trial 2, 24 registers of the RTL had no partner
(``raster.edge_value[0][3]`` and the rest of that array); 1,361 registers
and 24 macro inputs were left undecided and rest on the random runs.

The sizing case (``flow/spare_reach.py``): ``setup.phase`` stands 82 um
from cluster ``c091``, and the route from ``control.render_start`` to that
cluster runs 2,091 um along the routing directions, with 113 um on to the
flop.

Not run here: the own checks other than the spare, floorplan, clock and
cell checks on the development layouts.
