.. ----------------------------------------------------------------------
.. 019-release.rst    Release build of release 1.3
.. ----------------------------------------------------------------------

=============================
Record 019: Release 1.3 Build
=============================

The run started from a fresh clone of commit 513ebf1 with an empty build
folder. ``make signoff SIGNOFF_FLAGS=--record`` built release 1.2 from its
sources and the mask coverage ECO on its routed database, ran the sign-off
command on both configurations with the record check writing
``runs/signoff.csv``, and then every own check on both. ``make
eco-drc-extra`` ran beside it once the ECO's GDS stood, and ``make
signoff-release`` followed on the same build.

=========================  ==========  ==============================================
Stage                      Time        Result
=========================  ==========  ==============================================
make signoff, recorded     98 min      both layouts, views, sign-off and own checks
Sign-off, release 1.2      --          SIGNOFF PASS, 28 passed
Sign-off, ECO              --          SIGNOFF PASS, 29 passed
Own checks, release 1.2    --          9 of 10 pass, check-cells fails (planned size)
Own checks, ECO            --          9 of 10 pass, eco-check-cells fails (planned size)
Extra DRC rules, ECO       34 min      PASS drc 3 of 3, 0 markers
Release bars, both         59 min      SIGNOFF PASS, 29 and 30 passed
=========================  ==========  ==============================================

The routed DEF of release 1.2 equals that of the release 1.2 build (SHA-256
4f70bc49a218...6425), and the ECO's routed DEF equals that of the working
tree's run in Record 018 (SHA-256 ce80a634e270...), so the ECO stage
repeats exactly from the committed files. The lock check had nothing to
compare in the clone, which has no lock folder beside it; ``signoff lock``
in the working tree of the same commit passed. The record check wrote the ECO's
figures as rows of their own; the figures of release 1.2 did not move.

Lines of the reports::

    SIGNOFF PASS arawana_pir: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arawana_pir_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS arawana_pir: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS arawana_pir_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed, 2032 s   (extra rules, ECO)
    FAIL  logic cells 77,803 above the planned size of 64,000, 13,803 over
    FAIL  logic cells 77,840 above the planned size of 64,000, 13,840 over
    PASS  typical  idle 3.611 mW is 6.7% of load 53.702 mW, limit 15%
    PASS  clk      insertion 2.085 to 2.531 ns at slow, target 2.0 to 2.7 ns, 85 and 169 ps inside
    SCAN FLUSH PASS  8 chains, 1360 shifts at a 40 ns period

Before and after
----------------

==============================  ===================  ===================
Figure                          Release 1.2          Release 1.3
==============================  ===================  ===================
Setup slow, typical, fast (ns)  +0.343 +2.076        +0.346 +2.073
                                +2.726               +2.724
Setup, shift, slow (ns)         +16.216              +16.215
Hold slow, typical, fast (ns)   +0.217 +0.114        +0.216 +0.114
                                +0.063               +0.063
clk insertion, skew, slow       2.081-2.531, 0.450   2.085-2.531, 0.446
cfg_clk insertion, skew, slow   2.187-2.471, 0.285   2.189-2.475, 0.286
Idle/load power, typical        3.55/53.63 mW        3.61/53.70 mW
Static drop, 200 um pitch       0.028%               0.028%
Views against netlist, worst    5.6 ps               5.5 ps
Utilization, routed             54.94%               54.98%
Cells added, removed, moved     --                   136, 8, 0
Nets rerouted                   --                   254
Scan chain 0                    1,279 flops          1,296 flops
Coverage, lines and branches    99.81%, 99.40%       99.81%, 99.40%
Mutants, all and control        27/30, 20/20         26/30, 19/20
Extra DRC rules                 0 markers (1.2)      0 markers
==============================  ===================  ===================

Coverage rose on both from 99.10% and 98.31% with the clamp frames of the
narrow run. ``make signoff`` ends with an error, as it must while the cell
target is missed, after every own check has printed its line. On the same
build, ``make eco-equivalence`` proved both steps, ``make
eco-equivalence-bad`` failed on the moved flop's clock as it must, and
``make eco-paths`` gave the figures of Record 018.
