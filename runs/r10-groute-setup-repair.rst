r10: setup repair on the global routes
======================================

r09 lost 80 ps of core_clk setup between the tree stage's repair, timed on
placement estimates, and the global routes, and the global route stage
repaired only hold. Commit 04273e9 adds ``repair_timing -setup`` there, ahead
of the hold repair. r10 is that commit's build: the stages up to the shift-mode
hold repair are r09's own databases, copied with their content stamps, and
``make gds`` reran global route and everything after it. The sign-off command,
the project's own checks and ``make views`` then ran as ``make signoff`` runs
them. The stages took 1 h 1 min and the sign-off run 24 minutes.

The repair on the global routes took the worst core_clk slack from -70.3 to
-16.5 ps on its own timing, with 325 cells resized, 35 buffers added and 57 pin swaps::

    final | 1 | 325 | 35 | 1 | 57 | +0.0% | -16.534 | ... | 87 | u_ctx.wb_way[0][1]$_DFF_P_/D

=====================  ============  ============  ============
Setup at SS (ps)       r09 core      r10 core      r10 dma
=====================  ============  ============  ============
global route           -81.9         -16.5         +2.1
final, extracted       -73.1         -18.0         +10.7
sign-off               -73.1         -18.0         met
failing endpoints      950           48            0
=====================  ============  ============  ============

Verdict::

    SIGNOFF FAIL rsc (not signed off): 19 passed; failed: gatesim, routing, ir,
    lvs, slack, constrained; open: rtl, clocks, electrical, record

As in r09, most failures were r07's pending rows with nothing left under
them, and ``signoff/pending`` now lists only the misses of this run. These
remain:

- setup at SS: -18.0 ps at 48 endpoints, all into ``u_ctx.ctx_state`` from
  ``u_ctx.s2_set``, through the SEL stage's set compare and a select with 95
  loads::

      u_ctx.s2_set[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  13.7 fF  139.6  120.5  429.0
      place5302/Y (BUFx10_ASAP7_75t_L, fanout 95)                79.3 1060.8
      place5301/Y (BUFx5_ASAP7_75t_SL, fanout 22)               131.4 1192.1
      u_ctx.ctx_state[191]$_DFF_P_/D                                  1317.3
      slack (VIOLATED)                                                 -18.0

- data pin slew: 322.9 ps against 320 ps on 12 pins of the free-buffer FIFO
  after detailed routing.
- static drop: VDD 5.01% (35.1 mV) at the north tag macro; VSS 2.99%.
- clock pin slew at TT: 68.3 ps on 10 register clock pins of ``u_ctx`` behind
  the leaf that also took the way 0 tag and state macro clock pins.
- rtl: 1,363 registers and 84 macro inputs differ. An analysis of ``u_ctx``
  alone, with a formal comparison of its RTL and its synthesized netlist,
  found that the differences need unreachable states. The comparison leaves
  free some registers that synthesis merged with a twin or kept as
  constants, and two reads at way index 3 give x.

Hold is met everywhere (+0.7 ps at FF in shift mode, the worst), the router
left no marker, and LVS, DRC, crossings, equivalence with the synthesized
netlist and the gate simulations pass. The own checks passed: clock trees
(core 326 ps max, 66 ps skew; dma 249 ps, 48 ps; cfg 149 ps, 10 ps), hold
cells 8.25% (8,416 of the 13,050 hold buffers sit on scan paths), SLVT
17.1%, utilization 52.0% to 58.4%, scan shift and the four-state simulation.
``make views`` wrote and checked every view.

Picture
-------

.. image:: img/r10_route.png
   :width: 50%
