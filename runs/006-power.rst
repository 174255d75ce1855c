.. ----------------------------------------------------------------------
.. 006-power.rst    Idle against full-load power from the workload
.. ----------------------------------------------------------------------

====================================
Record 006: Idle and Full-Load Power
====================================

The routed netlist of commit 004be3d ran the bench's workload run in the
simulator with the kit's cell and SRAM models, so the clock gates switched
the gated clocks themselves. The activity of the load window (144,036 to
688,171 ns) and of the idle window after the readout (722,932 to
772,972 ns) was read into the layout tool with extracted parasitics, and
power was reported per window by ``make power-ratio``. All 365,580 pins got
simulated activity. Glitches are not counted.

=========  ========  =================  ==================  =====
Corner     Window    Std cells (mW)     Macros, left out     Ratio
=========  ========  =================  ==================  =====
typical    load      59.404             6.479
typical    idle      3.931              0.002               6.6%
slow       load      48.820             5.347
slow       idle      3.212              0.015               6.6%
=========  ========  =================  ==================  =====

Every clock gate is closed in the idle window. The ungated part of the tree
takes about 62% of the idle power, and the control unit's parameter copies
(about 420 registers, loaded only when a command is accepted) about 30%,
since synthesis inferred no gate for them. Both could be cut further, but
the 15% limit is met.
