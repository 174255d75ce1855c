.. ----------------------------------------------------------------------
.. 010-release.rst    Clean rebuilds and the release run
.. ----------------------------------------------------------------------

==========================
Record 010: Clean Rebuilds
==========================

Both runs started from a fresh clone with an empty build folder and ran
``make signoff``, which rebuilds synthesis, layout, GDS and views, runs the
whole sign-off command and then every own check, and fails on any failure.
Each stage was timed by its own make call.

Run 009, first clean rebuild
----------------------------

Commit a2e19d7 carried the new clock tree and the first form of the new
bench step. Its routed DEF is the one of the release build, byte for byte.
It ended ``SIGNOFF PASS arawana_pir: 29 passed`` after 26 minutes of the
sign-off command, and every own check passed. The kit's extra DRC rules
ran on its GDS at the same time (run 011). Its release run was not made.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of commit 9afddc3, with an empty HOME, failed
in the bench run, because the CI bench run named the goals and the new
outline goal on die area needs a layout::

    ERROR goals        2 of 3 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...

The CI bench run now leaves the goals to the whole run (commit 1aaaf25),
which no other target uses, and ``.ci/run`` then passed on a clean clone in
7 min 56 s.

Run 010, release build
----------------------

Commit 9afddc3 adds the final bench step, power at the fast corner, the
drop at other TopMetal2 pitches and the routed repair stage, which changes
nothing on this layout. The stages took the times below on 15 cores, with
the layout stages at eight threads.

==================================  ==========
Stage                               Wall time
==================================  ==========
Synthesis                           18 s
Floorplan, scan, placement          13 s
Clock trees                         16 s
Global and detailed routing         33 s
Routed repair, fill, GDS, timing    42 s
Hand-off views                      26 s
Placement picture                   5 s
Sign-off command, whole             20 min 25 s
Own checks                          28 min
Sign-off command, ``--release``     23 min 20 s
Drop at 400 and 800 um pitches      27 min 35 s
==================================  ==========

The sign-off command ended::

    PASS  slack        30 of 30 items passed, 198 s
    PASS  gatesim      24 of 24 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 1136 s
    PASS  mutants      2 of 2 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1218 s
    SIGNOFF PASS arawana_pir: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and with ``--release``, on the same build::

    PASS  drc          3 of 3 items passed, 1315 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS arawana_pir: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks reported::

    PASS  every port figure of 3 corners within 50 ps
    PASS  clk      insertion 2.115 to 2.610 ns at slow, target 2.0 to 2.7 ns, 115 and 90 ps inside
    PASS  clk      skew 0.495 ns at slow, target at most 0.6 ns, 105 ps inside
    PASS  abstract build/views/arawana_pir.lef
    PASS  logic cells 88,323 within the sign-off bar of 96,000, 7,677 to spare
    PASS  every supply segment and via within the DC limits
    PASS  idle standard-cell power within 15% of full load
    SCAN FLUSH PASS  8 chains, 1479 shifts at a 40 ns period
    together: XCHECK PASS  5073 cycles after reset without an unknown control output

=================================  ==================  ==================
Figure                             Commit 004be3d      Commit 9afddc3
=================================  ==================  ==================
Setup, func, slow / typ / fast     +0.681 / +2.058 /   +0.517 / +2.003 /
                                   +2.695 ns           +2.697 ns
Hold, slow / typical / fast        +0.242 / +0.132 /   +0.209 / +0.112 /
                                   +0.076 ns           +0.063 ns
clk insertion, slow                2.149 - 2.699 ns    2.115 - 2.610 ns
clk skew, slow (own check)         0.550 ns            0.495 ns
cfg_clk insertion, slow            2.238 - 2.606 ns    2.227 - 2.558 ns
Static drop                        0.039%              0.035%
Idle share, typical                6.6%                6.2%
Views against netlist, worst       32.8 ps (slow)      25.8 / 16.1 / 11.0 ps
Mutants, all / control             26 of 30 / 18 / 20  27 of 30 / 19 of 20
Cell area                          1,595,210 um2       1,598,552 um2
Routed utilization                 55.4%               55.5%
DRC markers, LVS                   0, clean            0, clean
=================================  ==================  ==================

The commit 004be3d column comes from runs 003 to 005, which rested on
separate runs of that layout. The flow's own extracted report reads setup
+0.279 ns and hold +0.035 ns at fast for this layout, more pessimistic
than the sign-off command.

``make ir-pitches`` on the same build gave a drop of 0.041% (0.49 mV) with
the chip's TopMetal2 straps every 400 um and 0.090% (1.08 mV) every 800 um,
against 0.035% at the assumed 200 um.

A third whole run on the same build, with ``--record``, wrote the main
figures into ``runs/signoff.csv`` (``SIGNOFF PASS arawana_pir: 28 passed``,
the record check not applying to a recording run), so that later runs are
held to this layout.

Not run here: the density rules (no configuration turns them on), and a
check of the chip's nets into the block for antennas, which belongs to the
chip.
