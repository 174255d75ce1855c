.. ----------------------------------------------------------------------
.. 026-release.rst    Release build of 1.5
.. ----------------------------------------------------------------------

=============================
Record 026: Release Build 1.5
=============================

Release 1.5 was built from a fresh clone of commit cc6cbc4, placed beside
the lock folder, with an empty build folder. That build rebuilds release
1.4 from the mainline sources and then applies the setup phase ECO of
Record 025 to its routed database. Every sign-off run printed ``signoff
1.6d``. The base's routed DEF has SHA-256 8c71cdaf..., byte for byte that
of Record 024, and the ECO's routed DEF has SHA-256 428b0472..., byte for
byte that of the working tree's runs in Record 025.

Runs
----

#. ``make signoff SIGNOFF_FLAGS=--record`` built both layouts and views,
   ran the sign-off command with the record option on the base (run 030)
   and on the ECO, and then the own checks of both.
#. ``make eco-drc-extra``, the kit's extra DRC rules on the ECO GDS,
   started once the GDS existed (run 032).
#. The base's release run, ``signoff run signoff/arawana_pir.toml
   --release``, as ``make signoff-release`` writes it, started once the
   base's recording run had ended (run 033).

The ECO's recording run inside ``make signoff`` was stopped by the kernel
for lack of memory after 879 s, while the base's release run and the
extra DRC rules ran beside it. No verdict was printed. Its own checks that
read its supply currents then failed for want of them. The run was made
again alone with the same command, ``signoff run
signoff/arawana_pir_eco.toml --record``, as run 031, and the ECO's own
checks after it (``make eco-own-checks``). The ECO's release run followed
(run 034). A first release build of commit a55299e had stopped earlier,
because ``make signoff`` did not build the ECO's patched netlist, which the
ECO's size and equivalence checks read. Commit cc6cbc4 adds it.

Sign-off
--------

=====  ==================================================  ==================================
Run    Command                                             Verdict
=====  ==================================================  ==================================
030    ``signoff run signoff/arawana_pir.toml --record``   SIGNOFF PASS, 29 passed; frozen,
                                                           rebuilt, levels, faults and record
                                                           not applicable; lock 2 of 2
031    ``signoff run signoff/arawana_pir_eco.toml          SIGNOFF PASS, 30 passed; rebuilt,
       --record``                                          levels, faults and record not
                                                           applicable; lock 1 of 1
032    ``make eco-drc-extra``                              ``PASS  drc  3 of 3 items passed,
                                                           2782 s``
033    ``signoff run signoff/arawana_pir.toml --release``  SIGNOFF PASS, 30 passed, record
                                                           25 of 25
034    ``signoff run signoff/arawana_pir_eco.toml          SIGNOFF PASS, 31 passed, record
                                                           25 of 25
       --release``
=====  ==================================================  ==================================

Each recording run wrote its 23 figures to ``runs/signoff.csv``, which is
that file. The ECO's rows replace release 1.3's. In run 031 the ECO's
``frozen`` check passed 6 of 6 items against the release 1.4 DEF (ports,
pins, pin order, outline, base layers, clock tree), and ``goals`` 8 of 8:
0 cells added, removed, moved and resized, and 10 nets rerouted against
the goal of 30. The ECO's equivalence check passed 6 of 6 in 260 s
against the patched netlist. Coverage on the patched RTL is 99.81% of
lines and 99.40% of branches, and the mutant check catches 86.7% of the
draw and 95.0% in control logic, with survivors 4, 16, 19, 21 and 104,
release 1.4's figures.

Timing in the recording runs, func mode unless named:

======================  ===============================  ===============================
Figure                  Release 1.4 (base, run 030)      Release 1.5 (ECO, run 031)
======================  ===============================  ===============================
Setup, slow             +0.323 ns, ``setup.phase`` to    +0.320 ns, same path
                        ``setup.plane[0].gradient_5[33]``
Setup, typical          +2.152 ns, ``rst_n`` to          +2.152 ns, same path
                        ``control.znear[20]``
Setup, fast             +2.766 ns, same path             +2.766 ns, same path
Setup, shift, slow      +16.323 ns                       +16.323 ns
Hold, slow              +0.204 ns, ``cfg_araddr[11]``    +0.204 ns, same path
                        to ``cfg.read_address[9]``
Hold, typical           +0.100 ns, same path             +0.100 ns, same path
Hold, fast              +0.048 ns, same path             +0.048 ns, same path
======================  ===============================  ===============================

The worst setup path of the ECO keeps its cells and wires, and reads 2.8
ps less. On the inverter at ``phase``'s output (``rebuffer8360``) the
extracted load rises from 35.98 to 36.71 fF, which adds 1.7 ps there and
1 ps in the next buffer. That net's own wires did not change, so the
extra capacitance is coupling to the wires that the ECO rerouted beside
it. The new path from ``render_start`` to ``phase`` is not among the
sign-off command's worst paths. In the flow's extraction (``make
eco-paths``) its data path takes 2.400 ns at the slow corner with +4.965
ns of setup slack, and its hold slack at the fast corner is +0.701 ns;
the path from ``phase`` back to itself through the mux has +0.650 ns of
hold slack.

The rtl check, run twice on each configuration
----------------------------------------------

=================================  =========  =========  =========  =========
Figure                             Run 030    Run 033    Run 031    Run 034
=================================  =========  =========  =========  =========
Configuration                      base       base       ECO        ECO
Verdict                            PASS       PASS       PASS       PASS
Run time                           1,196 s    1,687 s    1,653 s    1,487 s
Points resting on random cycles    1,385      1,385      1,386      1,386
RTL registers with no partner      24         24         24         24
=================================  =========  =========  =========  =========

Each run has 30,735 compare points. The 24 RTL registers with no partner
are ``raster.edge_value``, which synthesis does not keep. The ECO's runs
leave two registers of the vertex and normal units undecided that the
base's runs decide, and decide one that they leave; all of them rest on
the random cycles. Run 033 ran beside the stopped ECO run and the extra
DRC rules, run 031 beside the own checks of ``make signoff``, and run 034
beside the ECO's own checks, its bench targets and a CI run.

Own checks
----------

``make signoff`` ran the base's own checks after run 030, and every one
passed but the listed cell target (77,840 logic cells against the planned
64,000). Its ECO own checks ran before run 031 had written the supply
currents, so the strap current check failed for want of them; ``make
eco-own-checks`` after run 031 then passed every check but the same cell
target:

::

   PASS  eco-check-floorplan      PASS  eco-power-ratio
   PASS  eco-xcheck               PASS  eco-scan-flush-routed
   PASS  eco-check-views          PASS  eco-check-spares
   PASS  eco-check-clocks         PASS  eco-check-spares-bad
   PASS  eco-check-abstract       PASS  eco-masks
   FAIL  eco-check-cells          PASS  eco-masks-bad
   PASS  eco-check-current

The ECO's figures from those checks:

- Clocks at the slow corner: ``clk`` 2.141 to 2.575 ns, skew 0.434 ns;
  ``cfg_clk`` 2.216 to 2.532 ns, skew 0.316 ns, release 1.4's figures.
- Views against the routed netlist: worst 7.7 ps slow, 6.1 ps typical,
  3.8 ps fast, against 50 ps.
- Abstract: 236 signal pins; the PIN sections of the release 1.4 and 1.5
  LEF files are identical, and only obstructions differ.
- Strap current: Metal1 rail 0.206 mA/um of 1 mA/um; TopMetal1 strap
  0.376 mA/um of 15 mA/um.
- Idle power 6.324 of 56.069 mW at typical (11.3%), 11.2% slow, 11.3%
  fast, within 0.01 mW of release 1.4.
- Scan flush: all eight chains of the routed ECO netlist.
- Spares: ``PASS  change list  eco/phase_clear/changes.txt: 10 of 10 pins
  on their listed nets, new nets 3, used spares 5``; the remaining 129
  clusters with no used cell reach every logic cell but 145 within 150 um
  (largest 176.2 um).
- Masks: ``MASKS Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5``, with
  ``0 of 11 base layers differ`` and 253,747 placed cell instances, none
  moved, added or removed.

In the release clone, ``make eco-bench``, ``eco-bench-14``,
``eco-gate-case``, ``eco-gate-case-14`` and ``eco-compare`` also passed.
The history case took 474 cycles on the ECO's routed netlist and 476 on
release 1.4's, where 4 of its 58 QUEUE_LEVEL reads differ from the render
from reset (24 against 23 at +154 cycles).

Before and after
----------------

The table gives release 1.4's figures from Record 024 beside release 1.5's
from this build.

===========================  ==========================  ==========================
Figure                       Release 1.4 (faf5467)       Release 1.5 (cc6cbc4)
===========================  ==========================  ==========================
Cells, area                  1,450,506 um2               1,450,506 um2, none changed
Spare cells in use           0 of 2,772                  5 of 2,772
Setup, slow / typ / fast     +0.323 / +2.152 / +2.766    +0.320 / +2.152 / +2.766
Hold, slow / typ / fast      +0.204 / +0.100 / +0.048    +0.204 / +0.100 / +0.048
Wire length                  4,807,913 um                4,809,964 um
Nets rerouted                --                          10
Power, workload              52.79 mW                    52.80 mW
Idle share, typical          11.3%                       11.3%
Static drop, VDD             0.043%                      0.043%
Clock insertion, clk slow    2.141 to 2.575 ns           2.141 to 2.575 ns
Views, worst                 7.7 / 6.2 / 3.8 ps          7.7 / 6.1 / 3.8 ps
DRC, extra rules             0                           0
Render after odd history     476 cycles (history case)   474, as from reset
===========================  ==========================  ==========================

Nothing was left unchecked that the release asks for, but the cell
target, which stays listed. The ECO's own proof of its patched netlist
against the patched RTL was not kept (Record 025), and the new path's
delay rests on the flow's extraction, not on the sign-off command's.
