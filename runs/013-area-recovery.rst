.. ----------------------------------------------------------------------
.. 013-area-recovery.rst    Logic cells of release 1.1
.. ----------------------------------------------------------------------

=========================================
Record 013: Area Recovery at One Function
=========================================

Release 1.0 synthesizes to 88,323 logic cells at LANES = 2, against a
planned size of 64,000 in the specification's limits. The run breaks the
release netlist down by unit and register group with
``flow/area_breakdown.py``, reworks the three largest groups of units at the
same function, and measures each change by synthesis of the whole block.
The breakdown, each change with its saving and reason, and what was judged
and dropped are in the Implementation Specification, section 8.

Attempts
--------

Three separate attempts were made, one on each group of units, each from
the release RTL and each measured on its own unit's cells. A fourth, on the
interface between setup and the rasterizer, started from the first two
and was measured after the release build of release 1.1 had begun, so it
is not in this release. Synthesis moves untouched units by up to
200 cells from one change to the next, so the unit figures are the ones
that count.

=======================================  ===============  ===============  ======
Attempt                                  Unit before      Unit after       Saving
=======================================  ===============  ===============  ======
Setup: bias, area, shared reciprocal     setup 34,626     setup 29,413     5,213
Raster, z-buffer, lanes: two-pixel       27,349           25,232           2,117
beats, widths, edge identities
Vertex and normal: shared multipliers    18,589           14,439           4,150
over the three-cycle step, queue of two
Setup to raster: start distances and     81,636 (block)   79,981 (block)   1,655
edge start values formed in setup
(not in release 1.1)
=======================================  ===============  ===============  ======

With the first three together the block synthesizes to 77,803 logic cells
(commit c8d744a, and the same on the release build of commit 5bc76b0).

Before and after
----------------

================================  ============  ============
Figure (synthesis, slow corner)   Release 1.0   Release 1.1
================================  ============  ============
Logic cells                       88,323        77,803
Buffers and ties                  2,175         1,518
Flops                             10,417        9,471
Clock gates                       1,716         1,560
Cell area (um2)                   1,307,987     1,158,866
Slack of the synthesis estimate   +0.19 ns      +0.16 ns
================================  ============  ============

By unit, with gates charged to the registers that they feed:

=================  ===========  ===========
Unit               Release 1.0  Release 1.1
=================  ===========  ===========
setup              34,637       29,667
rasterizer         18,873       17,587
vertex             14,377       10,941
z-buffer, lanes    8,502        8,090
normal             4,247        3,702
all others         7,687        7,816
total              88,323       77,803
=================  ===========  ===========

Function
--------

The bench runs all twelve runs (``signoff run ... --only
design,bench,coverage,mutants``): 12 of 12 pass at 999 posts and 499
triangles per 1,000 cycles, the release figures. Coverage is 99.10% of
lines and 98.31% of branches (release 99.0% and 98.1%). The mutant check
catches 26 of 30 (release 27 of 30) and 20 of 20 in control logic (release
19 of 20). Its draw follows the RTL, so it is a new draw. The survivors:

- 16, ``pir_rsqrt.sv``: a normalization pair of 8 stuck off. Such a pair
  needs v of at least 2^34, and v is below 2 x 65,535^2 + 2^18, so the
  mutant is equivalent.
- 19 and 21: the read register of z-bank 2 and the readout clock gate's
  test pin, survivors of release 1.0 as well (record 008).
- 31, ``pir_setup.sv``: one bit of a plane index inverted, which swaps the
  x gradient of one plane with another's. Both variants that this can
  give for the depth and nx planes were built and pass all twelve runs:
  SUN_X is 0 in every bench case, so the nx plane never reaches a shade,
  and the swapped depth gradient changes no z test of the cases. Since
  the bench is locked, a killing case goes in after release 1.1.
  ``make diff-units`` drives nonzero SUN_X and fails on an nx change
  (``make diff-units-bad``).

``make compare-release`` compares every port's transactions with the
release RTL over the twelve runs: 12 of 12 match. The chained ports match
cycle by cycle until the bench's own polls part, and then beat by beat.
One read differs in value, QUEUE_LEVEL in the chains run taken while the
render runs (83 posts, release 81), because the front end now takes posts
at another moment. Progress counters read during a pass are compared by
address and order only, and the value is noted.

``make diff-units`` runs each reworked unit beside its release version on
random stimulus, four seeds each: 16 of 16 runs match, 34,915 setup
triangles, 1,800 raster triangles with their bank writes and shade reads,
113,000 vertex records and 218,000 normal posts.

Not done
--------

No equivalence proof between the release and recovered RTL was made,
since register timing differs. The fourth attempt moves the start
distances, their split into bytes and the three edge start values from the
rasterizer into setup's record stage, where the registers that they are
formed from already stand, and takes the third edge from the area. On the
RTL of the first two attempts it gave 79,981 logic cells against 81,636,
with 12 of 12 bench runs, coverage 99.04% and 98.22%, 12 of 12 port
comparisons and a cycle-by-cycle comparison of setup and rasterizer over
800,000 cycles passing. Those runs were made on a working copy, not from a
commit; the change is left for the next release, together with its
layout and sign-off.
