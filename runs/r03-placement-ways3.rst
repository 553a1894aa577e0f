r03: placement with three ways
==============================

The flow from synthesis to placement with ``WAYS = 3``, chosen in r01, under
the same constraints and settings as r02. It decided that the three-way
floorplan keeps the plan's x budget and meets the placed-timing goal, so the
back end proceeds on it.

Floorplan
---------

Core 154.49 x 200.88 um, die 158.81 x 205.20 um, 52.0% utilization at the
start. The three state macros fill the north row of the state block and its
south-west corner, so the south-east quarter of the block is free for the
segment checker's logic. Two tag macros stand at the channel's north end and
one at its south end. The crossing column is unchanged.

From ``3_1_floorplan.log`` and ``3_2_macros.log``::

    [INFO IFP-0102] Core area:                        31034.755 um^2
    [INFO IFP-0104] Effective utilization:                0.520
    macros: 12 fixed on the site grid, inside the core, apart by their halos

Timing
------

From ``4_place.log``::

    [INFO RSZ-0094] Found 1619 endpoints with setup violations.
       0* | ... | -153.939 | -66517.5 | ... | 1619 | u_ctx.valid_q\[5\]\[2\]$_SDFFCE_PN0P_/D
    core_clk setup WNS      1.5 ps  TNS        0.0 ps  failing endpoints     0 of  11897
    dma_clk  setup WNS      0.6 ps  TNS        0.0 ps  failing endpoints     0 of   3263
    cfg_clk  setup WNS    830.0 ps  TNS        0.0 ps  failing endpoints     0 of    252
    cells 72744 by flavour: SL 12.1% L 37.0% R 50.9%

=====================  =========  =========  =========
Figure                 r02        r03        r03
                       (after)    (before)   (after)
=====================  =========  =========  =========
core_clk WNS           -2.9 ps    -153.9 ps  +1.5 ps
dma_clk WNS            +14.0 ps   n/a        +0.6 ps
failing endpoints      1          1,619      0
instances              76,866     n/a        72,744
SLVT share             14.0%      n/a        12.1%
=====================  =========  =========  =========

The worst ``core_clk`` path after repair runs from the context register's set
index to the pseudo-LRU bits (``u_ctx.ctx_set[0]`` to
``u_ctx.plru_q[40][0]``, 23 cells, slack +1.5 ps). Before repair the worst
endpoints were the valid bits, written at the end of CHK. The CHK stage of
the context loop therefore sets the clock, as in r02, and has no margin left
for clock skew and routed wires.

Picture
-------

.. image:: img/r03_place.png
   :width: 50%

Not checked
-----------

Clocks are ideal and hold is not analysed. The empty patch in the south-west
is white space that the placer left at the target density; it holds rows and
no blockage.
