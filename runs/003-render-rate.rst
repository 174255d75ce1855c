.. ----------------------------------------------------------------------
.. 003-render-rate.rst    Render throughput below its goal
.. ----------------------------------------------------------------------

======================================
Record 003: Render Rate Below 490 Goal
======================================

The first bench run of the whole block, on the RTL before commit b07f14a,
passed the workload run but printed::

    FIGURE render_triangles_per_kcycle 439

against the goal of 490. A probe around the render path, in a harness of
its own, counted for the 128x128 workload 8,896 triangles handed to the
rasterizer and 8,896 cycles in which setup's output waited, exactly one for
every triangle that was not culled. The render took 73,409 cycles from the
first triangle to the last, against 64,516 for one triangle every two
cycles.

The rasterizer takes a record in the second cycle that it is offered, since
it spends the first on its start products. Setup loaded the two halves of a
record in its two phases and stalled its whole pipeline whenever the output
was still held, so each such record cost a third cycle.

Setup now loads the first half into a staging register and moves the whole
record to the output in the second phase. Only a second-phase cycle that
finds the output still held stalls the pipeline, and vertex records are
taken only when the pipeline advances. Setup's unit regression (14 runs with
random input gaps, output stalls and resets) and the bench pass with the
change.

==============================  ======  ======
Figure                          Before  After
==============================  ======  ======
Render cycles, first to last    73,409  64,514
Triangles per 1,000 cycles      439     499
==============================  ======  ======

The staging register adds about 380 flops to setup.
