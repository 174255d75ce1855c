.. ----------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ----------------------------------------------------------------------

=====================
Arawana-PIR Run Table
=====================

Each row is one run of the flow from a committed state. Slack is in ns at
the slow corner in the ``func`` mode. Before the tree, hold is the worst
hold slack with ideal clocks. Routed figures are the sign-off command's,
except in rows marked "flow", which give the flow's own extracted timing.
Overflow counts global-route edges short of tracks. Area is the
standard-cell area in um2 without macros. A dash marks a figure that the
stage reached does not have. Run 008 is a trial from commit 1752a78 with
TopMetal1 at full capacity in global routing, before the routed repair.
Run 012 rebuilt the release layout, to the same routed DEF, to compare the
flow's extraction with sign-off's. Runs 018 and 020 are the mask coverage
ECO of release 1.3 on the routed database of release 1.2; run 018 was made
in the working tree with the sources of commit 44decce and failed only the
record check, which had no ECO rows yet.
Run 022 is the second whole sign-off run on the spare pool, made in the
working tree on the routed DEF that the release build of run 023 rebuilt
byte for byte; it failed only the record check, which held release 1.3's
figures.
Runs 025 to 027 are the release build of release 1.4, a fresh clone of
commit faf5467 beside the lock: the recording sign-off run, the kit's extra
DRC rules and the release run.
Runs 028 and 029 are the setup phase ECO of release 1.5 on the routed
database of release 1.4, made in the working tree: the first whole ECO
run, which failed the equivalence check against a full resynthesis and the
record check, and a run of the equivalence, frozen and goals checks on the
patched netlist. Runs 030 to 034 are the release build of release 1.5, a
fresh clone of commit cc6cbc4 beside the lock: the recording run of the
base, the recording run of the ECO, the kit's extra DRC rules on the ECO
and the release runs of both.
Runs 035 to 041 are release 1.6. Run 035 is the bench on the sources of
release 1.5, and run 036 the sign-off command's ``clocks`` and
``constrained`` checks alone on the first layout with spare clock gates.
Runs 037 and 038 are whole sign-off runs in the working tree on the
layouts of the first and third attempts at the spare pool's idle power,
each failing only the record check, which held release 1.5's figures.
Runs 039 to 041 are the release build, a fresh clone of commit 18277d3
beside the lock: the recording run, the kit's extra DRC rules and the
release run.
Runs 042 to 056 are release 1.7. Runs 042, 043 and 049 are the bench on
release 1.6's RTL with the new testbench, on both mends, and on the mends
without the port's command drop. Run 044 is a whole sign-off run in the
working tree that failed only the own clock check. Runs 045, 050, 051 and
053 are trial layouts judged by the flow's extracted timing and the clock
check. Runs 049 to 051 took the port's command drop out of the RTL, and
run 051 also ran a root delay calibration pass; neither change was
committed. Run 052 is the flow of commit 8dd4f71, which rebuilt run 046's
layout byte for byte. Runs 046 to 048 are a first release build of commit
8190c84, not taken because its outline had shrunk, and runs 054 to 056
the release build, a fresh clone of commit cf60724 beside the lock.
Records are numbered in the order they were written, and the Record
column ties each run to the record that describes it.

====  ========  ==============  ======  ======  ===========  ===========  ========  =====  =========  ===============
Run   Commit    Stage reached   WNS     TNS     Hold (slow)  Hold (fast)  Overflow  DRC    Area       Record
====  ========  ==============  ======  ======  ===========  ===========  ========  =====  =========  ===============
001   b07f14a   bench only      --      --      --           --           --        --     --         003-render-rate
002   013a634   placement       +0.399  0       -0.465       -0.195       --        --     1,306,968  001-placement
003   004be3d   routed, GDS     +0.681  0       +0.242       +0.076       0         0      1,581,800  004-route
004   004be3d   sign-off PASS   +0.681  0       +0.242       +0.076       0         0      1,595,210  005-signoff
005   004be3d   power windows   --      --      --           --           --        --     --         006-power
006   1752a78   routed, flow    +0.279  0       +0.158       +0.035       0         0      1,598,552  007-clock-tree
007   2860411   bench, mutants  --      --      --           --           --        --     --         008-mutants
008   1752a78   trial, flow     -0.632  -9.407  +0.132       +0.020       0         0      --         009-route-repair
009   a2e19d7   sign-off PASS   +0.517  0       +0.209       +0.063       0         0      1,598,552  010-release
010   9afddc3   release PASS    +0.517  0       +0.209       +0.063       0         0      1,598,552  010-release
011   a2e19d7   extra DRC       --      --      --           --           --        0      --         011-drc-extra
012   9afddc3   routed, flow    +0.279  0       +0.158       +0.035       0         0      1,598,552  012-rc-correlation
013   c8d744a   synthesis       --      --      --           --           --        --     1,158,866  013-area-recovery
014   b6f9ed8   routed, flow    +0.179  0       +0.209       +0.060       0         0      --         014-floorplan
015   5bc76b0   release PASS    +0.343  0       +0.217       +0.063       0         0      1,401,700  015-release
016   e61b3f4   bench, mutants  --      --      --           --           --        --     --         016-sun-cases
017   bd542f9   release PASS    +0.343  0       +0.217       +0.063       0         0      1,401,700  017-release
018   44decce   ECO, sign-off   +0.346  0       +0.216       +0.063       0         0      1,403,714  018-mask-eco
019   513ebf1   release PASS    +0.343  0       +0.217       +0.063       0         0      1,401,700  019-release
020   513ebf1   ECO release     +0.346  0       +0.216       +0.063       0         0      1,403,714  019-release
021   1cf3608   bench, mutants  --      --      --           --           --        --     --         021-rollin
022   cbee151   spares, trial   +0.355  0       +0.206       +0.053       0         0      1,456,517  022-spares
023   3d6e2b7   release, cut    --      --      --           --           --        --     1,456,517  023-release
024   37f73f7   clk fix, trial  +0.409  0       +0.215       +0.058       0         0      1,452,480  023-release
025   faf5467   sign-off PASS   +0.323  0       +0.204       +0.048       0         0      1,450,510  024-release
026   faf5467   extra DRC       --      --      --           --           --        0      --         024-release
027   faf5467   release PASS    +0.323  0       +0.204       +0.048       0         0      1,450,510  024-release
028   9a8b264   ECO, sign-off   +0.320  0       +0.204       +0.048       0         0      1,450,506  025-phase-eco
029   10b4b63   ECO, equiv      --      --      --           --           --        --     --         025-phase-eco
030   cc6cbc4   sign-off PASS   +0.323  0       +0.204       +0.048       0         0      1,450,506  026-release
031   cc6cbc4   ECO sign-off    +0.320  0       +0.204       +0.048       0         0      1,450,506  026-release
032   cc6cbc4   ECO extra DRC   --      --      --           --           --        0      --         026-release
033   cc6cbc4   release PASS    +0.323  0       +0.204       +0.048       0         0      1,450,506  026-release
034   cc6cbc4   ECO release     +0.320  0       +0.204       +0.048       0         0      1,450,506  026-release
035   0a1142a   bench, mutants  --      --      --           --           --        --     --         027-release
036   a135cb6   clocks only     --      --      --           --           --        --     --         027-release
037   c5610fa   sign-off        +0.378  0       +0.256       +0.070       0         0      1,446,534  027-release
038   880b0df   sign-off        +0.357  0       +0.255       +0.067       0         0      1,446,505  027-release
039   18277d3   sign-off PASS   +0.292  0       +0.255       +0.079       0         0      1,444,139  027-release
040   18277d3   extra DRC       --      --      --           --           --        0      --         027-release
041   18277d3   release PASS    +0.292  0       +0.255       +0.079       0         0      1,444,139  027-release
042   db36fa7   bench only      --      --      --           --           --        --     --         028-release
043   021f7b4   bench only      --      --      --           --           --        --     --         028-release
044   3dc0176   sign-off PASS   +0.373  0       +0.222       +0.058       0         0      1,455,644  028-release
045   0813292   trial, flow     +0.292  0       +0.228       +0.055       0         --     --         028-release
046   8190c84   sign-off PASS   +0.412  0       +0.231       +0.060       0         0      1,462,870  028-release
047   8190c84   extra DRC       --      --      --           --           --        0      --         028-release
048   8190c84   release PASS    +0.412  0       +0.231       +0.060       0         0      1,462,870  028-release
049   021f7b4   bench only      --      --      --           --           --        --     --         028-release
050   8dd4f71   trial, flow     +0.367  0       +0.235       +0.072       0         --     --         028-release
051   8dd4f71   trial, flow     +0.262  0       +0.239       +0.061       0         --     --         028-release
052   8dd4f71   routed, flow    +0.292  0       +0.228       +0.055       0         --     --         028-release
053   cf60724   trial, flow     +0.248  0       +0.209       +0.053       0         --     --         028-release
054   cf60724   sign-off PASS   +0.402  0       +0.216       +0.055       0         0      1,450,678  028-release
055   cf60724   extra DRC       --      --      --           --           --        0      --         028-release
056   cf60724   release PASS    +0.402  0       +0.216       +0.055       0         0      1,450,678  028-release
====  ========  ==============  ======  ======  ===========  ===========  ========  =====  =========  ===============
