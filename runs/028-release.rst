.. ----------------------------------------------------------------------
.. 028-release.rst    Reset and region count mends, release build of 1.7
.. ----------------------------------------------------------------------

===============================================================
Record 028: Reset and Region Count Mends, Release Build 1.7
===============================================================

Release 1.7 is a new layout of release 1.6 with two RTL mends at the ports,
a constrained offset between the two clock pins and the outline of release
1.6. It was built from a fresh clone of commit cf60724, placed beside the
lock folder, with an empty build folder. Every sign-off run printed
``signoff 1.6d``. The routed DEF of that build has SHA-256
aaf72ddbb59d8df0..., byte for byte that of the trial layout in run 053.
The commits after cf60724 change documents and ``tools/README.rst`` only.

Faults
------

Release 1.6 took the reset edge from either reset input in
``rtl/pir_cfg.sv`` and dropped a request taken at the first ``cfg_clk`` edge
of ``rst_n`` alone, with both halves of a write and the read address. The
master never got its response. Only ``cfg_rst_n`` resets the master with the
port, so only its first edge may discard a request. The reset edge is gone:
``cfg_rst_n`` clears the port's state through the existing port clear, and
under ``rst_n`` alone the request is carried out and answered. A command in
such a write must still be cancelled. The ``clk`` side refuses a command
pulse whose first edge finds ``rst_n`` low or its register set, which covers
a write taken at the first edge of a reset of the minimum length. The port
also drops the command of a write carried out while the core reset is seen,
so that the cancellation does not rest on the length of ``rst_n``. That
drop is redundant for a legal ``rst_n``: without it the bench passed 16 of
16 (run 049), its ZCLEAR transfer at the first edge of ``rst_n`` cancelled
by the ``clk`` side alone.

``rtl/pir_post_filter.sv`` ended a pass at the position of its last region
post, column ``REGION_W - 1`` of the last row in sweep order, and marked the
first row by position too. A reverse sweep whose row counter enters the
region below its last row reaches that position after 18 of 30 region posts
in the issue's case, and ended early and clean. A column count and a row
count now end the pass after ``REGION_W`` x ``REGION_H`` region posts in
arrival order, as the reference model's ``region_posts`` does, and the first
``REGION_W`` region posts form the sweep's first row.

The locked bench of this release (commit db36fa7) on release 1.6's RTL
(run 042) failed two runs:

::

   fail run/test=reset_both: CHECK FAILED ... phase="rst_n at offset 1 of a
        ZCLEAR command transfer": AXI write to 004 got no response within
        4000 cfg_clk cycles
   fail run/test=reverse: CHECK FAILED ... phase="reverse sweep past the
        model's last row": SWEEP_DONE read at edge 165528 while 49 posts of
        the model were still to be sent

With both mends (commit 021f7b4, run 043) the bench passed 16 of 16 with
the lock 3 of 3. ``make compare-release`` against release 1.6's RTL (commit
18277d3) gave nine of the twelve runs ``identical in every cycle``. The
other three, reset_core, reset_both and reverse, fail the bench on the
release RTL, which the comparison reports as ``release bench: BENCH FAIL``
with the differences that the mends make. In this seed of the port bench
release 1.6 fails reset_core as well, which the sign-off bench of run 042
passed.

Pin offset
----------

The functional constraints let ``cfg_clk`` lag ``clk`` by up to 0.5 ns at
the pins and lead it by up to 0.25 ns. The offset is inter-clock
uncertainty, so it touches only the paths between the two clocks, and the
flow repairs hold with it. The flow's routed timing reports each direction
at each corner (``route_timing_func_*.crossings.txt``):

::

   corner   from     to       check    slack_ns  endpoint
   slow     clk      cfg_clk  setup       0.623  cfg.port_open$_SDFF_PP0_/D
   slow     clk      cfg_clk  hold        1.234  cfg.rdata[15]$_DFFE_PP_/D
   slow     cfg_clk  clk      setup       1.458  control.center_x[3]$_DFFE_PP_/D
   slow     cfg_clk  clk      hold        0.815  control.dem_rows[12]$_DFFE_PP_/D
   typical  clk      cfg_clk  hold        0.540  cfg.rdata[2]$_DFFE_PP_/D
   typical  cfg_clk  clk      hold        0.399  control.pose_r[81]$_DFFE_PP_/D
   fast     clk      cfg_clk  hold        0.149  cfg.rdata[2]$_DFFE_PP_/D
   fast     cfg_clk  clk      hold        0.157  control.znear[11]$_DFFE_PP_/D

The typical and fast setup figures are in the integration notes, section 4.
Beyond the constrained window the fast corner leaves 0.149 ns more lag and
0.157 ns more lead.

Layouts
-------

The first layout of the new RTL (run 044, the working tree at commit
3dc0176) stopped in the clock tree stage: the tree builder hung the render
group's gate on the ``clk`` port beside the tree's first buffer, and the
spare gate roots expected the port to drive one buffer. They now look for
the tree's first buffer among the port's loads. The whole sign-off run on
that layout passed (SIGNOFF PASS, 30 passed), but ``make check-clocks``
failed:

::

   FAIL  clk      insertion 1.978 to 2.498 ns at slow, target 2.0 to 2.7 ns,
         -22 and 202 ps inside

The render branch's new place moved the routed spread 0.1 ns earlier
against the root delay target of 2.04 ns. A trial with a target of 2.14 ns
(run 045) read 2.077 to 2.530 ns with 0.453 ns of skew, and that target went
into commit 0813292.

The release build of commit 8190c84 (runs 046 to 048) passed the recording
run (SIGNOFF PASS, 29 passed), the kit's extra DRC rules (2,336 s), the
release run (SIGNOFF PASS, 30 passed, record 25 of 25) and every own check
but the cell target. Its figures then showed a die of 4,340,410 um2 against
release 1.6's 4,350,518 um2: the floorplan had sized the core from the new
RTL's synthesized area, 1.44 um narrower and one row shorter, and every pin
offset had moved. Commit cf60724 holds the core at release 1.6's size, and
the trial layout with it (run 053) read ``clk`` at 2.154 to 2.577 ns with
the pin order document unchanged. That build was not taken.

Two more trials, made before the outline was seen, tried to take the port's
redundant command drop out and to set the root delay target from a routed
first pass. Neither was taken.

#. Without the drop the tree builder put the render gate and two buffers on
   the ``clk`` port, which stopped the spare gate roots. With them joining
   the port's net in that case (commit 8dd4f71), the routed ``clk`` spread
   read 2.240 to 2.692 ns, 8 ps inside the window's top (run 050).
#. A first pass through detailed routing with the settings' targets, whose
   routed middle moved each target to the window's centre, brought the
   estimate 0.167 ns down as planned. The routed skew then grew from
   0.452 to 0.529 ns between the two passes, and ``clk`` read 2.036 to
   2.565 ns, 36 ps inside the window's bottom (run 051). The trees of both
   passes were equal at global routing (0.357 and 0.355 ns of skew), so
   the spread moves in detailed routing and its repair.

Both failed ``make check-clocks`` on its 50 ps margin. The flow at commit
8dd4f71 rebuilt the layout of 8190c84 byte for byte (run 052), so its
spare root change does not touch a layout with one buffer on each port.

Release build
-------------

#. ``make signoff SIGNOFF_FLAGS=--record`` built the block, its views and
   placement picture, ran the sign-off command with the record option (run
   054), then every own check.
#. ``make drc-extra`` started once the GDS existed (run 055).
#. ``make signoff-release`` started once the recording run had ended, while
   the own checks ran (run 056).

=====  ===================================================  ==================================
Run    Command                                              Verdict
=====  ===================================================  ==================================
054    ``signoff run signoff/arawana_pir.toml --record``    SIGNOFF PASS, 29 passed; frozen,
                                                            rebuilt, levels, faults and record
                                                            not applicable; lock 3 of 3
055    ``make drc-extra``                                   ``PASS  drc  3 of 3 items passed,
                                                            2583 s``
056    ``signoff run signoff/arawana_pir.toml --release``   SIGNOFF PASS, 30 passed, record
                                                            25 of 25
=====  ===================================================  ==================================

Run 054 wrote its 23 figures to ``runs/signoff.csv``. The rows of the
configuration ``arawana_pir_eco``, which left the mainline with release 1.6,
were deleted from that file by hand; a recording run rewrites only its own
configuration's rows. The rtl check passed 7 of 7 in 1,607 s, with 8,268 of
9,630 register next states proved and the rest resting on 64 random runs of
20,000 cycles without a difference, and the equivalence check 6 of 6.

Own checks after run 054:

::

   PASS  check-floorplan       PASS  check-current
   PASS  check-vertex-side     PASS  power-ratio
   PASS  xcheck                PASS  spare-pool
   PASS  check-views           PASS  scan-flush-routed
   PASS  check-clocks          PASS  check-spares
   PASS  check-abstract        PASS  eco-masks-bad
   FAIL  check-cells

The cell check fails on the listed target, 77,186 logic cells against the
planned 64,000. The reset simulation passed its three cases, and the views
every port figure within 50 ps at the three corners (worst 3.6 ps at slow).
The strap current check found the worst Metal1 rail at 0.228 mA/um of
1 mA/um, beside the root buffers at the clock entry, and a TopMetal1 strap
at 0.350 mA/um of 15 mA/um.

Timing
------

Timing of the recording runs, func mode unless named:

======================  ===============================  ===============================
Figure                  Release 1.6 (run 039)            Release 1.7 (run 054)
======================  ===============================  ===============================
Setup, slow             +0.292 ns                        +0.402 ns
Setup, typical          +2.059 ns                        +1.793 ns
Setup, fast             +2.715 ns                        +2.469 ns
Setup, shift, slow      +16.401 ns                       +15.966 ns
Hold, slow              +0.255 ns                        +0.216 ns
Hold, typical           +0.149 ns                        +0.116 ns
Hold, fast              +0.079 ns                        +0.055 ns
======================  ===============================  ===============================

The worst setup path at the slow corner runs from ``vertex.recip.seed[3]``
to ``vertex.recip.reciprocal[11]``. At the typical and fast corners it runs
from ``rst_n`` into ``clk`` and ``cfg_clk`` registers whose enable takes
the reset (``control.center_x[3]``, ``cfg.port_open``); a path from
``rst_n`` into ``cfg_clk`` carries the 0.25 ns lead allowance on top of the
usual uncertainty. The worst hold paths are AXI4-Lite address inputs into
the register file (``cfg_awaddr[9]`` to ``cfg.write_address[7]`` at slow and
fast).

Clocks
------

``make check-clocks`` over every sink, the spare flops included:

===========  ========  ======  ===========  ===========  ===========
Clock        Corner    Sinks   Earliest     Latest       Skew
===========  ========  ======  ===========  ===========  ===========
``clk``      slow      9,237   2.154 ns     2.577 ns     0.423 ns
``cfg_clk``  slow      535     2.097 ns     2.400 ns     0.303 ns
``clk``      typical   9,237   1.328 ns     1.601 ns     0.273 ns
``cfg_clk``  typical   535     1.296 ns     1.492 ns     0.196 ns
``clk``      fast      9,237   0.867 ns     1.051 ns     0.184 ns
``cfg_clk``  fast      535     0.858 ns     0.994 ns     0.136 ns
===========  ========  ======  ===========  ===========  ===========

Power
-----

``make power-ratio`` took the standard-cell power of the bench's workload
on the routed netlist, each release with its own dump of the same windows
(load from 143,941 to 687,518 ns, idle from 722,254 to 772,258 ns):

========  ========================  ========================  ==========  ==========
Corner    Release 1.6, load / idle  Release 1.7, load / idle  1.6 share   1.7 share
========  ========================  ========================  ==========  ==========
typical   50.651 / 1.989 mW         51.532 / 2.049 mW         3.93%       3.98%
slow      41.612 / 1.657 mW         42.391 / 1.697 mW         3.98%       4.00%
fast      61.629 / 2.434 mW         62.589 / 2.523 mW         3.95%       4.03%
========  ========================  ========================  ==========  ==========

The goals of release 1.6 hold: the idle share is under 5% at each corner,
full load is 4.54 mW below release 1.5's 56.07 mW, and the spare pool
draws 0.062 mW in 460 cells against 0.1 mW (``make spare-pool``). Full load
rose by 0.88 mW at the typical corner. The hold buffers of the pin offset
and the tree's new shape are the likely causes; the rise was not split.
The first build of commit 8190c84 drew 1.645 mW in idle on its own tree
(3.20%), so about 0.4 mW of the idle figure moves with the tree alone.

Before and after
----------------

===========================  ==========================  ==========================
Figure                       Release 1.6 (18277d3)       Release 1.7 (cf60724)
===========================  ==========================  ==========================
Logic cells, synthesis       77,625                      77,186
Cell area                    1,444,139 um2               1,450,678 um2
Die                          1,702.56 x 2,555.28 um      same
Spare cells                  2,784: 130 clusters, 17     2,913: 136 clusters, 18
                             gate groups                 gate groups
Setup, slow / typ / fast     +0.292 / +2.059 / +2.715    +0.402 / +1.793 / +2.469
Hold, slow / typ / fast      +0.255 / +0.149 / +0.079    +0.216 / +0.116 / +0.055
Wire length                  4,606,935 um                4,780,647 um
Power, workload              46.18 mW                    46.77 mW
Power, full load, typical    50.65 mW                    51.53 mW
Idle share, typ/slow/fast    3.93 / 3.98 / 3.95%         3.98 / 4.00 / 4.03%
Spare pool, idle             0.059 mW                    0.062 mW
Static drop, worst rail      0.048%                      0.046%
Clock insertion, clk slow    2.110 to 2.569 ns           2.154 to 2.577 ns
Clock insertion, cfg_clk     2.188 to 2.503 ns           2.097 to 2.400 ns
Views, worst                 5.3 / 1.5 / 1.0 ps          3.6 / 2.4 / 1.7 ps
Strap current, Metal1        0.155 mA/um                 0.228 mA/um
DRC, extra rules             0 (2,055 s)                 0 (2,583 s)
===========================  ==========================  ==========================

The abstract's outline, pin shapes and pin order equal release 1.6's, and
the pin order document was written again unchanged. The worst Metal1 rail
moved to the clock entry, where the root delay, unit-group and spare gate
buffers stand in a few rows.

Not checked or not met
----------------------

- The cell target stays missed and listed: 77,186 logic cells against the
  planned 64,000.
- The crossing slacks are the flow's own extracted timing. The sign-off
  command times the same paths in its whole-block figures but does not
  report them by clock pair.
- The port's drop of a command written while the core reset is seen is
  redundant for a legal ``rst_n`` (run 049). No test applies a shorter
  ``rst_n``, so the drop itself is not exercised.
- The ``clk`` root delay target of 2.14 ns was set from routed trials (runs
  044 and 045), not derived. The routed spread moved by up to 0.08 ns of
  skew between passes with equal global routes (run 051), so a later change
  of the netlist may need the target again.
- ``make power-groups`` was not run on this layout, and ``make
  power-branches`` only in the idle window, through ``make spare-pool``.
- The full-load rise of 0.88 mW was not split into its causes.
- Mutants 4, 16, 20 and 104 survive, as listed in the README.
