.. ----------------------------------------------------------------------
.. 001-placement.rst    First placement of the full block
.. ----------------------------------------------------------------------

================================
Record 001: First Full Placement
================================

The whole RTL of commit 013a634, with ``LANES`` at 2, was taken through
synthesis, floorplan, scan replacement, power grid, global placement, scan
stitching and placement with repair by ``make ci-flow``. Timing was read at
the slow and fast corners in both modes, with ideal clocks, 5% derates and
0.25 ns of setup uncertainty, scan flops and clock gates in.

The figures below come from the run's timing reports and floorplan check.

==========================  ============================
Figure                      Value
==========================  ============================
Logic cells (synthesis)     88,565
Flops, clock gates          10,417, 1,716
Core                        1,738.56 x 2,608.20 um
Utilization at placement    54.03%
Setup WNS func slow, fast   +0.399, +2.550 ns
Setup WNS shift slow        +15.466 ns
Hold WNS func slow, fast    -0.465, -0.195 ns
Hold TNS func slow          -94.69 ns
Equivalence with the RTL    equivalent
==========================  ============================

Setup is met at placement with margin, so the trial netlist needs no RTL
change for timing. Every hold miss ends at an SRAM data or mask input,
for example::

    zbuf.write_word[0][30] -> zbuf.g_bank[2].u_bank.macro/A_DIN[30]
    library hold time 0.356, data arrival 0.211, slack -0.195 (fast)

The SRAMs need 1.05 ns of hold on data at the slow corner, and the write
registers sit at their pins as planned. These misses are left to hold repair
after the clock tree is built, where the tree's own delay to the SRAM clock
pins can also be used. Nothing else was checked in this run: no clock tree,
routing, parasitics or power.
