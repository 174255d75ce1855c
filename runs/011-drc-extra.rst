.. ----------------------------------------------------------------------
.. 011-drc-extra.rst    The kit's extra DRC rules on the routed block
.. ----------------------------------------------------------------------

===========================
Record 011: Extra DRC Rules
===========================

The sign-off command leaves the kit's extra rules out of a regular run when
the configuration says so, and out of every ``--release`` run of a design
over 10,000 cells, so the whole runs of this block never check them.
``make drc-extra`` runs the sign-off command's ``drc`` check alone with
``signoff/arawana_pir.drc.toml``, which differs from the main configuration
only in turning these rules on.

It ran once, with four jobs, on the GDS of the first clean rebuild (commit
a2e19d7, run 009). The routed DEF of the release build (commit
9afddc3) is the same byte for byte, and its GDS the same shape for
shape by KLayout's layout comparison (the files differ only in their time
stamps), so the result holds for the release layout. The run took 44
minutes and ended::

    PASS  drc          3 of 3 items passed, 2658 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ...
            note: density was not checked

Besides the main front-end and back-end rules and the well rules, the
following rule groups of the kit's extra decks were run. No rule gave a
marker.

The extra front-end set covers the seal ring, pSD, contact bars, n-well,
bipolar devices, pads, resistors, MIM, gate, thick oxide and fill blocks,
among others.

========================================================  =====  =======
Rule groups                                               Rules  Markers
========================================================  =====  =======
Extra front-end set                                       178    0
Latch-up (LU.a, LU.c, LU.c1, LU.d, LU.d1)                 5      0
Metal slits and extra back-end set, Metal1 to TopMetal2   87     0
========================================================  =====  =======

The SRAMs are the kit's black boxes and were not checked inside. The
density rules were not run, since no configuration turns them on. The
block has no metal fill of its own, so density is left to the chip's fill.
