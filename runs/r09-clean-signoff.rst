r09: make signoff from a clean checkout
=======================================

``make signoff`` at commit 5d34d07, in a fresh clone with an empty build
folder and an empty home, rebuilt every stage from synthesis to GDS and then
ran the sign-off command in both modes at SS, TT and FF and the project's own
checks. It took 7,395 s (2 h 3 min) with the Makefile's thread counts, of
which the stages took 1 h 35 min and the sign-off run 27 min. This was the
first pass with the tag macros upright, the scan port delays in the
functional SDC, a 15 ps hold margin on the global routes and routing to
convergence.

Verdict::

    SIGNOFF FAIL rsc (not signed off): 19 passed; failed: gatesim, routing, ir,
    lvs, slack, electrical, constrained; open: rtl, clocks, record

Most failures are pending rows from r07 whose misses are gone (``nothing
fails under the pending row``): the router's markers, LVS shorts, tie-net
slew, hold in both modes, the scan port delays and the gate simulation of the
synthesized netlist. What still fails on its own figure:

==========================  ============  =====================================
Check                       Limit         r09
==========================  ============  =====================================
setup, func, SS             >= 0          -73.1 ps, 950 endpoints, 18.3 ns total
hold, worst                 >= 0          +0.9 ps (shift, FF)
router markers              0             0 (routing converged)
LVS                         clean         clean
static IR drop, VDD         <= 3%         5.01% (35.1 mV) at tag macro way 0
clock pin slew, TT          <= 60 ps      68.3 ps at 10 of 13,458 pins
rtl, register next states   equal         1,362 of 13,935 differ
==========================  ============  =====================================

Stage figures (setup at SS, in ps):

=====================  ===========  ==========  =========  ===========
Stage                  core_clk     dma_clk     hold FF    hold cells
=====================  ===========  ==========  =========  ===========
tree repair            -1.8         +0.9        +9.8       5.51%
global route, repaired -81.9        -20.3       +13.7      8.14%
final, extracted       -73.1        -12.5       +1.7       8.14%
=====================  ===========  ==========  =========  ===========

The worst path after routing is no longer the one of r07. It runs from the
set register of the SEL stage to the context register, through a select that
fans out to 95 loads behind LVT buffers::

    u_ctx.s2_set[1]$_DFF_P_/QN     117.8  429.1  (slew 144.7 ps, 10.9 fF)
    place5302/Y (BUFx10_ASAP7_75t_L, fanout 95)   79.8 1086.5
    place5301/Y (BUFx5_ASAP7_75t_L, fanout 22)   158.3 1244.8
    u_ctx.ctx_state[191]$_DFF_P_/D                     1368.6
    slack (VIOLATED)                                    -73.1

The 80 ps lost from the tree stage's estimate to the global routes was not
repaired, because the global route stage repaired only hold. The next run
repairs setup there too (r10).

The north tag macro stands at the core's north edge, where the drop peaks at
5.0% (r07: 4.37% at a turned tag). Clock pin slew rose from 65.5 to 68.3 ps
at TT although the tree was built to 45 ps, so that setting did not reach the
leaves that routing loads. Neither was changed in this session.

Own checks, all passing: scan shift through 8 chains of 1,668 to 1,669 flops
with 2 lockup latches, no unknown control output after reset in Icarus,
clock insertion and skew (core 326 ps max, 66 ps skew; dma 247 ps, 48 ps;
cfg 148 ps, 10 ps), hold-fix cells 8.25%, SLVT 16.8%, utilization 52.0% at the
start and 58.4% at the end. The hand-off views target did not exist at this
commit.

Picture
-------

.. image:: img/r09_route.png
   :width: 50%
