.. ----------------------------------------------------------------------
.. 008-mutants.rst    Surviving mutants of the sign-off draw
.. ----------------------------------------------------------------------

============================
Record 008: Mutant Survivors
============================

The sign-off command's mutant check draws 30 mutants over all modules and
20 in control logic. On the frozen RTL six survived the bench of commit
004be3d. Each was read against the RTL to find a sequence at the ports that
tells it from the design. Two had one, and a new step of the ``reset_core``
run now catches both. The other four change no output in any sequence that
can follow a reset, for the reasons below. They stay listed as survivors in
the README. The design and the draw were not changed.

===  =======  =====================================================================  ===================
No.  Draw     Mutant                                                                 Outcome
===  =======  =====================================================================  ===================
3    all      ``pir_sweep.sv:211``, ``pack_row_end`` stuck at 1                      Caught, reset_core
102  control  ``pir_sweep.sv:229``, ``pack_i[4:0] == 31`` stuck at 1                 Caught, reset_core
4    all      ``pir_zbuf.sv:481``, ``!quad_valid`` stuck at 1 in ``pipeline_empty``  Equivalent at ports
18   all      ``pir_sram_512x64.sv:41``, bank 2 ``en`` stuck at 1 in read register   Equivalent at ports
20   all      ``pir_clock_gate.sv:13``, test enable of ``readout_gate`` inverted     Equivalent at ports
108  control  ``pir_recip.sv:71``, vertex ``seed_2`` also loads in a stall           Equivalent at ports
===  =======  =====================================================================  ===================

New test
--------

Both sweep mutants write an unfinished mask word. The new step repeats the
sweep of case ``small`` after its clean frame, pulses ``rst_n`` for four
cycles once row 15 is partly packed, checks that no DONE was raised and
that STATUS is idle, and renders and reads out the window again. The sweep
writes a mask word only when its last post is packed, so the window must
match the model's window of the clean frame. Both mutants write the
unfinished row 15 word with zeros above the cut, which clears shadowed
posts at columns 8 to 15::

    CHECK FAILED test=reset_core cycle=27674 phase="small readout": small window: 48 of 4096 pixels differ from window.hex of case small
    BENCH FAIL

The specification did not say what a cut sweep leaves in the mask. The
Interface Specification, sections 4.2 and 4.7, now does.

Arguments for the four
----------------------

**4, pipeline_empty.** The mutant differs only in a cycle with a fresh quad
in the walker and stages 1 to 5 empty, and only if ``done_pending`` is set
then. A quad that has been valid for two cycles has either advanced into
stage 1 or is held, which needs stage 2 valid, so a fresh quad means the
walker loaded it in the cycle before, which needs ``walk_active``.
``done_pending`` is set only after ``walk_done``, from which ``walk_active``
stays low until the next pass, and a new pass starts only after
``render_done`` or an abort has cleared ``done_pending``. A last quad loaded
on the edge of ``walk_done`` is already in stage 1 when ``done_pending``
rises. The two never meet, so ``render_done`` is the same.

**18, SRAM read register.** The mutant loads ``rdata`` after every cycle
without a write, and the design after every read. They load equal values
wherever the design loads, and differ only in cycles that no read preceded.
Bank 2's read data has two users, and each takes it exactly two cycles after
its own read: the stage 4 merge of a covered row, whose quad issued the read
from stage 2 and moves without stalls, and the readout buffer, which loads
only two cycles after its own request and never runs beside a render or
clear. A merge of an uncovered row takes a stale word, which is neither
written back nor forwarded.

**20, clock gate test enable.** In the RTL ``scan_en`` drives only the four
gates' test pins, since the chains are inserted in layout. Both gates pass
every edge where the readout group's enable is high, so they differ only in
extra edges while it is low. The enable is low only out of reset with no
READOUT accepted in this or the last cycle, and the readout unit is then at
rest, with ``reading``, both read stages, ``buffer_count``, ``own_valid``
and ``readout_done`` clear, so that every register holds on an extra edge.
Raising ``scan_en`` at the ports only opens the gates, which this covers.
On the routed netlist, where chains exist, sign-off holds ``scan_en`` at 0,
and the mutant lives only in the RTL.

**108, reciprocal seed.** ``seed_2`` matters only for the item that moves
from position 5 to 6 on an advance. Items enter the vertex pipeline at least
three positions apart, and ``camera_z`` is loaded once as an item moves from
position 2 to 3 and not again for three advances, so while an item sits at
position 5 both ``seed_1`` and ``seed_2`` hold its seed. A stall then reloads
the value already there, and a stall at any other time changes ``seed_2``
only while no item is at position 5, which the next item overwrites before
stage 3 reads it.

Besides the arguments, a scratch copy of the bench, not kept in the
project, hashed every output port in every cycle of all twelve runs with
and without each of the four mutants, and the hashes agreed. For mutant 20
the same held with ``scan_en`` toggled at random.

Results
-------

The new figures come from the release build (commit 9afddc3, whose bench
equals that of commit 892b541, where the step was added).

=============================  ==============  ==============
Figure                         Commit 004be3d  Commit 9afddc3
=============================  ==============  ==============
Caught, all draw               26 of 30        27 of 30
Caught, control draw           18 of 20        19 of 20
reset_core cycles              19,416          27,690
Twelve runs on the RTL         1.6 s           1.3 s
Gate-level runs (gatesim)      24 of 24 pass   24 of 24 pass
=============================  ==============  ==============

The run times are the simulator's own wall times, summed over the runs.

Three of the draw were proved equivalent by sign-off itself (mutants 2, 6
and 7) and replaced. Reading the RTL for this work also showed that a sweep
writes only the mask words of its own region, so words wholly beyond
``REGION_W`` keep older contents. The specification now requires a render
to read only what the last sweep wrote, and the model refuses a render that
reaches further.
