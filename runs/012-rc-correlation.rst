.. ----------------------------------------------------------------------
.. 012-rc-correlation.rst    Flow extraction against sign-off's
.. ----------------------------------------------------------------------

============================================
Record 012: Flow Extraction Against Sign-off
============================================

On the release layout (commit 9afddc3, rebuilt with ``make final`` to a
routed DEF equal to the release build's) the flow's extracted report
reads setup +0.279 ns at the slow corner in the ``func`` mode, and the
sign-off command +0.517 ns. The flow scales its extraction by
``rc_spread`` in ``flow/settings.tcl`` (1.12 slow, 0.88 fast, 1.0 typical
for the views). The run correlates the two extractions net by net, then
times the layout with each extraction and each library, to find how much
of the 0.238 ns comes from capacitance.

Both sides
----------

Both sides extract with the same rules file of the open flow's platform
and scale it by the same factors. Sign-off's SPEF files of the three
corners differ only in their ``*C_UNIT`` line (1.12, 1 and 0.88 PF), as
do the flow's, so every ratio below holds at every corner. The two sides
differ in three things:

- the extractor: the layout tool's own against OpenROAD's, which sign-off
  runs with its own via resistances;
- the cell library: the flow reads the kit's standard-cell Liberty
  (revision 0.1.4), sign-off the open flow platform's copy (revision
  0.1.3), whose pin capacitance ranges are narrower;
- the timer session, which matters only at the block's output ports.

Capacitance and resistance
--------------------------

``make rc-correlation`` compares the SPEF that the flow's report reads
with sign-off's. All 105,081 nets of sign-off's file have a partner; 13
nets of the flow's file have none (unread inputs that sign-off does not
write). The table gives sign-off's total capacitance over the flow's, net
by net, by routed length from the DEF, with clock nets apart.

==================  =======  ======  =====  =====  =====  =====  =====
Nets                Count    Sum     p5     p25    p50    p75    p95
==================  =======  ======  =====  =====  =====  =====  =====
Signal, all         101,028  0.963   0.775  0.872  0.926  0.965  1.004
Under 20 um         55,831   0.888   0.745  0.832  0.884  0.926  0.971
20 to 100 um        33,678   0.955   0.883  0.928  0.954  0.978  1.011
100 to 300 um       8,879    0.982   0.930  0.962  0.980  0.997  1.024
300 to 1,000 um     2,347    0.986   0.907  0.979  0.994  1.007  1.030
1,000 um and over   293      0.989   0.926  0.984  0.995  1.002  1.019
Clock               4,053    0.923   0.763  0.842  0.893  0.928  0.970
==================  =======  ======  =====  =====  =====  =====  =====

The flow's extractor reads more capacitance than sign-off's on short nets
and on nets that run mostly on TopMetal1. On the long clock trunks, which
are routed at double spacing, sign-off reads about 15% less. The next
table takes the signal nets of 100 um and over by the layer that holds
most of their length.

==========  =====  =====  =====  =====
Layer       Count  Sum    p5     p95
==========  =====  =====  =====  =====
Metal2      1,129  0.971  0.916  1.005
Metal3      2,660  0.982  0.931  1.010
Metal4      4,124  1.004  0.956  1.036
Metal5      3,283  0.982  0.935  1.006
TopMetal1   323    0.906  0.838  0.961
==========  =====  =====  =====  =====

The split differs far more than the totals. Sign-off grounds coupling
under 0.1 fF and reads 681 pF to ground and 195 pF of coupling, against
505 and 407 pF in the flow's file. Resistance agrees within 0.4% in every
class, so via resistance is not a cause. The Elmore delay to sign-off's
worst sink of each signal net agrees to 0.3% in sum (p5 0.864, p95 1.112).

Fitted to the signal nets, sign-off's capacitance is 0.963 of the flow's
in sum, 0.985 by least squares and 0.926 by median, that is 1.079, 1.104
and 1.038 on the flow's nominal extraction.

Slack
-----

``make rc-timing`` times the routed block in the flow's own way
(``flow/rc_timing.tcl``, the report's commands on a given SPEF and
library) with each extraction and each library. The table gives the worst
setup and hold slack in the ``func`` mode. The corner with sign-off's
extraction and the platform's library reproduces the sign-off figures to
1 ps.

==========================  ===============  ===============
Slow corner (ns)            Flow's library   Platform's
==========================  ===============  ===============
Flow's extraction           +0.279 / +0.158  +0.459 / +0.201
Sign-off's extraction       +0.338 / +0.167  +0.516 / +0.209
Sign-off command            not applicable   +0.517 / +0.209
==========================  ===============  ===============

==========================  ===============  ===============
Fast corner (ns)            Flow's library   Platform's
==========================  ===============  ===============
Flow's extraction           +2.591 / +0.035  +2.678 / +0.056
Sign-off's extraction       +2.607 / +0.036  +2.696 / +0.063
Sign-off command            not applicable   +2.697 / +0.063
==========================  ===============  ===============

Of the 0.238 ns at the slow corner, 0.058 ns comes from the extraction
and 0.180 ns from the cell library. Away from the worst path the library
weighs more. Over sign-off's 5,000 worst setup endpoints, the flow's
report reads a median 0.30 ns below sign-off at the slow corner, 0.20 ns
with sign-off's extraction and 0.08 ns with the platform's library. The worst path at this corner is the
same in every case (``vertex.stage_valid[11]`` to ``vertex.projected[1]``),
and its parts split as follows.

===============================  ===========  ============  ============
Part of the worst path (ns)      Flow report  Extraction    Library
                                              changed       changed
===============================  ===========  ============  ============
Launch clock arrival             2.504        2.456         2.473
Data path                        7.295        7.235         7.143
Capture clock arrival            2.179        2.132         2.211
Reconvergence pessimism removed  0.179        0.175         0.143
Slack                            +0.279       +0.338        +0.459
===============================  ===========  ============  ============

The library's wider pin capacitance ranges make every stage slower on the
late side and the capture tree faster on the early side. The hold figure
at the fast corner moves with the library alone (21 of 28 ps).

With sign-off's extraction and library, the block's output ports still
read up to 0.18 ns lower hold and up to 0.23 ns lower setup slack in the
flow's session than in sign-off's. Their budgets count from the mean
clock arrival, which the two sessions set apart. Register endpoints
differ far less. The worst setup and hold slack agree to 1 ps, setup
endpoints within 0.5 ns of the worst agree to 14 ps (SRAM read data), and
a few hundred hold endpoints with over 1 ns of slack differ by up to
0.13 ns.

Scale
-----

The flow's nominal extraction was written with other capacitance units
and timed with the flow's library against sign-off's extraction with the
same library (worst +0.338 ns). The table gives, for the 5,000 worst
register endpoints, the flow's slack minus the reference's in ps.

======  ======  =======  ======  ======  ======
Scale   Worst   p5       p50     p95     Most
======  ======  =======  ======  ======  ======
1.00    +0.531  +1.5     +70.2   +218.9  +405.7
1.079   +0.402  -78.2    -25.8   +44.2   +143.6
1.09    +0.369  -91.6    -39.1   +23.9   +118.2
1.10    +0.339  -106.7   -51.8   +8.4    +89.0
1.11    +0.309  -123.8   -64.9   +2.2    +59.7
1.12    +0.279  -141.1   -77.6   +1.1    +36.9
======  ======  =======  ======  ======  ======

No single scale fits, because the flow's extractor differs from sign-off's
by length and layer, not by a factor. The fit by capacitance sum (1.079)
reads the worst endpoint 65 ps better than sign-off's extraction. At 1.10
the worst endpoint matches to 2 ps, but 5% of the endpoints read better
than sign-off and one by 89 ps. At 1.12 the report is 58 ps pessimistic at
the worst endpoint and 78 ps at the median, and only 5% of the endpoints
read better than sign-off's extraction, by 37 ps at most.

Decision
--------

The scale stays at 1.12 (0.88 fast). It is the corner factor that
sign-off applies to the same rules. On top of it the flow's extractor
holds a margin of about 60 ps at the worst endpoint, worth about 2% of
capacitance (a scale of 1.10 matches it), because it reads short and
TopMetal1 nets higher than sign-off's extractor. A lower scale gains at
most those 60 ps and makes part of the report optimistic.

The remaining 0.18 ns is the cell library. With the platform's library
that sign-off reads, the flow's report would read +0.459 ns on this
layout, 58 ps under sign-off, and its fast hold +0.056 ns against
+0.063 ns. That change moves repair and the hand-off views, and needs a
run of its own from the clock tree on.

Note that the routed repair extracts with the same rules but without the
corner factor, which is why its own figure reads better than the report
(+0.531 ns at scale 1.00 here, against +0.556 ns in the repair's own log
of this build).

Not run
-------

The ``shift`` mode and the typical corner were not timed. Coupling was
compared only in sum, and the cause of the extractors' difference on
short and TopMetal1 nets was not traced into the rules. The output-port
difference between the two sessions was not resolved.

Commands
--------

::

    make final
    make signoff-parasitics
    make rc-correlation rc-timing rc-correlation-bad

The scale rows came from the nominal SPEF with its ``*C_UNIT`` line set
to each value (``sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.10 PF/'``), timed with
``flow/rc_timing.tcl`` and compared with ``checks/slack_compare.py
--no-ports --worst 5000``.
