.. ----------------------------------------------------------------------
.. 002-sizing.rst    Lane count from the first synthesis
.. ----------------------------------------------------------------------

=======================================
Record 002: Sizing of the Shading Lanes
=======================================

The block was synthesized at the slow corner with ``LANES`` at 2, 3 and 4
from the RTL of commit 013a634, each with the project's synthesis script,
registers kept by name and clock gating inferred.

====== ============ ================
LANES  Logic cells  Cell area (um2)
====== ============ ================
2      88,565       1,306,968
3      91,498       1,348,616
4      94,540       1,372,715
====== ============ ================

Each lane costs about 3,000 cells. All three counts are far above the
estimate of about 32,000 cells, and 2 is the nearest, so ``LANES`` is 2. The
size comes from setup and the rasterizer, which carry the exact plane
arithmetic for five attributes. The sign-off size bar of 1.5 times the
specification's 64,000 cells holds at every value, with the least margin at 4.
