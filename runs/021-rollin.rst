.. ----------------------------------------------------------------------
.. 021-rollin.rst    Mask coverage change taken into the sources
.. ----------------------------------------------------------------------

=================================================
Record 021: Mask Coverage Change in the Sources
=================================================

Release 1.3 made the mask coverage change as an ECO on the routed database
of release 1.2, with its RTL, model and bench changes as three patches that
make applied to a copy in ``build/eco/src`` (Record 018). Commit 1cf3608
applies the same patches to ``rtl/``, ``model/`` and ``tb/``, and the
frozen RTL moves there (Implementation Specification, section 12). The runs
below show that these sources are release 1.3's, that the model, the bench,
coverage and the mutant check give release 1.3's figures on them, and that
the surviving mutants still change no port. They were made in a working
tree of commit 1cf3608 with the changes of this record, and every sign-off
run printed ``signoff 1.6d`` (``signoff --version`` gives the same).

The ECO's configuration and targets left the mainline in the same change,
because their start database, the routed block of release 1.2, is no longer
built from the sources. Commit 513ebf1 keeps them and still rebuilds
release 1.3 (README).

Sources against the patched copy
--------------------------------

A clone of the repository was checked out at commit 513ebf1 with an empty
build folder, and its ``make eco-src`` applied the three patches with no
offset or fuzz (``patching file`` lines only in each patch log). Its copies
were then compared with a clean checkout of commit 1cf3608, one folder at a
time::

    $ diff -r build/eco/src/rtl   $HEAD/rtl
    $ diff -r build/eco/src/model $HEAD/model
    $ diff -r -x pending build/eco/src/tb $HEAD/tb

Each printed nothing and exited 0. The 31 files are the 24 RTL files, the
three model files and the four bench files. ``tb/pending`` holds the
open-item list, which is not a bench file and which the copy step never
took. The copied ``design.json`` is also equal.

Model and cases
---------------

``make model-test`` passed its self-checks (``12 passed, 0 failed``). ``make
cases`` on the clean checkout of commit 1cf3608 regenerated all 24 cases in
8.5 s, and ``git status`` showed no case file changed. The same model run in
the working tree changed nothing either, apart from the two mutant patches
that this record renames.

Bench, coverage and mutants
---------------------------

``make bench THREADS=6`` ran the sign-off command with ``--only
lock,design,bench,coverage,mutants`` on ``signoff/arawana_pir.toml``. The
lock check had nothing to compare in the working tree, which has no lock
folder beside it. From its report::

    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 183 s
    lines     99.808 % (at least 90), 1560 of 1563 covered
    branches  99.4 % (at least 90), 829 of 834 covered
    all       86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
    control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The figures equal those of release 1.3 in Record 019, as the table shows.

=============================  =====================  =======================
Figure                         Release 1.3 (513ebf1)  Sources of 1cf3608
=============================  =====================  =======================
Bench runs passing             12 of 12               12 of 12
Sweep, posts per 1,000 cycles  999                    999
Render, triangles per 1,000    499                    499
Coverage, lines                99.81%                 99.81% (1,560 of 1,563)
Coverage, branches             99.40%                 99.40% (829 of 834)
Mutants, all draw              26 of 30               26 of 30
Mutants, control draw          19 of 20               19 of 20
Logic cells, synthesis         77,840                 77,840
=============================  =====================  =======================

The draw is now made from the sources, so it is the draw that release 1.3
made on its patched copy. Its survivors are mutants 4, 16, 19, 21 and 104,
as in Record 018. Mutant 16 is the normalization pair that no input
reaches.

Surviving mutants at the ports
------------------------------

``make compare-mutants`` now starts from ``rtl/`` and compares mutants 4,
19, 21 and 104 with the design. The patches of mutants 4 and 104 were made
against the patched copy, which equals ``rtl/``, so they apply with no
offset or fuzz as they are. They lost the ``eco_`` prefix of their names,
and their first lines now name the sign-off draw alone. The patches of
mutants 19 and 21 apply unchanged as well.

==================================  =============  ===========  ====================
Mutant                              Bench runs     Random       Cycles compared
==================================  =============  ===========  ====================
4, ``sweep.pack_row_end`` at 1      12 identical   8 identical  4,563,030
19, bank 2 read register            12 identical   8 identical  4,563,030
21, readout gate test pin           12 identical   8 identical  4,563,030
104, mask word end at 1             12 identical   8 identical  4,563,030
==================================  =============  ===========  ====================

The whole target took 9 min 27 s with ``THREADS=6``. ``make
compare-mutants-bad`` plants the inverted bit of bank 2's read data, and
11 of the 12 bench runs and all 8 random sequences differ, as before::

    COMPARE FAIL  11 of 12 runs fail the comparison with the design RTL
    COMPARE FAIL  8 of 8 runs fail the comparison with the design RTL

Compare path of the mask extent
-------------------------------

Record 018 judged the compare path by slack alone. ``flow/eco_paths.tcl``
reported the worst path into and out of all 25 changed registers, so its
figures gave no delay for the compare itself. ``make mask-paths``
(``flow/mask_paths.tcl``) replaces it on the mainline layout. It extracts
the routed DEF at the slow corner with the capacitance factor of the route
timing stage, and reports the worst setup path from the extent registers
(``control.mask_extent_*``, 17 flops) and from the vertex's row and column
(``normal.form_row``, ``normal.form_column``) into the albedo field of
``normal.carry[0]`` (bits 16 to 23). Each delay runs from the launching
register's clock pin, so it holds the clock-to-output delay. The path is
split at the shadow gate, which the script finds as the cell where the
compare meets the output of ``normal.shadow``. It stops on a missing
register, an unparsed report or a path that meets no shadow gate, and a
copy of the routed DEF with ``control.mask_extent_valid`` renamed failed
it (``expected 17 registers for control.mask_extent_*, found 16``).

The layout was built by ``make final THREADS=6 BACKEND_THREADS=6`` from
the sources of this record, a full rebuild that is not release 1.3's layout
(routed DEF SHA-256 ad90574eca66...). From its report::

    from    start                               end                            delay  compare  gating   slack  shadow_gate
    extent  control.mask_extent_h[1]$_DFFE_PP_  normal.carry[0][16]$_DFFE_PP_  2.336    1.460   0.876   5.294  _086925_ (sg13g2_nand3b_1)
    vertex  normal.form_row[1]$_DFFE_PP_        normal.carry[0][16]$_DFFE_PP_  2.441    1.566   0.875   5.252  _086925_ (sg13g2_nand3b_1)

The compare reaches the shadow gate within 1.566 ns against the plan's
budget of 2 ns, and the gating from there to the flop takes 0.876 ns
against 1 ns. Of the gating, 0.313 ns is a buffer that drives the eight
albedo bits. Release 1.4 gives these figures again on its own layout.

The whole sign-off command also ran once on this layout (``signoff run
signoff/arawana_pir.toml -j 8``, 44 min, beside the mutant comparison)
and gave ``SIGNOFF PASS`` with 29 checks passed and lock, frozen, rebuilt,
levels and faults not applicable. Setup at the slow corner is +0.250 ns
(release 1.3: +0.346 ns), hold at the fast corner +0.065 ns. Its rtl check
passed, with 8,269 of 9,631 registers' next states proved and 1,386 of
30,747 compare points resting on random cycles, in 2,604 s. The mutant
comparison ran beside it for its first eight minutes. The own checks did
not run with it.

What left the mainline
----------------------

The ECO's configurations (``signoff/arawana_pir_eco.toml``,
``signoff/arawana_pir_eco.drc.toml``), ``eco/`` with its make include, the
three patches and ``bench_12.py``, the scripts and checks that only ECO
targets ran (``flow/eco_cones.py``, ``flow/eco_layout.tcl``,
``flow/eco_paths.tcl``, ``checks/reclock.py``), and the recipes of the
tools' make include that served only them. ``make signoff`` and ``make
signoff-release`` run ``signoff/arawana_pir.toml`` and the own checks
alone, ``make ci`` lost the ECO's line, and ``tb/pending`` lost the row of
the ECO's cell check. CI still installs ``patch``, which the bad cases of
the reset simulation, the release comparisons and the mutant comparison
use. No case of ``tests/cases/`` served only a removed target.

Not run or open
---------------

- ``make ci`` was not run whole. Its model, case and bench parts ran as
  above, and ``make -n ci`` resolves every target.
- The own checks, the views and ``make signoff-release`` were not run on
  this layout, which carries no spare cells and is not a release.
- The header line that the model writes into each mask case's
  ``case.txt`` still names ``eco/mask_coverage/model.patch``. It is left
  as it is, because changing the model's text would break the equality
  with the patched copy and the unchanged cases shown above.
