.. ----------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ----------------------------------------------------------------------

=====================
Arawana-PIR Run Table
=====================

Each row is one run of the flow from a committed state. Slack is in ns at
the slow corner in the ``func`` mode unless a column says otherwise; hold is
the worst hold slack with ideal clocks before tree build. Area is the
standard-cell area in um2 without macros. A dash marks a figure that the
stage reached does not have.

====  ========  ==============  ======  ======  ===========  ===========  ========  =====  =========  ===============
Run   Commit    Stage reached   WNS     TNS     Hold (slow)  Hold (fast)  Overflow  DRC    Area       Record
====  ========  ==============  ======  ======  ===========  ===========  ========  =====  =========  ===============
001   b07f14a   bench only      --      --      --           --           --        --     --         003-render-rate
002   013a634   placement       +0.399  0       -0.465       -0.195       --        --     1,306,968  001-placement
003   004be3d   routed, GDS     +0.681  0       +0.242       +0.076       0         0      1,581,800  004-route
004   004be3d   sign-off PASS   +0.681  0       +0.242       +0.076       0         0      1,595,210  005-signoff
005   004be3d   power windows   --      --      --           --           --        --     --         006-power
====  ========  ==============  ======  ======  ===========  ===========  ========  =====  =========  ===============
