r02: first placement at the real clock, four ways
=================================================

The first full pass of the flow from synthesis to placement, on the RTL with
``WAYS = 4``, at the real clocks, with scan flip-flops, clock gates, 5% OCV,
the 10% macro derate and the locked uncertainties, at SS with ideal clocks.
It decided that the floorplan and the pipeline can meet the placed-timing goal
(worst setup slack no worse than -53 ps on ``core_clk`` and -50 ps on
``dma_clk``) without RTL changes, and that the tag macros can stand turned in
the channel.

Setup
-----

Core 163.89 x 213.30 um, die 168.21 x 217.62 um, 51.9% utilization at the
start (cells, taps and macros over the core, sized from the netlist after the
scan swap), 53% after placement. 13,689 flip-flops were swapped to SDFH; the
100 synchronizer and 6 reset synchronizer flip-flops stay plain. Placement is
timing driven at SS, followed by ``repair_design``, ``repair_timing -setup``
and legalization.

Tool lines
----------

From ``build/rsc/logs/4_place.log``::

    [INFO RSZ-0094] Found 1713 endpoints with setup violations.
    [INFO RSZ-0051] Resized 352 instances: 55 up, 0 up match, 0 down, 297 VT
    core_clk setup WNS     -2.9 ps  TNS       -2.9 ps  failing endpoints     1 of  12521
    dma_clk  setup WNS     14.0 ps  TNS        0.0 ps  failing endpoints     0 of   3263
    cfg_clk  setup WNS    830.1 ps  TNS        0.0 ps  failing endpoints     0 of    252
    cells 76866 by flavour: SL 14.0% L 36.6% R 49.4%

Figures
-------

=====================  =================  ==================
Figure                 before repair      after repair
=====================  =================  ==================
core_clk WNS           -160 to -207 ps    -2.9 ps
dma_clk WNS            not recorded       +14.0 ps
failing endpoints      1,713              1
SLVT share             not recorded       14.0%
=====================  =================  ==================

The range before repair covers the runs of this record; the flow kept no
report of that step, so the figure is from the repair's own progress lines.

Worst path
----------

The worst path after repair runs from the header register into the
write-back entry of the context store, through the CHK decision::

    Startpoint: u_rx_parse.hdr[114]$_DFFE_PP_
    Endpoint: u_ctx.wb_state[0][460]$_DFFE_PP_
    ...
                            1015.8   data required time
                            -1018.7   data arrival time
                              -2.9   slack (VIOLATED)

It is 26 cells deep (18 gates and 8 buffers). Before repair, paths of the same
kind ended at the valid bits (``u_rx_parse.hdr[124]`` to
``u_ctx.valid_q[60][3]``, 27 cells, -162 ps) and at the decision register
(``u_ctx.ctx_state[198]`` to ``u_ctx.op[120]``, about 30 cells with a
220 ps broadcast wire). CHK is the stage to watch after clock trees and
routing.

Picture
-------

.. image:: img/r02_place.png
   :width: 50%

The picture shows the state block against the west strip with the west
column mirrored, the tag macros turned at the channel's ends, the crossing
column inside the east edge, the ``rx_`` pins mid-west, the host fabric pins
east, and the M7 stripes.

Not checked
-----------

Clocks are ideal and hold is not analysed. The turned tag macros' pin access
has not been routed yet.
