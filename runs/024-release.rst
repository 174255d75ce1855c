.. ----------------------------------------------------------------------
.. 024-release.rst    Release build of 1.4
.. ----------------------------------------------------------------------

=============================
Record 024: Release Build 1.4
=============================

Release 1.4 was built from a fresh clone of commit faf5467, placed beside
the lock folder, with an empty build folder. Every sign-off run printed
``signoff 1.6d``. The runs, in order:

#. ``make signoff SIGNOFF_FLAGS=--record``, which built the block from
   synthesis to GDS and views, ran the sign-off command with the record
   option, and then ran every own check (run 025).
#. ``make drc-extra``, the kit's extra DRC rules, started once the GDS
   existed, beside the first run (run 026).
#. ``make signoff-release``, the release bars, after the first run's
   sign-off step, beside its power ratio check (run 027).

The routed DEF has SHA-256 8c71cdaf..., equal byte for byte to the DEF of
the working tree's build of the same commit.

Changes since Record 023
------------------------

Four commits after 37f73f7 went into this build.

- 5da6003 and 2661215: synthesis renames the array registers. Synthesis
  names each bit of an unpacked array by every index
  (``zbuf.stage_forward[4][1][0]``). The sign-off command's RTL reader
  names such an array in one of two ways:

  - an array that becomes a memory, by its first index and one bit of its
    word (``zbuf.stage_forward[4][2]``);
  - any other array, as one flat vector (``raster.current_gx[128]``).

  The rtl check pairs registers whose names differ by their behaviour, in
  proofs with time limits. A step after synthesis
  (``tools/register_names.py``) now gives the 1,419 registers of this
  kind the reader's names. It renames only flip-flops and their output
  nets, so the gates and their connections do not change. The equivalence
  proof takes the old names back from the rename table, because its hints
  from synthesis use them.
- bc01f7a: detailed routing clears violations that it leaves. The renamed
  netlist gives a different placement, and in the first trial detailed
  routing left one violation: a loose patch on TopMetal1 at a jog of the
  z-bank read net ``zbuf.g_bank[1].u_bank.rdata[6]``. The stage now rips
  up the nets that its report names and routes them again first, for up to
  three rounds. During those rounds the nets that repair may not touch are
  freed for the router's antenna cure. The stage fails if any violation
  is left. On that trial one round cleared the patch, and the antenna
  check then passed.

  A first version rerouted the net after an incremental global route. The
  scan enable's port net, which repair may not touch, then kept an antenna
  violation on TopMetal1 (a ratio of 1,279 against 200), and the finish
  stage failed. The release layout's detailed routing closed in its first
  pass, so these rounds did not run in this build.
- faf5467: one tree buffer moves. On the renamed netlist's layout,
  ``make check-spares`` failed its distance item: the readout tree's
  buffer ``clkbuf_3_0__f__000451_`` stood 156.4 um from the nearest
  cluster, 64 um east of every pin of its driver and loads. After the tree
  is built, a buffer that stands outside its net's box and also beyond the
  135 um placing reach of every cluster moves to the nearest point of that
  box. In this build that moved one buffer by 66.7 um, to 86.8 um from a
  cluster.

Commit dd26566, after the build, changes only ``flow/mask_paths.tcl``. The
mask path report took the shadow gate to be a cell on the shadow
register's own net. On this netlist the vertex-side path meets the shadow
one gate later, so the report stopped. It now looks for the shadow gate up
to three levels of logic into the shadow register's fanout.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS arawana_pir: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``. The
lock check compared: ``PASS  lock  2 of 2 items passed``. The record line
was ``N/A  record  23 figures were written to runs/signoff.csv, not
compared``, and ``runs/signoff.csv`` is that file. Its
``arawana_pir_eco`` rows are release 1.3's, kept as commit 513ebf1 wrote
them.

``make signoff-release``: ``SIGNOFF PASS arawana_pir: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with ``PASS  lock  2 of 2
items passed`` and ``PASS  record  25 of 25 items passed`` against the
file that the first run wrote. It took 26 minutes.

``make drc-extra``: ``PASS  drc  3 of 3 items passed, 2458 s``. The
kit's extra rules ran on the GDS of this build, with the SRAMs as black
boxes. Density was not checked.

Timing in the first run, func mode unless named:

======================  ================================================
Figure                  Slack, with the worst path
======================  ================================================
Setup, slow             +0.323 ns, ``setup.phase`` to
                        ``setup.plane[0].gradient_5[33]``
Setup, typical          +2.152 ns, ``rst_n`` to ``control.znear[20]``
Setup, fast             +2.766 ns, ``rst_n`` to ``control.znear[20]``
Setup, shift, slow      +16.323 ns, ``scan_en`` to a clock gate
Hold, slow              +0.204 ns, ``cfg_araddr[11]`` to
                        ``cfg.read_address[9]``
Hold, typical           +0.100 ns, same path
Hold, fast              +0.048 ns, same path
======================  ================================================

The shift mode's hold slack equals the func mode's at each corner. The
static drop is 0.043% on VDD (0.517 mV) and 0.033% on VSS, at the assumed
TopMetal2 crossings every 200 um. The workload's power is 52.79 mW at the
typical corner, and the cell area is 1,450,510 um2.

The rtl check, run twice
-------------------------

=================================  ===============  ===============
Figure                             Run 025          Run 027
=================================  ===============  ===============
Verdict                            PASS, 7 of 7     PASS, 7 of 7
Run time                           1,565 s          1,555 s
Points resting on random cycles    1,385 of 30,735  1,385 of 30,735
Netlist registers with no partner  0                0
RTL registers with no partner      24               24
=================================  ===============  ===============

In run 025 the kit's extra DRC rules (four threads) ran beside the whole
rtl check. In run 027 the first run's power ratio check ran beside it for
its first six minutes, and two two-thread power reports (the idle power
breakdown below) for about eight more; it then ran alone. Both runs gave
the same verdict and the same point counts.

The 24 RTL registers with no partner are ``raster.edge_value``, which
synthesis does not keep as registers. Release 1.3's failing rebuild had
1,419 netlist registers and 1,579 RTL registers with no partner. A working
copy with the rename step, checked on its placed block, passed in 713 s
with 1,386 points resting on random cycles. The points that rest on random
cycles are SRAM data inputs (24, ``sweep.horizon.macro/B_DIN``) and
registers whose next state the proofs did not settle, such as
``normal.scaled_q``. Random cycles decide these points in every run, so no
time limit decides the verdict.

Own checks
----------

The own checks ran in the first run's clone after its sign-off step.

====================  ======  ===============================================
Check                 Result  Figures
====================  ======  ===============================================
check-floorplan       PASS    53.81% at placement, aspect 1.500, 8 chains,
                              9,488 of 9,488 scan flops stitched
check-vertex-side     PASS
xcheck                PASS
check-views           PASS    worst 7.7 ps slow, 6.2 ps typical, 3.8 ps fast
check-clocks          PASS    clk 2.141 to 2.575 ns slow, skew 0.434 ns;
                              cfg_clk 2.216 to 2.532 ns, skew 0.316 ns
check-abstract        PASS
check-cells           FAIL    77,840 against the planned 64,000 (listed)
check-current         PASS    Metal1 rail at most 0.206 of 1 mA/um; straps
                              at most 0.379 of 15 mA/um
power-ratio           PASS    idle 11.3% typical (6.322 of 56.066 mW),
                              11.2% slow, 11.3% fast
scan-flush-routed     PASS    8 chains, 1,346 shifts, spare flops left out
check-spares          PASS    132 clusters, 2,772 cells, largest 133.4 um
====================  ======  ===============================================

Spare pool
----------

- Clusters: 132, all complete. The grid pass placed 74, the dense pass 35
  and the coverage pass 23.
- Cells: 2,772 cells, 38,560 um2, 2.66% of the 1,450,506 um2 of standard
  cells without fill.
- Spare flops: 264, of which 245 are on ``clk`` and 19 on ``cfg_clk``.
  They hang on 57 leaves of at most 8 sinks. Eight clusters stand in the
  south strip, and 17 hold a ``cfg_clk`` flop.
- Distance: the largest from a logic cell to a cluster is 133.4 um
  (``sweep.horizon.rdata[0]``), with a mean of 61.2 um over 90,911 logic
  cells. From a flop to a spare flop of its own clock, the largest is
  133.4 um on ``clk`` and 126.1 um on ``cfg_clk``.
- Sizing case: ``setup.phase`` stands 42 um from cluster ``c070``. The
  route from ``control.render_start`` to that cluster is 2,107 um along
  the routing directions, with 57 um on to the flop.

The outline and pins are those of Record 023. The outline went from
1,687.68 x 2,532.60 um (release 1.3) to 1,702.56 x 2,555.28 um. The
floorplan plans 138 clusters, and 132 were placed.

Idle power
----------

The idle share rose from 6.7% in release 1.3 to 11.3%, still inside the
15% limit. The rise is 2.71 mW at the typical corner. ``make power-groups``
(``flow/power_groups.tcl``, commit d8eada8) reports the power of each
window by cell group at the typical corner. It ran in the release clone
after a pull of that commit, on the same routed DEF and bench dump, and
gave for the idle window:

- the clock tree buffers, of which only the ungated ones switch: 4.132 mW;
- the registers: 1.310 mW;
- the spare cells: 0.649 mW, all in the 264 spare flops' clock pins;
- the clock gates: 0.221 mW;
- the rest, SRAMs included: 0.012 mW;
- 6.325 mW in all.

The 57 leaf buffers that drive spare flops take 1.099 mW of the clock
buffers' figure. The spare flops and their leaves thus account for about
1.75 mW of the rise. The clock
gate move of commit 37f73f7 may account for part of the rest, but that was
not measured. The review of the plan had found the idle power sound with
about 200 more ungated sinks; in this build, each spare flop costs about
6 uW at idle.

Mask extent compare
-------------------

``make mask-paths`` ran in the working tree at commit dd26566, on the
routed DEF of this build (same SHA-256):

=======  ==========================  =======  ========  =======  =======
From     Start                       Delay    Compare   Gating   Slack
=======  ==========================  =======  ========  =======  =======
extent   ``control.mask_extent_h``   3.195    1.511     1.684    +4.326
vertex   ``normal.form_column``      3.649    2.459     1.190    +3.816
=======  ==========================  =======  ========  =======  =======

Both paths end at ``normal.carry[0][16]``. Delays are in ns at the slow
corner. The extent's compare takes 1.511 ns of the plan's 2 ns budget. The
vertex side's compare is the row and column path from the vertex unit,
which the budget does not cover.

Against release 1.3
-------------------

=======================  =====================  =====================
Figure                   Release 1.3 (513ebf1)  Release 1.4 (faf5467)
=======================  =====================  =====================
Setup, slow (func)       +0.346 ns              +0.323 ns
Setup, typical (func)    +2.073 ns              +2.152 ns
Setup, fast (func)       +2.724 ns              +2.766 ns
Setup, shift, slow       +16.215 ns             +16.323 ns
Hold, slow               +0.216 ns              +0.204 ns
Hold, typical            +0.114 ns              +0.100 ns
Hold, fast               +0.063 ns              +0.048 ns
clk insertion, slow      2.085 to 2.531 ns      2.141 to 2.575 ns
cfg_clk insertion, slow  2.189 to 2.475 ns      2.216 to 2.532 ns
clk skew, slow           0.446 ns               0.434 ns
cfg_clk skew, slow       0.286 ns               0.316 ns
Idle share, typical      6.7%                   11.3%
Power over the workload  49.80 mW               52.79 mW
Static drop              0.028%                 0.043%
Views, worst             5.5 ps                 7.7 ps
Cell area                1,403,710 um2          1,450,510 um2
Outline                  4,274,224 um2          4,350,518 um2
Logic cells              77,840                 77,840
Spare cells              none                   2,772 in 132 clusters
=======================  =====================  =====================

Release 1.3's figures are those of its ECO layout (Record 019 and its
rows in ``runs/signoff.csv``).
