.. ----------------------------------------------------------------------
.. 017-release.rst    Release build of release 1.2
.. ----------------------------------------------------------------------

=============================
Record 017: Release 1.2 Build
=============================

The run started from a fresh clone of commit bd542f9 with an empty build
folder. It ran ``make final`` and ``make views``, then ``make signoff
SIGNOFF_FLAGS=--record``, which ran the sign-off command with its record
check writing ``runs/signoff.csv`` and then every own check, with the kit's
extra DRC rules beside it. ``make signoff-release`` and ``make ir-pitches``
followed on the same build.

=====================  ==========  ===========================================
Stage                  Time        Result
=====================  ==========  ===========================================
Synthesis to GDS       110 s       77,803 logic cells, routed, 0 violations
Views                  28 s        three corners, one session each
Sign-off, recorded     32 min      SIGNOFF PASS, 28 passed
Own checks             18 min      9 of 10 pass, check-cells fails (planned size)
Extra DRC rules        36 min      PASS drc 3 of 3, 0 markers
Sign-off, release      29 min      SIGNOFF PASS, 29 passed
Drop at wider pitches  20 min      400 and 800 um, both far inside 3%
=====================  ==========  ===========================================

The routed DEF equals that of the release 1.1 build (commit 5bc76b0) byte
for byte, since no RTL, script or setting of the layout changed, and so do
the pictures and ``doc/pins.rst``. The extra DRC rules would not have been
needed, and ran because the cores were free. Every figure of the record
equals release 1.1's but the peak fragment figures: ``bench_frag_peak`` is
now the peak run's 2, and the workload run's 1 has its own name,
``bench_workload_frag_peak``. The record was committed afterwards.

Lines of the reports::

    SIGNOFF PASS arawana_pir: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arawana_pir: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1065 s
    PASS  check-floorplan
    PASS  check-vertex-side
    PASS  xcheck
    PASS  check-views
    PASS  check-clocks
    PASS  check-abstract
    FAIL  check-cells, see build/checks/own/check-cells.log
    PASS  check-current
    PASS  power-ratio
    PASS  scan-flush-routed
    FAIL  logic cells 77,803 above the planned size of 64,000, 13,803 over
    PASS  typical  idle 3.545 mW is 6.6% of load 53.630 mW, limit 15%
    SCAN FLUSH PASS  8 chains, 1344 shifts at a 40 ns period
    pitch 400 um: drop 0.031% (0.38 mV)
    pitch 800 um: drop 0.096% (1.15 mV)

Before and after
----------------

==============================  ================  ================
Figure                          Release 1.1       Release 1.2
==============================  ================  ================
Logic cells                     77,803            77,803
Die area (um2)                  4,274,224         4,274,224
Setup slow, typical, fast (ns)  +0.343 +2.076     +0.343 +2.076
                                +2.726            +2.726
Hold slow, typical, fast (ns)   +0.217 +0.114     +0.217 +0.114
                                +0.063            +0.063
Idle/load power, typical        3.55/53.63 mW     3.55/53.63 mW
Static drop, 200 um pitch       0.028%            0.028%
Drop at 400, 800 um pitches     0.031%, 0.096%    0.031%, 0.096%
Coverage, lines and branches    99.10%, 98.31%    99.10%, 98.31%
Mutants, all and control        26/30, 20/20      27/30, 20/20
bench_frag_peak                 1                 2
==============================  ================  ================

``make signoff`` ends with an error, as it must while the cell target is
missed, after every own check has printed its line. The drop at the wider
pitches was also measured, with the same figures, on the release 1.1 build
of commit 5bc76b0, whose release run had left it out. The release run passed with the project's own row of
``tb/pending`` (``own:check-cells``) in place.
