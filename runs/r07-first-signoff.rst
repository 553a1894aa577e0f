r07: first whole sign-off run
=============================

The r06 database, finished (fill, final views, GDS), judged by the sign-off
command in both modes at SS, TT and FF with extracted parasitics:
``signoff run signoff/rsc.toml --out build/rsc/signoff_full``, 24 minutes.
The stages were run one by one, not by ``make signoff`` from a clean
checkout. It decided what the next pass must fix; every failing item is in
``signoff/pending`` with its figure and cause.

Verdict::

    SIGNOFF FAIL

Passed: lock, design, bench, coverage, mutants, size, equiv, structure,
crossings, placement, macros, grid, power, drc, corners, parasitics, sdc,
exceptions, goals. Failed: gatesim, rtl, routing, ir, lvs, slack, clocks,
electrical, constrained, record. Not applicable: frozen, antenna, rebuilt,
levels, faults.

======================================  ============  ===============
Figure (from report.json)               limit         measured
======================================  ============  ===============
setup slack, worst mode and corner      >= 0          -86.9 ps (func, SS)
hold slack, worst                       >= 0          -3.0 ps (FF)
clock latency (the tool's figure)       <= 350 ps     329 ps
static IR drop, VDD                     <= 3%         4.37%
router violations                       0             159
utilization at the end                  n/a           57.5%
core area                               n/a           30,865 um2
die area                                n/a           32,414 um2
power, workload                         n/a           116.7 mW
bench_rx_gbps                           >= 239.5      239.99
======================================  ============  ===============

Causes, in the order the next pass takes them:

- The turned tag macros: 153 of the 159 router markers, and the IR hot spot
  (4.37% on VDD at the north-east tag macro, whose M4 supply pins the macro
  grid joins straight to M6). Place them upright.
- Setup at SS: the header registers into the context store's write-back
  entry (about 30 levels) lose 55 to 70 ps to core tree skew once routed.
- Two die-wide tie nets with up to 10.9 ns of slew: the stitch stage now
  splits them (``repair_tie_fanout``), not yet taken through routing.
- ``scan_in`` and ``scan_out`` have no delays in the functional SDC.
- rtl and gatesim fail on the synthesized netlist, not on the layout (equiv
  passes against it): 4,276 registers differ from the RTL, and from random
  seed 3 ``reg_ack`` rises while ``cfg_rst_n`` is low. Not diagnosed yet.

Picture
-------

.. image:: img/r07_route.png
   :width: 50%

Router markers are red.
