.. ----------------------------------------------------------------------
.. 015-release.rst    Release build of release 1.1
.. ----------------------------------------------------------------------

=============================
Record 015: Release 1.1 Build
=============================

The run started from a fresh clone of commit 5bc76b0 with an empty build
folder. It ran ``make synth``, ``make final`` and ``make views``, then the
sign-off command with ``--record`` (its record check writes
``runs/signoff.csv`` in place of comparing it), the kit's extra DRC rules
beside it, then ``--release`` and ``make -k own-checks`` side by side, and
the scan flush on the routed netlist.

=====================  ==========  ===========================================
Stage                  Time        Result
=====================  ==========  ===========================================
Synthesis              12 s        77,803 logic cells
Layout to GDS          75 s        routed, 0 router violations
Views                  22 s        three corners, one session each
Sign-off, recorded     24 min      SIGNOFF PASS, 28 passed
Extra DRC rules        30 min      PASS drc 3 of 3, 0 markers
Sign-off, release      28 min      SIGNOFF PASS, 29 passed
Own checks (-k)        about 25    all pass but check-cells (planned size)
Scan flush             4 s         8 chains, 1,344 shifts
=====================  ==========  ===========================================

Lines of the reports::

    SIGNOFF PASS arawana_pir: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    setup/func/slow_1p08V_125C | 0.34331 ns (at least 0), control.sun_tan[1]$_DFFE_PP_/Q to sweep.horizon.macro/B_DIN[13]
    hold/func/fast_1p32V_m40C | 0.06311 ns (at least 0), cfg_awaddr[11] to cfg.write_address[9]$_DFFE_PP_/D
    drop/VDD | 0.028083 % (at most 3), 0.337 mV at _098070_ (545.48, 1795.21)
    die_area_um2 | 4.2742e+06 (at most 4.6e+06)
    FAIL  logic cells 77,803 above the planned size of 64,000, 13,803 over
    PASS  typical  idle 3.545 mW is 6.6% of load 53.630 mW, limit 15%
    PASS  every port figure of 3 corners within 50 ps

Before and after
----------------

==============================  ================  ================
Figure                          Release 1.0       Release 1.1
==============================  ================  ================
Logic cells                     88,323            77,803
Flops                           10,417            9,471
Cell area, routed (um2)         1,598,552         1,401,700
Die area (um2)                  4,587,242         4,274,224
Setup slow, typical, fast (ns)  +0.517 +2.003     +0.343 +2.076
                                +2.697            +2.726
Hold slow, typical, fast (ns)   +0.209 +0.112     +0.217 +0.114
                                +0.063            +0.063
clk insertion, skew (slow)      2.115-2.610,      2.081-2.531,
                                0.495 ns          0.450 ns
cfg_clk insertion, skew (slow)  2.227-2.558,      2.187-2.471,
                                0.331 ns          0.285 ns
Idle/load power, typical        3.65/59.36 mW     3.55/53.63 mW
Static drop                     0.035%            0.028%
Views against netlist           25.8 ps           5.6 ps
Grid current, worst             18%               25%
==============================  ================  ================

The routed files that ``make views`` writes, ``doc/pins.rst`` and the
pictures, differed from those committed at 5bc76b0, which were still those
of release 1.0's outline, and were committed from this build afterwards,
with ``runs/signoff.csv``. The drop at 400 and 800 um TopMetal2 pitches was
not run again.
