.. ----------------------------------------------------------------------
.. 016-sun-cases.rst    Sun off the row axis and surviving mutants
.. ----------------------------------------------------------------------

=====================================================
Record 016: Sun Off the Row Axis and Mutant Survivors
=====================================================

Every bench case up to release 1.1 set SUN_X to 0. The x term of the lanes'
dot product, and with it the whole nx path from the normal unit through the
vertex word, the nx plane of setup and the lanes' interpolation, reached no
window that was compared with the model. Mutant 31 of the sign-off draw
survived for that reason. Five new cases now drive the sun vector off the
row axis, and they pass against the model on the release 1.1 RTL, so no
fault was found and the RTL is unchanged. They catch mutant 31. Mutants 19
and 21 were read again against the current RTL and have no sequence at the
ports that tells them from the design.

New cases
---------

``model/make_cases.py`` generates the cases, and each ``case.txt`` gives the
reason for every register value. All five use a 24 x 24 region of a 26 x 26
model, ridged terrain with a few hills, and one pose. The heading of
(-3, 2) turns the camera about the vertical axis, so every plane has an x
gradient, and a pitch of 18 degrees lets near ridges hide the slopes behind
them, so that depth tests decide pixels. The sweep reads SUN_TAN and
SWEEP_DIR and no component of the sun vector (Interface Specification,
sections 4.2 and 4.4). Its mask still reaches the window through shadowed
posts, which each case shows by rendering with the mask cleared.

The table gives the sun vector of each case and what the model found over
its covered fragments. The dot product is given as a fraction of 256 times
the sun vector's length, the largest that a unit normal can reach.

=============  =======================  ====  =============  =======  =====  =============
Case           SUN_X, SUN_Y, SUN_Z      Dir   Dot product    Clamped  Ties   Pixels, no x
=============  =======================  ====  =============  =======  =====  =============
sun_max        32767, 32767, 32767      1     -0.51 to 1.00  679      0      30
sun_min        -32768, -32768, -32768   0     -1.01 to 0.54  74       0      79
sun_small_pos  1, -8192, 8192           0     -0.40 to 0.98  0        5      339
sun_small_neg  -1, 8192, 8192           1     -0.44 to 0.93  0        1      42
sun_tie        8192, -16384, 16384      0     -0.28 to 0.96  671      622    310
=============  =======================  ====  =============  =======  =====  =============

"Dir" is SWEEP_DIR, "Clamped" counts fragments whose lambert factor is
clamped at 256, "Ties" those whose dot product lies exactly halfway between
two lambert values, and the last column the window pixels that change when
SUN_X is set to 0. In the two small cases the x product is nx itself, and
the other two products are multiples of 8192, so nx decides the rounding
wherever they sum to an odd multiple of 8192. In sun_tie every odd nx gives
a tie. The generator fails if a case loses its purpose: an extreme case
must reach 95% of its dot product's reach, and a case must clamp, tie,
shade below 0, fail depth tests, and change its window when SUN_X is set
to 0 or changes sign, when the mask is cleared, and when the z or nx plane
takes another plane's x gradient.

The sign-off bench has twelve runs at most, so the five frames follow the
reverse sweep in the run ``test=reverse``, which now takes 54,919 cycles
(8,396 before) and 0.16 s. The twelve runs take 1.96 s together. Two
other findings of the review of release 1.1 were fixed in the bench. The
peak run now requires FRAG_PEAK to equal the lane count, 2 (Interface
Specification, section 4.3), and the workload run prints its own peak
under another name, so that the sign-off figure ``bench_frag_peak`` is the
peak run's.

Mutant 31
---------

Mutant 31 inverts bit 1 of the plane index of one instance of
``plane_ports`` (``pir_setup.sv:640``). Each of its five possible
instances was built as a copy of the RTL and run on the bench. Instances 2
to 4 fail the existing runs. Instances 0 and 1 are the survivors of
release 1.1, and the sun frames catch both. The pixel counts equal the
model's own figures for the same change, given in each ``case.txt``.

========  ========================  ===================  ====================================================
Instance  Change                    Twelve runs before   Run ``test=reverse`` now
========  ========================  ===================  ====================================================
0         z takes ny's x gradient   pass                 fail: sun_small_pos 19, sun_small_neg 17, sun_tie 18
1         nx takes nz's x gradient  pass                 fail: sun_max 13, sun_min 15, sun_small_pos 90,
                                                         sun_small_neg 47, sun_tie 448
========  ========================  ===================  ====================================================

The sign-off mutant check on the same RTL (``make bench`` at commit e61b3f4)
draws the same mutants as release 1.1 and now reports mutant 31 caught by
``test=reverse``::

    PASS  mutants      2 of 2 items passed, 283 s
    mutants all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    31,all,caught,test=reverse,"rtl/pir_setup.sv:640: bit 1 of a constant inverted in 'gradient_x_out[index]', ..."

Mutant 19
---------

Bank 2's ``read_pending`` is set after every cycle in which the bank is not
written, where the design sets it only after a read
(``pir_sram_512x64.sv:41``), so the read register also loads the macro
output after idle cycles. Both versions load on the edge after each read,
and every user of bank 2 takes the word in the cycle after that edge. The
stage 4 merge takes ``bank_rdata`` only for a row with no forward
(``pir_zbuf.sv:378-385``). A covered row of that kind sets ``need_next``
(line 252) and so ``read_quad`` (line 309) when its quad is issued from
stage 2, and stages 3 and 4 follow without a stall (lines 151 and 152). The
readout loads ``shade_read_data`` two edges after its own request
(``pir_readout.sv:59-60`` and ``107-110``). That request is always a read,
because a READOUT is accepted only with every busy flag clear
(``pir_control.sv:116``), so no clear or stage 5 write shares its cycle.

An uncovered row merges a stale word, which is not written
(``pir_zbuf.sv:194`` and ``310``) and never forwarded, since a row is
forwarded only from a quad that covered it (lines 245 and 249 to 251). The
extra loads therefore change ``rdata`` only before the first read of bank 2
after power-up, when no user takes it. Nothing outside the bench shows the
mutant. Its netlist is proved equal to its own RTL, the scan flush only
shifts, and the BIST pins are tied inactive (``pir_sram_512x64.sv:29-36``).
A stuck-at capture pattern would see the changed next state of
``read_pending``, but the project generates none.

Mutant 21
---------

The SCE pin of ``readout_gate`` takes the inverse of ``scan_en``. In the
RTL ``scan_en`` drives only the four clock gates (``arawana_pir.sv:101``,
``108``, ``115`` and ``122``), and ``readout_clk`` clocks ``pir_readout``
alone (line 691). At either level of ``scan_en`` the two gates differ only
in edges taken while ``readout_clock_enable`` (``pir_control.sv:264``) is
low, which needs ``rst``, ``busy[READOUT]`` and ``busy_held[READOUT]`` all
clear. ``readout_start`` is set at the edge that sets ``busy[READOUT]``
(lines 132 and 153), and ``busy[READOUT]`` falls only on ``rst`` or one
cycle after ``readout_done`` (line 124), which follows the hand-over of
pixel 4095 (``pir_readout.sv:129`` and ``137``). By then ``reading``, both
read stages, ``buffer_count``, ``own_valid`` and ``readout_done`` are
clear, and ``busy_held`` keeps the clock one more cycle so that
``readout_done`` falls. In that state an edge leaves every register of the
unit as it was (``pir_readout.sv:48``, ``59-69``, ``84-85``, ``97-103`` and
``129-140``).

The scan flush does not show the mutant, because scan insertion moves the
test enable of every clock gate that is not on ``scan_en`` onto it
(``flow/scan_replace.tcl``, lines 62 to 77). On the mutated RTL it moved
1,557 test enables against 1,556 for the design, and the flush of the
placed netlist passed. With the inverter put back into that netlist by
hand, the flush failed on four of the eight chains. The equivalence proof
of the placed netlist against its RTL, which CI runs (``make
equivalence``), shows it: on the mutant it ended undecided after 17
minutes, naming ``readout_gate`` as the point that can differ from some
power-up state, and an undecided proof fails.

==========================================  ==============  ==============  ===================
Build of the release 1.1 RTL                Design          Mutant 19       Mutant 21
==========================================  ==============  ==============  ===================
Logic cells after synthesis                 77,803          77,487          77,538
Test enables moved by scan insertion        1,556           1,556           1,557
Scan flush, placed netlist                  PASS, 8 chains  PASS, 8 chains  PASS, 8 chains
Scan flush, SCE inverter restored           --              --              FAIL, 4 of 8 chains
Equivalence proof, placed netlist           proved, 36 s    proved          undecided, 17 min
Port differences from the design            --              0               0
==========================================  ==============  ==============  ===================

The port differences come from a scratch copy of the bench, not kept in the
project, that ran both mutants beside the design on the same inputs and
compared every output port in every cycle, data under its valid. It
covered all bench runs with the sun frames, with registers starting at
zeros and at ones and ``scan_en`` at 0 and toggled at random (56 runs, 1.58
million cycles), and eight random sequences of about one million cycles
each, with commands during passes, both resets at random cycles, unpaced
render streams and random traffic on both chains. Runs from random start
states were not compared, since each copy starts from its own state. The
comparison has since been kept as ``make compare-mutants``, with a planted
change in bank 2's read data that ``make compare-mutants-bad`` sees differ
(Record 018).

Toggling ``scan_en`` in the RTL changes the design's own port timing, alike
for all three copies. In the chains run a QUEUE_LEVEL read during a pass
gives 84 instead of 83. The setup unit's ``phase`` (``pir_setup.sv:142-148``)
toggles on every edge of its gated clock and is not cleared by
``render_start``, so extra edges move the pairing of cycles. The windows
stay equal. The ``func`` mode holds ``scan_en`` at 0.

Results
-------

The figures come from ``make bench`` at commit e61b3f4 and, for the
release, from the build of ``runs/017-release.rst``.

=================================  ====================  ====================
Figure                             Release 1.1           Release 1.2
=================================  ====================  ====================
Runs passing                       12 of 12              12 of 12
Cases with SUN_X other than 0      0 of 9                5 of 14
Cycles of ``test=reverse``         8,396                 54,919
Line coverage                      99.10%                99.10%
Branch coverage                    98.31%                98.31%
Mutants caught, all draw           26 of 30              27 of 30
Mutants caught, control draw       20 of 20              20 of 20
``bench_frag_peak``                1 (workload run)      2 (peak run)
=================================  ====================  ====================

``make compare-release`` compares every port's transactions with the
release 1.0 RTL over the twelve runs: 12 of 12 match, the sun frames
included, so release 1.0 shades them alike. Coverage did not move, since
the new frames reach no line that the others missed. The depth and albedo
clamps of the lanes (``pir_lane.sv:82-96``) are still not reached.
