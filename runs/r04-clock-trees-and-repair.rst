r04: scan chains, clock trees and repair at three corners
=========================================================

The first pass from the placed three-way design through scan stitching, the
three clock trees, timing repair at the slow and fast corners and hold repair
of the shift mode. It ran on the RTL one commit before the freeze (the crossing
settle counter without its reset), so its database is not the final one; it
decided that the clock plan meets the insertion and skew targets with SLVT
tree buffers and M5 wire estimates, and that hold repair fits the 10% budget.

Scan chains: eight chains of 1,668 or 1,669 flip-flops, stitched by location
and ordered by domain, with two lockup latches where a chain changes tree
(``scan_chains.def`` in the build).

Clock trees
-----------

From ``reports/6_cts_summary.txt`` (latency midway between early and late, to
register clock pins, at each corner)::

    slow     core_clk insertion mean  307.6 min  290.5 max  330.7 skew   40.3 ps over 10673 register clock pins
    slow     dma_clk  insertion mean  205.6 min  194.4 max  223.4 skew   29.0 ps over 2599 register clock pins
    slow     cfg_clk  insertion mean  148.4 min  142.4 max  158.5 skew   16.1 ps over 186 register clock pins

Insertion stays under 350 ps on ``core_clk`` and ``dma_clk`` and skew under
80 ps in every domain at SS. With macro clock pins counted as well, the
project's own clock check read a ``core_clk`` maximum of 344 ps and a skew of
53 ps on this database.

Repair
------

=========================  ================  ================
Figure (SS unless stated)  after the tree    after repair
=========================  ================  ================
core_clk setup WNS         -54.2 ps          +10.5 ps
dma_clk setup WNS          -37.3 ps          +11.4 ps
core_clk hold WNS, SS      -46.4 ps          +30.5 ps
core_clk hold WNS, FF      -54.3 ps          +8.1 ps
dma_clk hold WNS, FF       -15.1 ps          +11.4 ps
cfg_clk hold WNS, FF       -21.2 ps          +12.2 ps
scan_clk hold WNS, FF      not repaired      +11.9 ps
hold-fix cell area         0                 684.5 um2, 5.95%
SLVT share                 16.7%             14.9%
=========================  ================  ================

From ``reports/7_repair_summary.txt`` and ``7_2_shift_summary.txt``::

    fast     core_clk setup WNS    406.1 TNS        0.0 fail     0   hold WNS      8.1 TNS        0.0 fail     0
    hold buffers 8667, 631.8 um2, 5.52% of 11444.8 um2 standard-cell area (10809.7 um2 before the stage)
    fast     scan_clk setup WNS   4756.4 TNS        0.0 fail     0   hold WNS     11.9 TNS        0.0 fail     0
    hold buffers 9389, 684.5 um2, 5.95% of 11497.4 um2 standard-cell area (11444.8 um2 before the stage)

Setup and hold were met at SS, TT and FF in the functional mode and hold in
the shift mode, with estimated (placement) parasitics.

Not checked
-----------

Routed parasitics, IR drop and the sign-off command's own timing were not run
on this database. The shift tree is the functional trees behind their muxes,
so its skew (186 ps at SS) is not held to the 80 ps target, which the
specification sets for the functional domains.
