.. ----------------------------------------------------------------------
.. 027-release.rst    Idle power recovery and release build of 1.6
.. ----------------------------------------------------------------------

=========================================================
Record 027: Idle Power Recovery and Release Build 1.6
=========================================================

Release 1.6 is a new base built from the sources with release 1.5's
function. Its spare flops stand behind spare clock gates, and the control
unit's parameter copies and triangle count have clock gates of their own
(Implementation Specification, section 18). Release 1.6 was built from a
fresh clone of commit 18277d3, placed beside the lock folder, with an empty
build folder. Every sign-off run printed ``signoff 1.6d``. The routed DEF
of that build has SHA-256 3327a70e09b1e860..., byte for byte that of the
working tree's last layout.

Sources
-------

Commit 0a1142a applied release 1.5's RTL and bench patches to ``rtl/`` and
``tb/``. Each patched file equals the copy that commit cc6cbc4 makes, and
the four bench files equal the lock's (``diff -r -x pending`` printed
nothing). The model was not patched in release 1.5, and ``make cases``
regenerated every case unchanged. ``make bench`` on that commit (run 035) passed the
lock (3 of 3), the bench (16 of 16), coverage (99.81% of lines, 1,562 of
1,565; 99.40% of branches, 830 of 835) and the mutant check (26 of 30 and
19 of 20, survivors 4, 16, 19, 21 and 104), release 1.5's figures on its
patched RTL. The ECO's configuration, patches, change list and bench
comparisons with release 1.4 left the mainline in the same commit, and
``eco/metal.mk`` keeps the metal-only stage, the change-list spare check
and the mask comparison for this base.

Commit fb3b42a gives the parameter copies and the triangle count four clock
gates in ``rtl/pir_control.sv``. ``make compare-release`` against commit
0a1142a's RTL printed ``COMPARE PASS  12 runs match the release RTL at
every port``, each run ``identical in every cycle``, and
``compare-release-bad`` still fails on its planted change. The bench on
the new RTL (``make bench``, and run 039 of the release build) gives:

::

   lines     99.809 % (at least 90), 1567 of 1570 covered
   branches  98.925 % (at least 90), 828 of 837 covered
   all       90 % (at least 85), 27 of 30 caught (5 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The three new uncovered branches are the hold case of the ``else if`` under
each new gate, which the bench cannot reach, since the gate opens only
with the load condition or with ``scan_en``. The changed RTL changed the
draw: survivors are 4, 16, 20 and 104, where 20 is release 1.5's mutant 19
on the same line, and release 1.5's mutant 21 is no longer drawn.

Register groups
---------------

``make power-branches`` on release 1.5's layout (the build of commit
cc6cbc4, its ECO's routed netlist and workload dump) listed 516 register
bits in 59 RTL registers on the ungated branches, 1.30 mW in the idle
window at the typical corner and 0.78 mW more as their share of the leaf
buffers. The table gives what release 1.6 does with each group.

=================  ====  =======  ======================================================================
Registers          Bits  Idle mW  Release 1.6
=================  ====  =======  ======================================================================
Render copies      336   1.349    ``pose_r``, ``pose_t``, ``sun``, ``znear``, ``focal``, ``center_x``,
                                  ``center_y``: gate ``render_copy_gate``, enable
                                  ``rst | accepted[RENDER]``
Region copies      40    0.161    ``region_x0``, ``y0``, ``w``, ``h``: gate ``region_gate``, enable
                                  ``rst | accepted[SWEEP] | accepted[RENDER]``
Sweep copies       30    0.132    ``sun_tan``, ``dem_rows``, ``sweep_dir``: gate ``sweep_copy_gate``,
                                  enable ``rst | accepted[SWEEP]``
Triangle count     16    0.064    ``triangles``: gate ``triangle_gate``, enable the reset, a
                                  render's acceptance or a counted triangle
Mask extent        17    0.075    ungated, extent flops that load at a sweep's end, when the
                                  sweep gate is shut
Chain flags        19    0.084    ungated, the valid, ready and skid valid flags of the
                                  three-cycle chains
Status and events  22    0.095    ungated, ``busy``, ``busy_held``, ``events``, ``event_first``,
                                  ``errors``
Others             36    0.127    ungated, edge detection, start pulses, reset registers,
                                  register file handshake flags and interrupt
=================  ====  =======  ======================================================================

The chains' payload registers are behind synthesized gates already, so
only their flags run in idle, and the chain latency stays three cycles.

Spare clock gates
-----------------

``flow/spares.tcl`` puts the 260 spare flops of the 130 clusters behind 17
spare clock gates: 16 on ``clk`` with 15 or 16 flops each, and one on
``cfg_clk`` with 16. Each gate's functional enable sits on a tie-low of its
own group and its test enable on ``scan_en`` through one of three buffers,
and each group has a tie-high with an open net for a later fix. The gates
are fixed above the unit-group gates before the tree and held after it.

The first clock tree run was judged at once. With ``scan_en`` held at 0,
the flow's timer lists the spare flops' clock pins as unclocked in function
mode (``There are 262 unclocked register/latch pins``, all spare flops), so
the flow's constraint check now passes exactly those pins in function mode
and fails on anything else (``make constraint-check-bad``). The sign-off
command, run with ``--only clocks,constrained`` on that routed layout (run
036), passed both: ``clock/func pass 0 register clock pins have no clock``
and ``registers pass 0 registers are clocked in no mode``. The planned
fallback, spare flops behind the nearest unit-group branch, was not built.

The spare pool's idle power took three attempts.

#. With the gates as root sinks, the tree builder padded them to the root
   sinks' latency with 12 buffers that served them alone. The spare pool
   drew 0.170 mW in idle (0.140 mW in those buffers), over the goal of
   0.1 mW, with ``clk`` at 2.081 to 2.610 ns. A whole sign-off run on that
   layout (run 037) failed only the record check, which held release
   1.5's figures.
#. After the tree the gates moved onto two buffers of their own at the
   tree's first buffer, the padding went, and delay buffers behind each
   gate restored its branch's arrival. Their search picked the wrong
   buffer after each insertion, so branches came out up to 0.5 ns late,
   and ``clk`` reached 2.760 ns with 0.669 ns of skew.
#. With the search fixed, every branch is within 30 ps of its arrival
   before the move (74 delay buffers in all, 3 to 6 a gate). The root
   delays then size their last two buffers, and ``clk`` takes its own
   target of 2.04 ns, since 2.11 ns gave 2.248 to 2.722 ns and 2.00 ns gave
   2.032 to 2.505 ns. A whole sign-off run on that layout (run 038)
   again failed only the record check. The spare check then found a tree
   buffer 184 um from every cluster, which now moves to the point of its
   net box nearest one.

Release build
-------------

#. ``make signoff SIGNOFF_FLAGS=--record`` built the block, its views and
   placement picture, ran the sign-off command with the record option (run
   039), then every own check.
#. ``make drc-extra``, the kit's extra DRC rules, started once the GDS
   existed (run 040).
#. ``make signoff-release`` started once ``make signoff`` had ended (run
   041).

=====  ===================================================  ==================================
Run    Command                                              Verdict
=====  ===================================================  ==================================
039    ``signoff run signoff/arawana_pir.toml --record``    SIGNOFF PASS, 29 passed; frozen,
                                                            rebuilt, levels, faults and record
                                                            not applicable; lock 3 of 3
040    ``make drc-extra``                                   ``PASS  drc  3 of 3 items passed,
                                                            2055 s``
041    ``signoff run signoff/arawana_pir.toml --release``   SIGNOFF PASS, 30 passed, record
                                                            25 of 25
=====  ===================================================  ==================================

Run 039 wrote its 23 figures to ``runs/signoff.csv``, which is that file.
Its ``arawana_pir_eco`` rows are release 1.5's: a recording run rewrites
only its own configuration's rows, and no configuration of this base reads
them. The rtl check passed 7 of 7 in 1,183 s, with 1,384 of 30,735
compare points resting on random cycles, and the equivalence check 6 of 6.
In run 041 the rtl check passed again in 1,086 s with the same 1,384
points on random cycles.

Own checks after run 039:

::

   PASS  check-floorplan       PASS  check-current
   PASS  check-vertex-side     PASS  power-ratio
   PASS  xcheck                PASS  spare-pool
   PASS  check-views           PASS  scan-flush-routed
   PASS  check-clocks          PASS  check-spares
   PASS  check-abstract        PASS  eco-masks-bad
   FAIL  check-cells

The cell check fails on the listed target, 77,625 logic cells against the
planned 64,000. The reset simulation passed its three cases, the scan
flush all eight chains of the routed netlist (1,346 shifts), and the views
every port figure within 50 ps at the three corners (worst 5.3 ps at slow,
on a ``scan_out`` clock-to-output arc). The abstract has 236 signal pins.
The strap current check found the worst Metal1 rail at 0.155 mA/um of
1 mA/um and a TopMetal1 strap at 0.337 mA/um of 15 mA/um.

Timing
------

Timing of the recording runs, func mode unless named:

======================  ===============================  ===============================
Figure                  Release 1.5 (ECO, run 031)       Release 1.6 (run 039)
======================  ===============================  ===============================
Setup, slow             +0.320 ns                        +0.292 ns
Setup, typical          +2.152 ns                        +2.059 ns
Setup, fast             +2.766 ns                        +2.715 ns
Setup, shift, slow      +16.323 ns                       +16.401 ns
Hold, slow              +0.204 ns                        +0.255 ns
Hold, typical           +0.100 ns                        +0.149 ns
Hold, fast              +0.048 ns                        +0.079 ns
======================  ===============================  ===============================

The worst setup path at the slow corner is release 1.5's, from
``setup.phase`` to ``setup.plane[0].gradient_5[29]``, 28 ps shorter of
slack on the new layout. At the typical and fast corners the worst path
runs from ``rst_n`` to ``control.focal[1]``, one of the gated parameter
copies, where release 1.5's ended at ``control.znear[20]``; the reset
enters the new gate's enable and the register's data. The worst hold paths
are AXI4-Lite inputs into the register file (``cfg_bready`` to
``cfg.bvalid`` at slow, ``cfg_awaddr[3]`` to ``cfg.write_address[1]`` at
fast), and in shift mode ``scan_en`` to scan enables and gate test
enables, with 16.4 ns to spare.

Clocks
------

``make check-clocks`` over every sink, the spare flops included (the report
frees ``scan_en``, so the spare gates pass the clock):

===========  ========  ======  ===========  ===========  ===========
Clock        Corner    Sinks   Earliest     Latest       Skew
===========  ========  ======  ===========  ===========  ===========
``clk``      slow      9,226   2.110 ns     2.569 ns     0.460 ns
``cfg_clk``  slow      531     2.188 ns     2.503 ns     0.315 ns
``clk``      typical   9,226   1.316 ns     1.603 ns     0.287 ns
``cfg_clk``  typical   531     1.351 ns     1.540 ns     0.189 ns
``clk``      fast      9,226   0.862 ns     1.058 ns     0.196 ns
``cfg_clk``  fast      531     0.889 ns     1.009 ns     0.120 ns
===========  ========  ======  ===========  ===========  ===========

Release 1.5 had ``clk`` at 2.141 to 2.575 ns (skew 0.434 ns) and ``cfg_clk``
at 2.216 to 2.532 ns (0.316 ns). The latest sinks of ``clk`` are behind
synthesized gates of the render group, and the earliest are spare flops and
the chain's skid payload.

Power
-----

``make power-ratio`` took the standard-cell power of the bench's workload
on the routed netlist, each release with its own dump of the same windows
(load from 143,941 to 687,518 ns, idle from 722,254 to 772,258 ns):

========  ========================  ========================  ==========  ==========
Corner    Release 1.5, load / idle  Release 1.6, load / idle  1.5 share   1.6 share
========  ========================  ========================  ==========  ==========
typical   56.069 / 6.324 mW         50.651 / 1.989 mW         11.3%       3.93%
slow      46.064 / 5.175 mW         41.612 / 1.657 mW         11.2%       3.98%
fast      68.110 / 7.680 mW         61.629 / 2.434 mW         11.3%       3.95%
========  ========================  ========================  ==========  ==========

``make power-groups`` at the typical corner, in mW, where the SRAMs count
among the other cells and the spare flops' leaf buffers are a part of the
clock buffers:

=========================  ==============  ==============  ==============  ==============
Group                      1.5 idle        1.6 idle        1.5 load        1.6 load
=========================  ==============  ==============  ==============  ==============
Spare cells                0.649           0.030           0.651           0.030
Clock buffers              4.133           1.498           15.575          12.607
of them spare flop leaves  1.099           0.046           1.099           0.046
Clock gates                0.221           0.228           5.468           5.457
Registers                  1.310           0.224           15.022          13.983
Other cells                0.012           0.012           25.845          25.059
Total                      6.326           1.992           62.560          57.137
=========================  ==============  ==============  ==============  ==============

``make power-branches`` in the idle window at the typical corner:

==============================================  ===================  ===================
Class                                           Release 1.5          Release 1.6
==============================================  ===================  ===================
``clk`` ungated trunk buffers                   137, 2.057 mW        70, 1.015 mW
``clk`` ungated leaf buffers                    96, 1.558 mW         13, 0.135 mW
``clk`` root delay buffers                      3, 0.018 mW          2, 0.016 mW
``clk`` ungated clock gates                     63, 0.113 mW         67, 0.120 mW
``clk`` spare clock gates                       --                   16, 0.028 mW
``clk`` registers on ungated branches           498, 1.281 mW        76, 0.194 mW
Spare flops                                     264, 0.649 mW        260, 0.000 mW
``cfg_clk`` ungated buffers                     54, 0.500 mW         48, 0.330 mW
``cfg_clk`` ungated clock gates                 119, 0.107 mW        119, 0.107 mW
``cfg_clk`` registers on ungated branches       18, 0.023 mW         18, 0.023 mW
Cells behind spare gates                        --                   160 buffers, 0.000
Spare pool                                      344 cells, 1.991 mW  439 cells, 0.059 mW
==============================================  ===================  ===================

The ``clk`` trunk halves because nothing on it leads to a spare cluster any
more: in release 1.5, 117 of its 137 buffers served spare flops, alone or
with ordinary leaves. The ungated leaves fall from 96 to 13 and the
registers on them from 498 to 76 bits, since the 422 bits of the parameter
copies and triangle count and the spare flops left them. ``cfg_clk`` loses
the trunk that reached its 19 spare flops. The clock gates' figure rises by
the four new gates and the spare gates' clock pins. The spare pool that
remains is the two root buffers of the spare gates and the gates' clock
pins (0.059 mW in both windows). At full load, registers fall by 1.04 mW,
since the parameter copies no longer take a clock edge in every cycle, and
clock buffers by 2.97 mW with the spare branches. Other cells fall by 0.79
mW, of which the parameter copies' hold multiplexers, which synthesis no
longer needs, are a part; the rest of that change was not split. The goals
are met: the idle share is under 5% at each corner, full load is 5.42 mW
below release 1.5's, and the spare pool is 0.059 mW against 0.1 mW.

Spare pool and hand-off
-----------------------

``make check-spares`` on the routed DEF passed every item:

::

   PASS  spare flop clocks    260 of 260 spare flops behind a spare gate on their
         clock (clk 244 flops behind 16 gates, cfg_clk 16 flops behind 1 gate)
   PASS  spare gate enables   17 of 17 spare gates shut by their own tie-low
   PASS  spare gate test      17 of 17 spare gates with SCE on scan_en, 3 SCE nets,
         at most 1 buffer on the way
   PASS  flops per spare gate gates clk 16, cfg_clk 1; most 16 flops
         (spare_g16_cgate_0), fewest 15 (spare_g00_cgate_0), limit 16
   PASS  distance             largest 132.6 um (post_filter.prefetch_data[2][16]
         to c005), mean 62.3 um over 90142 logic cells, limit 150 um, 0 beyond

The pool holds 2,784 cells, 54 of them in the 17 gate groups, 38,790 um2 or
2.69% of the standard-cell area. The sizing case, the route from
``control.render_start`` to the cluster nearest ``setup.phase``, is 2,168
um to ``c072``, which stands 53.8 um from the flop (Implementation
Specification, section 16.6). The 16 ``clk`` gates have 154 buffers
behind them (41 leaves, and 113 trunk and delay buffers), about ten a gate.
Opening one gate for a fix restarts its 15 or 16 flops and those buffers,
about 0.2 mW by release 1.5's figures of 2.5 uW for a spare flop's clock
pin and 15 to 24 uW for a running clock buffer; that figure is an estimate
and was not measured.

Before and after
----------------

===========================  ==========================  ==========================
Figure                       Release 1.5 (cc6cbc4)       Release 1.6 (18277d3)
===========================  ==========================  ==========================
Logic cells, synthesis       77,840                      77,625
Clock gates, synthesis       1,560                       1,564
Cell area                    1,450,506 um2               1,444,139 um2
Spare cells                  2,772 in 132 clusters       2,784: 130 clusters, 17
                                                         gate groups
Setup, slow / typ / fast     +0.320 / +2.152 / +2.766    +0.292 / +2.059 / +2.715
Hold, slow / typ / fast      +0.204 / +0.100 / +0.048    +0.255 / +0.149 / +0.079
Wire length                  4,809,964 um                4,606,935 um
Power, workload              52.80 mW                    46.18 mW
Power, full load, typical    56.07 mW                    50.65 mW
Idle share, typ/slow/fast    11.3 / 11.2 / 11.3%         3.93 / 3.98 / 3.95%
Spare pool, idle             1.99 mW                     0.059 mW
Static drop, VDD             0.043%                      0.048%
Clock insertion, clk slow    2.141 to 2.575 ns           2.110 to 2.569 ns
Clock insertion, cfg_clk     2.216 to 2.532 ns           2.188 to 2.503 ns
Views, worst                 7.7 / 6.1 / 3.8 ps          5.3 / 1.5 / 1.0 ps
Strap current, Metal1        0.206 mA/um                 0.155 mA/um
DRC, extra rules             0 (2,782 s)                 0 (2,055 s)
===========================  ==========================  ==========================

The power of the sign-off command's own estimate and the wire length fall
with the spare branches and the padding that no longer exist. The abstract's
pin shapes, directions and order equal release 1.5's; only their antenna
figures follow the new routing.

Not checked or not met
----------------------

- The cell target stays missed and listed: 77,625 logic cells against the
  planned 64,000.
- The power of opening one spare gate is an estimate from release 1.5's
  per-cell figures, not a measured run.
- No run with ``scan_en`` raised was made beyond the scan flush; the shift
  mode's timing comes from sign-off.
- Branch coverage falls to 98.92% by the three hold branches that the new
  gates make unreachable in the bench.
- Mutants 4, 16, 20 and 104 survive, as listed in the README; the changed
  draw was not given new cases.
- The flow's clock estimates read the spread about 0.3 ns early, and the
  ``clk`` root delay target of 2.04 ns was set from routed trials of this
  layout with targets from 1.98 to 2.11 ns, not derived. The routed trees
  of nearby trials differed by up to 0.15 ns in skew, so a later change of
  the tree may need the target again.
- The other cells' fall of 0.79 mW at full load was not split into its
  causes.
