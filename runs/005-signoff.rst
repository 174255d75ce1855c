.. ----------------------------------------------------------------------
.. 005-signoff.rst    Whole sign-off runs of the routed block
.. ----------------------------------------------------------------------

==========================
Record 005: Whole Sign-off
==========================

The sign-off command was run whole on the routed block of commit 004be3d,
in both modes at the kit's three corners, with 8 cores. The first run took
24 minutes and failed three checks::

    fail constant_output: 4 constant outputs not listed under [[allow]]: cfg_bresp[0], ...
    fail unread_input: 13 unread inputs not listed under [[allow]]: cfg_araddr[0], ...
    fail unlisted/func: 2662 crossings with no [[crossing]] entry: cfg.center_x[9] (cfg_clk) to control.center_x[9] (clk), ...
    error run: runs/signoff.csv has no row for arawana_pir

The constant responses and the unread byte-offset and upper data bits are
what the interface specification defines, so they are listed with their
reasons. The crossings are the synchronous paths between ``clk`` and its 2:1
division ``cfg_clk``, declared as related clocks. The second run, with
``--record``, took 22 minutes and ended ``SIGNOFF PASS arawana_pir: 29
passed``.

=====================================  ==================
Figure (second run)                    Value
=====================================  ==================
Setup slack, worst                     +0.681 ns (func, slow)
Hold slack, worst                      +0.076 ns (fast)
Clock latency, skew, port skew         2.318, 0.273, 0.190 ns
Power at typical, workload             54.2 mW
IR drop                                0.038%
DRC markers, LVS                       0, clean
Lines, branches covered                99.0%, 98.1%
Mutants caught                         86.7%, 90.0% in control
=====================================  ==================

The kit's extra DRC rules were not run (``extra_rules = false``). The drop
was taken over the whole TopMetal1 straps, the command's default, which
shows little. With feed points at TopMetal2 crossings assumed every 200 um
(``signoff/power_sources.py``), a run of ``--only power,ir`` gave 0.039%
(0.47 mV).
