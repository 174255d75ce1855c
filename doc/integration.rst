.. ----------------------------------------------------------------------
.. integration.rst    Notes for placing the block in the processor
.. ----------------------------------------------------------------------

=================================
Arawana-PIR Integration Notes
=================================

1. Views
========

``make views`` writes the hand-off views of the routed block into
``build/views/``. They are listed below.

=============================  ==================================================
File                           Contents
=============================  ==================================================
arawana_pir.lef                Abstract with pins and obstructions, Metal1 to TopMetal1
arawana_pir.v                  Routed netlist
arawana_pir_slow.lib           Timing model at slow_1p08V_125C
arawana_pir_typ.lib            Timing model at typ_1p20V_25C
arawana_pir_fast.lib           Timing model at fast_1p32V_m40C
arawana_pir_*.spef             Parasitics at each corner
arawana_pir.func.sdc           Constraints of the functional mode
arawana_pir.shift.sdc          Constraints of the shift mode
build/flow/final/*.gds         Layout
=============================  ==================================================

Each timing model is written in a session with only its own corner loaded.
Its port timing agrees with the routed netlist with parasitics within 50 ps
at every corner, as ``make check-views`` shows. Its setup and hold arcs
include the block's 5% derates, and its clock-to-output arcs do not, so the
chip's own derate applies to those.

2. Placement and abutment
=========================

The block is 1,748.64 um wide and 2,623.32 um tall and is placed R0. The
pin order, layers and offsets are given in the Arawana-PIR Pin Order
document. Every east pin of a chain sits at the offset and on the layer
(Metal3) of the west pin that it continues, so four abutted copies join
with straight routes. The south edge carries the clocks, resets, AXI4-Lite
and scan ports on Metal2. Nothing of the block lies on TopMetal2.

3. Clocks
=========

``clk`` and ``cfg_clk`` must come from one source, with every rising edge of
``cfg_clk`` on a rising edge of ``clk``. The block's trees insert 2.15 to
2.70 ns on ``clk`` and 2.24 to 2.61 ns on ``cfg_clk`` at the slow corner, so
four copies fed by equal chip wires balance within the block's own skew.

4. Power
========

The supply pins are TopMetal1 straps 8 um wide at a 75.6 um pitch, running
north to south over the whole block. The chip feeds them from TopMetal2
straps that run east to west. The static drop analysis assumed TopMetal2
straps every 200 um, the first 100 um above the south edge, and took one feed
point at every crossing. The block's drop at those points counts against the
3% per rail of the specification, and the chip's own drop to the points comes
on top.

5. Resets and test
==================

Both resets must be asserted together at power-up (Interface Specification,
section 6.1). ``scan_out`` is defined only while ``scan_en`` is high. Scan
shifts at 25 MHz on both clocks, with every clock gate transparent while
``scan_en`` is high.
