r05: frozen RTL through global route
====================================

The frozen RTL (commit 5be3023) taken from synthesis through placement, scan
stitching, clock trees, repair at the slow and fast corners, shift-mode hold
repair and global route. It decided that the design routes globally with no
overflow on M2 to M7 with the M7 stripes reserved, and showed where timing
stands once routed wires are estimated: ``core_clk`` setup has no margin left
and the core tree's latest sinks pass 350 ps.

Figures
-------

All at SS unless stated, from the stage summaries in ``build/rsc/reports``.

===========================  ===========  ===========  ===========  ===============
Figure                       placement    tree         repair       global route
===========================  ===========  ===========  ===========  ===============
core_clk setup WNS           -2.3 ps      -66.7 ps     -18.1 ps     -75.0 ps
dma_clk setup WNS            +0.3 ps      -38.9 ps     -13.7 ps     -34.8 ps
core_clk hold WNS, FF        n/a          n/a          +10.9 ps     +8.1 ps
core_clk insertion, max      n/a          353.0 ps     349.8 ps     355.8 ps
core_clk skew                n/a          57.4 ps      55.4 ps      60.2 ps
dma_clk insertion, max       n/a          227.7 ps     227.1 ps     230.7 ps
hold-fix area                0            0            5.63%        6.09%
SLVT share                   14.7%        n/a          n/a          18.0%
===========================  ===========  ===========  ===========  ===============

Global route, from ``8_1_groute.log``::

    [INFO GRT-0096] Final congestion report:
    M2              642642        240400           37.41%             0 /  0 /  0
    M3              901056        393932           43.72%             0 /  0 /  0
    M7              359170         17979            5.01%             0 /  0 /  0
    Total          3851040        939552           24.40%             0 /  0 /  0
    [INFO ANT-0002] Found 0 net violations.

Causes
------

The worst ``dma_clk`` path after repair starts at ``wr_ready`` and ends at the
host-side output buffer's address register, through a buffer tree that
broadcasts the ready to the buffer's load enables::

    Startpoint: wr_ready (input port clocked by dma_clk)
    Endpoint: u_wr_cdc.slot_addr[2][15]$_DFFE_PP_
                      218.9  218.9   clock network delay (propagated)
                      500.0  718.9 ^ input external delay
                            1135.9   data arrival time
                             -13.7   slack (VIOLATED)

The interface specification promises that every input goes straight to a
flip-flop. ``wr_ready`` goes to the enables through logic, and its capturing
register sits 38 ps before the mean arrival that the budget counts from. This
is an RTL fix (a registered ready with the output buffer sized for the extra
cycle), which the freeze allows on this report.

The ``core_clk`` paths are the CHK stage of the context loop, as in r02 and
r03. The tree's latest sinks (355.8 ps against 350 ps) have not been traced
yet. The tree was balanced on placement estimates, and the global route's
wire estimates moved it by 6 ps.

Picture
-------

.. image:: img/r05_groute.png
   :width: 50%

Gold cells are hold buffers, teal ones clock buffers, magenta the scan lockup
latches. The gold cluster at the ``rx_`` pins is the input hold repair: the
MAC inputs have a minimum delay of 0 from the mean clock arrival, and their
port registers are clocked up to half the skew later.

Not checked
-----------

Detailed routing was running when this record was written. The turned tag
macros needed an M4-M5 via with its enclosure along the other axis for pin
access (``flow/route.tcl``), which the sign-off deck has not judged yet.
