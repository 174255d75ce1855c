.. ----------------------------------------------------------------------
.. 023-release.rst    Release build of 1.4, not finished
.. ----------------------------------------------------------------------

=========================================
Record 023: Release Build of 1.4, Cut Off
=========================================

The release build of release 1.4 started from a fresh clone of commit
3d6e2b7, beside the lock, with an empty build folder.
Every run printed ``signoff 1.6d``. It did not finish, and release 1.4 is
not signed off.

Flow
----

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from synthesis to
GDS and views. The routed DEF has SHA-256 a40a2546..., equal byte for byte
to the DEF of the working tree's build of commit cbee151, on which run 022
passed every sign-off check but the record (Record 022).

Sign-off runs
-------------

The sign-off run of ``make signoff`` passed every check that it reached,
the lock check among them (``PASS  lock  2 of 2 items passed``), up to the
``sdc`` group at 727 s. It was then stopped by the machine's memory limit
(the kernel ended the process), while ``make signoff-release`` and the
kit's extra DRC rules ran beside it. ``make signoff-release`` was then
stopped by hand, because the record file still held release 1.3's figures
and its record check could not pass before a recording run, and a new
recording run was started and stopped for the clock miss below. The kit's
extra DRC rules on the new GDS had not finished when this record was
written. The rtl check was not reached in this build; in the working tree it
passed in both whole runs on the pool (Record 022).

Own checks
----------

The own checks ran on the release build at commit 3d6e2b7, with the scan
chain trace of commit a8c48d6, which leaves the spare flops out of the
flops that the chains must hold (the first trace counted them and failed).
The strap current check read the currents of run 022, since the release
build's own sign-off run did not reach its drop analysis.

====================  ======  ===============================================
Check                 Result  Figures
====================  ======  ===============================================
check-floorplan       PASS    53.81% at placement, aspect 1.500, 8 chains
check-vertex-side     PASS
xcheck                PASS
check-views           PASS    worst 4.9 ps slow, 3.1 ps typical, 1.4 ps fast
check-clocks          FAIL    clk 2.202 to 2.701 ns slow, skew 0.499 ns;
                              cfg_clk 2.176 to 2.453 ns, skew 0.277 ns
check-abstract        PASS
check-cells           FAIL    77,840 against the planned 64,000 (listed)
check-current         PASS    Metal1 rail at most 0.221 of 1 mA/um
check-spares          PASS    134 clusters, 2,814 cells, largest 134.0 um
scan-flush-routed     PASS    8 chains, spare flops left out
power-ratio           --      not finished when this record was written
====================  ======  ===============================================

The clock miss
--------------

``make check-clocks`` reported::

    FAIL  clk      insertion 2.202 to 2.701 ns at slow, target 2.0 to 2.7 ns, 202 and -1 ps inside

The tree builder's estimate put the ``clk`` sinks at 2.090 to 2.414 ns,
above the 2.14 ns root delay target, so ``clk`` took no root buffer, and
the routed tree read 0.2 ns later than the estimate (release 1.3: 0.17
ns). A trial with the target at 2.04 ns moved ``cfg_clk`` 0.09 ns earlier
and left ``clk`` at 2.200 to 2.697 ns, so the target was set back. With the
268 spare flops the ``clk`` tree has 9,231 sinks over a die 1.8% larger.

``make clock-sinks`` on the release build showed the cause. The latest
sinks, ``zbuf.capture_*`` at y = 2,260 um, hang behind clock gates that
placement had left next to their enable logic, such as ``clockgate$_362``
at (1,559, 1,761) um, so their gated branches ran 500 to 700 um back
across the block. Commit 37f73f7 moves every clock gate but the four unit
group gates to the middle of its sinks before the tree is built, and sets
the root delay target to 2.11 ns. In the working tree that gave:

======================  =======================  =======================
Figure, slow corner     Release build (3d6e2b7)  Working tree (37f73f7)
======================  =======================  =======================
clk insertion           2.202 to 2.701 ns        2.125 to 2.571 ns
clk skew                0.499 ns                 0.446 ns
cfg_clk insertion       2.176 to 2.453 ns        2.092 to 2.378 ns
clk root buffers        0                        4
Flow's setup, func      +0.254 ns                +0.281 ns
Flow's hold, fast       +0.050 ns                +0.056 ns
======================  =======================  =======================

The spare and floorplan checks pass on that layout too. A release build of
commit 37f73f7 or later has not been made.

A whole sign-off run on that layout in the working tree (run 024, commit
37f73f7, ``-j 12``) passed every check but the record, which still holds
release 1.3's figures (cell area 1.4525 against 1.4017 million um2, power
52.71 against 49.69 mW). Setup slack is +0.409 ns slow, +2.027 typical and
+2.724 fast (func), +16.253 ns slow (shift). Hold slack is +0.215, +0.121
and +0.058 ns. The static drop is 0.030%. The rtl check passed in 1,539 s,
with 1,388 of 30,747 points resting on random cycles, while the power run
of the own checks ran beside it. The own checks for vertex side, views,
abstract, routed scan flush and spares passed on that layout, and
``make check-clocks`` passed as above. The power ratio had not finished
when this record was written.
