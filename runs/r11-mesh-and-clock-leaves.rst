r11: denser top mesh, one macro to a clock leaf, margins on global routes
========================================================================

Commit f85b986 (the same change is e4fa6ec on main) answers
three misses of r10: the M8 and M9 straps go from a 21.6 um to a 10.8 um
pitch, each macro clock pin goes to a clock leaf of its own and the tree
stage repairs clock net slew after hanging them, and the repair on global
routes keeps 10 ps of slew and setup margin. The stages up to the route
reservation are r09's own databases with their content stamps, and
``make gds`` rebuilt the power grid and every later stage (1 h 34 min). The
sign-off command then ran with ``--record`` (26 minutes), which wrote
``runs/signoff.csv``, followed by the project's own checks and the views.

=============================  =========  ==========  ==========
Figure                         limit      r10         r11
=============================  =========  ==========  ==========
setup, func, SS                >= 0       -18.0 ps    -6.2 ps
failing endpoints              0          48          8
hold, worst (shift, FF)        >= 0       +0.7 ps     +0.8 ps
static drop, VDD               <= 3%      5.01%       2.84%
static drop, VSS               <= 3%      2.99%       2.33%
clock pin slew, TT             <= 60 ps   68.3 ps     57.5 ps
data pin slew, SS              <= 320 ps  322.9 ps    met
router markers                 0          0           0
hold-fix cells                 < 10%      8.25%       8.23%
=============================  =========  ==========  ==========

The drop still peaks at the north tag macro (19.9 mV on VDD), now inside the
limit. The way 0 tag macro's clock pin moved from the leaf that also drives
the way 0 state macro to one 19.4 um away, and the clock pin slew limit holds
everywhere.

Setup on the global routes after repair was -11.6 ps (r10: -16.5 ps), and
-6.2 ps after detailed routing and extraction. The eight failing endpoints
are the same SEL-stage bypass paths as in r10, from ``u_ctx.s2_set`` through
the set compare and a select buffered by LVT cells::

    u_ctx.s2_set[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          67.3  379.1
    place5304/Y (BUFx2_ASAP7_75t_L, slew 116.7 ps)           80.4  974.4
    place5300/Y (BUFx3_ASAP7_75t_L, fanout 55, slew 178.7)  118.3 1092.7
    u_ctx.ctx_state[93]$_DFF_P_/D                                 1303.7
    slack (VIOLATED)                                                -6.2

Verdict, with r10's pending list still in place in that checkout::

    SIGNOFF FAIL rsc (not signed off): 19 passed; failed: gatesim, routing, ir,
    lvs, slack, clocks, electrical, constrained, record; open: rtl

Every failure but setup is a pending row under which nothing fails any more
(ir, clocks, electrical, record and r07's rows), and ``signoff/pending`` now
holds only setup and the two rtl items. rtl is unchanged from r10 (1,362
registers, 84 macro inputs; review row R26).

The own checks passed: clock trees (core 326 ps max, 66 ps skew; dma 249 ps,
48 ps; cfg 148 ps, 10 ps), hold cells 8.23%, scan shift through 8 chains,
the four-state simulation, SLVT share (17.4%) and utilization (52.0% to
58.4%). ``make views`` wrote every view and its check passed, and
``make test-views`` failed its broken set as it should.

Picture
-------

.. image:: img/r11_route.png
   :width: 50%

Confirmation run
----------------

The sign-off command ran again on the same build with the updated
``signoff/pending`` and ``runs/signoff.csv`` (``--out
build/rsc/signoff_confirm``)::

    SIGNOFF OPEN rsc (not signed off): 27 passed; open: rtl, slack; not
    applicable: frozen, antenna, rebuilt, levels, faults
